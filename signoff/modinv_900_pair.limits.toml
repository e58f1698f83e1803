# Tifton-MODINV pair of abutted instances, 900 MHz speed grade: the specification's limits
kind = "block"
kit = "asap7"

# synthesis may hold 1.5 times this: 990 cells, twice the estimate of 500 port buffers
cells = 660

[limits]
# the pair level's share of the 3% static drop; the macro holds the other 2.5%
ir_drop_pct = 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# ring links to the neighbouring instances: input and output maxima add up to at least
# 1.111 - 0.038 + 0.040 = 1.113 ns, so that two instances that meet them close the link
# between them; -40 ps covers the top's clock offset between neighbours
[[timing.port]]
name = ["job_*", "res_*"]
modes = ["func"]
input_ns = [-0.04, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# AXI4-Lite on the fabric clock: the top keeps its 1,250 ps of either grade
[[timing.port]]
name = ["*axi_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks, resets and test pins
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
