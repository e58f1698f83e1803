# Tifton-MODINV build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME := $(CURDIR)/build/flow

# DFFHQx4 has no scan twin, so it is barred and flops map to DFFHQN. The
# platform sets this list itself, so it goes on the command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# speed grades
# GRADE=900 builds and checks the 900 MHz grade with flow/config_900.mk in
# results/asap7/modinv_900, and its pair in build/pair-flow-900. The grade
# is synthesized from the AXI accept copy, which carries both patches, so it
# has no logic ECO and its hold ECO's result is the final one. SLVT is loaded for it and barred
# everywhere but in timing repair after placement (flow/slvt_admit.tcl).
GRADE ?=
ifeq ($(GRADE),900)
FLOW_CONFIG := flow/config_900.mk
NICKNAME := modinv_900
DONT_USE_CELLS += *_ASAP7_75t_SL
FINAL_VARIANT := eco
FINAL_COPY := build/eco/axi_valid
GRADE_SUFFIX := -900
FUNC_SDC := constraints/modinv_900_func.sdc
else ifeq ($(GRADE),)
FLOW_CONFIG := flow/config.mk
NICKNAME := modinv
FINAL_VARIANT := axi_eco
FINAL_COPY := build/eco/axi_valid
GRADE_SUFFIX :=
FUNC_SDC := constraints/modinv_func.sdc
else
$(error GRADE is 900 or empty, not $(GRADE))
endif

RESULTS := $(WORK_HOME)/results/asap7/$(NICKNAME)/base
# the hold ECO's variant, and the final one, which the project's checks and
# the views take
ECO_RESULTS := $(WORK_HOME)/results/asap7/$(NICKNAME)/eco
FINAL_RESULTS := $(WORK_HOME)/results/asap7/$(NICKNAME)/$(FINAL_VARIANT)
REPORTS := $(WORK_HOME)/reports/asap7/$(NICKNAME)/base

# The flow's own makefile is not safe for parallel goals, so it runs alone
# even when the test command runs its parts side by side.
ORFS := env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: cts grt route finish check-floorplan-routed check-floorplan-faults test model-test bench bench-counter bench-pair pair-checks pair-synth pair-early flow-check placed-checks synth floorplan place place-report check-floorplan early clean-flow

# test command
# The function checks of the macro's configurations, the pair's checks and
# the flow run side by side, after the patched copies that they read have
# been made once.
test: model-test counter-copy axi-copy
	$(MAKE) --no-print-directory -j6 --output-sync=target bench bench-counter bench-counter-fault bench-axi bench-axi-before \
	  bench-900 bench-900-before pair-checks flow-check grade-early

model-test:
	python3 model/test_model.py

bench:
	signoff run signoff/modinv.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

# the counter ECO's patched copy of the RTL and testbench
bench-counter: counter-copy
	signoff run signoff/modinv_counter_eco.toml --only lock,design,bench -j 4 --out build/signoff/counter-function

# counter ECO fault
# A copy of the patched copy loses the commit that meets a clear in both
# counters, and its bench must fail and name the lost commit.
COUNTER_FAULT_COPY := build/eco/counter_commit_lost
COUNTER_FAULT_RUN := build/signoff/counter-fault
COUNTER_FAULT_LOG := $(COUNTER_FAULT_RUN)/bench/run.test=counter_clear.log

.PHONY: bench-counter-fault

bench-counter-fault: counter-copy
	rm -rf $(COUNTER_FAULT_COPY) && mkdir -p $(COUNTER_FAULT_COPY)
	cp -r $(COUNTER_COPY)/rtl $(COUNTER_COPY)/tb $(COUNTER_FAULT_COPY)/
	patch -p1 -d $(COUNTER_FAULT_COPY) --no-backup-if-mismatch < tests/faults/counter_commit_lost.patch
	sed 's#build/eco/counter_clear/#$(COUNTER_FAULT_COPY)/#' designs/modinv_counter_eco.json > $(COUNTER_FAULT_COPY)/design.json
	sed 's#^design = .*#design = "$(COUNTER_FAULT_COPY)/design.json"#' signoff/modinv_counter_eco.toml \
	  > $(COUNTER_FAULT_COPY)/modinv_counter_fault.toml
	@if signoff run $(COUNTER_FAULT_COPY)/modinv_counter_fault.toml --only design,bench -j 4 --out $(COUNTER_FAULT_RUN) \
	  > $(COUNTER_FAULT_COPY)/signoff.log 2>&1; then \
	  echo "fault commit lost: not caught"; exit 1; \
	fi
	@grep -q 'ERROR .* lost the commit at edge [0-9]*, the edge of its clear' $(COUNTER_FAULT_LOG) 2>/dev/null || \
	  { echo "fault commit lost: the bench failed without naming the lost commit"; tail -n 3 $(COUNTER_FAULT_COPY)/signoff.log; exit 1; }
	@echo "fault commit lost: caught, $$(grep -m1 'lost the commit at edge' $(COUNTER_FAULT_LOG))"

# the AXI accept ECO's patched copy of the RTL and testbench
.PHONY: bench-axi bench-axi-before
bench-axi: axi-copy
	signoff run signoff/modinv_axi_eco.toml --only lock,design,bench -j 4 --out build/signoff/axi-function

# The AXI accept run on the slave before the fix, as in the counter clear
# copy, must fail the fabric reset run and name a register that a write
# never presented changed. Each grade runs it at its own clock periods
# ($(1) design and sign-off configuration, $(2) copy, $(3) run folder).
AXI_BEFORE_COPY := build/eco/axi_before
AXI_BEFORE_RUN := build/signoff/axi-before

define axi_before
	rm -rf $(2) && mkdir -p $(2)
	cp -r $(AXI_COPY)/rtl $(AXI_COPY)/tb $(2)/
	cp $(COUNTER_COPY)/rtl/modinv_axi_slave.sv $(2)/rtl/
	python3 -c 'import json, sys; design = json.load(open("designs/$(1).json")); \
	  design["bench"]["plusargs"] = ["+test=fabric_reset"]; \
	  json.dump(design, sys.stdout, indent=2)' | sed 's#build/eco/axi_valid/#$(2)/#' > $(2)/design.json
	sed 's#^design = .*#design = "$(2)/design.json"#' signoff/$(1).toml > $(2)/$(1)_before.toml
	@if signoff run $(2)/$(1)_before.toml --only design,bench -j 4 --out $(3) \
	  > $(2)/signoff.log 2>&1; then \
	  echo "slave before the fix: not caught"; exit 1; \
	fi
	@grep -q 'ERROR .* fabric_reset: [A-Z_0-9]* reads 0x[0-9a-f]* .* cut at its accept edge' $(3)/bench/run.test=fabric_reset.log 2>/dev/null || \
	  { echo "slave before the fix: the bench failed without naming a changed register"; tail -n 3 $(2)/signoff.log; exit 1; }
	@echo "slave before the fix: caught, $$(grep -m1 'fabric_reset: [A-Z_0-9]* reads' $(3)/bench/run.test=fabric_reset.log)"
