set design lse_top
set blackboxes {lse_slice}

# synthesis
set slvt_limit 0.28

# the reset synchronizers stay plain flops, every other flop gets scan
set scan_exclude {u_core_reset.stage* u_ring_reset.stage*}

# hardened slice, from its routed views; a trial may take them from another folder
set slice_views $root/build/lse_slice
if {[info exists ::env(SLICE_VIEWS)]} {
    set slice_views $::env(SLICE_VIEWS)
}
set blocks [list [dict create name lse_slice \
    lef $slice_views/lse_slice.lef \
    slow $slice_views/lse_slice_SS.lib \
    fast $slice_views/lse_slice_FF.lib \
    latency $slice_views/lse_slice_SS.latency \
    gds $slice_views/6_final.gds]]

# floorplan
# The die is 403 x 270 um, about 1.5:1. Two slices side by side leave a channel of at
# most 10 um (checked at the floorplan), and the spine takes the height that the two
# rows of slices leave. A slice's width is set by its bank row, so a lower slice gives
# a taller spine and the same die.
set die_width 403.0
set die_height 270.0
set margin 1.08
set max_channel 10.0
set table_master fakeregfile_128x64
set table_width 8.36
set table_height 33.6
# Table SRAMs sit on a 0.432 um grid in x, a common multiple of the 0.054 um site and
# the 0.048 um M5 track pitch, and on a 2.16 um grid in y (floorplan stage), a common
# multiple of the 0.27 um row and the 0.048 um M4 track pitch, so that their pins lie
# on routing tracks. On the row grid alone every pin stood 6 nm off its M4 track, and
# detailed routing found no access to them (DRT-0255). The pitch is 63 x 0.432 um,
# close to five M5 strap pitches.
set table_pitch 27.216
set table_start 68.688
set table_grid_y 2.16
set macro_halo 1.0

# power grid
# Bumps are 50 um apart in columns of one net, VDD and VSS alternating from VDD at the
# west, centred on the die (flow/bumps.tcl).
set bump_pitch 50.0
set bump_columns 8
set bump_rows 5
set bump_first_net VDD
set bump_strap_offsets {-6.0 -2.0 2.0 6.0}
set grid_top_layer M9

# clock tree
# The table SRAMs' gates come off the tree while it is built and hang on it afterwards
# ahead of the registers' mean arrival by the gate's delay into an SRAM clock pin, so
# that the SRAMs are clocked with the registers.
set sram_gate_lead 70.0
# The ring clock's tree is delayed at its root to the core tree's mean arrival.
set root_delay {ring_clk clk}
# hold arcs of the slice's views, 10% long in the flow (common.tcl)
set block_hold_derate 1.10

# routing
# Detailed routing of the top is the longest stage, so it takes fourteen threads.
set route_threads 14
# Detailed routing starts only above this setup slack at global route. The slice's
# setup came out 23 ps better at sign-off than at global route (-7.3 ps to +15.6 ps
# in run r05), but the top's extraction read 11.7 ps worse (-0.1 to -11.8 ps in run
# r11), which the ECO stage repaired; the limit only stops a run that is far off.
set route_setup_limit -60.0
# Extraction of the routed top read setup 9.5 ps below the global-route estimate
# (-7.1 to -16.6 ps in run r10), so the repair at global route aims above zero.
set grt_setup_margin 15.0
set min_layer M2
set max_layer M7
# Hold buffers on input paths within this setup slack, in ps, are taken from RVT to
# SLVT at global route and in the ECO (port_hold.tcl).
set port_hold_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL}
set port_hold_setup_limit 30.0

# placement
set place_density 0.55
set setup_margin 0.0
# The same hold margin serves global route. At 35 ps there, 9,415 endpoints needed
# repair, which had not ended after 25 minutes, where 70 miss without a margin. The
# ECO stage repairs what extraction shows.
set hold_margin 10.0
# Shift-mode input delays count from the register nearest the mean clock arrival,
# and on run r11 the hold of the scan_in[1] path moved by 7.5 ps between sessions
# with that register. The flow repairs the scan inputs at twice that (see the shift
# constraints). Run r13, with the margin on every input, put up to seven hold
# buffers on each evt_data path and missed setup by 56 ps at the tree.
set shift_input_hold_margin 15.0
set clock_period 888.889
