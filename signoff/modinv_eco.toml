# Tifton-MODINV macro sign-off after the hold ECO
# The same limits and settings as the macro's own configuration, on the
# ECO's result (make eco), held to the routed macro that it started from.
include = "signoff/modinv.limits.toml"
design = "designs/modinv.json"

# core_clk and fabric_clk come from one source, 2:1 with rising edges aligned
related_clocks = [["core_clk", "fabric_clk"]]

[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/modinv/base/1_2_yosys.v"
odb = "build/flow/results/asap7/modinv/eco/$stage.odb"
gds = "build/flow/results/asap7/modinv/eco/6_final.gds"

# The ECO swaps registers for twins of the same footprint and adds delay
# cells; every cell of the routed macro keeps its place, and the tree, pins
# and outline are unchanged.
[frozen]
start = "build/flow/results/asap7/modinv/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# The ECO's target: the repair stage leaves every hold path at each corner
# with at least its 20 ps margin (HOLD_SLACK_MARGIN in flow/config.mk), so sign-off
# fails when the ECO leaves less.
[[goal]]
figure = "hold_slack_ns"
min = 0.020

# The gated memory clocks' target: the power that the specification derives
# for the sustained workload at SS (Power), 28.2 mW, plus 5%.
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