endef

bench-axi-before: axi-copy counter-copy
	$(call axi_before,modinv_axi_eco,$(AXI_BEFORE_COPY),$(AXI_BEFORE_RUN))

# the 900 MHz grade's bench, on the same copy at the grade's clock periods,
# and its AXI accept run on the slave before the fix
.PHONY: bench-900 bench-900-before
bench-900: axi-copy
	signoff run signoff/modinv_900.toml --only lock,design,bench -j 4 --out build/signoff/900-function

bench-900-before: axi-copy counter-copy
	$(call axi_before,modinv_900,build/eco/axi_before_900,build/signoff/900-before)

pair-checks:
	$(MAKE) --no-print-directory bench-pair pair-early grade-pair-early

# The pair's instances run the AXI accept ECO's patched RTL.
bench-pair: axi-copy
	signoff run signoff/modinv_pair.toml --only lock,design,bench -j 6 -D macro=blackbox --out build/signoff/pair-function

# pair level
# The pair's netlist holds the macro as a black box until its views exist.
pair-synth:
	yosys -c flow/pair/synth.tcl > build/pair-synth.log

pair-early: pair-synth
	signoff run signoff/modinv_pair.toml --early build/pair/synth.v -D macro=blackbox --out build/signoff/pair-early

# early checks of the 900 MHz grade, on its synthesized netlist
.PHONY: grade-early grade-pair-early
GRADE_SYNTH := $(WORK_HOME)/results/asap7/modinv_900/base/1_2_yosys.v

grade-early: axi-copy
	$(MAKE) --no-print-directory GRADE=900 synth
	signoff run signoff/modinv_900.toml --early $(GRADE_SYNTH) --out build/signoff/modinv_900-early

grade-pair-early: pair-synth
	signoff run signoff/modinv_900_pair.toml --early build/pair/synth.v -D macro=blackbox --out build/signoff/modinv_900_pair-early

flow-check: place
	$(MAKE) --no-print-directory -j4 --output-sync=target check-floorplan check-floorplan-faults placed-checks early

placed-checks:
	signoff run signoff/modinv.toml --only placement,macros,grid -D stage=3_place --out build/signoff/placed

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# The flow's clock tree stage reads 3_place.odb, which it copies from before
# timing repair, so the grade's repaired placement takes its place.
place:
	$(ORFS) place place_repair_timing
	$(if $(GRADE),cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb)

# The later stages each start from the database that the one before saved.
cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route: grt
	$(ORFS) route

finish: route
	$(ORFS) finish

# hold ECO on the routed macro
# The ECO repairs hold on the extracted parasitics of 6_final, routes the
# changed nets, and writes the fill stage of a variant of its own, which the
# flow's report and GDS steps then finish. Each step is a session of its
# own. The check step fails on a router violation, on a violation around a
# rerouted net, or on a hold or setup miss.
# The 900 MHz grade's ECO runs twice. The first pass (variant eco_clock)
# also moves a register off a branch net of the tree; the leaf net that
# takes it is timed without wire in that pass, so the second pass repairs
# hold again on the routed result. The second pass repairs to 21 ps, since
# sign-off read one hold path at FF 0.35 ps under the ECO's own timing, and
# the goal of the grade's sign-off after the ECO is 20 ps.
ECO_STEP_RUN := $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	ECO_SOURCE=$(if $(GRADE),$(WORK_HOME)/results/asap7/$(NICKNAME)/eco_clock,$(RESULTS)) $(if $(GRADE),ECO_CLOCK_REHANG=0 ECO_HOLD_MARGIN=21)
CLOCK_ECO_STEP_RUN := $(ORFS) FLOW_VARIANT=eco_clock run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_SOURCE=$(RESULTS)

.PHONY: eco eco-clock eco-fault

eco-clock: finish
	$(CLOCK_ECO_STEP_RUN) ECO_STEP=repair RUN_LOG_NAME_STEM=6_eco_repair
	$(CLOCK_ECO_STEP_RUN) ECO_STEP=route RUN_LOG_NAME_STEM=6_eco_route
	$(CLOCK_ECO_STEP_RUN) ECO_STEP=check RUN_LOG_NAME_STEM=6_eco_check
	$(ORFS) FLOW_VARIANT=eco_clock do-6_report do-gds
	cp $(WORK_HOME)/results/asap7/$(NICKNAME)/eco_clock/6_1_fill.sdc $(WORK_HOME)/results/asap7/$(NICKNAME)/eco_clock/6_final.sdc

eco: $(if $(GRADE),eco-clock,finish)
	$(ECO_STEP_RUN) ECO_STEP=repair RUN_LOG_NAME_STEM=6_eco_repair
	$(ECO_STEP_RUN) ECO_STEP=route RUN_LOG_NAME_STEM=6_eco_route
	$(ECO_STEP_RUN) ECO_STEP=check RUN_LOG_NAME_STEM=6_eco_check
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# Check the ECO's result as it stands, then with one fault at a time:
# 52 ps more hold uncertainty in a copy of the constraints, a rerouted net
# shorted to VSS in a copy of the database, and a swap recorded from a
# master of another footprint. Each fault must add a failure of its own: a
# hold miss that the clean check does not show, more violations around the
# rerouted nets than it counts, and a swap to another footprint.
ECO_FAULTS := $(WORK_HOME)/results/asap7/$(NICKNAME)/eco-fault
ECO_FAULT_CHECK := $(ORFS) FLOW_VARIANT=eco-fault run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_STEP=check RUN_LOG_NAME_STEM=6_eco_check
ECO_VIOLATIONS = sed -n 's/^ECO: layout checked in [0-9]* boxes, \([0-9]*\) violations.*/\1/p' $(1)

