export TIMC_ROOT := $(CURDIR)
# Thread counts, pinned per level, since the placer and router repeat exactly only at a fixed
# count: the recorded lane and top runs were made with these.
LANE_CORES ?= 8
TOP_CORES ?= 8
export TMPDIR = /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
LANE = $(ORFS) NUM_CORES=$(LANE_CORES) DESIGN_CONFIG=$(TIMC_ROOT)/flow/timc_lane/config.mk
TOP = $(ORFS) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(TIMC_ROOT)/flow/timc/config.mk

LANE_RESULTS = build/timc_lane/results/ihp-sg13g2/timc_lane/base
TOP_RESULTS = build/timc/results/ihp-sg13g2/timc/base
LANE_VIEWS = build/timc_lane/views

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-cts-timing lane-timing
.PHONY: top-netlist top-synth top-floorplan top-place top-timing
.PHONY: ci-flow check-flow-bad check-floorplan check-floorplan-top check-floorplan-bad early early-lane early-top clean-lane clean-top

# lane partition
lane-synth:
	$(LANE) synth

lane-floorplan:
	$(LANE) floorplan

lane-place:
	$(LANE) place

lane-cts:
	$(LANE) cts

lane-cts-timing:
	$(LANE) RUN_SCRIPT=$(TIMC_ROOT)/flow/lib/timing_report.tcl TIMING_ODB=4_cts.odb run

lane-timing:
	$(LANE) RUN_SCRIPT=$(TIMC_ROOT)/flow/lib/timing_report.tcl TIMING_ODB=3_place.odb run

# top level
top-netlist:
	$(TOP) $(abspath $(TOP_RESULTS))/1_2_yosys.v

top-synth: lane-views
	$(TOP) synth

top-floorplan: lane-views
	$(TOP) floorplan

top-place: lane-views
	$(TOP) place

top-timing:
	$(TOP) RUN_SCRIPT=$(TIMC_ROOT)/flow/lib/timing_report.tcl TIMING_ODB=3_place.odb run

# Continuous integration: the lane through placement, with the gate on its global placement and
# the floorplan check on the legalized result, where keep-outs mean something.
ci-flow:
	$(LANE) place
	$(LANE) RUN_SCRIPT=$(TIMC_ROOT)/flow/lib/flow_checks.tcl CHECK_ODB=2_floorplan.odb CHECK_GRID=1 CHECK_TIMING=0 run
	$(LANE) RUN_SCRIPT=$(TIMC_ROOT)/flow/lib/flow_checks.tcl CHECK_ODB=3_3_place_gp.odb CHECK_GRID=0 CHECK_TIMING=1 run
	$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(LANE_RESULTS)/3_place.odb

# each case spoils a copy of the lane's global placement or its constraints, and the gate must fail on it
FLOW_CASES = $(sort $(dir $(wildcard tests/cases/flow/*/expect)))
check-flow-bad:
	@for case in $(FLOW_CASES); do \
	  name=$$(basename $$case); \
	  copy=$(TIMC_ROOT)/build/flow/bad/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  cp $(LANE_RESULTS)/3_3_place_gp.odb $$copy/placed.odb; \
	  sdc=$(TIMC_ROOT)/constraints/timc_lane/flow.sdc; \
	  if [ -f $${case}edit.tcl ]; then \
	    CASE_IN=$(LANE_RESULTS)/3_3_place_gp.odb CASE_OUT=$$copy/placed.odb openroad -no_init -no_splash -threads 1 -exit $${case}edit.tcl > $$copy/edit.log 2>&1 || { echo "FAIL $$name: the edit did not run"; exit 1; }; \
	  fi; \
	  if [ -f $${case}flow.sdc ]; then sdc=$(TIMC_ROOT)/$${case}flow.sdc; fi; \
	  if $(LANE) NUM_CORES=1 RUN_SCRIPT=$(TIMC_ROOT)/flow/lib/flow_checks.tcl CHECK_ODB=$$copy/placed.odb CHECK_GRID=0 CHECK_TIMING=1 FLOW_SDC=$$sdc RUN_LOG_NAME_STEM=bad_$$name run > $$copy/check.log 2>&1; then \
	    echo "FAIL $$name: the gate passed a bad copy"; exit 1; \
	  fi; \
	  while read -r text; do \
	    if ! grep "^FAIL" $$copy/check.log | grep -qF "$$text"; then \
	      echo "FAIL $$name: no failure with '$$text' in $$copy/check.log"; exit 1; \
	    fi; \
	  done < $${case}expect; \
	  echo "PASS $$name: the gate fails on its edit"; \
	done

PLACED_ODB ?= $(LANE_RESULTS)/3_place.odb
FLOORPLAN_CHECK = openroad -no_init -no_splash -threads 1 -exit tests/check_floorplan.tcl
FLOORPLAN_CASES = $(sort $(dir $(wildcard tests/cases/floorplan/*/expect)))

check-floorplan:
	CHECK_ODB=$(PLACED_ODB) CHECK_CONFIG=flow/timc_lane/config.mk $(FLOORPLAN_CHECK)

check-floorplan-top:
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG=flow/timc/config.mk $(FLOORPLAN_CHECK)

# each case spoils a copy of the placed lane or of its settings, and the check must name the fault
check-floorplan-bad:
	@for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case); \
	  copy=build/floorplan/bad/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  cp $(PLACED_ODB) $$copy/placed.odb; \
	  cp flow/timc_lane/config.mk $$copy/config.mk; \
	  if [ -f $${case}edit.tcl ]; then \
	    CASE_IN=$(PLACED_ODB) CASE_OUT=$$copy/placed.odb openroad -no_init -no_splash -threads 1 -exit $${case}edit.tcl > $$copy/edit.log 2>&1 || { echo "FAIL $$name: the edit did not run"; exit 1; }; \
	  fi; \
	  if [ -f $${case}config.sed ]; then \
	    sed -f $${case}config.sed flow/timc_lane/config.mk > $$copy/config.mk; \
	    if cmp -s flow/timc_lane/config.mk $$copy/config.mk; then echo "FAIL $$name: the edit changes nothing"; exit 1; fi; \
	  fi; \
	  if CHECK_ODB=$$copy/placed.odb CHECK_CONFIG=$$copy/config.mk $(FLOORPLAN_CHECK) > $$copy/check.log 2>&1; then \
	    echo "FAIL $$name: the check passed a bad copy"; exit 1; \
	  fi; \
	  while read -r text; do \
	    if ! grep "^MISS" $$copy/check.log | grep -qF "$$text"; then \
	      echo "FAIL $$name: no miss with '$$text' in $$copy/check.log"; exit 1; \
	    fi; \
	  done < $${case}expect; \
	  echo "PASS $$name: the check fails on its edit"; \
	done

early:
	signoff run signoff/timc_lane.toml --early $(LANE_RESULTS)/3_place.odb
	signoff run signoff/timc.toml --early $(TOP_RESULTS)/1_synth.v

# hand-off views of both levels, the lane's first because the top's final stages read its GDS
# and abstract
.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory lane-handoff
	$(MAKE) --no-print-directory top-handoff

clean-lane:
	$(LANE) clean_all

clean-top:
	$(TOP) clean_all

include flow/stamps.mk
include flow/phy.mk
include flow/lane.mk
include flow/top.mk
include flow/checks.mk
include flow/signoff.mk
include flow/ci.mk
