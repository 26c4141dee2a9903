source [file join [file dirname [info script]] common.tcl]

# Surplus hold delay on failing setup paths, trimmed on the routed database
# The route and ECO stages repair hold on estimated wires, and the ECO stage's
# repairs see no wire at all on the nets that they change (EST-0027), so a hold
# buffer counts for less than it gives once routed. On the top of run r26 the event
# port's paths carried ten buffers each and missed setup at SS by up to 100.4 ps
# (port_key[115]) on the extracted wires, with 93 ps of hold at FF. This stage first
# speeds up the launch clock of register paths that miss setup, by Vt swaps, then
# takes hold buffers off each path that still misses, while the path keeps its
# hold in both modes, routes the changed nets and extracts again, and last swaps
# Vt where the final wires leave setup or hold short.
#
# Flat timing counts the port budgets from the mean clock arrival of every register,
# the slices' included, and read port_key[115] of run r26's top 14.4 ps below
# sign-off (-115.0 against -100.6 ps). The paths are trimmed to a setup target that
# covers that, and hold keeps at least hold_keep in both modes, counted on the
# removed buffers' cell delays.
set trim_setup_target 20.0
set trim_hold_keep 10.0
# A removed buffer's wire stays, joined to the next one, so its setup gain is
# counted at this share of its cell delay at SS; its hold loss is counted whole.
set trim_gain_share 0.85

set ::clock_tree_built 1
load_stage 6_eco
if {[info exists route_threads]} {
    set_thread_count $route_threads
}
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# The extracted parasitics. Placement estimates read ahead of them, so that the
# resizer would estimate the nets that it changes, stopped the removal of the first
# buffer once global routing had started (GRT-0703), so the nets that the stage
# changes are timed without wires until they are routed and extracted.
remove_fillers
set_parasitics_model
foreach corner {slow fast} {
    read_spef -corner $corner $out/6_eco.spef
}
# The port budgets count from the register nearest the mean clock arrival, which the
# constraints pick when they are read: read again with the wires, they take the
# register that sign-off takes (port_key[115] of run r26's top: -100.4 ps, against
# -88.2 ps with the register picked before the parasitics and -100.6 ps in sign-off).
read_constraints
report_stage 6_trim_before

proc worst {side} {
    sta::time_sta_ui [sta::worst_slack_cmd $side]
}

# {pin slack} of each register input that misses the target
proc short_pins {target} {
    set found {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $target] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        lappend found [list [get_property $pin full_name] [get_property $path slack]]
    }
    return $found
}

# {slack {instance cell_delay} ...} of the worst path of a side to a pin
proc path_cells {pin_name side} {
    set path [lindex [find_timing_paths -path_delay $side -to [sta::find_pin $pin_name]] 0]
    set cells {}
    set arrival 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            lappend cells [list [[sta::sta_to_db_inst [$pin instance]] getName] [expr {$time - $arrival}]]
        }
        set arrival $time
    }
    return [list [get_property $path slack] $cells]
}

# The hold buffers that feed only this pin: from the register back, while each
# cell is a buffer whose output has one load. Port input buffers are passed over
# and kept.
proc tail_hold_buffers {cells} {
    set block [ord::get_db_block]
    set found {}
    foreach entry [lreverse $cells] {
        lassign $entry name
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![[$inst getMaster] isCoreAutoPlaceable]} break
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} break
        if {[[$output getNet] getITermCount] != 2 || [llength [[$output getNet] getBTerms]] != 0} break
        # A port's net is left as it is: with a buffer taken off it, the incremental
        # global route found no segment at the port's pin (GRT-0703).
        set input [[$inst findITerm A] getNet]
        if {[string match hold* $name] && [llength [$input getBTerms]] == 0} {
            lappend found $name
        }
    }
    return $found
}

