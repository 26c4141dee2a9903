# ring clock root delay
# In shift the tester drives both clock ports with one clock. The ring clock's tree
# is small, so its registers were clocked up to 160 ps ahead of the core registers,
# and every ring to core path took a chain of hold buffers (run r13). A chain at the
# root of the ring tree brings its mean arrival to the core tree's instead. The slice
# keeps its early ring tree: there the inputs into node_id leave 87 ps between the
# functional bound and shift hold, and with the trees equal they needed 94 ps.
lassign $root_delay delayed_clock reference_clock
set root_delay_buffer BUFx4_ASAP7_75t_L

# a buffer after the port, ahead of every load of its net
proc delay_root {net master_name x y} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [add_clock_buffer [$net getName]_root_delay $master_name \
        [expr {round($x * $units)}] [expr {round($y * $units)}]] buffer output
    foreach load [$net getITerms] {
        $load disconnect
        $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
}

set root_net [$block findNet $delayed_clock]
set root_box [[$block findBTerm $delayed_clock] getBBox]
set root_units [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set root_x [expr {double(min(max([$root_box xCenter], [$core_box xMin]), [$core_box xMax])) / $root_units}]
set root_y [expr {double(min(max([$root_box yCenter], [$core_box yMin]), [$core_box yMax])) / $root_units}]

proc root_skew {} {
    global reference_clock delayed_clock
    return [expr {[mean_clock_arrival $reference_clock slow] - [mean_clock_arrival $delayed_clock slow]}]
}

# two buffers give the step, the rest go in at once, and one more if half a step short
set root_buffers 0
set before [root_skew]
if {$before > 10.0} {
    foreach index {0 1} {
        delay_root $root_net $root_delay_buffer $root_x $root_y
    }
    set root_buffers 2
    estimate_parasitics -placement
    set after [root_skew]
    set step [expr {max(5.0, ($before - $after) / 2)}]
    set more [expr {max(0, round($after / $step))}]
    for {set index 0} {$index < $more} {incr index} {
        delay_root $root_net $root_delay_buffer $root_x $root_y
    }
    incr root_buffers $more
    estimate_parasitics -placement
    if {[root_skew] > $step / 2} {
        delay_root $root_net $root_delay_buffer $root_x $root_y
        incr root_buffers
        estimate_parasitics -placement
    }
}
set root_report [open $out/4_cts.root_delay.txt w]
set line [format "%s root: %d buffers, mean arrival %.1f ps behind %s before, %.1f ps after" \
    $delayed_clock $root_buffers $before $reference_clock [root_skew]]
puts "root delay: $line"
puts $root_report $line
close $root_report
