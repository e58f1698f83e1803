# Tifton-MODINV macro sign-off
include = "signoff/modinv.limits.toml"
design = "designs/modinv.json"

# core_clk and fabric_clk come from one source, 2:1 with rising edges aligned
related_clocks = [["core_clk", "fabric_clk"]]

[vars]
# the database that the layout checks read; CI sets 3_place
stage = "6_final"

[files]
synth = "build/flow/results/asap7/modinv/base/1_2_yosys.v"
odb = "build/flow/results/asap7/modinv/base/$stage.odb"
gds = "build/flow/results/asap7/modinv/base/6_final.gds"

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
