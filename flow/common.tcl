set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
source $flow_dir/platform.tcl
source $flow_dir/settings_$::env(DESIGN).tcl
set out $::env(OUT)
set block_masters [lmap entry $blocks {dict get $entry name}]

set_thread_count 4

# known faults of the kit's liberty that recur in every session
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

# physical views, technology first
proc read_physical {} {
    global tech_lef cell_lefs blocks
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lef [macro_lefs] {
        read_lef $lef
    }
    foreach block $blocks {
        read_lef [dict get $block lef]
    }
}

# setup at the slow corner, hold at both
proc read_timing {} {
    global blocks
    define_corners slow fast
    foreach {corner kit_corner} {slow SS fast FF} {
        foreach lib [concat [kit_libs $kit_corner] [macro_libs]] {
            read_liberty -corner $corner $lib
        }
        foreach block $blocks {
            read_liberty -corner $corner [dict get $block $corner]
        }
    }
}

# the flow times the functional mode, as sign-off reads it
proc read_constraints {} {
    global root design blocks
    utl::teeStringBegin
    read_sdc $root/constraints/$design.func.sdc
    set messages [utl::teeStringEnd]
    # a constraint that matches nothing stops the run
    if {[regexp {STA-03\d\d\] [^\n]* not found} $messages line]} {
        error "constraint matches nothing: $line"
    }
    # The timing model writer leaves the derates out of a block's check arcs, where
    # flat timing derates the block's own tree and input paths. At the slice's
    # smp_data[20] that is 0.05 x (121 ps of tree + 35 ps of path) = 7.8 ps on a hold
    # arc of 78 to 87 ps at FF, so the flow repairs the blocks' hold arcs 10% long.
    if {[info exists ::block_hold_derate]} {
        foreach entry $blocks {
            set_timing_derate -cell_check -early $::block_hold_derate [get_lib_cells */[dict get $entry name]]
        }
    }
}

# In shift both clock pins take one tester clock, so hold between clk and ring_clk
# is timed under the shift constraints, read over the functional ones.
proc shift_constraints {} {
    global root design
    unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    # In shift the resets and the scan inputs are plain inputs. The functional bound
    # on the resets would read the shift input delay against one core period and stop
    # their hold repair, and the functional false path from scan_in to clk left the
    # top's scan_in paths untimed in shift (run r11: -2.6 ps at sign-off).
    unset_path_exceptions -from [get_ports -quiet {rst_n ring_rst_n scan_in[*]}]
    read_sdc $root/constraints/$design.shift.sdc
    # The flow leaves scan_en free in shift too. Held at 1 it holds every clock gate's
    # SE high, and OpenSTA then passes no clock edge through the gate, so the gated
    # registers went untimed here while sign-off times them (run r20: the ECO read
    # -1.4 ps of shift hold on the slice, sign-off -86 ps into u_regs.wr_addr).
    unset_case_analysis [get_ports scan_en]
}

# The test mode port is held in both modes, and the repair leaves a held net alone.
proc repair_design_with_test_mode {margin} {
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $margin -cap_margin $margin
    set_case_analysis 0 [get_ports test_mode]
}