eco-fault:
	$(ORFS) FLOW_VARIANT=eco-fault run RUN_SCRIPT=$(CURDIR)/flow/eco_fault.tcl RUN_LOG_NAME_STEM=6_eco_fault \
	  ECO_ROUTED=$(ECO_RESULTS)/6_eco_routed.odb ECO_FAULT_DIR=$(ECO_FAULTS)
	-$(ECO_FAULT_CHECK) ECO_CHECK_DB=$(ECO_RESULTS)/6_eco_routed.odb > $(ECO_FAULTS)/clean.log 2>&1
	@grep -q '^ECO: after' $(ECO_FAULTS)/clean.log || { echo "clean check: the check stopped"; exit 1; }
	@if $(ECO_FAULT_CHECK) ECO_CHECK_DB=$(ECO_RESULTS)/6_eco_routed.odb MODINV_SDC=$(ECO_FAULTS)/hold.sdc \
	  > $(ECO_FAULTS)/hold.log 2>&1; then \
	  echo "fault hold: not caught"; exit 1; \
	fi
	@if grep -q '^ECO: FAIL, .*hold slack' $(ECO_FAULTS)/clean.log || ! grep -q '^ECO: FAIL, .*hold slack' $(ECO_FAULTS)/hold.log; then \
	  echo "fault hold: not caught by its own failure"; exit 1; \
	fi
	@echo "fault hold: caught, $$(grep -m1 '^ECO: FAIL' $(ECO_FAULTS)/hold.log)"
	@if $(ECO_FAULT_CHECK) ECO_CHECK_DB=$(ECO_FAULTS)/short.odb > $(ECO_FAULTS)/short.log 2>&1; then \
	  echo "fault short: not caught"; exit 1; \
	fi
	@clean=$$($(call ECO_VIOLATIONS,$(ECO_FAULTS)/clean.log)); short=$$($(call ECO_VIOLATIONS,$(ECO_FAULTS)/short.log)); \
	test -n "$$clean" && test -n "$$short" && test $$short -gt $$clean || { echo "fault short: not caught by its own failure"; exit 1; }; \
	echo "fault short: caught, $$short violations against $$clean in the clean check"
	@if $(ECO_FAULT_CHECK) ECO_CHECK_DB=$(ECO_FAULTS)/swap.odb > $(ECO_FAULTS)/swap.log 2>&1; then \
	  echo "fault swap: not caught"; exit 1; \
	fi
	@if grep -q '^ECO: FAIL, .*another footprint' $(ECO_FAULTS)/clean.log || ! grep -q '^ECO: FAIL, .*another footprint' $(ECO_FAULTS)/swap.log; then \
	  echo "fault swap: not caught by its own failure"; exit 1; \
	fi
	@echo "fault swap: caught, $$(grep -m1 '^ECO: swap fault' $(ECO_FAULTS)/swap.log)"

