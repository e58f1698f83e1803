# Tifton-MODINV build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/modinv/base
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

.PHONY: check-floorplan-faults test model-test bench bench-pair pair-synth pair-early flow-check placed-checks synth floorplan place place-report check-floorplan early clean-flow

# test command
# The function checks and the flow run side by side.
test: model-test
	$(MAKE) --no-print-directory -j2 --output-sync=target bench flow-check
	$(MAKE) --no-print-directory bench-pair pair-early

model-test:
	python3 model/test_model.py

bench:
	signoff run signoff/modinv.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

bench-pair:
	signoff run signoff/modinv_pair.toml --only lock,design,bench -j 6 --out build/signoff/pair-function

# pair level
# The pair's netlist holds the macro as a black box until its views exist.
pair-synth:
	yosys -c flow/pair/synth.tcl > build/pair-synth.log

pair-early: pair-synth
	signoff run signoff/modinv_pair.toml --early build/pair/synth.v --out build/signoff/pair-early

flow-check: place
	$(MAKE) --no-print-directory check-floorplan check-floorplan-faults placed-checks early

placed-checks:
	signoff run signoff/modinv.toml --only placement,macros,grid -D stage=3_place --out build/signoff/placed

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place place_repair_timing

place-report:
	QT_QPA_PLATFORM=offscreen PLACE_STAGE=3_6_place_repair_timing \
	  PLACE_IMAGE=$(REPORTS)/3_place.png PLACE_UNITS=$(REPORTS)/3_place_registers.txt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report
	QT_QPA_PLATFORM=offscreen $${PYTHON_EXE:-python3} flow/unit_map.py \
	  $(REPORTS)/3_place_registers.txt $(REPORTS)/3_place_units.png

check-floorplan:
	PLACED_DB=$(RESULTS)/3_place.odb FLOW_CONFIG=flow/config.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Plant each fault in a copy of the placed database, and a routing layer
# above M7 in a copy of the settings; the check must fail on every one.
FLOORPLAN_FAULTS := pin macro wire chain cell flop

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