# Pins from a pin order file. Each side's pins are centred on its edge, from the
# lower or left end, on the side's layers in turn and at its pitch. place_pin moves
# each one onto the nearest track of its layer.
proc place_pin_order {file} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set stream [open $file]
    set sides {}
    set pins_of {}
    foreach line [split [read $stream] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[lindex $line 0] eq "side"} {
            set side [lindex $line 1]
            dict set sides $side [list [lrange $line 2 end-1] [lindex $line end]]
            dict set pins_of $side {}
            continue
        }
        if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                dict lappend pins_of $side "$bus\[$bit\]"
            }
        } else {
            dict lappend pins_of $side $line
        }
    }
    close $stream

    set listed [concat {*}[dict values $pins_of]]
    set ports [lsort [lmap port [$block getBTerms] {
        if {[[$port getNet] getSigType] in {POWER GROUND}} continue
        $port getName
    }]]
    set listed [lsort $listed]
    if {$listed ne $ports} {
        set missing [lmap port $ports {expr {$port in $listed ? [continue] : $port}}]
        set unknown [lmap pin $listed {expr {$pin in $ports ? [continue] : $pin}}]
        error "$file does not list each of the [llength $ports] signal ports once\
            (missing: $missing, not ports: $unknown, listed [llength $listed])"
    }

    dict for {side entry} $sides {
        lassign $entry layers pitch
        set pins [dict get $pins_of $side]
        switch $side {
            left - right {
                set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $units}]
            }
            bottom - top {
                set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]
            }
            default {
                error "$file names a side $side"
            }
        }
        set start [expr {$middle - $pitch * ([llength $pins] - 1) / 2.0}]
        set index 0
        foreach pin $pins {
            set along [expr {$start + $index * $pitch}]
            switch $side {
                left {set location [list [expr {double([$die xMin]) / $units}] $along]}
                right {set location [list [expr {double([$die xMax]) / $units}] $along]}
                bottom {set location [list $along [expr {double([$die yMin]) / $units}]]}
                top {set location [list $along [expr {double([$die yMax]) / $units}]]}
            }
            place_pin -pin_name $pin -layer [lindex $layers [expr {$index % [llength $layers]}]] \
                -location $location -force_to_die_boundary
            incr index
        }
    }
}
proc set_parasitics_model {} {
    source $::kit/setRC.tcl
    # clock nets are routed on M5 and above, not at the platform's average clock RC
    set_wire_rc -clock -layer M5
}

proc load_stage {name} {
    global out
    read_timing
    read_db $out/$name.odb
    read_constraints
    set_parasitics_model
}

proc report_stage {name} {
    global out
    set file $out/$name.timing.txt
    report_tns > $file
    report_wns >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
    puts "$name: wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

# Every threshold flavour needs its own fill, because the placer fills each gap
# with the flavour of the cells around it.
proc fill_cells {} {
    global vt_tags
    set cells {}
    foreach tag $vt_tags {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend cells ${cell}_ASAP7_75t_$tag
        }
    }
    return $cells
}

# {clock arrival} at an odb pin, at the slow corner
proc clock_at {iterm} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        return [list $clock [sta::time_sta_ui [dict get $corners slow]]]
    }
    return ""
}

# clock arrival at an odb pin that a clock must reach
proc clock_arrival_at {iterm} {
    lassign [clock_at $iterm] clock arrival
    if {$clock eq ""} {
        error "no clock reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $arrival
}

# insertion delay of each block's clocks, from its view's latency file
proc block_latencies {} {
    global blocks
    set inside {}
    foreach entry $blocks {
        set file [open [dict get $entry latency]]
        foreach {clock latency} [read $file] {
            dict set inside [dict get $entry name] $clock $latency
        }
        close $file
    }
    return $inside
}

# A placed clock buffer named base_N, with the first free N, and its output net of
# the same name and a suffix. The location is in database units. The pins are left
# for the caller to connect.
proc add_clock_buffer {base master_name x y {net_suffix ""}} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst ${base}_$index] ne "NULL"} {
        incr index
    }
    set name ${base}_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name$net_suffix]
    $output setSigType CLOCK
    return [list $buffer $output]
}

# Nets of a built clock tree ahead of any clock gate, as {net arrival x y}. The tree
# builder names its buffers by level and index before the root net's name, which
# keeps the gated trees out.
proc tree_nets {clock} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^clkbuf_(leaf_)?\\d+(_\\d+)*_${clock}(_regs)?\$" [$inst getName]]} continue
        set output [$inst getFirstOutput]
        lassign [clock_at $output] found arrival
        if {$found ne $clock} continue
        lappend nets [list [$output getNet] $arrival {*}[$inst getLocation]]
    }
    return $nets
}

# the tree net nearest to x y whose arrival lies between low and high
proc nearest_tree_net {nets x y low high} {
    set best ""
    set best_distance 0
    foreach entry $nets {
        lassign $entry net arrival net_x net_y
        if {$arrival < $low || $arrival > $high} continue
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# final views of a routed database
proc write_final_views {} {
    global out tap_cell
    write_db $out/6_final.odb
    write_def $out/6_final.def
    write_verilog -remove_cells [concat [fill_cells] $tap_cell] $out/6_final.v
}
