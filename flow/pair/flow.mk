# Tifton-MODINV pair flow

PAIR_WORK_HOME := $(CURDIR)/build/pair-flow$(GRADE_SUFFIX)
PAIR_RESULTS := $(PAIR_WORK_HOME)/results/asap7/modinv_pair/base
PAIR_VIEWS ?= $(CURDIR)/build/views$(GRADE_SUFFIX)
PAIR_MACRO_GDS ?= $(FINAL_RESULTS)/6_final.gds
PAIR_NETLIST := $(PAIR_WORK_HOME)/modinv_pair.v
# The 900 MHz grade's pair takes its own constraints.
PAIR_GRADE_SETTINGS := $(if $(GRADE),SDC_FILE=$(CURDIR)/flow/pair/modinv_$(GRADE)_pair.sdc)

# The platform sets MAKE_TRACKS itself, so the pair's tracks go on the
# command line.
PAIR_ORFS := env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/pair/config.mk \
	WORK_HOME=$(PAIR_WORK_HOME) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	MAKE_TRACKS=$(CURDIR)/flow/pair/tracks.tcl \
	MODINV_VIEWS=$(PAIR_VIEWS) \
	MODINV_GDS=$(PAIR_MACRO_GDS) \
	SYNTH_NETLIST_FILES=$(PAIR_NETLIST) \
	$(PAIR_GRADE_SETTINGS)

PAIR_VIEW_FILES := $(addprefix $(PAIR_VIEWS)/,modinv.lef modinv_ss.lib modinv_tt.lib modinv_ff.lib)
PAIR_SETTINGS := $(addprefix flow/pair/,config.mk modinv_pair.sdc tracks.tcl macros.tcl pdn.tcl pins.tcl)

.PHONY: pair-floorplan pair-place pair-cts pair-route pair-finish pair-clocks pair-layout pair-placed-early

# The flow reads its own copy of the black-box netlist, renewed only when the
# netlist changes, so that a new pair synthesis alone starts no new layout.
build/pair/synth.v: flow/pair/synth.tcl rtl/pair/modinv_pair.sv $(wildcard rtl/*.sv)
	mkdir -p build/pair
	yosys -c flow/pair/synth.tcl > build/pair-synth.log

$(PAIR_NETLIST): build/pair/synth.v
	mkdir -p $(PAIR_WORK_HOME)
	cmp -s $< $@ || cp $< $@

# Stop while a view of the macro is missing.
$(PAIR_VIEW_FILES):
	@echo "missing macro view $@"
	@exit 1

# stages
# Each stage starts from the database of the one before. The flow's own
# targets would run the netlist step every time, since a netlist given to it
# leaves no intermediate file.
$(PAIR_RESULTS)/2_floorplan.odb: $(PAIR_NETLIST) $(PAIR_VIEW_FILES) $(PAIR_SETTINGS)
	$(PAIR_ORFS) do-yosys do-1_synth do-floorplan

$(PAIR_RESULTS)/3_place.odb: $(PAIR_RESULTS)/2_floorplan.odb
	$(PAIR_ORFS) do-place

$(PAIR_RESULTS)/4_cts.odb: $(PAIR_RESULTS)/3_place.odb flow/pair/clock_report.tcl
	$(PAIR_ORFS) do-cts

$(PAIR_RESULTS)/5_route.odb: $(PAIR_RESULTS)/4_cts.odb
	$(PAIR_ORFS) do-route

# The GDS merge needs the macro's own layout.
$(PAIR_RESULTS)/6_final.gds: $(PAIR_RESULTS)/5_route.odb $(wildcard $(PAIR_MACRO_GDS))
	test -s $(PAIR_MACRO_GDS)
	$(PAIR_ORFS) do-finish do-gds

pair-floorplan: $(PAIR_RESULTS)/2_floorplan.odb
pair-place: $(PAIR_RESULTS)/3_place.odb
pair-cts: $(PAIR_RESULTS)/4_cts.odb
pair-route: $(PAIR_RESULTS)/5_route.odb
pair-finish: $(PAIR_RESULTS)/6_final.gds

# clock arrivals at the macro pins, from the routed pair
PAIR_CLOCK_STAGE ?= 5_route

pair-clocks:
	PAIR_STAGE=$(PAIR_CLOCK_STAGE) $(PAIR_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/pair/clock_report.tcl RUN_LOG_NAME_STEM=$(PAIR_CLOCK_STAGE)_clocks

# layout checks of the routed pair, and the early checks of the placed one
pair-layout: pair-finish
	signoff run signoff/modinv_pair.toml --only placement,macros,grid,routing,antenna -j $(NUM_CORES) \
	  -D views=$(PAIR_VIEWS) --out build/signoff/pair-layout

pair-placed-early: pair-place
	signoff run signoff/modinv_pair.toml --early $(PAIR_RESULTS)/3_place.odb -j $(NUM_CORES) \
	  -D views=$(PAIR_VIEWS) --out build/signoff/pair-placed-early
