source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 4_cts
if {[info exists route_threads]} {
    set_thread_count $route_threads
}
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# global route
# Without -allow_congestion the router stops on any overflow, so no congested
# database reaches detailed routing.
global_route -guide_file $out/5_route.guide -congestion_iterations 50 \
    -congestion_report_file $out/5_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_global_route_before_repair

# repair on global-route parasitics
# A level may ask for more setup or hold margin here than at the tree, where its
# extracted slack has come out below the global-route estimate.
set route_hold_margin [expr {[info exists grt_hold_margin] ? $grt_hold_margin : $hold_margin}]
unset_case_analysis [get_ports scan_en]
repair_design_with_test_mode 20
set route_setup_margin [expr {[info exists grt_setup_margin] ? $grt_setup_margin : $setup_margin}]
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin
if {[info exists port_hold_cells]} {
    source $flow_dir/port_hold.tcl
    port_hold_chains {*}$port_hold_cells $route_hold_margin $port_hold_setup_limit 3
}

# shift hold, as in the clock tree stage
shift_constraints
repair_timing -hold -hold_margin $route_hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/5_global_route.congestion.rpt

read_constraints
estimate_parasitics -global_routing
report_stage 5_global_route

# A level may start detailed routing further below zero where its settings give the
# reason.
if {![info exists route_setup_limit]} {
    set route_setup_limit -20.0
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < $route_setup_limit} {
    error "setup at global route is $worst ps, below $route_setup_limit ps: not routed"
}

write_db $out/5_global_route.odb

# detailed route
detailed_route -output_drc $out/5_route.drc.rpt -verbose 1

# antennas
if {[check_antennas -report_file $out/5_route.antenna.rpt] > 0} {
    repair_antennas -iterations 3
    detailed_route -output_drc $out/5_route.drc.rpt -verbose 1
    check_antennas -report_file $out/5_route.antenna.rpt
}

# fill and decap
filler_placement [fill_cells]
global_connect
check_placement -verbose
write_db $out/5_route.odb
