# The ECO stage's Vt swaps, made on the database that it wrote before extraction,
# which keeps the router's patches. A swap takes the SLVT cell of the same outline
# and pins, so no wire changes. Without swaps the written database stands.
source [file join [file dirname [info script]] common.tcl]

set file [open $out/6_final.swaps]
set swaps [read $file]
close $file
if {[llength $swaps] % 2} {
    error "vt apply: $out/6_final.swaps is not a list of instances and masters"
}
if {![llength $swaps]} {
    puts "vt apply: no swap, the written database stands"
    exit
}

read_db $out/6_final.odb
set block [ord::get_db_block]
foreach {name master_name} $swaps {
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "vt apply: no instance $name or master $master_name"
    }
    $inst swapMaster $master
    puts "vt apply: $name to $master_name"
}
write_final_views
