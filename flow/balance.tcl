# hardened blocks on the clock tree
# A block's clock pins were kept off the tree. Each is fed by a chain of its own,
# long enough that the registers inside, at the latency that the block's view gives,
# meet the mean arrival of the top's registers at the slow corner.
# The slow clock leaves are split first, since the chains aim at the registers' mean
# arrival with the leaf buffers in place.
source $flow_dir/clock_leaves.tcl

set root_buffer BUFx12_ASAP7_75t_L
# The blocks' own feeds are SLVT BUFx16f. With BUFx12 in LVT the repeaters alone
# brought the pins of the upper slices to 220 to 225 ps at SS, 45 to 50 ps after
# their target of 175.4 ps (run r24's tree, which repeated run r23's). Swapped to
# BUFx16f in SLVT on that tree they reached 176 to 181 ps, and the lower slices 142
# to 153 ps, below the target, where their chains take over.
set pin_feed_buffer BUFx16f_ASAP7_75t_SL
set delay_buffer BUFx4_ASAP7_75t_L
set offset 1.0

# insert_buffer crashes on this database, so the chain is built in odb
proc add_buffer {pin master_name x y} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [add_clock_buffer [[$pin getInst] getName]_[[$pin getMTerm] getName]_balance $master_name \
        [expr {round($x * $units)}] [expr {round($y * $units)}]] buffer output
    [$buffer findITerm A] connect [$pin getNet]
    [$buffer findITerm Y] connect $output
    $pin disconnect
    $pin connect $output
}

set inside [block_latencies]

# Repeaters first. Each pin is fed from its clock port along the channel between the
# lower slices and then the spine, with a BUFx12 every repeater_span, so that no long
# wire slows the tree while the registers' arrival is measured.
set units [$block getDbUnitsPerMicron]
set repeater_span 80.0

proc port_place {net} {
    global block units offset
    set port_box [[$block findBTerm [$net getName]] getBBox]
    return [list [expr {double([$port_box xCenter]) / $units}] \
        [expr {double([$port_box yCenter]) / $units + $offset}]]
}

# Repeaters from the port up, then across to the end, and their count. The last one
# stands at the end. Without it, the wire from the last repeater into a slice's clock
# pin was 71 um long, and the pin's slew of 85 ps at FF slowed the slice's own tree
# beyond what its view assumes (run r13, hold at u_slice1/smp_data[20]).
proc feed_from_port {pin port_x port_y end_x end_y master_name} {
    global repeater_span
    set rise [expr {abs($end_y - $port_y)}]
    set length [expr {$rise + abs($end_x - $port_x)}]
    set spans [expr {max(1, int(ceil($length / $repeater_span)))}]
    set repeaters [expr {$spans + 1}]
    for {set index 0} {$index < $repeaters} {incr index} {
        set along [expr {$length * $index / $spans}]
        if {$along <= $rise} {
            set x $port_x
            set y [expr {$port_y + ($end_y > $port_y ? $along : -$along)}]
        } else {
            set x [expr {$port_x + ($end_x > $port_x ? 1 : -1) * ($along - $rise)}]
            set y $end_y
        }
        add_buffer $pin $master_name $x $y
    }
    return $repeaters
}

# The tree builder puts each root buffer among its sinks, up to 290 um from the
# port, and the port's driver then reached the far root with a slew of 0.35 ns at
# SS, over the limit of 0.32 ns. The roots are fed by repeaters as well.
foreach {pin net} $block_clocks {
    if {[info exists fed($net)]} continue
    set fed($net) 1
    lassign [port_place $net] port_x port_y
    foreach tree_root [$net getITerms] {
        if {![$tree_root isInputSignal]} continue
        lassign [[$tree_root getInst] getLocation] x y
        feed_from_port $tree_root $port_x $port_y [expr {$x / double($units)}] [expr {$y / double($units)}] $root_buffer
    }
}
estimate_parasitics -placement
source $flow_dir/root_delay.tcl

