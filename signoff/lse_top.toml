include = "signoff/lse_top.limits.toml"
design = "designs/lse_top.json"

# four slices and 120,000 cells take the tools about twice the default time
patience = 2

# peak power over the closing burst, four slices included, about 15% below release
# 1.0's 157.15 mW; the table SRAMs still read in every cycle
[[goal]]
figure = "power_mw"
max = 134.0

[files]
synth = "build/lse_top/1_synth.v"
odb = "build/lse_top/6_final.odb"
gds = "build/lse_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lse_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# the hardened slice, placed four times
[[macro]]
name = "lse_slice"
lef = "build/lse_slice/lse_slice.lef"
gds = "build/lse_slice/6_final.gds"
lib = { slow = "build/lse_slice/lse_slice_SS.lib", typical = "build/lse_slice/lse_slice_TT.lib", fast = "build/lse_slice/lse_slice_FF.lib" }

# The fault runs bind a stuck bit or a counter preload into the memory models inside the design,
# so they stand in a bench of their own: the design's bench must not reach inside dut.
[[extra_bench]]
top = "lse_fault_tb"
files = ["tb/lse_tb.sv", "tb/lse_fault_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=bist_fault +stuck=table5 +expect_fail=table5",
            "+test=bist_fault +stuck=slice1.bank5 +expect_fail=slice1.bank5",
            "+test=saturate"]

# A counter bound into every clock gate cell compares the gate's open cycles in the closing burst
# with tests/cases/clock_gates.txt. It reaches inside the design, so it stands in a bench of its own.
[[extra_bench]]
top = "lse_gate_tb"
files = ["tb/lse_tb.sv", "tb/lse_gate_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload"]

# Reset values of every node through the ring, read beside a BIST of the idle engine
[[extra_bench]]
top = "lse_register_tb"
files = ["tb/lse_tb.sv", "tb/lse_register_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=bist_fault +expect_fail=none"]

# Stash rules on the model's vectors: expired stash entries are free, no move-back of an expired entry, and a
# stash match needs the event's i0. lse_tb runs each case as its table run.
[[extra_bench]]
top = "lse_stash_tb"
files = ["tb/lse_tb.sv", "tb/lse_stash_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stash_expiry", "+test=stash_moveback", "+test=stash_index"]

# Epoch timer and BIST restart rules, timed against evt_ready, with the bench's export checks around them
[[extra_bench]]
top = "lse_bist_epoch_tb"
files = ["tb/lse_tb.sv", "tb/lse_bist_epoch_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=epoch_lowered", "+test=bist_wait", "+test=bist_marker"]

# Core resets taken while a bank queue of slice 0 still holds a burst, with the export after each reset checked
[[extra_bench]]
top = "lse_reset_tb"
files = ["tb/lse_tb.sv", "tb/lse_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_queue"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "lse_slice/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after placement, through the slices' scan pins, which take no data in functional mode"

# The scan ports in functional mode keep 40% of the period outside, as the SDC sets.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3556]
output_ns = [0.0, 0.3556]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# In shift the tester drives the resets through the synchronizers' bypass mux.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode selects the raw reset, which the tester holds stable around the shift clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw asynchronous resets, each synchronized once in three plain flops of its clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_ack_sync.d[0]", "u_ring_node.u_req_sync.d[0]"]
modes = ["func"]
reason = "the ring node's request and acknowledge, each through a two-flop lse_sync"

[[crossing]]
scheme = "reset"
from = ["u_ring_node.u_core_reset_sync.d[0]"]
modes = ["func"]
reason = "the core reset level for the ring side of the node, through a two-flop lse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.carry_write", "u_ring_node.hold_address", "u_ring_node.hold_data", "u_ring_node.snapshot"]
modes = ["func"]
reason = "held across the handshake: the write is sampled after the request is synchronized, and the snapshot after the acknowledge"

# In functional mode the slices' scan inputs feed no flop, since scan_en is held low.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan data, which a slice's flops take only in shift mode, where one tester clock drives both clock pins"

