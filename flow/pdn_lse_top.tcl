# At the closing burst the four slices draw 26.2 mW each, and the top 157.4 mW in all
# with them (run r11's sign-off), some 0.23 A from 20 VDD bumps. The eight table SRAMs
# are the densest load in the spine. M9 carries the bumps, M8 spreads them across the
# die, and M7 straps reach both the spine's own grid and the slices' M6 pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# spine straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# upper straps
# M7 carries the slices' current from M8 down to their M6 pins. 0.544 um is the widest
# strap that M7's width table allows, so the straps stand close instead: a trial of
# sign-off's drop solver on run r11's floorplan, with slice and SRAM power from r11's
# sign-off, read the worst slice pins at 2.39% (VDD) and 2.21% (VSS) of the supply
# with a 10.8 um pitch and the bumps as r11 had them, and with the bumps as now,
# 1.42% and 1.66% with 2.7 um and 1.36% and 1.53% with 1.8 um (top limit 1.8%).
# Top signals used 0.76% of M7 at global route in run r11.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.356 -pitch 1.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0

# M9 straps under the bump columns (flow/bumps.tcl). pdngen's offset places a strap's
# centre, and its first strap is of the net that -starts_with names.
source $flow_dir/bumps.tcl
foreach shift $bump_strap_offsets {
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch - 1.6}] \
        -pitch [expr {2 * $bump_pitch}] -offset [expr {[bump_column_x 0] + $shift - $margin}] \
        -starts_with [expr {$bump_first_net eq "VDD" ? "POWER" : "GROUND"}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays above M6 break the spacing rules, so the cut pitch is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# table SRAMs
define_pdn_grid -name tables -voltage_domains CORE -macro -cells $table_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid tables -layers {M4 M5}

# slices
# A slice's supply pins are its M6 straps, which the top's M7 straps cross. The halo
# keeps the spine's M5 straps 1 um from the slices, as the rows are: without it, with
# the upper slices' lower edge on an odd row (y = 180.090 um, run r23), one net's
# straps ran on to 0.153 um under the edge, and detailed routing left 23 M5 spacing
# and short markers there on the wires into the slices' pins.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells lse_slice \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# the bump map that the integration notes hand on
set sites [open $out/bumps.txt w]
foreach site [bump_sites] {
    puts $sites [format "%s %.3f %.3f" {*}$site]
}
close $sites
