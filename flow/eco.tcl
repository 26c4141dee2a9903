source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 5_route
if {[info exists route_threads]} {
    set_thread_count $route_threads
}
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# A Verilog module keeps nets and instances in one name space, and the top's clock
# balance buffers drive nets of their own names, which the gate-level build refuses.
# The parasitics that this stage writes and reads back would also put such a net's
# wire on the buffer's pins.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

# Extraction annotates no corner when several are defined, and the timer then runs
# on pin loads alone (+31.3 ps at the top where sign-off read -17.6 ps). The
# parasitics are written and read back into each corner.
proc extracted_timing {name} {
    global kit out
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $out/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $out/$name.spef
    }
}

# final views
# Extraction drops the wires' patches, so the routed database is written first and
# stands unless a repair follows. Without a patch the slice read 8,428 M2 minimum
# area violations in sign-off.
write_final_views

extracted_timing 6_eco_before
report_stage 6_eco_before

# Port paths are repaired against flat timing's reference as well (port_shift.tcl).
if {$block_masters ne ""} {
    source $flow_dir/port_shift.tcl
    set slice_folder [file dirname [dict get [lindex $blocks 0] gds]]
    port_shift::set_moves [port_shift::measure $out $out/6_final.v $out/6_eco_before.spef \
        $slice_folder/6_final.v $slice_folder/6_final.spef $root/constraints/$design.func.sdc] \
        $out/6_eco.port_shift.txt
    port_shift::install
    set port_shift::active 1
    read_constraints
}

# The blocks' clock feeds, on the routed parasitics. The changes are made once the
# incremental global route has begun, so that it routes the nets they touch: made
# before, the new net of a trim buffer got no route (run r17, an open in sign-off).
set trims 0
if {$block_masters ne ""} {
    source $flow_dir/trim_feeds.tcl
    set trims [trim_block_feeds 0]
}

proc worst {side} {
    sta::time_sta_ui [sta::worst_slack_cmd $side]
}

# At the top a slice's two clock pins are fed from two ports, by chains of about
# 200 ps at SS, and flat timing derates them 10% apart in shift. The pins can also
# differ by half a delay step (12 ps). The slice's paths between its clocks are
# judged and repaired in shift with 20 ps more uncertainty.
proc crossing_uncertainty {value} {
    global design
    if {$design ne "lse_slice"} return
    set_clock_uncertainty -hold $value -from [get_clocks ring_clk] -to [get_clocks clk]
    set_clock_uncertainty -hold $value -from [get_clocks clk] -to [get_clocks ring_clk]
}

# repair_timing -hold sizes each hold buffer as if it drove the whole net into the
# register, and on a long wire from an input buffer that delay at SS exceeds the setup
# slack, so it inserts none: on the routed top of run r21 it left 119 endpoints, the
# worst -12.4 ps at u_pipe.slot_op[85] from evt_data[5], whose setup slack was 64 ps.
# A buffer at the register's own pin drives only that pin. The port registers behind
# the ungated tree are clocked about 60 ps after the reference register at FF and 40 ps
# before it at SS, so a buffer costs their setup about twice what it gives their hold,
# and the path is then sped up where setup became the worse slack (speed_up_path). The
# buffer and the swaps stay only if the worse of the pin's setup and hold slacks
# improves.
set hold_cell BUFx2_ASAP7_75t_R
source $flow_dir/vt_swap.tcl
proc pin_slack {pin side} {
    get_property [lindex [find_timing_paths -path_delay $side -to $pin] 0] slack
}
proc pin_worst {pin} {
    expr {min([pin_slack $pin max], [pin_slack $pin min])}
}

# A swap to SLVT gains a port path about four times as much setup at SS as it costs
# hold at FF, where a hold buffer gains hold at about half its cost in setup (the top
# of run r21: swapping a hold buffer from RVT to LVT gave 7.4 ps of setup for 1.9 ps of
# hold). While setup is the worse of the pin's slacks, the slowest cell with a single
# load on its worst setup path takes the SLVT flavour of its master, as long as the
# worse slack improves. The swaps made are returned as instance and old master.
proc speed_up_path {pin} {
    set swaps {}
    set current [pin_worst $pin]
    while {[pin_slack $pin max] < [pin_slack $pin min]} {
        set best ""
        set best_delay -1
        set arrival 0
        foreach point [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] points] {
            set point_pin [get_property $point pin]
            set time [get_property $point arrival]
            set delay [expr {$time - $arrival}]
            set arrival $time
            if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} continue
            set inst [sta::sta_to_db_inst [$point_pin instance]]
            if {[faster_master $inst] eq "NULL" || [[[$inst getFirstOutput] getNet] getITermCount] != 2} continue
            if {$delay > $best_delay} {
                set best $inst
                set best_delay $delay
            }
        }
        if {$best eq ""} break
        set old [$best getMaster]
        $best swapMaster [faster_master $best]
        set now [pin_worst $pin]
        if {$now < $current + 0.2} {
            $best swapMaster $old
            break
        }
        set current $now
        lappend swaps $best $old
    }
    return $swaps
}