# The ones of the ID word (4C530001h) reach ring node flops that have no reset, and
# synthesis ties those flops to 1. They differ only before the first snapshot.
[[retimed]]
registers = ["u_ring_node.snapshot[0]", "u_ring_node.snapshot[16]", "u_ring_node.snapshot[17]", "u_ring_node.snapshot[20]", "u_ring_node.snapshot[22]", "u_ring_node.snapshot[26]", "u_ring_node.snapshot[27]", "u_ring_node.snapshot[30]",
             "u_ring_node.copy[0][0]", "u_ring_node.copy[0][16]", "u_ring_node.copy[0][17]", "u_ring_node.copy[0][20]", "u_ring_node.copy[0][22]", "u_ring_node.copy[0][26]", "u_ring_node.copy[0][27]", "u_ring_node.copy[0][30]"]
reason = "flops of the ID word's constant ones, which synthesis replaces by constants"

# the lockup latches of the scan chains, and the timestamp bits above those the table keeps
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the chain's bit for half a cycle where a chain passes from clk flops to ring_clk flops"

[[allow]]
what = "unread_input"
names = ["evt_data[40]", "evt_data[41]", "evt_data[42]", "evt_data[43]", "evt_data[44]", "evt_data[45]", "evt_data[46]", "evt_data[47]",
         "evt_data[48]", "evt_data[49]", "evt_data[50]", "evt_data[51]", "evt_data[52]", "evt_data[53]", "evt_data[54]", "evt_data[55]"]
reason = "timestamp bits 32 to 47, since the pending table keeps only the low 32 bits of the open event's time"

