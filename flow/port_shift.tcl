# Port budgets against both references
# Sign-off of the top counts each port's budget from the mean clock arrival of the top's
# own registers; flat timing, which holds the slices' registers too, counts it from the
# mean of all of them. In run r17 the slices' core registers sat 13 to 51 ps after the
# top's at SS and their ring registers 63 to 109 ps before, so that flat timing took
# the core clock's ports 16.5 ps later and the ring clock's 52.6 ps earlier (34.7 ps
# at FF). It missed setup from 17 event inputs by up to 9.6 ps and shift hold from
# ring_rst_n by 26.6 ps, where sign-off of the top passed both.
#
# The ECO stage measures both means on its routed netlist at SS and FF (flat_means.tcl),
# and repairs each port path against the later and the earlier of the two: while the
# SDC is read, an input's -max delay moves later by as much as the flat mean is late
# at SS, where setup binds, and its -min delay earlier by as much as the flat mean is
# early at FF, where hold binds; an output's -max and -min move the other way. The
# means are taken before the stage trims the slices' clock feeds, which moves the flat
# means by a few ps; the repair's margins cover that. Sign-off and the views read the
# SDC as written.
namespace eval ::port_shift {
    # clock -> flat mean less the top's mean, at SS and at FF
    variable setup_move {}
    variable hold_move {}
    variable active 0
}

# {clock corner all top} for each clock and corner, from a session of sta each
proc ::port_shift::measure {out top_netlist top_spef slice_netlist slice_spef sdc} {
    global flow_dir
    set means {}
    foreach corner {SS FF} {
        set result $out/6_eco.flat_means.$corner.txt
        file delete $result
        set ::env(CORNER) $corner
        set ::env(TOP_NETLIST) $top_netlist
        set ::env(TOP_SPEF) $top_spef
        set ::env(SLICE_NETLIST) $slice_netlist
        set ::env(SLICE_SPEF) $slice_spef
        set ::env(SDC) $sdc
        set ::env(RESULT) $result
        if {[catch {exec sta -no_init -threads 1 -exit $flow_dir/flat_means.tcl \
                >& $out/6_eco.flat_means.$corner.log} message]} {
            error "port shift: flat means at $corner failed: $message (see $out/6_eco.flat_means.$corner.log)"
        }
        set file [open $result]
        foreach line [split [string trim [read $file]] \n] {
            if {[llength $line] != 6 || ![string is double -strict [lindex $line 2]]
                    || ![string is double -strict [lindex $line 3]]} {
                error "port shift: cannot read '$line' in $result"
            }
            lappend means [lrange $line 0 3]
        }
        close $file
    }
    return $means
}

# the moves of each clock from the measured means, written to the stage's report
proc ::port_shift::set_moves {means report} {
    variable setup_move
    variable hold_move
    set setup_move {}
    set hold_move {}
    set file [open $report w]
    foreach entry $means {
        lassign $entry clock corner all top
        set move [expr {$all - $top}]
        puts $file [format "%s %s: flat mean %.1f ps, top mean %.1f ps, %+.1f ps" $clock $corner $all $top $move]
        dict set [expr {$corner eq "SS" ? "setup_move" : "hold_move"}] $clock $move
    }
    dict for {clock move} $setup_move {
        if {![dict exists $hold_move $clock]} {
            error "port shift: no mean of $clock at FF"
        }
        puts $file [format "%s: inputs' -max %+.1f ps, outputs' -max %+.1f ps, inputs' -min %+.1f ps, outputs' -min %+.1f ps" \
            $clock [amount input -max $clock] [amount output -max $clock] \
            [amount input -min $clock] [amount output -min $clock]]
    }
    close $file
}

# how far a port's delay moves: a budget only tightens
proc ::port_shift::amount {direction side clock} {
    variable setup_move
    variable hold_move
    set moves [expr {$side eq "-max" ? $setup_move : $hold_move}]
    if {![dict exists $moves $clock]} {
        return 0.0
    }
    set move [dict get $moves $clock]
    switch -- $direction,$side {
        input,-max {return [expr {max(0.0, $move)}]}
        input,-min {return [expr {min(0.0, $move)}]}
        output,-max {return [expr {max(0.0, -$move)}]}
        output,-min {return [expr {0.0 - max(0.0, $move)}]}
    }
    error "port shift: no move for $direction $side"
}

# set_input_delay and set_output_delay as the SDC writes them: options, the delay and
# the ports. A delay without -max or -min is set as both, each with its own move.
proc ::port_shift::call {command args} {
    variable active
    if {!$active} {
        return [uplevel 1 [list ::port_shift::sdc_$command {*}$args]]
    }
    set clock ""
    set sides {}
    set options {}
    set positional {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-clock -reference_pin}} {
            set value [lindex $args [incr index]]
            lappend options $word $value
            if {$word eq "-clock"} {
                set clock $value
            }
        } elseif {$word in {-max -min}} {
            lappend sides $word
        } elseif {[string index $word 0] eq "-" && ![string is double -strict $word]} {
            lappend options $word
        } else {
            lappend positional $word
        }
    }
    if {$clock eq "" || [llength $positional] != 2} {
        error "port shift: cannot read $command $args"
    }
    lassign $positional delay ports
    if {![llength $sides]} {
        set sides {-max -min}
    }
    foreach side $sides {
        set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
        set move [amount $direction $side $clock]
        uplevel 1 [list ::port_shift::sdc_$command {*}$options $side [expr {$delay + $move}] $ports]
    }
}

# Once installed, the moves apply while active is 1.
proc ::port_shift::install {} {
    foreach command {set_input_delay set_output_delay} {
        if {[info commands ::port_shift::sdc_$command] eq ""} {
            rename ::$command ::port_shift::sdc_$command
            proc ::$command {args} "::port_shift::call $command {*}\$args"
        }
    }
}