foreach {pin net} $block_clocks {
    set open_net [$pin getNet]
    $pin disconnect
    odb::dbNet_destroy $open_net
    $pin connect $net

    lassign [port_place $net] port_x port_y
    set inst [$pin getInst]
    set pin_box [$pin getBBox]
    set box [$inst getBBox]
    set end_x [expr {double([$pin_box xCenter]) / $units}]
    if {[$pin_box yCenter] - [$box yMin] < [$box yMax] - [$pin_box yCenter]} {
        set end_y [expr {double([$box yMin]) / $units - $offset}]
    } else {
        set end_y [expr {double([$box yMax]) / $units + $offset}]
    }
    dict set places $pin [list $end_x $end_y]
    dict set counts $pin [feed_from_port $pin $port_x $port_y $end_x $end_y $pin_feed_buffer]
    dict set steps $pin 0.0
}
estimate_parasitics -placement

# chains beside the blocks' pins
# Two buffers give the step of a chain, the rest are added at once, and one more
# goes in if the pin is still short by half a step. Timing is updated only between
# these rounds, because each update takes most of a minute at this size.
# In shift one tester clock drives both of a block's clock pins, and the block's
# own sign-off times the two pins alike. The ring clock's pin therefore takes the
# core clock pin's target. With a target of its own for each clock, the two pins of
# u_slice1 were fed 41.5 ps apart in run r13, and flat timing read -25.6 ps of shift
# hold inside it.
set targets {}
set core_mean [mean_clock_arrival $reference_clock slow]
foreach {pin net} $block_clocks {
    set inst [$pin getInst]
    dict set targets $pin [expr {$core_mean - [dict get $inside [[$inst getMaster] getName] $reference_clock]}]
}

proc arrivals {} {
    upvar block_clocks block_clocks
    set found {}
    foreach {pin net} $block_clocks {
        dict set found $pin [clock_arrival_at $pin]
    }
    return $found
}

proc grow {pin count} {
    upvar delay_buffer delay_buffer places places counts counts
    for {set index 0} {$index < $count} {incr index} {
        add_buffer $pin $delay_buffer {*}[dict get $places $pin]
        dict incr counts $pin
    }
}

# a chain starts where the root buffer alone leaves the pin short of its target
set open {}
set now [arrivals]
foreach {pin net} $block_clocks {
    if {[dict get $targets $pin] - [dict get $now $pin] > 10.0} {
        lappend open $pin
        grow $pin 1
    }
}
estimate_parasitics -placement
set first [arrivals]
set measured {}
foreach pin $open {
    if {[dict get $targets $pin] - [dict get $first $pin] > 10.0} {
        lappend measured $pin
        grow $pin 1
    }
}
estimate_parasitics -placement
set second [arrivals]
foreach pin $measured {
    set step [expr {max(5.0, [dict get $second $pin] - [dict get $first $pin])}]
    dict set steps $pin $step
    grow $pin [expr {max(0, round(([dict get $targets $pin] - [dict get $second $pin]) / $step))}]
}
estimate_parasitics -placement
set third [arrivals]
foreach pin $measured {
    if {[dict get $targets $pin] - [dict get $third $pin] > [dict get $steps $pin] / 2} {
        grow $pin 1
    }
}
estimate_parasitics -placement

# both pins of a block together
# A block's own sign-off times its clock pins alike. Chains rounded one by one fed
# the two pins of u_slice1 17.7 ps apart in a trial on run r13's placement, and with
# equal buffer counts they were still 16 ps apart. The earlier pin gets a buffer while it is short of the later one by more than half
# a step, in up to three rounds.
set pins_of {}
foreach {pin net} $block_clocks {
    dict lappend pins_of [[$pin getInst] getName] $pin
}
set half_step 12.0
set last [arrivals]
for {set round 0} {$round < 3} {incr round} {
    set grown 0
    dict for {name pins} $pins_of {
        set latest [tcl::mathfunc::max {*}[lmap pin $pins {dict get $last $pin}]]
        foreach pin $pins {
            if {$latest - [dict get $last $pin] > $half_step} {
                grow $pin 1
                incr grown
            }
        }
    }
    if {!$grown} break
    estimate_parasitics -placement
    set last [arrivals]
}

set balance_report [open $out/4_cts.balance.txt w]
foreach {pin net} $block_clocks {
    set line [format "%s/%s: %d buffers, step %.1f ps, pin at %.1f ps, target %.1f ps" \
        [[$pin getInst] getName] [[$pin getMTerm] getName] [dict get $counts $pin] \
        [dict get $steps $pin] [dict get $last $pin] [dict get $targets $pin]]
    puts "balance: $line"
    puts $balance_report $line
}
close $balance_report