# Power is judged over the workload's closing burst, which is the peak. Bump sites
# are on M9, four points across each 16 um bump on the straps below it. The columns
# are 50 um apart from x = 26.5 um, VDD first, the rows from y = 35 um, and the nets
# alternate by column. The sources are written by scripts/bump_sources.tcl from the
# flow's bump definition (flow/bumps.tcl), which also places the M9 straps and writes
# the bump map; `make check-bumps` compares all three.
[power]
mode = "func"
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"
sources.VDD = [
    ["M9", 20.5, 35.0], ["M9", 24.5, 35.0], ["M9", 28.5, 35.0], ["M9", 32.5, 35.0],
    ["M9", 20.5, 85.0], ["M9", 24.5, 85.0], ["M9", 28.5, 85.0], ["M9", 32.5, 85.0],
    ["M9", 20.5, 135.0], ["M9", 24.5, 135.0], ["M9", 28.5, 135.0], ["M9", 32.5, 135.0],
    ["M9", 20.5, 185.0], ["M9", 24.5, 185.0], ["M9", 28.5, 185.0], ["M9", 32.5, 185.0],
    ["M9", 20.5, 235.0], ["M9", 24.5, 235.0], ["M9", 28.5, 235.0], ["M9", 32.5, 235.0],
    ["M9", 120.5, 35.0], ["M9", 124.5, 35.0], ["M9", 128.5, 35.0], ["M9", 132.5, 35.0],
    ["M9", 120.5, 85.0], ["M9", 124.5, 85.0], ["M9", 128.5, 85.0], ["M9", 132.5, 85.0],
    ["M9", 120.5, 135.0], ["M9", 124.5, 135.0], ["M9", 128.5, 135.0], ["M9", 132.5, 135.0],
    ["M9", 120.5, 185.0], ["M9", 124.5, 185.0], ["M9", 128.5, 185.0], ["M9", 132.5, 185.0],
    ["M9", 120.5, 235.0], ["M9", 124.5, 235.0], ["M9", 128.5, 235.0], ["M9", 132.5, 235.0],
    ["M9", 220.5, 35.0], ["M9", 224.5, 35.0], ["M9", 228.5, 35.0], ["M9", 232.5, 35.0],
    ["M9", 220.5, 85.0], ["M9", 224.5, 85.0], ["M9", 228.5, 85.0], ["M9", 232.5, 85.0],
    ["M9", 220.5, 135.0], ["M9", 224.5, 135.0], ["M9", 228.5, 135.0], ["M9", 232.5, 135.0],
    ["M9", 220.5, 185.0], ["M9", 224.5, 185.0], ["M9", 228.5, 185.0], ["M9", 232.5, 185.0],
    ["M9", 220.5, 235.0], ["M9", 224.5, 235.0], ["M9", 228.5, 235.0], ["M9", 232.5, 235.0],
    ["M9", 320.5, 35.0], ["M9", 324.5, 35.0], ["M9", 328.5, 35.0], ["M9", 332.5, 35.0],
    ["M9", 320.5, 85.0], ["M9", 324.5, 85.0], ["M9", 328.5, 85.0], ["M9", 332.5, 85.0],
    ["M9", 320.5, 135.0], ["M9", 324.5, 135.0], ["M9", 328.5, 135.0], ["M9", 332.5, 135.0],
    ["M9", 320.5, 185.0], ["M9", 324.5, 185.0], ["M9", 328.5, 185.0], ["M9", 332.5, 185.0],
    ["M9", 320.5, 235.0], ["M9", 324.5, 235.0], ["M9", 328.5, 235.0], ["M9", 332.5, 235.0],
]
sources.VSS = [
    ["M9", 70.5, 35.0], ["M9", 74.5, 35.0], ["M9", 78.5, 35.0], ["M9", 82.5, 35.0],
    ["M9", 70.5, 85.0], ["M9", 74.5, 85.0], ["M9", 78.5, 85.0], ["M9", 82.5, 85.0],
    ["M9", 70.5, 135.0], ["M9", 74.5, 135.0], ["M9", 78.5, 135.0], ["M9", 82.5, 135.0],
    ["M9", 70.5, 185.0], ["M9", 74.5, 185.0], ["M9", 78.5, 185.0], ["M9", 82.5, 185.0],
    ["M9", 70.5, 235.0], ["M9", 74.5, 235.0], ["M9", 78.5, 235.0], ["M9", 82.5, 235.0],
    ["M9", 170.5, 35.0], ["M9", 174.5, 35.0], ["M9", 178.5, 35.0], ["M9", 182.5, 35.0],
    ["M9", 170.5, 85.0], ["M9", 174.5, 85.0], ["M9", 178.5, 85.0], ["M9", 182.5, 85.0],
    ["M9", 170.5, 135.0], ["M9", 174.5, 135.0], ["M9", 178.5, 135.0], ["M9", 182.5, 135.0],
    ["M9", 170.5, 185.0], ["M9", 174.5, 185.0], ["M9", 178.5, 185.0], ["M9", 182.5, 185.0],
    ["M9", 170.5, 235.0], ["M9", 174.5, 235.0], ["M9", 178.5, 235.0], ["M9", 182.5, 235.0],
    ["M9", 270.5, 35.0], ["M9", 274.5, 35.0], ["M9", 278.5, 35.0], ["M9", 282.5, 35.0],
    ["M9", 270.5, 85.0], ["M9", 274.5, 85.0], ["M9", 278.5, 85.0], ["M9", 282.5, 85.0],
    ["M9", 270.5, 135.0], ["M9", 274.5, 135.0], ["M9", 278.5, 135.0], ["M9", 282.5, 135.0],
    ["M9", 270.5, 185.0], ["M9", 274.5, 185.0], ["M9", 278.5, 185.0], ["M9", 282.5, 185.0],
    ["M9", 270.5, 235.0], ["M9", 274.5, 235.0], ["M9", 278.5, 235.0], ["M9", 282.5, 235.0],
    ["M9", 370.5, 35.0], ["M9", 374.5, 35.0], ["M9", 378.5, 35.0], ["M9", 382.5, 35.0],
    ["M9", 370.5, 85.0], ["M9", 374.5, 85.0], ["M9", 378.5, 85.0], ["M9", 382.5, 85.0],
    ["M9", 370.5, 135.0], ["M9", 374.5, 135.0], ["M9", 378.5, 135.0], ["M9", 382.5, 135.0],
    ["M9", 370.5, 185.0], ["M9", 374.5, 185.0], ["M9", 378.5, 185.0], ["M9", 382.5, 185.0],
    ["M9", 370.5, 235.0], ["M9", 374.5, 235.0], ["M9", 378.5, 235.0], ["M9", 382.5, 235.0],
]
