source [file join [file dirname [info script]] common.tcl]

load_stage 3_place
set db [ord::get_db]
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

source $flow_dir/stitch.tcl
global_connect

# port buffers
buffer_ports

# clock gates by load
# A gate whose gated clock reaches an SRAM clock pin, directly or through buffers, is
# a bank gate. Every other gate clocks registers.
set sram_clock_pins {clk rclk wclk}
proc reaches_sram_clock {net} {
    global macro_names sram_clock_pins
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set master [[$iterm getInst] getMaster]
        if {[$master getName] in $macro_names && [[$iterm getMTerm] getName] in $sram_clock_pins} {
            return 1
        }
        if {[string match BUF* [$master getName]] && [reaches_sram_clock [[[$iterm getInst] findITerm Y] getNet]]} {
            return 1
        }
    }
    return 0
}
set bank_gates {}
set register_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[reaches_sram_clock [[$inst findITerm GCLK] getNet]]} {
        lappend bank_gates $inst
    } else {
        lappend register_gates $inst
    }
}
puts "clock gates: [llength $bank_gates] on SRAMs, [llength $register_gates] on registers"

# bank clock gates
# The kit's gate in the wrapper drives a bank's 25 fF clock pin with a 0.43 ns slew at
# SS, over the Liberty limit of 0.32 ns, so every bank gate becomes the largest ICG of
# the same flavour and pins.
set gate_master [$db findMaster ICGx5_ASAP7_75t_R]
foreach inst $bank_gates {
    $inst swapMaster $gate_master
}

# clock gates beside their loads
# Every gate moves to the centroid of the clock pins that it drives, so that its
# enable wire, not its gated clock, carries the distance: a register gate into the
# middle of its flops, a bank gate beside its SRAM's clock pin. Left where the placer
# put them, the bank gates of a gated slice stood 44 to 61 um from their pins, and the
# pins saw 130 ps of slew at TT.
foreach gate [concat $bank_gates $register_gates] {
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set box [$iterm getBBox]
        incr sum_x [$box xCenter]
        incr sum_y [$box yCenter]
        incr loads
    }
    if {!$loads} {
        error "clock gate [$gate getName] clocks nothing"
    }
    set master [$gate getMaster]
    $gate setLocation [expr {$sum_x / $loads - [$master getWidth] / 2}] [expr {$sum_y / $loads - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
}
detailed_placement

# SRAM clock pins
# The banks' clock pins are taken off their gates while the tree is built, so that the
# builder does not balance the banks as macros. Note that it still builds a separate
# tree for the eight clock gates, as it does for macros.
set sram_clocks {}
set block_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] in $block_masters} {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] ne "CLOCK"} continue
            lappend block_clocks $pin [$pin getNet]
            $pin disconnect
        }
        continue
    }
    foreach pin_name $sram_clock_pins {
        set pin [$inst findITerm $pin_name]
        if {$pin eq "NULL"} continue
        lappend sram_clocks $pin [$pin getNet]
        $pin disconnect
    }
}

# With gated registers elsewhere in the tree, the builder delays clock gates that
# drive nothing by the whole depth of the gated trees (an SRAM clocked 420 ps after
# the registers in a trial at the top). Such designs take the SRAM gates off the tree
# too and hang them on it afterwards.
set sram_gates {}
if {[info exists sram_gate_lead]} {
    foreach {pin net} $sram_clocks {
        set gate [[$net getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "[[$pin getInst] getName]/[[$pin getMTerm] getName] is not behind a clock gate"
        }
        set gate_clock [$gate findITerm CLK]
        lappend sram_gates $gate_clock [$gate_clock getNet]
        $gate_clock disconnect
    }
}

# The trunk is BUFx12. A leaf buffer drives a cluster of about eleven flops, for which
# a BUFx6f is enough: on release 1.0's placed slice the tree's power at TT fell from
# 4.80 to 3.74 mW with BUFx6f leaves, and the flops' clock slew rose from 20.9 to
# 25.7 ps. BUFx4 leaves took twice as many buffers, and larger clusters spread the
# flops' arrivals over 43 ps.
set clock_buffer BUFx12_ASAP7_75t_L
set leaf_buffer BUFx6f_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $leaf_buffer $clock_buffer] \
    -sink_clustering_buffer $leaf_buffer -sink_clustering_enable

foreach {pin net} $sram_clocks {
    $pin connect $net
}
# A block's clock pin waits on a net of its own, because a timing update in this
# session with the pin left open stops with EST-0104.
foreach {pin net} $block_clocks {
    $pin connect [odb::dbNet_create $block [[$pin getInst] getName]_[[$pin getMTerm] getName]_open]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# register gates against the clock slew limit
# A register gate keeps the smallest ICG while the slew at the pins that it drives
# stays within 60 ps at SS, and otherwise takes the next size. Clock slews at SS ran
# 1.3 to 1.4 times those at TT on release 1.0's slice tree, so this leaves room for
# routing below sign-off's limit of 60 ps at TT.
set gated_slew_limit 60.0
set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
proc gated_slew {gate} {
    set worst 0.0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}
for {set round 0} {$round < [llength $gate_sizes] - 1} {incr round} {
    set resized 0
    foreach gate $register_gates {
        set size [lsearch $gate_sizes [[$gate getMaster] getName]]
        if {$size < 0 || $size == [llength $gate_sizes] - 1} continue
        set slew [gated_slew $gate]
        if {$slew > $gated_slew_limit} {
            $gate swapMaster [$db findMaster [lindex $gate_sizes [expr {$size + 1}]]]
            puts [format "clock gates: %s to %s, %.1f ps at its loads" [$gate getName] \
                [lindex $gate_sizes [expr {$size + 1}]] $slew]
            incr resized
        }
    }
    if {!$resized} break
    estimate_parasitics -placement
}
if {$block_clocks ne ""} {
    source $flow_dir/balance.tcl
} elseif {[info exists root_delay]} {
    source $flow_dir/root_delay.tcl
}
if {$sram_gates ne ""} {
    source $flow_dir/sram_gates.tcl
}
detailed_placement

# Port delays now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints

# The scan enable is left free during repair, so that the stitched shift paths get
# their hold repair too. Functional mode holds it at 0 again for the reports.
unset_case_analysis [get_ports scan_en]

# repair at both corners
estimate_parasitics -placement
repair_design_with_test_mode 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# shift hold
# In shift both clock pins take one tester clock, so the paths between clk and
# ring_clk, which the functional constraints leave without hold, are repaired under
# the shift constraints too.
shift_constraints
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

read_constraints
estimate_parasitics -placement
report_stage 4_cts

set file $out/4_cts.clock.txt
report_clock_skew -setup > $file
report_clock_skew -hold >> $file
report_clock_latency >> $file
foreach {pin net} $sram_clocks {
    report_checks -to [get_pins [[$pin getInst] getName]/*addr_in\[0\]] -path_delay min \
        -format full_clock_expanded >> $file
}

write_db $out/4_cts.odb
