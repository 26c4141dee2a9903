yosys -import

set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
source $flow_dir/platform.tcl
source $flow_dir/settings_$::env(DESIGN).tcl
set out $::env(OUT)

# abc reads plain liberty, so the gzipped views are unpacked into the build folder
file mkdir $out/lib
set libs {}
foreach lib [kit_libs SS] {
    set name [file rootname [file tail $lib]]
    if {[file extension $lib] eq ".gz"} {
        exec gzip -dc $lib > $out/lib/$name
        lappend libs $out/lib/$name
    } else {
        lappend libs $lib
    }
}
set seq_lib [lindex $libs 0]

# kit cells and macros as black boxes
foreach lib [concat $libs [macro_libs]] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

foreach file $::env(RTL) {
    read_verilog -defer $file
}
hierarchy -check -top $design
foreach box $blackboxes {
    blackbox $box
}
hierarchy -check -top $design

# generic synthesis, flat
synth -flatten -top $design -run :fine -noabc
synth -top $design -run fine: -noabc
opt -purge

# register names survive into the netlist for equivalence
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

setundef -zero

# no adder map: abc maps the adders for delay with the speed script
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $libs {
    lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $out/abc.constr -D $clock_period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat {*}$liberty_args -liberty [lindex [macro_libs] 0] -liberty [lindex [macro_libs] 1]
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# threshold mix
set netlist [open $out/1_synth.v]
set counts {L 0 R 0 SL 0}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+\S+_ASAP7_75t_(L|R|SL)\s} $line -> tag]} {
        dict incr counts $tag
    }
}
close $netlist
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set share [expr {double([dict get $counts SL]) / $total}]
set report [open $out/synth_vt.txt w]
puts $report "cells $total"
dict for {tag count} $counts {
    puts $report [format "%-3s %6d %5.1f%%" $tag $count [expr {100.0 * $count / $total}]]
}
close $report
if {$share > $slvt_limit} {
    error [format "SLVT share %.1f%% is above %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}
