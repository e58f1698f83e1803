# Tifton-MODINV flow settings

export DESIGN_NAME = modinv
export DESIGN_NICKNAME = modinv
export PLATFORM = asap7

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export MODINV_CONSTRAINTS = $(PROJECT_DIR)/constraints
export MODINV_SDC = $(FLOW_DIR)/modinv.sdc

# sources
# The clock gate wrapper is replaced by one that instantiates the ICG cell.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/modinv_pkg.sv \
                       $(filter-out %/modinv_pkg.sv %/modinv_clock_gate.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))) \
                       $(FLOW_DIR)/cells/modinv_clock_gate.v
export SDC_FILE = $(MODINV_SDC)

# register-file macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
# Synthesis maps at the slow corner; the later stages repair at both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# LVT comes first, so flops, clock gates and clock buffers are LVT. SLVT is
# left out. A trial with it placed 48% of the cells in SLVT, over the 35%
# cap, and without it setup keeps 70 ps after placement.
# Yosys's generic ABC pass is skipped and no adder is premapped, so ABC maps
# all logic once, with the speed script at the 1,250 ps target.
# Synthesis is flat, because constants at the ports of kept multiplier
# modules stayed as 3,700 tie cells and buffers.
# State machines keep the RTL's encoding, because the recoded result stage
# multiple left registers that sign-off could not pair with the RTL's.
export ASAP7_USE_VT = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export POST_SYNTH_TCL = $(FLOW_DIR)/synth_report.tcl

# floorplan
# The routed cells, taps and memories (8,505 um2 in run signoff-4e72a17) take
# 52% of the core less the keep-out at a width of 21 M9 pitches (117.6 um),
# so the straps continue across abutted instances. The height is 68 steps of
# 2.16 um, the nearest to 1.25 times the width. The core is inset by 1.08 um
# (4 rows) on three sides. It ends 1.068 um short of the east edge, on the
# first whole site past the last VDD strap at 116.48 um, which pdngen drops
# outside the core.
export DIE_AREA = 0 0 117.6 146.88
export CORE_AREA = 1.08 1.08 116.532 145.8
export KEEPOUT_SIZE = 15
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# The memory stack check stops the floorplan on a stack of fewer than four
# columns, a stub or a bar without a stack, before anything is placed.
export POST_PDN_TCL = $(FLOW_DIR)/memory_stacks.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply_connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/supply_connect.tcl

# timing repair
# Hold is repaired with 20 ps to spare. The routed macro of run
# signoff-4e72a17 kept 3.6 ps of a 10 ps margin at FF, and flat timing of two
# abutted instances loses another 4 to 6 ps inside each.
export HOLD_SLACK_MARGIN = 20
# Slews are repaired 10% below the limits, because the routed parasitics
# took one scan output net 0.9% over a limit that global route had met.
export SLEW_MARGIN = 10
export TNS_END_PERCENT = 100

# clock tree
# The port budgets follow the built tree, so the SDC is read again after it.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# A BUFx12 tree serves with the clock wires estimated on M5.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# final stage
# The memory stack check runs again on the routed database before 6_final
# is written.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/memory_stacks.tcl
