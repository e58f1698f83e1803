# Tifton-MODINV build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/modinv/base
# the hold ECO's variant, and the counter ECO's, which starts from it and
# which the project's checks and the views take
ECO_RESULTS := $(WORK_HOME)/results/asap7/modinv/eco
FINAL_RESULTS := $(WORK_HOME)/results/asap7/modinv/counter_eco
REPORTS := $(WORK_HOME)/reports/asap7/modinv/base

# DFFHQx4 has no scan twin, so it is barred and flops map to DFFHQN. The
# platform sets this list itself, so it goes on the command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow's own makefile is not safe for parallel goals, so it runs alone
# even when the test command runs its parts side by side.
ORFS := env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: cts grt route finish check-floorplan-routed check-floorplan-faults test model-test bench bench-counter bench-pair pair-checks pair-synth pair-early flow-check placed-checks synth floorplan place place-report check-floorplan early clean-flow

# test command
# The function checks of both macro configurations, the pair's checks and
# the flow run side by side, after the patched copy that three of them read
# has been made once.
test: model-test counter-copy
	$(MAKE) --no-print-directory -j4 --output-sync=target bench bench-counter pair-checks flow-check

model-test:
	python3 model/test_model.py

bench:
	signoff run signoff/modinv.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

# the counter ECO's patched copy of the RTL and testbench
bench-counter: counter-copy
	signoff run signoff/modinv_counter_eco.toml --only lock,design,bench -j 4 --out build/signoff/counter-function

pair-checks:
	$(MAKE) --no-print-directory bench-pair pair-early

# The pair's instances run the counter ECO's patched RTL.
bench-pair: counter-copy
	signoff run signoff/modinv_pair.toml --only lock,design,bench -j 6 -D macro=blackbox --out build/signoff/pair-function

# pair level
# The pair's netlist holds the macro as a black box until its views exist.
pair-synth:
	yosys -c flow/pair/synth.tcl > build/pair-synth.log

pair-early: pair-synth
	signoff run signoff/modinv_pair.toml --early build/pair/synth.v -D macro=blackbox --out build/signoff/pair-early

flow-check: place
	$(MAKE) --no-print-directory -j4 --output-sync=target check-floorplan check-floorplan-faults placed-checks early

placed-checks:
	signoff run signoff/modinv.toml --only placement,macros,grid -D stage=3_place --out build/signoff/placed

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place place_repair_timing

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
ECO_STEP_RUN := $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_SOURCE=$(RESULTS)

.PHONY: eco eco-fault

eco: finish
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
ECO_FAULTS := $(WORK_HOME)/results/asap7/modinv/eco-fault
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