# For each short register input, the hold buffers to remove: those with the best
# ratio of setup gained at SS to hold lost at FF first, while the path is short of
# the target and its hold in both modes stays at least the keep.
proc choose_trims {target keep share} {
    set plans {}
    foreach entry [short_pins $target] {
        lassign $entry pin setup
        lassign [path_cells $pin max] setup slow_cells
        set candidates [tail_hold_buffers $slow_cells]
        if {![llength $candidates]} continue
        lassign [path_cells $pin min] hold fast_cells
        set fast_delay {}
        foreach cell $fast_cells {
            dict set fast_delay {*}$cell
        }
        set slow_delay {}
        foreach cell $slow_cells {
            dict set slow_delay {*}$cell
        }
        set ranked {}
        foreach name $candidates {
            if {![dict exists $fast_delay $name]} continue
            set loss [dict get $fast_delay $name]
            set gain [expr {$share * [dict get $slow_delay $name]}]
            lappend ranked [list $name $gain $loss [expr {$gain / max($loss, 1.0)}]]
        }
        dict set plans $pin [list $setup $hold [lsort -real -decreasing -index 3 $ranked]]
    }
    # the shift mode's hold of the same pins
    shift_constraints
    set shift_hold {}
    dict for {pin plan} $plans {
        dict set shift_hold $pin [lindex [path_cells $pin min] 0]
    }
    read_constraints

    set removals {}
    set file [open $::out/6_trim.txt w]
    dict for {pin plan} $plans {
        lassign $plan setup hold ranked
        set hold [expr {min($hold, [dict get $shift_hold $pin])}]
        set taken {}
        foreach candidate $ranked {
            lassign $candidate name gain loss
            if {$setup >= $target} break
            if {$hold - $loss < $keep} continue
            set setup [expr {$setup + $gain}]
            set hold [expr {$hold - $loss}]
            lappend taken $name
        }
        puts $file [format "%s: %d of %d hold buffers off, setup %.1f ps, hold %.1f ps expected: %s" \
            $pin [llength $taken] [llength $ranked] $setup $hold $taken]
        lappend removals {*}$taken
    }
    close $file
    return [lsort -unique $removals]
}


# Register paths still short are helped from the clock side: the buffers of the
# launch clock's own branch, below the point that it shares with the capture clock,
# take the SLVT flavour of their masters, which changes no wire. On the top of run
# r26 the scrub timer's interval registers sit behind a clock gate whose branch is
# clocked about 50 ps after the timer's, and that path missed setup by 18.5 ps. A
# swap stays only if the path's setup improves, no other endpoint's setup falls
# below the target, or further below it, and no endpoint's hold falls below the
# floor, or further below it, in either mode.
source $flow_dir/vt_swap.tcl
set trim_hold_floor 2.0

# clock buffers and gates from a register's clock pin back to the port
proc clock_branch {inst_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm CLK]
    set branch {}
    while {$pin ne "NULL"} {
        set net [$pin getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set pin [$driver findITerm A]
        } elseif {[string match ICG* $master]} {
            set pin [$driver findITerm CLK]
        } else {
            break
        }
        lappend branch [$driver getName]
    }
    return $branch
}

# {endpoint slack} of hold below the floor, in the mode loaded
proc low_holds {floor} {
    set found {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $floor] {
        dict set found [get_property [get_property $path endpoint] full_name] [get_property $path slack]
    }
    return $found
}

# true if no endpoint is below the floor that was not, or lower than it was
proc holds_kept {before after} {
    dict for {pin slack} $after {
        if {![dict exists $before $pin] || $slack < [dict get $before $pin] - 0.05} {
            return 0
        }
    }
    return 1
}

# {endpoint slack} of setup below the target
proc low_setups {target} {
    set found {}
    foreach entry [short_pins $target] {
        dict set found {*}$entry
    }
    return $found
}

proc speed_up_launch_clocks {target floor} {
    set block [ord::get_db_block]
    set swaps {}
    set func_holds [low_holds $floor]
    set setups [low_setups $target]
    foreach entry [short_pins $target] {
        lassign $entry pin setup
        set path [lindex [find_timing_paths -path_delay max -to [sta::find_pin $pin]] 0]
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} continue
        set launch [[sta::sta_to_db_inst [$start instance]] getName]
        set capture [[sta::sta_to_db_inst [[sta::find_pin $pin] instance]] getName]
        set shared [clock_branch $capture]
        foreach name [clock_branch $launch] {
            if {$name in $shared} break
            set inst [$block findInst $name]
            set faster [faster_master $inst]
            if {$faster eq "NULL"} continue
            set old [$inst getMaster]
            $inst swapMaster $faster
            set now [get_property [lindex [find_timing_paths -path_delay max -to [sta::find_pin $pin]] 0] slack]
            set holds [low_holds $floor]
            set now_setups [low_setups $target]
            dict unset now_setups $pin
            if {$now < $setup + 0.5 || ![holds_kept $func_holds $holds]
                    || ![holds_kept $setups $now_setups]} {
                $inst swapMaster $old
                continue
            }
            set func_holds $holds
            set setups [dict merge $now_setups [list $pin $now]]
            puts [format "trim: %s to %s for %s, setup %.1f to %.1f ps" $name [$faster getName] $pin $setup $now]
            set setup $now
            lappend swaps $inst $old
            if {$setup >= $target} break
        }
    }
    # the shift mode's hold, against the same floor
    if {[llength $swaps]} {
        set restore {}
        foreach {inst old} $swaps {
            set new [$inst getMaster]
            $inst swapMaster $old
            lappend restore $inst $new
        }
        shift_constraints
        set shift_before [low_holds $floor]
        foreach {inst new} $restore {
            $inst swapMaster $new
        }
        set shift_after [low_holds $floor]
        read_constraints
        if {![holds_kept $shift_before $shift_after]} {
            puts "trim: the launch clock swaps lower shift hold, and are taken back"
            foreach {inst old} $swaps {
                $inst swapMaster $old
            }
            return 0
        }
    }
    return [expr {[llength $swaps] / 2}]
}
set clock_swaps [speed_up_launch_clocks 3.0 $trim_hold_floor]
puts [format "trim: %d clock buffers swapped to SLVT, setup %.1f ps" $clock_swaps [worst max]]

