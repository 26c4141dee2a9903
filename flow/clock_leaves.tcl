# clock leaves against the slew limit
# The tree builder can leave a sparse branch with a buffer that drives registers
# directly across the die. At the top, the free branch of the ring clock's register
# tree had two such nets, whose 23 registers saw 149 to 194 ps of clock slew at SS
# after the tree (flow estimate). Sign-off read 197.6 ps at TT at
# u_ring_node.frame_write in run r23, against its limit of 60 ps. Each net whose
# register clock pins see more than leaf_slew_limit at SS here has its registers
# split into clusters, each with a leaf buffer at its centroid. The limit leaves
# room for the routed wires, which took the worst pin from 52.4 ps at SS here to
# 61.6 ps at TT in sign-off (run r24).
set leaf_slew_limit 45.0
# Registers within this Manhattan distance of a cluster's first register (the one
# farthest from the driver) join its cluster, in um.
set leaf_cluster_reach 30.0
set leaf_split_buffer BUFx6f_ASAP7_75t_L

proc leaf_slews {limit} {
    set slow {}
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew <= $limit} continue
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        dict set slow [[$iterm getNet] getName] [$iterm getNet]
    }
    return $slow
}

proc split_leaf {net reach master_name} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "clock net [$net getName] has no driver"
    }
    set driver_box [$driver getBBox]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]] || [string match BUF* [$master getName]]} continue
        set box [$iterm getBBox]
        lappend loads [list $iterm [$box xCenter] [$box yCenter] \
            [expr {abs([$box xCenter] - [$driver_box xCenter]) + abs([$box yCenter] - [$driver_box yCenter])}]]
    }
    set loads [lsort -integer -decreasing -index 3 $loads]
    set reach_dbu [expr {round($reach * $units)}]
    set buffers 0
    while {[llength $loads]} {
        lassign [lindex $loads 0] seed seed_x seed_y
        set cluster {}
        set rest {}
        foreach load $loads {
            lassign $load iterm x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach_dbu} {
                lappend cluster $load
            } else {
                lappend rest $load
            }
        }
        set loads $rest
        set sum_x 0
        set sum_y 0
        foreach load $cluster {
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        set master [[ord::get_db] findMaster $master_name]
        set x [expr {$sum_x / [llength $cluster] - [$master getWidth] / 2}]
        set y [expr {$sum_y / [llength $cluster] - [$master getHeight] / 2}]
        lassign [add_clock_buffer clkleaf_split $master_name $x $y _net] buffer output
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach load $cluster {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $output
        }
        incr buffers
    }
    return $buffers
}

set leaf_report [open $out/4_cts.leaves.txt w]
set leaf_buffers 0
set leaf_nets 0
# a second round for a cluster that one buffer still drives too slowly
for {set leaf_round 0} {$leaf_round < 2} {incr leaf_round} {
    set slow_leaves [leaf_slews $leaf_slew_limit]
    if {![dict size $slow_leaves]} break
    dict for {name net} $slow_leaves {
        set added [split_leaf $net $leaf_cluster_reach $leaf_split_buffer]
        incr leaf_buffers $added
        incr leaf_nets
        puts $leaf_report "round $leaf_round, $name: $added leaf buffers"
    }
    estimate_parasitics -placement
}
set worst_leaf 0.0
foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set worst_leaf [expr {max($worst_leaf, [get_property $pin slew_max])}]
}
set line [format "clock leaves: %d nets over %.0f ps at SS split by %d buffers, worst register clock slew now %.1f ps" \
    $leaf_nets $leaf_slew_limit $leaf_buffers $worst_leaf]
puts $line
puts $leaf_report $line
close $leaf_report
