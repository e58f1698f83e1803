# Tifton-MODINV pair sign-off, 900 MHz speed grade
include = ["signoff/modinv_900_pair.limits.toml", "signoff/modinv_900_pair.$macro.toml"]
design = "designs/modinv_900_pair.json"
# core_clk and fabric_clk come from one source, 2:1 with rising edges aligned
related_clocks = [["core_clk", "fabric_clk"]]

[vars]
# the database that the layout checks read
stage = "6_final"
# the grade's macro views, which -D views=FOLDER can replace
views = "build/views-900"
# how the macro is given: its routed views, or a black box where they are
# not built yet (-D macro=blackbox)
macro = "views"

[files]
synth = "build/pair/synth.v"
odb = "build/pair-flow-900/results/asap7/modinv_pair/base/$stage.odb"
gds = "build/pair-flow-900/results/asap7/modinv_pair/base/6_final.gds"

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

[[crossing]]
scheme = "static"
from = ["u_west.axi_bresp[0]", "u_west.axi_rresp[0]", "u_east.axi_bresp[0]", "u_east.axi_rresp[0]"]
reason = "bit 0 of each AXI response is tied low inside the macro, whose Liberty gives it function 0 and no arc: the slave answers only OKAY or SLVERR"
