# usage: DESIGN=lse_slice ODB=build/lse_slice/3_place.odb [SETTINGS=file] openroad -exit -no_splash scripts/check_floorplan.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
set design $::env(DESIGN)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "$root/flow/settings_$design.tcl"}]
source $settings
read_db $::env(ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "pass $message"
}

proc um {value} {
    return [expr {$value / 1000.0}]
}

# targets of the specification
set target_utilization_pct 53.0
set top_layer_of {lse_slice M6 lse_top M7}
set pin_edge_of {lse_slice bottom}

# routing layers
set wanted_layer [dict get $top_layer_of $design]
if {$max_layer ne $wanted_layer} {
    fail "signal routing ends on $max_layer, the specification allows up to $wanted_layer"
} else {
    pass "signal routing up to $max_layer"
}

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set flops 0
set plain_flops {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {[regexp {^(DFF|SDF)} $name]} {
        incr flops
        if {![string match SDF* $name]} {
            lappend plain_flops [$inst getName]
        }
    }
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        fail "[$inst getName] is not placed"
    }
}
set utilization [expr {100.0 * $used / $core_area}]
if {$utilization > $target_utilization_pct} {
    fail [format "utilization %.1f%% is over %.1f%%" $utilization $target_utilization_pct]
} else {
    pass [format "utilization %.1f%% of %.0f um2" $utilization $core_area]
}

# scan: every flop outside the reset synchronizers is a scan flop
set excluded 0
set unscanned {}
foreach name $plain_flops {
    set kept 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set kept 1 }
    }
    if {$kept} { incr excluded } else { lappend unscanned $name }
}
if {$flops == 0} {
    fail "no flops found"
} elseif {[llength $unscanned] > 0} {
    fail "[llength $unscanned] of $flops flops are not scan flops, e.g. [lindex $unscanned 0]"
} else {
    pass "$flops flops, all scan flops but $excluded in the reset synchronizers"
}

# pin sides
set die [$block getDieArea]
if {[dict exists $pin_edge_of $design]} {
    set edge [dict get $pin_edge_of $design]
    set off 0
    set signals 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr signals
        set box [$bterm getBBox]
        if {$edge eq "bottom" && [$box yMin] != [$die yMin]} {
            incr off
        }
    }
    if {$off > 0} {
        fail "$off pins are not on the $edge edge"
    } else {
        pass "$signals signal pins on the $edge edge"
    }
}

# macros: inside the core, bank pairs with their pin edges facing a shared channel
if {[info exists bank_master]} {
    set banks {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $bank_master} {
            lappend banks [list [[$inst getBBox] xMin] $inst]
        }
    }
    set banks [lsort -integer -index 0 $banks]
    if {[llength $banks] != $bank_count} {
        fail "[llength $banks] banks placed, expected $bank_count"
    }
    foreach {left right} $banks {
        set left [lindex $left 1]
        set right [lindex $right 1]
        # the macro's pins lie on its left edge in R0, so MY turns them to the right
        if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
            fail "pair [$left getName] [$right getName] is [$left getOrient] [$right getOrient], expected MY R0"
            continue
        }
        set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        if {$channel < $pin_channel - 0.01} {
            fail [format "pin channel of %s and %s is %.2f um, under %.2f" [$left getName] [$right getName] $channel $pin_channel]
        } else {
            pass [format "pair %s %s faces a %.2f um channel" [$left getName] [$right getName] $channel]
        }
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
}

# keep-outs: no standard cell over a macro
set overlaps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
            incr overlaps
        }
    }
}
if {$overlaps > 0} {
    fail "$overlaps standard cells overlap a macro"
} else {
    pass "no standard cell over a macro"
}

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