# logic ECOs
# Each patch in eco/ changes a copy of the released RTL and testbench, and
# each copy is synthesized with the flow's own settings. The counter clear
# copy takes eco/counter_clear.patch, and the AXI accept copy takes that
# patch and then eco/axi_valid.patch. A copy and its netlist are made again
# only when its patches or the released sources differ from those that made
# them.
COUNTER_COPY := build/eco/counter_clear
COUNTER_PATCHES := eco/counter_clear.patch
COUNTER_SYNTH := $(WORK_HOME)/results/asap7/modinv/counter_synth
COUNTER_RESULTS := $(WORK_HOME)/results/asap7/modinv/counter_eco
AXI_COPY := build/eco/axi_valid
AXI_PATCHES := eco/counter_clear.patch eco/axi_valid.patch
AXI_SYNTH := $(WORK_HOME)/results/asap7/modinv/axi_synth
AXI_RESULTS := $(WORK_HOME)/results/asap7/modinv/axi_eco
# A copy's sources are listed when the recipe runs, after the copy exists,
# in the order of VERILOG_FILES in flow/config.mk.
COPY_SOURCES = $(CURDIR)/$(1)/rtl/modinv_pkg.sv \
	$$(ls $(CURDIR)/$(1)/rtl/*.sv | LC_ALL=C sort | grep -v -e /modinv_pkg.sv -e /modinv_clock_gate.sv | tr "\n" " ") \
	$(CURDIR)/flow/cells/modinv_clock_gate.v
COPY_INPUTS = cat $(1) rtl/*.sv tb/*.sv | sha256sum
COPY_SYNTH_INPUTS = cat $(1)/rtl/*.sv flow/config.mk flow/cells/modinv_clock_gate.v | sha256sum

.PHONY: counter-copy counter-synth counter-eco axi-copy axi-synth axi-eco

# Patch a copy in a fresh folder ($(1) copy, $(2) patches)
# Only the files whose content differs replace those of the last copy, so
# that the 900 MHz grade's flow, which goes by file dates, does not start
# again for a testbench change.
define patch_copy
	@if test "$$($(call COPY_INPUTS,$(2)))" != "$$(cat $(1)/inputs.sha256 2>/dev/null)"; then \
	  echo "patching a copy of rtl/ and tb/ in $(1)"; \
	  rm -rf $(1).new && mkdir -p $(1).new && cp -r rtl tb $(1).new/ && \
	  for patch in $(2); do \
	    patch -p1 -d $(1).new --no-backup-if-mismatch < $$patch || exit 1; \
	  done && \
	  rm -f $(1)/inputs.sha256 && mkdir -p $(1) && \
	  (cd $(1) && find . -type f | sed 's#^\./##' | while read -r file; do \
	    test -e ../$(notdir $(1)).new/$$file || rm -f $$file; done) && \
	  (cd $(1).new && find . -type f | sed 's#^\./##' | while read -r file; do \
	    cmp -s $$file ../$(notdir $(1))/$$file || \
	    { mkdir -p ../$(notdir $(1))/$$(dirname $$file) && cp $$file ../$(notdir $(1))/$$file && echo "  updated $$file"; }; \
	  done) && \
	  rm -rf $(1).new && \
	  $(call COPY_INPUTS,$(2)) > $(1)/inputs.sha256; \
	else \
	  echo "$(1) is up to date"; \
	fi
endef

# Synthesize a copy in a variant of its own ($(1) copy, $(2) results, $(3) variant)
define synth_copy
	@if test "$$($(call COPY_SYNTH_INPUTS,$(1)))" != "$$(cat $(2)/inputs.sha256 2>/dev/null)" || \
	  ! test -s $(2)/1_2_yosys.v; then \
	  rm -rf $(2) && \
	  $(ORFS) FLOW_VARIANT=$(3) VERILOG_FILES="$(call COPY_SOURCES,$(1))" synth && \
	  $(call COPY_SYNTH_INPUTS,$(1)) > $(2)/inputs.sha256; \
	else \
	  echo "$(2)/1_2_yosys.v is up to date"; \
	fi
endef

counter-copy:
	$(call patch_copy,$(COUNTER_COPY),$(COUNTER_PATCHES))

axi-copy:
	$(call patch_copy,$(AXI_COPY),$(AXI_PATCHES))

counter-synth: counter-copy
	$(call synth_copy,$(COUNTER_COPY),$(COUNTER_SYNTH),counter_synth)

axi-synth: axi-copy
	$(call synth_copy,$(AXI_COPY),$(AXI_SYNTH),axi_synth)

# The counter ECO changes the hold ECO's result in steps, each an openroad
# session of its own: the change adds and places the new cells, repairs
# hold on the new paths and routes them globally, the hold ECO's route step
# routes them, a mend step routes again at violations left around them, and
# the hold ECO's check step finishes it. Make eco must have run first.
COUNTER_STEP_RUN := $(ORFS) FLOW_VARIANT=counter_eco run ECO_SOURCE=$(ECO_RESULTS) ECO_CHANGE=$(CURDIR)/eco/counter_clear.tcl

counter-eco:
	$(COUNTER_STEP_RUN) RUN_SCRIPT=$(CURDIR)/flow/logic_eco.tcl RUN_LOG_NAME_STEM=6_counter_change
	$(COUNTER_STEP_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_STEP=route RUN_LOG_NAME_STEM=6_counter_route
	$(COUNTER_STEP_RUN) RUN_SCRIPT=$(CURDIR)/flow/logic_eco.tcl ECO_STEP=mend RUN_LOG_NAME_STEM=6_counter_mend
	$(COUNTER_STEP_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_STEP=check RUN_LOG_NAME_STEM=6_counter_check
	$(ORFS) FLOW_VARIANT=counter_eco do-6_report do-gds
	cp $(COUNTER_RESULTS)/6_1_fill.sdc $(COUNTER_RESULTS)/6_final.sdc

# The AXI accept ECO changes the counter clear ECO's result in the same
# steps. Make counter-eco must have run first.
AXI_STEP_RUN := $(ORFS) FLOW_VARIANT=axi_eco run ECO_SOURCE=$(COUNTER_RESULTS) ECO_CHANGE=$(CURDIR)/eco/axi_valid.tcl

axi-eco:
	$(AXI_STEP_RUN) RUN_SCRIPT=$(CURDIR)/flow/logic_eco.tcl RUN_LOG_NAME_STEM=6_axi_change
	$(AXI_STEP_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_STEP=route RUN_LOG_NAME_STEM=6_axi_route
	$(AXI_STEP_RUN) RUN_SCRIPT=$(CURDIR)/flow/logic_eco.tcl ECO_STEP=mend RUN_LOG_NAME_STEM=6_axi_mend
	$(AXI_STEP_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_STEP=check RUN_LOG_NAME_STEM=6_axi_check
	$(ORFS) FLOW_VARIANT=axi_eco do-6_report do-gds
	cp $(AXI_RESULTS)/6_1_fill.sdc $(AXI_RESULTS)/6_final.sdc

# Sign off the ECO's result in a configuration of its own, with the
# macro's limits and a [frozen] table against the routed macro
.PHONY: signoff-eco
signoff-eco: eco eco-fault
	signoff run signoff/modinv_eco.toml -j 8 --out build/signoff/modinv_eco

place-report:
	QT_QPA_PLATFORM=offscreen PLACE_STAGE=3_6_place_repair_timing \
	  PLACE_IMAGE=$(REPORTS)/3_place.png PLACE_UNITS=$(REPORTS)/3_place_registers.txt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report
	QT_QPA_PLATFORM=offscreen $${PYTHON_EXE:-python3} flow/unit_map.py \
	  $(REPORTS)/3_place_registers.txt $(REPORTS)/3_place_units.png

check-floorplan:
	PLACED_DB=$(RESULTS)/3_place.odb FLOW_CONFIG=$(FLOW_CONFIG) STAGE=placed \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The routed macro is held to the utilization target itself.
check-floorplan-routed:
	PLACED_DB=$(FINAL_RESULTS)/6_final.odb FLOW_CONFIG=$(FLOW_CONFIG) STAGE=routed \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Plant each fault in a copy of the placed database, and a routing layer
# above M7 in a copy of the settings; the check must fail on every one.
FLOORPLAN_FAULTS := pin macro wire chain cell flop outline strap memory_x

check-floorplan-faults:
	mkdir -p build/faults$(GRADE_SUFFIX)
	@for fault in $(FLOORPLAN_FAULTS); do \
	  PLACED_DB=$(RESULTS)/3_place.odb FAULT=$$fault FAULTY_DB=build/faults$(GRADE_SUFFIX)/$$fault.odb \
	    openroad -no_init -no_splash -exit tests/faults/floorplan.tcl > build/faults$(GRADE_SUFFIX)/$$fault.plant.log || exit 1; \
	  if PLACED_DB=build/faults$(GRADE_SUFFIX)/$$fault.odb FLOW_CONFIG=$(FLOW_CONFIG) \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > build/faults$(GRADE_SUFFIX)/$$fault.check.log; then \
	    echo "fault $$fault: not caught"; exit 1; \
	  fi; \
	  echo "fault $$fault: caught, $$(grep -m1 FAIL build/faults$(GRADE_SUFFIX)/$$fault.check.log)"; \
	done
	sed 's/^export MAX_ROUTING_LAYER = M7/export MAX_ROUTING_LAYER = M8/' flow/config.mk > build/faults$(GRADE_SUFFIX)/config.mk
	@if PLACED_DB=$(RESULTS)/3_place.odb FLOW_CONFIG=build/faults$(GRADE_SUFFIX)/config.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > build/faults$(GRADE_SUFFIX)/layer.check.log; then \
	  echo "fault layer: not caught"; exit 1; \
	fi
	@echo "fault layer: caught, $$(grep -m1 FAIL build/faults$(GRADE_SUFFIX)/layer.check.log)"

early:
	signoff run signoff/modinv.toml --early $(RESULTS)/3_place.odb --out build/signoff/early

clean-flow:
	$(ORFS) clean_all

# project checks on the routed macro
# CHECK_DB can name another database, a globally routed one for the clocks.
# A SPEF is read only when it is newer than its database, and a LEF abstract
# only when it exists.
CHECK_DB ?= $(FINAL_RESULTS)/6_final.odb
CHECK_SPEF ?= $(shell test $(CHECK_DB:.odb=.spef) -nt $(CHECK_DB) 2>/dev/null && echo $(CHECK_DB:.odb=.spef))
CHECK_LEF ?= $(wildcard build/views$(GRADE_SUFFIX)/modinv.lef)
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: check-pins check-pins-faults check-clocks check-clocks-fault scan-shift scan-shift-fault reset-sim reset-sim-fault

check-pins:
	PINS_DB=$(CHECK_DB) PINS_LEF=$(CHECK_LEF) \
	  openroad -no_init -no_splash -exit scripts/check_pins.tcl

# Plant each fault in a copy of the database, and an east pin a track off in
# an abstract written from it. The check passes on the clean database first,
# and must then fail on every fault.
PINS_FAULTS := offset width inset layer short

check-pins-faults: check-pins
	mkdir -p build/checks$(GRADE_SUFFIX)/faults
	@for fault in $(PINS_FAULTS); do \
	  PINS_DB=$(CHECK_DB) FAULT=$$fault FAULTY_DB=build/checks$(GRADE_SUFFIX)/faults/$$fault.odb \
	    openroad -no_init -no_splash -exit tests/faults/pins.tcl > build/checks$(GRADE_SUFFIX)/faults/$$fault.plant.log || exit 1; \
	  if PINS_DB=build/checks$(GRADE_SUFFIX)/faults/$$fault.odb \
	    openroad -no_init -no_splash -exit scripts/check_pins.tcl > build/checks$(GRADE_SUFFIX)/faults/$$fault.check.log; then \
	    echo "fault $$fault: not caught"; exit 1; \
	  fi; \
	  grep -q '^FAIL: ' build/checks$(GRADE_SUFFIX)/faults/$$fault.check.log || { echo "fault $$fault: the check stopped"; exit 1; }; \
	  echo "fault $$fault: caught, $$(grep -m1 '^FAIL: ' build/checks$(GRADE_SUFFIX)/faults/$$fault.check.log)"; \
	done
	PINS_DB=$(CHECK_DB) FAULT=lef FAULTY_LEF=build/checks$(GRADE_SUFFIX)/faults/lef.lef \
	  openroad -no_init -no_splash -exit tests/faults/pins.tcl > build/checks$(GRADE_SUFFIX)/faults/lef.plant.log
	@if PINS_DB=$(CHECK_DB) PINS_LEF=build/checks$(GRADE_SUFFIX)/faults/lef.lef \
	  openroad -no_init -no_splash -exit scripts/check_pins.tcl > build/checks$(GRADE_SUFFIX)/faults/lef.check.log; then \
	  echo "fault lef: not caught"; exit 1; \
	fi
	@grep -q '^FAIL: LEF' build/checks$(GRADE_SUFFIX)/faults/lef.check.log || { echo "fault lef: the check stopped"; exit 1; }
	@echo "fault lef: caught, $$(grep -m1 '^FAIL: ' build/checks$(GRADE_SUFFIX)/faults/lef.check.log)"

check-clocks:
	CLOCKS_DB=$(CHECK_DB) CLOCKS_SPEF=$(CHECK_SPEF) CLOCKS_SDC=$(FUNC_SDC) FLOW_CONFIG=$(FLOW_CONFIG) PLATFORM_DIR=$(CHECK_PLATFORM) \
	  openroad -no_init -no_splash -exit scripts/check_clocks.tcl

# The clean design may already miss a budget, so each fault must add a
# failure of its own (fault:pattern) that the clean run does not show. The
# clean run keeps its extraction, which the faulty copies share, because
# neither fault changes a net.
CLOCKS_FAULTS := leaf:core_clk.skew slvt:SLVT.share
CLOCKS_SPEF_FILE := $(or $(CHECK_SPEF),build/checks$(GRADE_SUFFIX)/faults/clean.spef)

check-clocks-fault:
	mkdir -p build/checks$(GRADE_SUFFIX)/faults
	rm -f build/checks$(GRADE_SUFFIX)/faults/clean.spef
	-CLOCKS_DB=$(CHECK_DB) CLOCKS_SPEF=$(CHECK_SPEF) CLOCKS_SDC=$(FUNC_SDC) CLOCKS_SPEF_OUT=build/checks$(GRADE_SUFFIX)/faults/clean.spef \
	  FLOW_CONFIG=$(FLOW_CONFIG) PLATFORM_DIR=$(CHECK_PLATFORM) \
	  openroad -no_init -no_splash -exit scripts/check_clocks.tcl > build/checks$(GRADE_SUFFIX)/faults/clocks.clean.log
	@grep -q '^Clock check: ' build/checks$(GRADE_SUFFIX)/faults/clocks.clean.log || { echo "clean run: the check stopped"; exit 1; }
	@for item in $(CLOCKS_FAULTS); do \
	  fault=$${item%%:*}; pattern="^FAIL: $${item#*:}"; \
	  CLOCKS_DB=$(CHECK_DB) PLATFORM_DIR=$(CHECK_PLATFORM) FAULT=$$fault FAULTY_DB=build/checks$(GRADE_SUFFIX)/faults/$$fault.odb \
	    openroad -no_init -no_splash -exit tests/faults/clocks.tcl > build/checks$(GRADE_SUFFIX)/faults/$$fault.plant.log || exit 1; \
	  spef=$$(test -f $(CLOCKS_SPEF_FILE) && echo $(CLOCKS_SPEF_FILE)); \
	  if CLOCKS_DB=build/checks$(GRADE_SUFFIX)/faults/$$fault.odb CLOCKS_SPEF=$$spef CLOCKS_SDC=$(FUNC_SDC) FLOW_CONFIG=$(FLOW_CONFIG) PLATFORM_DIR=$(CHECK_PLATFORM) \
	    openroad -no_init -no_splash -exit scripts/check_clocks.tcl > build/checks$(GRADE_SUFFIX)/faults/$$fault.check.log; then \
	    echo "fault $$fault: not caught"; exit 1; \
	  fi; \
	  if grep -q "$$pattern" build/checks$(GRADE_SUFFIX)/faults/clocks.clean.log || ! grep -q "$$pattern" build/checks$(GRADE_SUFFIX)/faults/$$fault.check.log; then \
	    echo "fault $$fault: not caught by its own failure"; exit 1; \
	  fi; \
	  echo "fault $$fault: caught, $$(grep -m1 "$$pattern" build/checks$(GRADE_SUFFIX)/faults/$$fault.check.log)"; \
	done

# threshold voltage share
# Every saved stage that changes cells is held to the 35% SLVT cap by count.
# A copy of the final database with every second logic cell in SLVT must
# then fail.
VT_STAGES := $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb $(RESULTS)/5_route.odb \
	$(RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb $(if $(GRADE),,$(FINAL_RESULTS)/6_final.odb)

.PHONY: check-vt check-vt-fault

check-vt:
	mkdir -p build/checks$(GRADE_SUFFIX)
	@for database in $(VT_STAGES); do \
	  VT_DB=$$database openroad -no_init -no_splash -exit scripts/check_vt.tcl > build/checks$(GRADE_SUFFIX)/vt.log 2>&1; \
	  status=$$?; \
	  grep -E '^(FAIL|Error|VT share|[a-z_]+/[0-9])' build/checks$(GRADE_SUFFIX)/vt.log | paste -sd' '; \
	  grep -q '^VT share: ' build/checks$(GRADE_SUFFIX)/vt.log && test $$status -eq 0 || exit 1; \
	done

check-vt-fault: check-vt
	mkdir -p build/checks$(GRADE_SUFFIX)/faults
	CLOCKS_DB=$(CHECK_DB) PLATFORM_DIR=$(CHECK_PLATFORM) FAULT=slvt FAULTY_DB=build/checks$(GRADE_SUFFIX)/faults/vt_slvt.odb \
	  openroad -no_init -no_splash -exit tests/faults/clocks.tcl > build/checks$(GRADE_SUFFIX)/faults/vt_slvt.plant.log
	@if VT_DB=build/checks$(GRADE_SUFFIX)/faults/vt_slvt.odb openroad -no_init -no_splash -exit scripts/check_vt.tcl \
	  > build/checks$(GRADE_SUFFIX)/faults/vt_slvt.check.log 2>&1; then \
	  echo "fault slvt: not caught"; exit 1; \
	fi
	@grep -q '^Error: VT share: SLVT' build/checks$(GRADE_SUFFIX)/faults/vt_slvt.check.log || { echo "fault slvt: the check stopped"; exit 1; }
	@echo "fault slvt: caught, $$(grep -m1 '^Error: VT share' build/checks$(GRADE_SUFFIX)/faults/vt_slvt.check.log)"

# memory supply stacks
# The flow runs flow/memory_stacks.tcl after pdngen and again before it
# writes 6_final. Here the check runs alone, on the final database first.
# It must then fail on a copy with a two-column stack next to the job
# memory's pins, on one whose VSS bar has lost its stacks, on one whose VDD
# bar has lost one of its two stacks, and on one whose
# stack has lost its M4 via. It must also stop, rather than pass, when the
# database is missing, when a copy has no memories, and when the memory's
# master has no supply bars.
STACKS_FAULTS := pad:partial bar:has_no_stack short:1_of_2_stacks stub:no_stack_under
STACKS_STOPS := none:expected_6_memories nobar:has_no_M4_supply_bar
STACKS_FAULT_DIR ?= build/checks$(GRADE_SUFFIX)/faults
STACKS_CHECK := openroad -no_init -no_splash -exit scripts/check_stacks.tcl

.PHONY: check-stacks check-stacks-fault

check-stacks:
	STACKS_DB=$(CHECK_DB) $(STACKS_CHECK)

check-stacks-fault: check-stacks
	mkdir -p $(STACKS_FAULT_DIR)
	@for item in $(STACKS_FAULTS) $(STACKS_STOPS); do \
	  fault=$${item%%:*}; pattern="$$(echo $${item#*:} | tr _ ' ')"; \
	  log=$(STACKS_FAULT_DIR)/stacks_$$fault; \
	  STACKS_DB=$(CHECK_DB) FAULT=$$fault FAULTY_DB=$$log.odb \
	    openroad -no_init -no_splash -exit tests/faults/stacks.tcl > $$log.plant.log || exit 1; \
	  if STACKS_DB=$$log.odb $(STACKS_CHECK) > $$log.check.log; then \
	    echo "fault $$fault: not caught"; exit 1; \
	  fi; \
	  case " $(STACKS_STOPS) " in *" $$item "*) verdict="^FAIL: memory stacks: .*$$pattern";; *) verdict="^Memory stacks: FAIL";; esac; \
	  grep -q "$$verdict" $$log.check.log && grep -q "$$pattern" $$log.check.log || { echo "fault $$fault: the check stopped"; exit 1; }; \
	  echo "fault $$fault: caught, $$(grep -m1 "$$pattern" $$log.check.log | sed 's/^ *//')"; \
	done
	@rm -f $(STACKS_FAULT_DIR)/stacks_missing.odb
	@if STACKS_DB=$(STACKS_FAULT_DIR)/stacks_missing.odb $(STACKS_CHECK) > $(STACKS_FAULT_DIR)/stacks_missing.check.log; then \
	  echo "fault missing: not caught"; exit 1; \
	fi
	@echo "fault missing: caught, $$(grep -m1 '^FAIL: ' $(STACKS_FAULT_DIR)/stacks_missing.check.log)"

# memory IR drop
# IR_RUN is a sign-off run folder, whose ir item holds the solver's voltages.
IR_RUN ?= build/signoff/$(NICKNAME)_$(FINAL_VARIANT)

.PHONY: memory-ir
memory-ir:
	$${PYTHON_EXE:-python3} scripts/memory_ir.py $(IR_RUN)

# scan and reset simulation
# The final netlist, after the counter ECO, is used once it exists, the
# placed database before. The RTL run takes the patched copy.
GATE_NETLIST ?= $(firstword $(wildcard $(FINAL_RESULTS)/6_final.v) $(RESULTS)/3_place.odb)
SCAN_BUILD := build/scan-sim$(GRADE_SUFFIX)
SCAN_FAULTS := swap break enable latch

scan-shift:
	python3 scripts/scan_shift.py $(GATE_NETLIST) --build $(SCAN_BUILD)

scan-shift-fault:
	mkdir -p $(SCAN_BUILD)/faults
	@for fault in $(SCAN_FAULTS); do \
	  python3 tests/faults/scan.py $$fault $(GATE_NETLIST) $(SCAN_BUILD)/faults/scan_$$fault.v \
	    > $(SCAN_BUILD)/faults/scan_$$fault.plant.log || exit 1; \
	  if python3 scripts/scan_shift.py $(SCAN_BUILD)/faults/scan_$$fault.v --build $(SCAN_BUILD)/faults \
	    --tag scan_$$fault > $(SCAN_BUILD)/faults/scan_$$fault.log; then \
	    echo "fault $$fault: not caught"; exit 1; \
	  fi; \
	  echo "fault $$fault: caught, $$(grep -m1 -E '^chain .*(FAIL|reaches|ends|lock-up latch [^,]*$$)' $(SCAN_BUILD)/faults/scan_$$fault.log)"; \
	done

reset-sim: axi-copy
	python3 scripts/reset_sim.py --rtl $(FINAL_COPY)/rtl --build $(SCAN_BUILD) --tag reset_rtl
	python3 scripts/reset_sim.py --netlist $(GATE_NETLIST) --build $(SCAN_BUILD) --tag reset_netlist

# Each copy loses the reset of axi_bvalid, and the run must name it. Then
# each copy leaves the f memory's read gate enable unknown, and the run must
# name that gate.
reset-sim-fault:
	mkdir -p $(SCAN_BUILD)/faults
	python3 tests/faults/reset.py rtl rtl $(SCAN_BUILD)/faults/reset_rtl
	python3 tests/faults/reset.py netlist $(GATE_NETLIST) $(SCAN_BUILD)/faults/reset_netlist.v
	@for copy in "--rtl $(SCAN_BUILD)/faults/reset_rtl" "--netlist $(SCAN_BUILD)/faults/reset_netlist.v"; do \
	  if python3 scripts/reset_sim.py $$copy --build $(SCAN_BUILD)/faults --tag reset_fault \
	    > $(SCAN_BUILD)/faults/reset_fault.log; then \
	    echo "fault $$copy: not caught"; exit 1; \
	  fi; \
	  grep -q "ERROR.*axi_bvalid" $(SCAN_BUILD)/faults/reset_fault.log || { echo "fault $$copy: failed without naming axi_bvalid"; exit 1; }; \
	  echo "fault $$copy: caught, $$(grep -m1 'ERROR.*axi_bvalid' $(SCAN_BUILD)/faults/reset_fault.log)"; \
	done
	python3 tests/faults/reset.py rtl rtl $(SCAN_BUILD)/faults/gate_rtl --fault gate
	python3 tests/faults/reset.py netlist $(GATE_NETLIST) $(SCAN_BUILD)/faults/gate_netlist.v --fault gate
	@for copy in "--rtl $(SCAN_BUILD)/faults/gate_rtl" "--netlist $(SCAN_BUILD)/faults/gate_netlist.v"; do \
	  if python3 scripts/reset_sim.py $$copy --build $(SCAN_BUILD)/faults --tag gate_fault \
	    > $(SCAN_BUILD)/faults/gate_fault.log; then \
	    echo "fault gate $$copy: not caught"; exit 1; \
	  fi; \
	  grep -q "ERROR clock gate enable unknown: .*u_mem_f.u_read_gate" $(SCAN_BUILD)/faults/gate_fault.log || { echo "fault gate $$copy: failed without naming the f memory's read gate"; exit 1; }; \
	  echo "fault gate $$copy: caught, $$(grep -m1 'ERROR clock gate enable unknown: .*u_mem_f.u_read_gate' $(SCAN_BUILD)/faults/gate_fault.log)"; \
	done

# hand-off views
# Each corner's late and early Liberty are written in an openroad session
# of its own.
VIEWS_DB ?= $(FINAL_RESULTS)/6_final.odb
VIEWS_DIR ?= build/views$(GRADE_SUFFIX)
VIEWS_ORFS := env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(CURDIR)/build/views$(GRADE_SUFFIX) \
	NUM_CORES=2

.PHONY: views check-liberty check-liberty-fault handoff

views:
	@for step in layout ss tt ff; do \
	  VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_STEP=$$step $(if $(GRADE),MODINV_FUNC_SDC=$(CURDIR)/$(FUNC_SDC)) \
	    $(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$step || exit 1; \
	done

check-liberty:
	$${PYTHON_EXE:-python3} scripts/check_liberty.py $(VIEWS_DIR) --work build/views$(GRADE_SUFFIX)/check

# Move one clock-to-output arc of the slow late model 50 ps later, and the
# same arc of the slow early model 20 ps later; the check must fail on each.
check-liberty-fault:
	@for fault in "late --shift 50" "early --early --shift 20"; do \
	  set -- $$fault; name=$$1; shift; \
	  $${PYTHON_EXE:-python3} tests/faults/liberty.py $(VIEWS_DIR) build/views$(GRADE_SUFFIX)/fault/$$name "$$@" || exit 1; \
	  if $${PYTHON_EXE:-python3} scripts/check_liberty.py build/views$(GRADE_SUFFIX)/fault/$$name --corners ss \
	    --work build/views$(GRADE_SUFFIX)/fault/$$name/check > build/views$(GRADE_SUFFIX)/fault/$$name/check.log; then \
	    echo "fault liberty $$name: not caught"; exit 1; \
	  fi; \
	  echo "fault liberty $$name: caught, $$(grep -m1 FAIL build/views$(GRADE_SUFFIX)/fault/$$name/check.log)"; \
	done

# hand-off folder
# RUN names the sign-off run that judged the database, for example
# signoff-0b7adaa after the short commit hash.
HANDOFF_DIR ?= build/handoff$(GRADE_SUFFIX)
handoff:
	@test -n "$(RUN)" || { echo "FAIL: set RUN to the sign-off run's name"; exit 1; }
	$${PYTHON_EXE:-python3} scripts/handoff.py --run $(RUN) --results $(FINAL_RESULTS) --views $(VIEWS_DIR) --out $(HANDOFF_DIR) $(if $(GRADE),--prefix modinv_$(GRADE))

# drop-in comparison
# The grade's abstract must match release 1.4's in outline, every signal and
# supply pin, and the metal obstructions that hold the keep-out. Each fault
# in a copy of the grade's abstract must then fail it.
REFERENCE_LEF := build/views/modinv.lef
LEF_FAULTS := strap keepout pin

.PHONY: lef-compare lef-compare-fault reference-1.4

lef-compare:
	$${PYTHON_EXE:-python3} scripts/compare_lef.py $(REFERENCE_LEF) $(VIEWS_DIR)/modinv.lef

lef-compare-fault: lef-compare
	mkdir -p $(VIEWS_DIR)/fault
	@for fault in $(LEF_FAULTS); do \
	  $${PYTHON_EXE:-python3} tests/faults/lef_compare.py $$fault $(VIEWS_DIR)/modinv.lef $(VIEWS_DIR)/fault/$$fault.lef || exit 1; \
	  if $${PYTHON_EXE:-python3} scripts/compare_lef.py $(REFERENCE_LEF) $(VIEWS_DIR)/fault/$$fault.lef \
	    > $(VIEWS_DIR)/fault/$$fault.log; then \
	    echo "fault $$fault: not caught"; exit 1; \
	  fi; \
	  grep -q '^FAIL: ' $(VIEWS_DIR)/fault/$$fault.log || { echo "fault $$fault: the check stopped"; exit 1; }; \
	  echo "fault $$fault: caught, $$(grep -m1 '^FAIL: ' $(VIEWS_DIR)/fault/$$fault.log | cut -c1-120)"; \
	done

# release 1.4's final database and views, which the grade is held to
# The views are written from the counter clear ECO's result, release 1.4's
# final database, into the macro's views folder.
reference-1.4:
	$(MAKE) --no-print-directory GRADE= FINAL_VARIANT=counter_eco finish eco counter-synth counter-eco views

# flat timing of the pair
# Each instance's clocks are moved 40 ps against the other's, at SS and FF.
PAIR_FLAT_RESULTS := build/pair-flow$(GRADE_SUFFIX)/results/asap7/modinv_pair/base
PAIR_FLAT := PAIR_NETLIST=$(PAIR_FLAT_RESULTS)/6_final.v PAIR_SPEF=$(PAIR_FLAT_RESULTS)/6_final.spef \
	MACRO_NETLIST=$(VIEWS_DIR)/modinv.v MACRO_SPEF=$(VIEWS_DIR)/modinv.spef \
	PAIR_SDC=$(FUNC_SDC) PLATFORM_DIR=$(CHECK_PLATFORM)

.PHONY: pair-timing pair-timing-fault

pair-timing:
	mkdir -p build/pair-timing$(GRADE_SUFFIX)
	@for corner in SS FF; do \
	  $(PAIR_FLAT) CORNER=$$corner sta -no_init -no_splash -exit scripts/pair_flat_timing.tcl \
	    > build/pair-timing$(GRADE_SUFFIX)/$$corner.log 2>&1; status=$$?; \
	  grep -E '^(pass|PASS|FAIL|derate)' build/pair-timing$(GRADE_SUFFIX)/$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done

# Each fault needs the clean case to have passed. An offset of 400 ps, ten
# times the top's, must break the links' hold, and budgets counted from the
# clock ports must break the hold of the pair's inputs.
pair-timing-fault:
	@for corner in SS FF; do \
	  grep -q "^PASS flat pair timing at $$corner" build/pair-timing$(GRADE_SUFFIX)/$$corner.log 2>/dev/null || \
	    { echo "FAIL: the clean case has not passed at $$corner; run make pair-timing first"; exit 1; }; \
	done
	@if $(PAIR_FLAT) CORNER=FF OFFSET_PS=400 sta -no_init -no_splash -exit scripts/pair_flat_timing.tcl \
	  > build/pair-timing$(GRADE_SUFFIX)/fault.log 2>&1; then \
	  echo "fault offset: not caught"; exit 1; \
	fi
	@grep -q '^FAIL .* late by 400' build/pair-timing$(GRADE_SUFFIX)/fault.log || { echo "fault offset: the check stopped"; exit 1; }
	@echo "fault offset: caught, $$(grep -m1 '^FAIL .* late by 400' build/pair-timing$(GRADE_SUFFIX)/fault.log)"
	@if $(PAIR_FLAT) CORNER=SS PORT_REFERENCE=clock_port sta -no_init -no_splash -exit scripts/pair_flat_timing.tcl \
	  > build/pair-timing$(GRADE_SUFFIX)/fault_reference.log 2>&1; then \
	  echo "fault reference: not caught"; exit 1; \
	fi
	@grep -q '^FAIL ports with budgets from the clock ports' build/pair-timing$(GRADE_SUFFIX)/fault_reference.log || { echo "fault reference: the check stopped"; exit 1; }
	@echo "fault reference: caught, $$(grep -m1 '^FAIL ports' build/pair-timing$(GRADE_SUFFIX)/fault_reference.log)"

# pair flow
include flow/pair/flow.mk

# sign-off of both levels
# Both levels are built to GDS, the macro's hold ECO is made, and the views
# are written from the ECO's result. The macro's runs before and after the
# ECO and the pair's follow one another, since the pair's run reads the
# ECO's, and the project's own checks run beside them. Every step runs, even after
# one fails, and the summary lists each result.
ifeq ($(GRADE),900)
# The grade is held to release 1.4's outline, pins and abstract, so release
# 1.4's final database and views are built in the same run.
SIGNOFF_RUNS := signoff-900-run signoff-900-eco-run signoff-900-pair
SIGNOFF_CHECKS := check-floorplan check-floorplan-routed check-pins-faults \
	check-clocks check-clocks-fault check-stacks-fault scan-shift scan-shift-fault reset-sim reset-sim-fault \
	check-liberty check-liberty-fault lef-compare lef-compare-fault check-vt check-vt-fault pair-timing pair-timing-fault eco-fault handoff
SIGNOFF_BUILD := finish eco views pair-finish reference-1.4
RELEASE_LEVELS := modinv_900 modinv_900_eco modinv_900_pair
else
SIGNOFF_RUNS := signoff-modinv signoff-eco-run signoff-counter-run signoff-axi-run signoff-pair
SIGNOFF_CHECKS := check-floorplan check-floorplan-routed check-pins-faults \
	check-clocks check-clocks-fault check-stacks-fault scan-shift scan-shift-fault reset-sim reset-sim-fault \
	check-liberty check-liberty-fault pair-timing pair-timing-fault eco-fault handoff
SIGNOFF_BUILD := finish eco counter-synth counter-eco axi-synth axi-eco views pair-finish
RELEASE_LEVELS := modinv modinv_eco modinv_counter_eco modinv_axi_eco modinv_pair
endif
SIGNOFF_STEPS := $(SIGNOFF_RUNS) $(SIGNOFF_CHECKS)

# The run is named after the commit, and the hand-off folder carries that
# name in its manifest.
RUN ?= signoff-$(shell git rev-parse --short HEAD 2>/dev/null)

.PHONY: signoff signoff-steps signoff-modinv signoff-eco-run signoff-counter-run signoff-axi-run signoff-pair release \
	signoff-900-run signoff-900-eco-run signoff-900-pair reference-1.4

signoff: $(SIGNOFF_BUILD)
	@$(MAKE) --no-print-directory signoff-steps

signoff-steps:
	@mkdir -p build/signoff/steps$(GRADE_SUFFIX)
	@rm -f build/signoff/steps$(GRADE_SUFFIX)/*.result
	@run_steps() { \
	  for step in "$$@"; do \
	    if $(MAKE) --no-print-directory $$step RUN=$(RUN) > build/signoff/$$step$(GRADE_SUFFIX).log 2>&1; then \
	      result=pass; \
	    else \
	      result=FAIL; \
	    fi; \
	    echo "$$result $$step: $$(tail -n 1 build/signoff/$$step$(GRADE_SUFFIX).log)" | tee build/signoff/steps$(GRADE_SUFFIX)/$$step.result; \
	  done; \
	}; \
	run_steps $(SIGNOFF_RUNS) & \
	run_steps $(SIGNOFF_CHECKS); \
	wait
	@: > build/signoff/summary$(GRADE_SUFFIX).txt
	@for step in $(SIGNOFF_STEPS); do \
	  cat build/signoff/steps$(GRADE_SUFFIX)/$$step.result 2>/dev/null || echo "FAIL $$step: no result"; \
	done >> build/signoff/summary$(GRADE_SUFFIX).txt
	@echo "Summary of $(RUN):"; cat build/signoff/summary$(GRADE_SUFFIX).txt
	@! grep -qv '^pass ' build/signoff/summary$(GRADE_SUFFIX).txt

# The whole runs write their figures to runs/signoff.csv, which is
# committed after the run so that later runs are held to it.
signoff-modinv:
	signoff run signoff/modinv.toml -j 8 --record --out build/signoff/modinv

signoff-eco-run:
	signoff run signoff/modinv_eco.toml -j 8 --record --out build/signoff/modinv_eco

signoff-counter-run:
	signoff run signoff/modinv_counter_eco.toml -j 8 --record --out build/signoff/modinv_counter_eco

signoff-axi-run:
	signoff run signoff/modinv_axi_eco.toml -j 8 --record --out build/signoff/modinv_axi_eco

signoff-pair: axi-copy
	signoff run signoff/modinv_pair.toml -j 8 --record --out build/signoff/modinv_pair

signoff-900-run:
	signoff run signoff/modinv_900.toml -j 8 --record --out build/signoff/modinv_900

signoff-900-eco-run:
	signoff run signoff/modinv_900_eco.toml -j 8 --record --out build/signoff/modinv_900_eco

signoff-900-pair: axi-copy
	signoff run signoff/modinv_900_pair.toml -j 8 --record --out build/signoff/modinv_900_pair

# release
# Both levels are judged against the release bars after make signoff, whose
# hand-off folder is the release's. The release bars allow no open item, so
# each level's verdict is recorded whether it passes or not.
release:
	-$(MAKE) --no-print-directory signoff
	@for level in $(RELEASE_LEVELS); do \
	  signoff run signoff/$$level.toml -j 4 --release --out build/signoff/release-$$level \
	    > build/signoff/release-$$level.log 2>&1 & \
	done; wait
	@for level in $(RELEASE_LEVELS); do \
	  echo "release $$level: $$(tail -n 1 build/signoff/release-$$level.log)" | tee -a build/signoff/summary$(GRADE_SUFFIX).txt; \
	done
	@! grep -q '^release .*SIGNOFF \(FAIL\|OPEN\|ERROR\)' build/signoff/summary$(GRADE_SUFFIX).txt

# layout pictures
# The pair is drawn with its signal layers M5 to M7, the cells' active
# layer and the outlines, without the supply layers above. The macro's
# picture is the flow's final routing image.
PAIR_PICTURE_LAYERS := 11/0:\#d9d9d9,50/0:\#9ecae1,60/0:\#3182bd,70/0:\#e6550d,50/251:\#d62728,60/251:\#d62728,235:frame

.PHONY: pictures
pictures:
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(PAIR_RESULTS)/6_final.gds runs/$(NICKNAME)_pair-layout.png \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --show '$(PAIR_PICTURE_LAYERS)' --width 1400
	convert $(REPORTS)/final_routing.webp.png -resize 60% -colors 128 runs/$(NICKNAME)-route.png

