# Feeds of the blocks' clock pins, trimmed on the routed parasitics
# The tree stage feeds both clock pins of a block to one target on placement
# parasitics, and routing moved them apart: in run r16 the ring_clk pin of u_slice2
# arrived 29.5 ps after its clk pin at SS, where the tree stage had them 6.3 ps apart.
# In shift one tester clock drives both pins, and the block's own sign-off times
# them alike, so the skew comes off the hold of the block's paths between its
# clocks. Where a block's pins stand more than half a delay step apart, the later
# pin loses the last delay buffer of its feed if it is later than its target by
# more than half a step, and the earlier pin gains one otherwise. The detailed
# route that follows routes the changed nets.

# With apply 0 the trims are only counted and reported.
proc trim_block_feeds {apply {half_step 12.0}} {
    global block_masters root_delay out
    # the core clock, whose mean arrival the tree stage's targets count from
    set reference_clock [lindex $root_delay 1]
    set block [ord::get_db_block]
    set delay_master BUFx4_ASAP7_75t_L

    set inside [block_latencies]
    set core_mean [mean_clock_arrival $reference_clock slow]

    set report [open $out/6_eco.trim.txt [expr {$apply ? "a" : "w"}]]
    set changed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $block_masters} continue
        set target [expr {$core_mean - [dict get $inside $master $reference_clock]}]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend pins $iterm
            }
        }
        set arrivals {}
        foreach pin $pins {
            dict set arrivals $pin [clock_arrival_at $pin]
        }
        set sorted [lsort -real -stride 2 -index 1 $arrivals]
        lassign [lrange $sorted 0 1] early early_at
        lassign [lrange $sorted end-1 end] late late_at
        set action "none"
        if {$late_at - $early_at > $half_step && !$apply} {
            set action "to be trimmed"
            incr changed
        } elseif {$late_at - $early_at > $half_step} {
            set driver [[[$late getNet] getFirstOutput] getInst]
            if {$late_at - $target > $half_step && [[$driver getMaster] getName] eq $delay_master
                && [string match *_balance_* [$driver getName]]} {
                # the pin takes the driver's input net
                set action "removed [$driver getName] before [[$late getMTerm] getName]"
                set input [[$driver findITerm A] getNet]
                set output [$late getNet]
                $late disconnect
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $output
                $late connect $input
            } else {
                set driver [[[$early getNet] getFirstOutput] getInst]
                lassign [$driver getLocation] x y
                lassign [add_clock_buffer [$inst getName]_[[$early getMTerm] getName]_balance_trim \
                    $delay_master $x $y _net] buffer net
                set name [$buffer getName]
                set input [$early getNet]
                $early disconnect
                [$buffer findITerm A] connect $input
                [$buffer findITerm Y] connect $net
                $early connect $net
                set action "added $name before [[$early getMTerm] getName]"
            }
            incr changed
        }
        set line [format "%s: target %.1f ps, %s" [$inst getName] $target \
            [join [lmap {pin at} $arrivals {format "%s at %.1f ps" [[$pin getMTerm] getName] $at}] ", "]]
        puts "trim: $line; $action"
        puts $report "$line; $action"
    }
    close $report
    return $changed
}
