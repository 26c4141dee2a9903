# hold chains on the input ports' paths
# The port registers are clocked well after the reference register at FF, so the
# paths from the event port need about 88 ps of hold buffers there, and with RVT
# BUFx2 chains they missed setup at SS by 31.5 ps in run r24. A BUFx2 gives about
# 0.41 ps of hold at FF for each ps of setup at SS in RVT and 0.54 in SLVT. The hold
# buffers on input paths short of setup_limit therefore take the faster master, the
# hold that the swaps lose is repaired again, and the rounds repeat on the buffers
# that the repair adds.
proc port_hold_chains {slow_cell fast_cell hold_margin setup_limit rounds} {
    set total 0
    for {set round 0} {$round < $rounds} {incr round} {
        set names {}
        foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_limit] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {[[$inst getMaster] getName] eq $slow_cell && [string match hold* [$inst getName]]} {
                    lappend names [$inst getName]
                }
            }
        }
        set names [lsort -unique $names]
        if {![llength $names]} break
        foreach name $names {
            replace_cell $name $fast_cell
        }
        incr total [llength $names]
        repair_timing -hold -hold_margin $hold_margin
    }
    puts [format "port hold: %d hold buffers on input paths swapped to %s, setup %.1f ps, hold %.1f ps" \
        $total $fast_cell [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
