# Tifton-MODINV macro sign-off after the AXI accept ECO
# The macro's limits and settings, on the AXI accept ECO's result (make
# axi-eco), held to the counter clear ECO's result that it started from.
# The design is the patched copy of the RTL and testbench that make
# axi-copy writes under build/.
include = "signoff/modinv.limits.toml"
design = "designs/modinv_axi_eco.json"

# core_clk and fabric_clk come from one source, 2:1 with rising edges aligned
related_clocks = [["core_clk", "fabric_clk"]]

[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/modinv/axi_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/modinv/axi_eco/$stage.odb"
gds = "build/flow/results/asap7/modinv/axi_eco/6_final.gds"

# The ECO adds cells on free sites and rewires the slave's next state and
# its request gate. No cell of the counter clear ECO's result moves, and
# the tree, pins and outline are unchanged.
[frozen]
start = "build/flow/results/asap7/modinv/counter_eco/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# The ECO's targets: no start cell moves, no more cells than the derivation
# in the specification (AXI accept ECO) counts, every hold path keeps its
# 20 ps margin, and the power goal of the macro holds.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 17

[[goal]]
figure = "hold_slack_ns"
min = 0.020

[[goal]]
figure = "power_mw"
max = 29.6

[[mode]]
name = "func"
sdc = ["constraints/modinv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/modinv_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement; the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes between fabric_clk and core_clk registers"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot"]
reason = "the interface ignores the AXI protection attributes"