# A buffer named base_N, with the first free N, in the middle of box, between a
# register's input pin and the pin's net. Returns the buffer, its output net and the
# pin's old net, which remove_pin_buffer takes to undo it.
proc insert_pin_buffer {base master_name iterm box} {
    set block [ord::get_db_block]
    set index 0
    while {[$block findInst ${base}_$index] ne "NULL"} {
        incr index
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${base}_$index]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set net [$iterm getNet]
    set output [odb::dbNet_create $block ${base}_${index}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    return [list $buffer $output $net]
}

proc remove_pin_buffer {iterm buffer output net} {
    $iterm disconnect
    $iterm connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

proc mend_hold_at_pins {hold_margin rounds} {
    global hold_cell
    set added 0
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set inserted 0
        # an edit invalidates the paths found before it, so only their pins are kept
        set pins [lmap path [find_timing_paths -path_delay min -group_path_count 10000 \
            -endpoint_path_count 1 -slack_max $hold_margin] {get_property $path endpoint}]
        foreach pin $pins {
            if {[get_property $pin is_port]} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {[$iterm getIoType] ne "INPUT"} continue
            set before [pin_worst $pin]
            set inserted_buffer [insert_pin_buffer hold_pin $hold_cell $iterm [$iterm getBBox]]
            set swaps [speed_up_path $pin]
            if {[pin_worst $pin] < $before + 0.5} {
                for {set i [expr {[llength $swaps] - 2}]} {$i >= 0} {incr i -2} {
                    [lindex $swaps $i] swapMaster [lindex $swaps [expr {$i + 1}]]
                }
                remove_pin_buffer $iterm {*}$inserted_buffer
                continue
            }
            incr swapped [expr {[llength $swaps] / 2}]
            incr inserted
        }
        incr added $inserted
        if {$inserted == 0} break
    }
    puts [format "eco: %d hold buffers at register pins and %d cells swapped to SLVT, hold now %.1f ps, setup %.1f ps" \
        $added $swapped [worst min] [worst max]]
}

# A register pin with a setup miss gets a buffer beside its net's driver, which then
# drives only the buffer: the top's d_opened registers sit far from the logic
# that loads them, and a one-fold AOI21 drove the wire to d_opened[14] with a slew of
# 175 ps at SS, which also lengthened the register's setup time (run r23, before the
# ECO). The buffer is kept in the size that gives the pin the best of the worse of its
# setup and hold slacks, if that improves on no buffer.
set drive_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
proc buffer_slow_pin {pin} {
    global drive_cells
    set points [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] points]
    if {[llength $points] < 2} {
        return 0
    }
    set driver_pin [get_property [lindex $points end-1] pin]
    if {[get_property $driver_pin is_port]} {
        return 0
    }
    set iterm [sta::sta_to_db_pin $pin]
    set before [pin_worst $pin]
    set inserted_buffer [insert_pin_buffer drive_pin [lindex $drive_cells 0] $iterm \
        [[sta::sta_to_db_pin $driver_pin] getBBox]]
    set buffer [lindex $inserted_buffer 0]
    set best ""
    set best_slack [expr {$before + 0.5}]
    foreach cell $drive_cells {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        set slack [pin_worst $pin]
        if {$slack > $best_slack} {
            set best $cell
            set best_slack $slack
        }
    }
    if {$best eq ""} {
        remove_pin_buffer $iterm {*}$inserted_buffer
        return 0
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    return 1
}

# Where setup misses, the same swaps are made on the worst path into each register,
# while setup stays the worse of its slacks and the worse slack improves. At the top's
# event port the route stage's hold repair had strung eight hold buffers ahead of
# port_key[100] (run r23: -42.5 ps of setup at global route).
proc speed_up_setup_pins {} {
    set swapped 0
    set buffered 0
    set pins [lmap path [find_timing_paths -path_delay max -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max 0.0] {get_property $path endpoint}]
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        incr buffered [buffer_slow_pin $pin]
        incr swapped [expr {[llength [speed_up_path $pin]] / 2}]
    }
    puts [format "eco: %d slow register nets buffered and %d cells swapped to SLVT on setup paths, setup now %.1f ps, hold %.1f ps" \
        $buffered $swapped [worst max] [worst min]]
}

