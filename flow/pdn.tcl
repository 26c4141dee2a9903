source [file join [file dirname [info script]] common.tcl]

read_db $out/2_floorplan.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow_dir/pdn_$design.tcl

pdngen
global_connect

# every supply pin of every instance must be on its net
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_pins
        }
    }
}
if {$open_pins} {
    error "$open_pins supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/2_pdn.odb