set removals [choose_trims $trim_setup_target $trim_hold_keep $trim_gain_share]
puts "trim: [llength $removals] hold buffers to remove"

# The buffers come off by hand: remove_buffers, with the routed parasitics read,
# stopped on 25 of 139 such buffers on the top of run r26 (GRT-0703, no routing
# segment at a pin). Each buffer's loads move to its input net, whose wire is routed
# again.
global_route -start_incremental
set touched {}
foreach name $removals {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst getFirstOutput] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    [$inst findITerm A] disconnect
    [$inst getFirstOutput] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend touched $input
}
set rerouted 0
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "trim: [llength $removals] hold buffers removed, $rerouted nets routed again"

global_route -end_incremental -allow_congestion -congestion_report_file $out/6_trim.congestion.rpt
detailed_route -output_drc $out/6_trim.drc.rpt -verbose 1
if {[check_antennas -report_file $out/6_trim.antenna.rpt] > 0} {
    repair_antennas -iterations 3
    detailed_route -output_drc $out/6_trim.drc.rpt -verbose 1
    check_antennas -report_file $out/6_trim.antenna.rpt
}
filler_placement [fill_cells]
global_connect
check_placement -verbose

# final views, written before extraction drops the router's patches
write_final_views
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/6_final.spef
}

# Vt swaps on the register paths still short, made on the written database in a
# session of their own (vt_apply.tcl), as in the ECO stage.
set ::vt_swaps {}
set swaps [swap_vt_setup 3.0 [expr {$hold_margin / 2}] 20]

# A removed buffer takes its output wire's delay with it, and the joined wire loads
# the buffer ahead, so on run r26's top the trimmed paths gained more setup at SS
# and lost more hold at FF than their cell delays: port_key[114] read +84.4 ps of
# setup and -5.6 ps of hold after the first trim. Where hold is short on the final
# wires, the path's SLVT buffers take the RVT flavour of their masters, slowest at FF
# first, while the pin's setup stays above the target; like the setup swaps, these
# change no wire.
proc slower_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUF.*_ASAP7_75t_)SL$} $name -> base]} {
        return NULL
    }
    return [[ord::get_db] findMaster ${base}R]
}

proc swap_vt_hold {hold_target setup_floor} {
    set block [ord::get_db_block]
    set swapped 0
    set pins [lmap path [find_timing_paths -path_delay min -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max $hold_target] {get_property [get_property $path endpoint] full_name}]
    foreach pin $pins {
        if {[string first / $pin] < 0} continue
        lassign [path_cells $pin min] hold cells
        foreach entry [lsort -real -decreasing -index 1 $cells] {
            if {$hold >= $hold_target} break
            set inst [$block findInst [lindex $entry 0]]
            set slower [slower_master $inst]
            if {$slower eq "NULL" || [[[$inst getFirstOutput] getNet] getITermCount] != 2} continue
            set old [$inst getMaster]
            $inst swapMaster $slower
            set now [lindex [path_cells $pin min] 0]
            set setup [lindex [path_cells $pin max] 0]
            if {$now <= $hold || $setup < $setup_floor} {
                $inst swapMaster $old
                continue
            }
            set hold $now
            lappend ::vt_swaps [$inst getName] [$slower getName]
            incr swapped
        }
        puts [format "trim: hold at %s now %.1f ps" $pin $hold]
    }
    return $swapped
}
set hold_swaps [swap_vt_hold [expr {$trim_hold_floor + 3.0}] $trim_setup_target]
puts [format "trim: %d hold buffers swapped to RVT, hold %.1f ps, setup %.1f ps" $hold_swaps [worst min] [worst max]]
shift_constraints
puts [format "trim: shift hold %.1f ps" [worst min]]
read_constraints
set file [open $out/6_final.swaps w]
foreach {name master} $::vt_swaps {
    puts $file "$name $master"
}
close $file
report_stage 6_final
