# Tifton-MODINV flow settings, 900 MHz speed grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NICKNAME = modinv_900
export MODINV_SDC = $(FLOW_DIR)/modinv_900.sdc
export SDC_FILE = $(MODINV_SDC)

# sources
# The released RTL with the counter clear and AXI accept patches, as make
# axi-copy writes it, so that both grades have one RTL.
export MODINV_COPY = $(PROJECT_DIR)/build/eco/axi_valid
export VERILOG_FILES = $(MODINV_COPY)/rtl/modinv_pkg.sv \
                       $(filter-out %/modinv_pkg.sv %/modinv_clock_gate.sv,$(sort $(wildcard $(MODINV_COPY)/rtl/*.sv))) \
                       $(FLOW_DIR)/cells/modinv_clock_gate.v

# threshold voltages
# SLVT is loaded, but the Makefile bars it in DONT_USE_CELLS everywhere but
# in timing repair after placement, which may swap cells on failing paths
# to it. The leakage recovery after that repair returns to LVT every SLVT
# cell whose pins keep the placement's setup margin without it.
export ASAP7_USE_VT = LVT RVT SLVT
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/slvt_admit.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/slvt_recover.tcl

# placement
# Setup is repaired with 50 ps to spare, about what the 800 MHz macro lost
# from placement to routing (+81.2 to +28.9 ps).
export PLACE_SETUP_MARGIN = 50

# clock tree
# Setup is repaired before the delay cells are freed for hold repair.
export MODINV_SETUP_FIRST = 1

# hold ECO
# The ECO also moves a register that the tree left on a branch net to a
# leaf buffer's net (flow/eco.tcl).
export ECO_CLOCK_REHANG = 1
