# SRAM gates on the register tree
# Each gate hangs on the nearest net of its clock's register tree whose arrival is
# within a window of the registers' mean arrival less the level's lead.
set units [$block getDbUnitsPerMicron]
set window 25.0

# A gate farther than feed_distance from its net gets a buffer of its own beside it,
# fed from a net that arrives earlier by the buffer's delay. Hung straight on the root
# net of a gated slice's register tree, up to 68 um away, the gates' clock pins saw
# 57 to 69 ps of slew at TT.
set feed_distance 30.0
set feed_delay 20.0

set gate_report [open $out/4_cts.sram_gates.txt w]
foreach {gate_clock net} $sram_gates {
    set clock [$net getName]
    if {![info exists mean($clock)]} {
        set mean($clock) [mean_clock_arrival $clock slow]
    }
    set target [expr {$mean($clock) - $sram_gate_lead}]
    if {![info exists nets($clock)]} {
        set nets($clock) [tree_nets $clock]
    }
    lassign [nearest_tree_net $nets($clock) {*}[[$gate_clock getInst] getLocation] \
        [expr {$target - $window}] [expr {$target + $window}]] best best_distance
    set far [expr {$best ne "" && $best_distance > $feed_distance * $units}]
    if {$far} {
        set target [expr {$target - $feed_delay}]
        lassign [nearest_tree_net $nets($clock) {*}[[$gate_clock getInst] getLocation] \
            [expr {$target - $window}] [expr {$target + $window}]] best best_distance
    }
    if {$best eq ""} {
        error "no net of the $clock tree arrives within $window ps of $target ps"
    }
    set via ""
    if {$far} {
        lassign [add_clock_buffer [[$gate_clock getInst] getName]_feed $leaf_buffer \
            {*}[[$gate_clock getInst] getLocation]] buffer feed
        [$buffer findITerm A] connect $best
        [$buffer findITerm Y] connect $feed
        $gate_clock connect $feed
        set via " through [$buffer getName]"
    } else {
        $gate_clock connect $best
    }
    puts $gate_report [format "%s on %s%s, %.1f um away, target %.1f ps" \
        [[$gate_clock getInst] getName] [$best getName] $via [expr {double($best_distance) / $units}] $target]
}
estimate_parasitics -placement
foreach {pin net} $sram_clocks {
    puts $gate_report [format "%s/%s at %.1f ps" [[$pin getInst] getName] [[$pin getMTerm] getName] [lindex [clock_at $pin] 1]]
}
close $gate_report
