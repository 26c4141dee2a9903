source [file join [file dirname [info script]] common.tcl]

load_stage 2_pdn
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# constraints must reach every endpoint
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops > $out/check_setup.txt
set file [open $out/check_setup.txt]
set setup_text [read $file]
close $file
# The slices' scan outputs are tied low until the chains are stitched, so their
# timing views have no arcs and the top's scan_out ports are left out here.
if {$blocks ne ""} {
    regsub -all -line {^\s+scan_out\[\d+\]\n?} $setup_text "" setup_text
    regsub -all -line {^Warning: There are \d+ unconstrained endpoints\.\n?(?=\S|$)} $setup_text "" setup_text
}
if {[string trim $setup_text] ne ""} {
    puts $setup_text
    error "check_setup reports problems, see $out/check_setup.txt"
}

# global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# repair
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place

# threshold mix and size
set counts {L 0 R 0 SL 0}
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
        dict incr counts $tag
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set report [open $out/3_place.size.txt w]
puts $report "placed cells $cells"
puts $report [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts $report [format "utilization %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
dict for {tag count} $counts {
    puts $report [format "%-3s %6d %5.1f%%" $tag $count [expr {100.0 * $count / $cells}]]
}
close $report

write_db $out/3_place.odb
