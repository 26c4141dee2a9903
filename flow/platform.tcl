set kit $::env(FLOW_HOME)/platforms/asap7
set kit_lib $kit/lib/NLDM

set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# threshold flavours, the first gives the flops, ties and clock buffers
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}

set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set macro_names {fakeram_256x64 fakeregfile_128x64}

# liberty of one corner (SS, TT or FF) for every flavour, sequential cells first per flavour
proc kit_libs {corner} {
    global kit_lib vt_tags vt_names
    set libs {}
    foreach tag $vt_tags {
        set vt [dict get $vt_names $tag]
        lappend libs $kit_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        foreach group {AO OA SIMPLE} {
            lappend libs $kit_lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        lappend libs $kit_lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    }
    return $libs
}

# the SRAM views are typical only and serve every corner
proc macro_libs {} {
    global kit_lib macro_names
    set libs {}
    foreach name $macro_names {
        lappend libs $kit_lib/$name.lib
    }
    return $libs
}

proc macro_lefs {} {
    global kit macro_names
    set lefs {}
    foreach name $macro_names {
        lappend lefs $kit/lef/$name.lef
    }
    return $lefs
}

# cells the tools must not pick: fractional drives and DFFHQx4, which has no scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Buffers and inverters stay out of SLVT, so that the SLVT share stays under its
# limit after repair and hold fixing too. Logic gates may still use it.
lappend dont_use BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set scan_flop SDFHx1_ASAP7_75t_L
