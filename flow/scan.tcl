# scan flops
# Every DFFHQN outside the reset synchronizers becomes an SDFH of the same name and
# place. SE takes scan_en, and SI takes the flop's own output until the chains are
# stitched, which keeps the scan mux timed without extra cells.
set scan_master [$db findMaster $scan_flop]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set kept 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set kept 1 }
    }
    if {$kept} continue
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $data
    [$flop findITerm QN] connect $output
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $output
    incr swapped
}
puts "scan: $swapped flops replaced by $scan_flop"
