set design lse_slice
set blackboxes {}

# synthesis
set slvt_limit 0.28

# floorplan
set bank_master fakeram_256x64
set bank_width 16.72
set bank_height 42.0
set bank_count 8

# Each pair of banks faces its pins into a shared channel. The channel takes the
# hold buffers (about five on each of the 74 inputs of both banks, 740 buffers of
# 0.073 um2 in a 10 um by 42 um channel) and the bank controller's last stage. The
# gap between pairs carries the crossbar and drain routes under the banks' straps.
set pin_channel 10.0
set pair_gap 7.0
set macro_halo 1.0

# The core is as wide as the bank row, and its height follows from the area at the
# final utilization: (banks + cells x (1 + growth) + hold buffers + taps) / utilization.
# The plan's estimate of 26,000 cells of 0.15 um2 gives 195 x 104 um. The first
# routed slice, sized with 15% growth, came to 51.5%, and 7% brought the same cells
# to 53%. The gated slice grows more from its netlist to routing, because its shift
# repair now reaches the registers behind gates: sized with 7% it came to 53.56% in
# run r21 (2,853.2 um2 of cells at the floorplan, 3,451.6 um2 routed), so the growth
# is 10%, which gave three more rows and 52.97% in run r22.
set target_utilization 0.53
set growth 0.10
set hold_buffers_per_input 5
set bank_inputs 74
set min_logic_band 30.0

set slice_pin_layer M4
set pin_layers {M4 M6}

# routing
set min_layer M2
set max_layer M6
set route_threads 12
# Detailed routing starts only above this setup slack at global route. The worst
# paths there are the inputs slice_id[*] into node_id, bounded by one clk period from
# the core tree's mean arrival, which global routing reads long: in run r19 the mean
# read 286.6 ps at global route and 243.9 ps once routed, and those paths went from
# -15.1 to +28.8 ps. With register gates the mean is about 19 ps later.
set route_setup_limit -40.0

# power grid
set grid_top_layer M6

# clock tree
# The banks' gates come off the tree while it is built and hang on it afterwards, as
# the table SRAMs' gates do at the top, because with gated registers the builder
# delays gates that drive nothing by the depth of the gated trees. The banks are then
# clocked with their registers, where release 1.0 clocked them about 50 ps ahead at SS.
# On release 1.0's placed slice the tree stage ended at 1.8 ps of setup slack with 351
# hold buffers, against 1.4 ps and 366 with the banks clocked as release 1.0 had them.
set sram_gate_lead 70.0

# placement
set place_density 0.62
set setup_margin 0.0
set hold_margin 10.0
set clock_period 888.889
set blocks {}
set scan_exclude {}