# counter ECO
# The patch in eco/ changes a copy of the released RTL and testbench, and
# the copy is synthesized with the flow's own settings. The copy and its
# netlist are made again only when the patch or the released sources differ
# from those that made them.
COUNTER_COPY := build/eco/counter_clear
COUNTER_SYNTH := $(WORK_HOME)/results/asap7/modinv/counter_synth
COUNTER_RESULTS := $(FINAL_RESULTS)
# The copy's sources are listed when the recipe runs, after the copy exists,
# in the order of VERILOG_FILES in flow/config.mk.
COUNTER_SOURCES = $(CURDIR)/$(COUNTER_COPY)/rtl/modinv_pkg.sv \
	$$(ls $(CURDIR)/$(COUNTER_COPY)/rtl/*.sv | LC_ALL=C sort | grep -v -e /modinv_pkg.sv -e /modinv_clock_gate.sv | tr "\n" " ") \
	$(CURDIR)/flow/cells/modinv_clock_gate.v
COUNTER_INPUTS = cat eco/counter_clear.patch rtl/*.sv tb/*.sv | sha256sum
COUNTER_SYNTH_INPUTS = cat $(COUNTER_COPY)/rtl/*.sv flow/config.mk flow/cells/modinv_clock_gate.v | sha256sum

.PHONY: counter-copy counter-synth counter-eco

counter-copy:
	@if test "$$($(COUNTER_INPUTS))" != "$$(cat $(COUNTER_COPY)/inputs.sha256 2>/dev/null)"; then \
	  echo "patching a copy of rtl/ and tb/ in $(COUNTER_COPY)"; \
	  rm -rf $(COUNTER_COPY) && mkdir -p $(COUNTER_COPY) && cp -r rtl tb $(COUNTER_COPY)/ && \
	  patch -p1 -d $(COUNTER_COPY) --no-backup-if-mismatch < eco/counter_clear.patch && \
	  $(COUNTER_INPUTS) > $(COUNTER_COPY)/inputs.sha256; \
	else \
	  echo "$(COUNTER_COPY) is up to date"; \
	fi

counter-synth: counter-copy
	@if test "$$($(COUNTER_SYNTH_INPUTS))" != "$$(cat $(COUNTER_SYNTH)/inputs.sha256 2>/dev/null)" || \
	  ! test -s $(COUNTER_SYNTH)/1_2_yosys.v; then \
	  rm -rf $(COUNTER_SYNTH) && \
	  $(ORFS) FLOW_VARIANT=counter_synth VERILOG_FILES="$(COUNTER_SOURCES)" synth && \
	  $(COUNTER_SYNTH_INPUTS) > $(COUNTER_SYNTH)/inputs.sha256; \
	else \
	  echo "$(COUNTER_SYNTH)/1_2_yosys.v is up to date"; \
	fi

# The counter ECO changes the hold ECO's result in steps, each an openroad
# session of its own: the change adds and places the new cells, repairs
# hold on the new paths and routes them globally, the hold ECO's route step
# routes them, a mend step routes again at violations left around them, and
# the hold ECO's check step finishes it. Make eco must have run first.
COUNTER_STEP_RUN := $(ORFS) FLOW_VARIANT=counter_eco run ECO_SOURCE=$(ECO_RESULTS)

counter-eco:
	$(COUNTER_STEP_RUN) RUN_SCRIPT=$(CURDIR)/flow/counter_eco.tcl RUN_LOG_NAME_STEM=6_counter_change
	$(COUNTER_STEP_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_STEP=route RUN_LOG_NAME_STEM=6_counter_route
	$(COUNTER_STEP_RUN) RUN_SCRIPT=$(CURDIR)/flow/counter_eco.tcl ECO_STEP=mend RUN_LOG_NAME_STEM=6_counter_mend
	$(COUNTER_STEP_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_STEP=check RUN_LOG_NAME_STEM=6_counter_check
	$(ORFS) FLOW_VARIANT=counter_eco do-6_report do-gds
	cp $(COUNTER_RESULTS)/6_1_fill.sdc $(COUNTER_RESULTS)/6_final.sdc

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
	PLACED_DB=$(RESULTS)/3_place.odb FLOW_CONFIG=flow/config.mk STAGE=placed \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The routed macro is held to the utilization target itself.
check-floorplan-routed:
	PLACED_DB=$(FINAL_RESULTS)/6_final.odb FLOW_CONFIG=flow/config.mk STAGE=routed \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Plant each fault in a copy of the placed database, and a routing layer
# above M7 in a copy of the settings; the check must fail on every one.
FLOORPLAN_FAULTS := pin macro wire chain cell flop outline strap memory_x

check-floorplan-faults:
	mkdir -p build/faults
	@for fault in $(FLOORPLAN_FAULTS); do \
	  PLACED_DB=$(RESULTS)/3_place.odb FAULT=$$fault FAULTY_DB=build/faults/$$fault.odb \
	    openroad -no_init -no_splash -exit tests/faults/floorplan.tcl > build/faults/$$fault.plant.log || exit 1; \
	  if PLACED_DB=build/faults/$$fault.odb FLOW_CONFIG=flow/config.mk \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > build/faults/$$fault.check.log; then \
	    echo "fault $$fault: not caught"; exit 1; \
	  fi; \
	  echo "fault $$fault: caught, $$(grep -m1 FAIL build/faults/$$fault.check.log)"; \
	done
	sed 's/^export MAX_ROUTING_LAYER = M7/export MAX_ROUTING_LAYER = M8/' flow/config.mk > build/faults/config.mk
	@if PLACED_DB=$(RESULTS)/3_place.odb FLOW_CONFIG=build/faults/config.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > build/faults/layer.check.log; then \
	  echo "fault layer: not caught"; exit 1; \
	fi
	@echo "fault layer: caught, $$(grep -m1 FAIL build/faults/layer.check.log)"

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
CHECK_LEF ?= $(wildcard build/views/modinv.lef)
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
	mkdir -p build/checks/faults
	@for fault in $(PINS_FAULTS); do \
	  PINS_DB=$(CHECK_DB) FAULT=$$fault FAULTY_DB=build/checks/faults/$$fault.odb \
	    openroad -no_init -no_splash -exit tests/faults/pins.tcl > build/checks/faults/$$fault.plant.log || exit 1; \
	  if PINS_DB=build/checks/faults/$$fault.odb \
	    openroad -no_init -no_splash -exit scripts/check_pins.tcl > build/checks/faults/$$fault.check.log; then \
	    echo "fault $$fault: not caught"; exit 1; \
	  fi; \
	  grep -q '^FAIL: ' build/checks/faults/$$fault.check.log || { echo "fault $$fault: the check stopped"; exit 1; }; \
	  echo "fault $$fault: caught, $$(grep -m1 '^FAIL: ' build/checks/faults/$$fault.check.log)"; \
	done
	PINS_DB=$(CHECK_DB) FAULT=lef FAULTY_LEF=build/checks/faults/lef.lef \
	  openroad -no_init -no_splash -exit tests/faults/pins.tcl > build/checks/faults/lef.plant.log
	@if PINS_DB=$(CHECK_DB) PINS_LEF=build/checks/faults/lef.lef \
	  openroad -no_init -no_splash -exit scripts/check_pins.tcl > build/checks/faults/lef.check.log; then \
	  echo "fault lef: not caught"; exit 1; \
	fi
	@grep -q '^FAIL: LEF' build/checks/faults/lef.check.log || { echo "fault lef: the check stopped"; exit 1; }
	@echo "fault lef: caught, $$(grep -m1 '^FAIL: ' build/checks/faults/lef.check.log)"

check-clocks:
	CLOCKS_DB=$(CHECK_DB) CLOCKS_SPEF=$(CHECK_SPEF) FLOW_CONFIG=flow/config.mk PLATFORM_DIR=$(CHECK_PLATFORM) \
	  openroad -no_init -no_splash -exit scripts/check_clocks.tcl

# The clean design may already miss a budget, so each fault must add a
# failure of its own (fault:pattern) that the clean run does not show. The
# clean run keeps its extraction, which the faulty copies share, because
# neither fault changes a net.
CLOCKS_FAULTS := leaf:core_clk.skew slvt:SLVT.share
CLOCKS_SPEF_FILE := $(or $(CHECK_SPEF),build/checks/faults/clean.spef)

check-clocks-fault:
	mkdir -p build/checks/faults
	rm -f build/checks/faults/clean.spef
	-CLOCKS_DB=$(CHECK_DB) CLOCKS_SPEF=$(CHECK_SPEF) CLOCKS_SPEF_OUT=build/checks/faults/clean.spef \
	  FLOW_CONFIG=flow/config.mk PLATFORM_DIR=$(CHECK_PLATFORM) \
	  openroad -no_init -no_splash -exit scripts/check_clocks.tcl > build/checks/faults/clocks.clean.log
	@grep -q '^Clock check: ' build/checks/faults/clocks.clean.log || { echo "clean run: the check stopped"; exit 1; }
	@for item in $(CLOCKS_FAULTS); do \
	  fault=$${item%%:*}; pattern="^FAIL: $${item#*:}"; \
	  CLOCKS_DB=$(CHECK_DB) PLATFORM_DIR=$(CHECK_PLATFORM) FAULT=$$fault FAULTY_DB=build/checks/faults/$$fault.odb \
	    openroad -no_init -no_splash -exit tests/faults/clocks.tcl > build/checks/faults/$$fault.plant.log || exit 1; \
	  spef=$$(test -f $(CLOCKS_SPEF_FILE) && echo $(CLOCKS_SPEF_FILE)); \
	  if CLOCKS_DB=build/checks/faults/$$fault.odb CLOCKS_SPEF=$$spef FLOW_CONFIG=flow/config.mk PLATFORM_DIR=$(CHECK_PLATFORM) \
	    openroad -no_init -no_splash -exit scripts/check_clocks.tcl > build/checks/faults/$$fault.check.log; then \
	    echo "fault $$fault: not caught"; exit 1; \
	  fi; \
	  if grep -q "$$pattern" build/checks/faults/clocks.clean.log || ! grep -q "$$pattern" build/checks/faults/$$fault.check.log; then \
	    echo "fault $$fault: not caught by its own failure"; exit 1; \
	  fi; \
	  echo "fault $$fault: caught, $$(grep -m1 "$$pattern" build/checks/faults/$$fault.check.log)"; \
	done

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
STACKS_FAULT_DIR ?= build/checks/faults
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
IR_RUN ?= build/signoff/modinv_counter_eco

.PHONY: memory-ir
memory-ir:
	$${PYTHON_EXE:-python3} scripts/memory_ir.py $(IR_RUN)

# scan and reset simulation
# The final netlist, after the counter ECO, is used once it exists, the
# placed database before. The RTL run takes the patched copy.
GATE_NETLIST ?= $(firstword $(wildcard $(FINAL_RESULTS)/6_final.v) $(RESULTS)/3_place.odb)
SCAN_BUILD := build/scan-sim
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

reset-sim: counter-copy
	python3 scripts/reset_sim.py --rtl $(COUNTER_COPY)/rtl --build $(SCAN_BUILD) --tag reset_rtl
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
VIEWS_DIR ?= build/views
VIEWS_ORFS := env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/build/views \
	NUM_CORES=2

.PHONY: views check-liberty check-liberty-fault handoff

views:
	@for step in layout ss tt ff; do \
	  VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_STEP=$$step \
	    $(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$step || exit 1; \
	done

check-liberty:
	$${PYTHON_EXE:-python3} scripts/check_liberty.py $(VIEWS_DIR) --work build/views/check

# Move one clock-to-output arc of the slow late model 50 ps later, and the
# same arc of the slow early model 20 ps later; the check must fail on each.
check-liberty-fault:
	@for fault in "late --shift 50" "early --early --shift 20"; do \
	  set -- $$fault; name=$$1; shift; \
	  $${PYTHON_EXE:-python3} tests/faults/liberty.py $(VIEWS_DIR) build/views/fault/$$name "$$@" || exit 1; \
	  if $${PYTHON_EXE:-python3} scripts/check_liberty.py build/views/fault/$$name --corners ss \
	    --work build/views/fault/$$name/check > build/views/fault/$$name/check.log; then \
	    echo "fault liberty $$name: not caught"; exit 1; \
	  fi; \
	  echo "fault liberty $$name: caught, $$(grep -m1 FAIL build/views/fault/$$name/check.log)"; \
	done

# hand-off folder
# RUN names the sign-off run that judged the database, for example
# signoff-0b7adaa after the short commit hash.
HANDOFF_DIR ?= build/handoff
handoff:
	@test -n "$(RUN)" || { echo "FAIL: set RUN to the sign-off run's name"; exit 1; }
	$${PYTHON_EXE:-python3} scripts/handoff.py --run $(RUN) --results $(FINAL_RESULTS) --views $(VIEWS_DIR) --out $(HANDOFF_DIR)

# flat timing of the pair
# Each instance's clocks are moved 40 ps against the other's, at SS and FF.
PAIR_FLAT_RESULTS := build/pair-flow/results/asap7/modinv_pair/base
PAIR_FLAT := PAIR_NETLIST=$(PAIR_FLAT_RESULTS)/6_final.v PAIR_SPEF=$(PAIR_FLAT_RESULTS)/6_final.spef \
	MACRO_NETLIST=$(VIEWS_DIR)/modinv.v MACRO_SPEF=$(VIEWS_DIR)/modinv.spef \
	PAIR_SDC=constraints/modinv_func.sdc PLATFORM_DIR=$(CHECK_PLATFORM)

.PHONY: pair-timing pair-timing-fault

pair-timing:
	mkdir -p build/pair-timing
	@for corner in SS FF; do \
	  $(PAIR_FLAT) CORNER=$$corner sta -no_init -no_splash -exit scripts/pair_flat_timing.tcl \
	    > build/pair-timing/$$corner.log 2>&1; status=$$?; \
	  grep -E '^(pass|PASS|FAIL|derate)' build/pair-timing/$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done

# Each fault needs the clean case to have passed. An offset of 400 ps, ten
# times the top's, must break the links' hold, and budgets counted from the
# clock ports must break the hold of the pair's inputs.
pair-timing-fault:
	@for corner in SS FF; do \
	  grep -q "^PASS flat pair timing at $$corner" build/pair-timing/$$corner.log 2>/dev/null || \
	    { echo "FAIL: the clean case has not passed at $$corner; run make pair-timing first"; exit 1; }; \
	done
	@if $(PAIR_FLAT) CORNER=FF OFFSET_PS=400 sta -no_init -no_splash -exit scripts/pair_flat_timing.tcl \
	  > build/pair-timing/fault.log 2>&1; then \
	  echo "fault offset: not caught"; exit 1; \
	fi
	@grep -q '^FAIL .* late by 400' build/pair-timing/fault.log || { echo "fault offset: the check stopped"; exit 1; }
	@echo "fault offset: caught, $$(grep -m1 '^FAIL .* late by 400' build/pair-timing/fault.log)"
	@if $(PAIR_FLAT) CORNER=SS PORT_REFERENCE=clock_port sta -no_init -no_splash -exit scripts/pair_flat_timing.tcl \
	  > build/pair-timing/fault_reference.log 2>&1; then \
	  echo "fault reference: not caught"; exit 1; \
	fi
	@grep -q '^FAIL ports with budgets from the clock ports' build/pair-timing/fault_reference.log || { echo "fault reference: the check stopped"; exit 1; }
	@echo "fault reference: caught, $$(grep -m1 '^FAIL ports' build/pair-timing/fault_reference.log)"

# pair flow
include flow/pair/flow.mk

# sign-off of both levels
# Both levels are built to GDS, the macro's hold ECO is made, and the views
# are written from the ECO's result. The macro's runs before and after the
# ECO and the pair's follow one another, since the pair's run reads the
# ECO's, and the project's own checks run beside them. Every step runs, even after
# one fails, and the summary lists each result.
SIGNOFF_RUNS := signoff-modinv signoff-eco-run signoff-counter-run signoff-pair
SIGNOFF_CHECKS := check-floorplan check-floorplan-routed check-pins-faults \
	check-clocks check-clocks-fault check-stacks-fault scan-shift scan-shift-fault reset-sim reset-sim-fault \
	check-liberty check-liberty-fault pair-timing pair-timing-fault eco-fault handoff
SIGNOFF_STEPS := $(SIGNOFF_RUNS) $(SIGNOFF_CHECKS)

# The run is named after the commit, and the hand-off folder carries that
# name in its manifest.
RUN ?= signoff-$(shell git rev-parse --short HEAD 2>/dev/null)

.PHONY: signoff signoff-steps signoff-modinv signoff-eco-run signoff-counter-run signoff-pair release

signoff: finish eco counter-synth counter-eco views pair-finish
	@$(MAKE) --no-print-directory signoff-steps

signoff-steps:
	@mkdir -p build/signoff/steps
	@rm -f build/signoff/steps/*.result
	@run_steps() { \
	  for step in "$$@"; do \
	    if $(MAKE) --no-print-directory $$step RUN=$(RUN) > build/signoff/$$step.log 2>&1; then \
	      result=pass; \
	    else \
	      result=FAIL; \
	    fi; \
	    echo "$$result $$step: $$(tail -n 1 build/signoff/$$step.log)" | tee build/signoff/steps/$$step.result; \
	  done; \
	}; \
	run_steps $(SIGNOFF_RUNS) & \
	run_steps $(SIGNOFF_CHECKS); \
	wait
	@: > build/signoff/summary.txt
	@for step in $(SIGNOFF_STEPS); do \
	  cat build/signoff/steps/$$step.result 2>/dev/null || echo "FAIL $$step: no result"; \
	done >> build/signoff/summary.txt
	@echo "Summary of $(RUN):"; cat build/signoff/summary.txt
	@! grep -qv '^pass ' build/signoff/summary.txt

# The whole runs write their figures to runs/signoff.csv, which is
# committed after the run so that later runs are held to it.
signoff-modinv:
	signoff run signoff/modinv.toml -j 8 --record --out build/signoff/modinv

signoff-eco-run:
	signoff run signoff/modinv_eco.toml -j 8 --record --out build/signoff/modinv_eco

signoff-counter-run:
	signoff run signoff/modinv_counter_eco.toml -j 8 --record --out build/signoff/modinv_counter_eco

signoff-pair: counter-copy
	signoff run signoff/modinv_pair.toml -j 8 --record --out build/signoff/modinv_pair

# release
# Both levels are judged against the release bars after make signoff, whose
# hand-off folder is the release's. The release bars allow no open item, so
# each level's verdict is recorded whether it passes or not.
release:
	-$(MAKE) --no-print-directory signoff
	@for level in modinv modinv_eco modinv_counter_eco modinv_pair; do \
	  signoff run signoff/$$level.toml -j 4 --release --out build/signoff/release-$$level \
	    > build/signoff/release-$$level.log 2>&1 & \
	done; wait
	@for level in modinv modinv_eco modinv_counter_eco modinv_pair; do \
	  echo "release $$level: $$(tail -n 1 build/signoff/release-$$level.log)" | tee -a build/signoff/summary.txt; \
	done
	@! grep -q '^release .*SIGNOFF \(FAIL\|OPEN\|ERROR\)' build/signoff/summary.txt

# layout pictures
# The pair is drawn with its signal layers M5 to M7, the cells' active
# layer and the outlines, without the supply layers above. The macro's
# picture is the flow's final routing image.
PAIR_PICTURE_LAYERS := 11/0:\#d9d9d9,50/0:\#9ecae1,60/0:\#3182bd,70/0:\#e6550d,50/251:\#d62728,60/251:\#d62728,235:frame

.PHONY: pictures
pictures:
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(PAIR_RESULTS)/6_final.gds runs/modinv_pair-layout.png \
	  --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --show '$(PAIR_PICTURE_LAYERS)' --width 1400
	convert $(REPORTS)/final_routing.webp.png -resize 60% -colors 128 runs/modinv-route.png
