include = "signoff/lse_slice.limits.toml"
design = "designs/lse_slice.json"

# peak power over the closing burst, about 20% below release 1.0's 26.08 mW, from the
# registers that hold their value at peak and the clock buffers that feed them
[[goal]]
figure = "power_mw"
max = 21.0

[files]
synth = "build/lse_slice/1_synth.v"
odb = "build/lse_slice/6_final.odb"
gds = "build/lse_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lse_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lse_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# the table SRAMs of the top, which the bench simulates around the slice
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# The fault runs bind a stuck bit or a counter preload into the memory models inside the design,
# so they stand in a bench of their own: the design's bench must not reach inside dut.
[[extra_bench]]
top = "lse_fault_tb"
files = ["rtl/lse_alternate.v",
         "rtl/lse_bist_seq.v",
         "rtl/lse_credit.v",
         "rtl/lse_epoch.v",
         "rtl/lse_export.v",
         "rtl/lse_hash.v",
         "rtl/lse_ingress.v",
         "rtl/lse_match.v",
         "rtl/lse_pair.v",
         "rtl/lse_pipe.v",
         "rtl/lse_replay.v",
         "rtl/lse_reset_sync.v",
         "rtl/lse_resolve.v",
         "rtl/lse_scrub.v",
         "rtl/lse_sram_2p.v",
         "rtl/lse_stash.v",
         "rtl/lse_stats.v",
         "rtl/lse_top.v",
         "rtl/lse_top_regs.v",
         "tb/lse_tb.sv",
         "tb/lse_fault_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=bist_fault +stuck=table5 +expect_fail=table5",
            "+test=bist_fault +stuck=slice1.bank5 +expect_fail=slice1.bank5",
            "+test=saturate"]

# A counter bound into every clock gate cell compares the gate's open cycles in the closing burst
# with tests/cases/clock_gates.txt. It reaches inside the design, so it stands in a bench of its own.
[[extra_bench]]
top = "lse_gate_tb"
files = ["rtl/lse_alternate.v",
         "rtl/lse_bist_seq.v",
         "rtl/lse_credit.v",
         "rtl/lse_epoch.v",
         "rtl/lse_export.v",
         "rtl/lse_hash.v",
         "rtl/lse_ingress.v",
         "rtl/lse_match.v",
         "rtl/lse_pair.v",
         "rtl/lse_pipe.v",
         "rtl/lse_replay.v",
         "rtl/lse_reset_sync.v",
         "rtl/lse_resolve.v",
         "rtl/lse_scrub.v",
         "rtl/lse_sram_2p.v",
         "rtl/lse_stash.v",
         "rtl/lse_stats.v",
         "rtl/lse_top.v",
         "rtl/lse_top_regs.v",
         "tb/lse_tb.sv",
         "tb/lse_gate_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload"]

# The slice on its own ports: a marker one cycle behind a bank update, and markers that meet a running
# drain, which the top never sends.
[[extra_bench]]
top = "lse_slice_tb"
files = ["tb/lse_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=drain_start", "+test=drain_wait"]

# Reset values of every node through the ring, read beside a BIST of the idle engine
[[extra_bench]]
top = "lse_register_tb"
files = ["rtl/lse_alternate.v",
         "rtl/lse_bist_seq.v",
         "rtl/lse_credit.v",
         "rtl/lse_epoch.v",
         "rtl/lse_export.v",
         "rtl/lse_hash.v",
         "rtl/lse_ingress.v",
         "rtl/lse_match.v",
         "rtl/lse_pair.v",
         "rtl/lse_pipe.v",
         "rtl/lse_replay.v",
         "rtl/lse_reset_sync.v",
         "rtl/lse_resolve.v",
         "rtl/lse_scrub.v",
         "rtl/lse_sram_2p.v",
         "rtl/lse_stash.v",
         "rtl/lse_stats.v",
         "rtl/lse_top.v",
         "rtl/lse_top_regs.v",
         "tb/lse_tb.sv",
         "tb/lse_register_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=bist_fault +expect_fail=none"]

# STALLS counted past 2^15 by one long burst to one bank, on the slice's own ports
[[extra_bench]]
top = "lse_slice_stall_tb"
files = ["tb/lse_register_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stall_flood"]

# The outside of every port keeps 60% of its clock's period, registered at both ends.
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after placement"

# the lockup latches of the scan chains and the slice's unused test pin
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the chain's bit for half a cycle where a chain passes from clk flops to ring_clk flops"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's resets arrive already synchronized, and bypassed in test mode, from the top, so the pin only completes the test interface"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_ack_sync.d[0]", "u_ring.u_req_sync.d[0]"]
modes = ["func"]
reason = "the ring node's request and acknowledge, each through a two-flop lse_sync"

[[crossing]]
scheme = "reset"
from = ["u_ring.u_core_reset_sync.d[0]"]
modes = ["func"]
reason = "the core reset level for the ring side of the node, through a two-flop lse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.carry_write", "u_ring.hold_address", "u_ring.hold_data", "u_ring.snapshot"]
modes = ["func"]
reason = "held across the handshake: the write is sampled after the request is synchronized, and the snapshot after the acknowledge"

[[crossing]]
scheme = "static"
from = ["slice_id"]
modes = ["func"]
reason = "tie pins of the slice's placement, constant while the chip runs"

# Power and drop are judged over the workload's closing burst, which is the peak.
[power]
mode = "func"
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"
