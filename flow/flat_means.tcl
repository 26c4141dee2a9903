# Mean clock arrival of each clock over every register of the hierarchy, and over the
# top's own registers, at one corner: the two references that port budgets count from
# in flat timing and in the top's own sign-off. Run in sta by the ECO stage, on its
# routed netlist and parasitics with the slice's, and written one line a clock:
#   clock corner all_ps top_ps all_count top_count
source [file join [file dirname [file normalize [info script]]] platform.tcl]
suppress_msg 1212

foreach name {CORNER TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF SDC RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat means: $name is not set"
    }
}
set corner $::env(CORNER)
foreach lib [concat [kit_libs $corner] [macro_libs]] {
    read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes lse_top]} {
    error "flat means: lse_top does not link"
}
set slices [lmap cell [get_cells -filter "ref_name == lse_slice"] {get_full_name $cell}]
if {![llength $slices]} {
    error "flat means: no instance of lse_slice in $::env(TOP_NETLIST)"
}
read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
}
set ::clock_tree_built 1
set_operating_conditions -analysis_type on_chip_variation
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set result [open $::env(RESULT) w]
dict for {clock pins} [::clock_arrival::latencies] {
    set all {}
    set top {}
    dict for {pin corners} $pins {
        set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
        lappend all $time
        set inside 0
        foreach slice $slices {
            if {[string match $slice/* [get_full_name $pin]]} {
                set inside 1
            }
        }
        if {!$inside} {
            lappend top $time
        }
    }
    if {![llength $top]} {
        error "flat means: $clock reaches no register of the top"
    }
    puts $result [format "%s %s %.2f %.2f %d %d" $clock $corner \
        [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] \
        [expr {[tcl::mathop::+ {*}$top] / [llength $top]}] [llength $all] [llength $top]]
}
close $result