set setup [worst max]
set hold [worst min]
set slews [sta::max_slew_violation_count]
shift_constraints
crossing_uncertainty 28.0
set shift_hold [worst min]
crossing_uncertainty 8.0
read_constraints
puts [format "eco: setup %.1f ps, hold %.1f ps, shift hold %.1f ps, %d slew violations" \
    $setup $hold $shift_hold $slews]

if {min($setup, $hold, $shift_hold) < 0 || $slews > 0 || $trims > 0} {
    remove_fillers
    global_route -start_incremental
    if {$trims > 0} {
        trim_block_feeds 1
    }
    unset_case_analysis [get_ports scan_en]
    repair_design_with_test_mode 10

    # The repair estimates the nets that it changes before they are routed, so it
    # aims a little above zero.
    repair_timing -setup -setup_margin 5 -repair_tns 100
    # Half the flow's margin: at the full margin the slice took 1,289 buffers in one
    # round and global routing ended congested.
    set eco_hold_margin [expr {$hold_margin / 2}]
    repair_timing -hold -hold_margin $eco_hold_margin
    if {[info exists port_hold_cells]} {
        source $flow_dir/port_hold.tcl
        port_hold_chains {*}$port_hold_cells $eco_hold_margin $port_hold_setup_limit 3
    }
    mend_hold_at_pins 3.0 4
    speed_up_setup_pins
    shift_constraints
    crossing_uncertainty 28.0
    # The functional bound on clk to ring_clk paths also covers the inputs into
    # node_id, and read with the shift input delay of 6 ns it missed by 5.4 ns, so the
    # repair left them alone. Lifted, the repair put 200 ps of buffers on slice_id[1]
    # and broke the bound by 116 ps. The inputs take their functional input delay for
    # this repair, which keeps the bound as the functional mode has it.
    if {$design eq "lse_slice"} {
        set_input_delay -max [expr {0.6 * $clock_period}] {*}[at_mean_arrival clk] \
            [get_ports {slice_id[*] scan_in[*]}]
    }
    repair_timing -hold -hold_margin $eco_hold_margin
    crossing_uncertainty 8.0
    read_constraints
    detailed_placement

    # Detailed routing starts again from the guides with every signal wire removed,
    # because on a routed database it routes every net anew over the old wires.
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "eco: $rerouted nets routed again"

    # In a new session the global router takes back the other nets from their guides,
    # and at the top it then read congestion around the hold buffers (GRT-0116) where
    # the route stage had none. The report shows where, and detailed routing judges it.
    global_route -end_incremental -allow_congestion -congestion_report_file $out/6_eco.congestion.rpt
    detailed_route -output_drc $out/6_eco.drc.rpt -verbose 1
    if {[check_antennas -report_file $out/6_eco.antenna.rpt] > 0} {
        repair_antennas -iterations 3
        detailed_route -output_drc $out/6_eco.drc.rpt -verbose 1
        check_antennas -report_file $out/6_eco.antenna.rpt
    }
    filler_placement [fill_cells]
    global_connect
    check_placement -verbose
    write_final_views
    extracted_timing 6_final
} else {
    file copy -force $out/6_eco_before.spef $out/6_final.spef
}
# the SDC as written from here on
if {$block_masters ne ""} {
    set port_shift::active 0
    read_constraints
}

# Vt swaps on the register paths still short, which change no wire. Extraction has
# dropped the router's patches from this session's database, and written from here
# the top of run r17 lost them (32,123 M2 minimum area markers in sign-off), so the
# swaps are written down and made on the written database in a session of its own
# (vt_apply.tcl).
set swaps [swap_vt_setup 3.0 [expr {$hold_margin / 2}] 20]
set file [open $out/6_final.swaps w]
foreach {name master} $::vt_swaps {
    puts $file "$name $master"
}
close $file
if {$swaps > 0} {
    puts "eco: $swaps cells swapped to SLVT"
}
report_stage 6_final
