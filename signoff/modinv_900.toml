# Tifton-MODINV macro sign-off, 900 MHz speed grade
include = "signoff/modinv_900.limits.toml"
design = "designs/modinv_900.json"

# core_clk and fabric_clk come from one source, 2:1 with rising edges aligned
related_clocks = [["core_clk", "fabric_clk"]]

[vars]
# the database that the layout checks read; CI sets 3_place
stage = "6_final"

[files]
synth = "build/flow/results/asap7/modinv_900/base/1_2_yosys.v"
odb = "build/flow/results/asap7/modinv_900/base/$stage.odb"
gds = "build/flow/results/asap7/modinv_900/base/6_final.gds"

# The grade drops into release 1.4's array slot, so its ports, pins and
# outline are those of release 1.4's final database, built in the same run.
[frozen]
start = "build/flow/results/asap7/modinv/counter_eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# The power that the specification derives for the sustained workload at
# 900 MHz and SS (900 MHz speed grade), plus 5%.
[[goal]]
figure = "power_mw"
max = 31.7

[[mode]]
name = "func"
sdc = ["constraints/modinv_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/modinv_900_shift.sdc"]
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
