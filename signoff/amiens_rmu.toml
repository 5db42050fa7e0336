include = "signoff/amiens_rmu.limits.toml"
design = "design.json"

# The flow's folder, FLOW_DIR of the Makefile
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/amiens_rmu.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/amiens_rmu.sdc"]

# SRAMs from the kit, with our own models of their LEF pins
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes an SDFH scan flop in placement, the chains are stitched after it and reordered on the clock tree; scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_aresetn"]
modes = ["func"]
stages = 3
reason = "asynchronous reset pins, each through a three-stage synchronizer on its own clock"

[power]
mode = "func"

# Project tests outside the locked bench
[[extra_bench]]
top = "amiens_rmu_irq_reset_tb"
files = ["tests/amiens_rmu_irq_reset_tb.sv"]
plusargs = ["+test=irq_reset"]

[[extra_bench]]
top = "amiens_rmu_counter_tb"
files = ["tests/amiens_rmu_counter_tb.sv"]
plusargs = ["+test=install_pair,saturated_report"]

[[extra_bench]]
top = "amiens_rmu_commit_hold_tb"
files = ["tests/amiens_rmu_commit_hold_tb.sv"]
plusargs = ["+test=commit_hold"]

# Lockup latches between scan chain segments
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch where a chain passes from axil_clk to clk registers, transparent while clk is low, so shift keeps one edge of hold margin"

# AXI4-Lite responses
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every register access completes with OKAY, unmapped addresses included, as the register map states"

# AXI4-Lite byte offsets
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words at aligned addresses, so the byte offset within a word is not decoded"
