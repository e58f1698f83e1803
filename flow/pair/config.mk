# Tifton-MODINV pair flow settings

export DESIGN_NAME = modinv_pair
export DESIGN_NICKNAME = modinv_pair
export PLATFORM = asap7

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PAIR_DIR = $(PROJECT_DIR)/flow/pair
export MODINV_CONSTRAINTS = $(PROJECT_DIR)/constraints

# macro views
# The views come from the macro's routed run. MODINV_VIEWS and MODINV_GDS can
# name other copies on make's command line.
export MODINV_VIEWS ?= $(PROJECT_DIR)/build/views
export MODINV_GDS ?= $(PROJECT_DIR)/build/flow/results/asap7/modinv/axi_eco/6_final.gds
export ADDITIONAL_LEFS = $(MODINV_VIEWS)/modinv.lef
export ADDITIONAL_LIBS = $(MODINV_VIEWS)/modinv_ss.lib
export ADDITIONAL_GDS = $(wildcard $(MODINV_GDS))
export GDS_ALLOW_EMPTY = fake.*

# netlist
# The pair holds nothing but the two instances, so the black-box netlist of
# the pair synthesis goes to the flow as it is.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/pair/synth.v
export SDC_FILE = $(PAIR_DIR)/modinv_pair.sdc

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MODINV_VIEWS)/modinv_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MODINV_VIEWS)/modinv_ff.lib
export ASAP7_USE_VT = LVT RVT

# floorplan
# The macros abut at x = 5.6 and 123.2 um on a south margin of 4.32 um. The
# west and east margins are one M9 pitch (5.6 um), so the straps of the pair
# continue those of the macros. The south margin is 16 rows. The core leaves
# out its lowest 4, so that the stacks of the lowest rails stand clear of the
# south pins, where they broke M5 spacing. It also leaves out the top row, whose
# rail would run along the north edge of the die.
export PAIR_WEST_MARGIN = 5.6
export PAIR_SOUTH_MARGIN = 4.32
export DIE_AREA = 0 0 246.4 151.2
export CORE_AREA = 0 1.08 246.4 150.93
export MACRO_PLACEMENT_TCL = $(PAIR_DIR)/macros.tcl
export KEEPOUT_SIZE = 15
# The macros are placed by hand. A halo would not fit the core height and
# only stops the macro placer, which then finds them fixed.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 0.216
export MACRO_ROWS_HALO_Y = 0.27
export PDN_TCL = $(PAIR_DIR)/pdn.tcl
# The ports are placed after the grid. pdngen leaves out the stacks that
# would stand in front of placed pins, which cut off some rails of the east
# margin.
export POST_PDN_TCL = $(PAIR_DIR)/pins.tcl
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl

# placement
# The margins hold nothing but the port buffers and their taps.
export PLACE_DENSITY = 0.40

# clock tree
# Timing is not repaired at this level. Every path runs between a port and a
# macro pin through one buffer, and the port budgets of the shared SDC count
# from the clock port, since the pair has no register of its own. The arcs
# of the macro views hold the macro's own tree, so the budgets read some
# 300 ps short at every port, and hold repair would fill the margins with
# buffers.
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_INCREMENTAL_REPAIR = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export POST_CTS_TCL = $(PAIR_DIR)/clock_report.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
