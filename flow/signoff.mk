# sign-off of both levels from a clean checkout, and the project's own checks on what it judged

LANE_SIGNOFF = build/signoff/timc_lane
TOP_SIGNOFF = build/signoff/timc
OWN_CHECKS = build/checks/signoff
OPENROAD_CHECK = openroad -no_init -no_splash -threads 1 -exit
FLAT_TIMING = sta -no_init -no_splash -threads 1 -exit tests/flat_timing.tcl
FLAT_CORNERS = slow fast

# the database that a sign-off run judged, as its report lists it
JUDGED_ODB = python3 -c 'import json, sys; print(next(name for name in json.load(open(sys.argv[1] + "/report.json"))["inputs"] if name.endswith(".odb") and "/" + sys.argv[2] + "/" in name))'

.PHONY: signoff signoff-judge check-layout check-layout-bad flat-timing flat-timing-lane check-floorplan-routed check-floorplan-top-bad

# One check of the project: its log, a line with its result, and a note when it fails, so that
# the later checks still run and the target fails at the end.
define own_check
	@if $(2) > $(OWN_CHECKS)/$(1).log 2>&1; then result=PASS; else result=FAIL; echo "$(1)" >> $(OWN_CHECKS)/failed; fi; \
	echo "$$result $(1): $$(tail -n 1 $(OWN_CHECKS)/$(1).log)"
endef

# A level passes only with SIGNOFF PASS. OPEN exits 0 while items are pending, and FAIL exits 1,
# and neither stops the checks after it.
SIGNOFF_RUN = signoff run

define signoff_verdict
	@verdict=$$(tail -n 1 $(OWN_CHECKS)/signoff_$(1).log); \
	if [ "$$verdict" = "SIGNOFF PASS" ]; then result=PASS; else result=FAIL; echo "signoff_$(1)" >> $(OWN_CHECKS)/failed; fi; \
	echo "$$result signoff_$(1): $$verdict"
endef

signoff:
	$(MAKE) --no-print-directory lane-final lane-handoff lane-views
	$(MAKE) --no-print-directory top-final top-handoff
	$(MAKE) --no-print-directory signoff-judge

# Both levels as built, without rebuilding them. The two levels' runs are independent and go side
# by side, the lane's (about 50 minutes) beside the top's (about two hours, most of it DRC), on
# SIGNOFF_LANE_CORES and SIGNOFF_TOP_CORES. Each records its figures, and tests/signoff_csv.py
# then writes runs/signoff.csv from both reports.
SIGNOFF_LANE_CORES ?= 5
SIGNOFF_TOP_CORES ?= 10

signoff-judge:
	@rm -rf $(OWN_CHECKS)
	@mkdir -p $(OWN_CHECKS)
	@$(SIGNOFF_RUN) signoff/timc_lane.toml --record -j $(SIGNOFF_LANE_CORES) --out $(LANE_SIGNOFF) > $(OWN_CHECKS)/signoff_timc_lane.log 2>&1 & \
	$(SIGNOFF_RUN) signoff/timc.toml --record -j $(SIGNOFF_TOP_CORES) --out $(TOP_SIGNOFF) > $(OWN_CHECKS)/signoff_timc.log 2>&1; \
	wait
	$(call signoff_verdict,timc_lane)
	$(call signoff_verdict,timc)
	$(call own_check,floorplan_timc_lane,env CHECK_ODB=$$($(JUDGED_ODB) $(LANE_SIGNOFF) timc_lane) CHECK_CONFIG=flow/timc_lane/config.mk $(OPENROAD_CHECK) tests/check_floorplan.tcl)
	$(call own_check,floorplan_timc,env CHECK_ODB=$$($(JUDGED_ODB) $(TOP_SIGNOFF) timc) CHECK_CONFIG=flow/timc/config.mk $(OPENROAD_CHECK) tests/check_floorplan.tcl)
	$(call own_check,layout_timc,env CHECK_ODB=$$($(JUDGED_ODB) $(TOP_SIGNOFF) timc) CHECK_CONFIG=flow/timc/config.mk $(OPENROAD_CHECK) tests/check_layout.tcl)
	$(call own_check,handoff_model,$(MAKE) --no-print-directory check-handoff)
	$(call own_check,flat_timing_slow,$(MAKE) --no-print-directory flat-timing FLAT_CORNERS=slow)
	$(call own_check,flat_timing_fast,$(MAKE) --no-print-directory flat-timing FLAT_CORNERS=fast)
	$(call own_check,scan_lane,$(MAKE) --no-print-directory scan-lane SCAN_LANE_NETLIST=$(LANE_SIGNOFF)/layout/final.v)
	$(call own_check,scan_top,$(MAKE) --no-print-directory scan-top SCAN_LANE_NETLIST=$(LANE_SIGNOFF)/layout/final.v SCAN_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v)
	$(call own_check,xcheck,$(MAKE) --no-print-directory xcheck)
	$(call own_check,lockstep,$(MAKE) --no-print-directory lockstep LOCKSTEP_NETLIST=$(TOP_SIGNOFF)/layout/final.v)
	$(call own_check,signoff_csv,python3 tests/signoff_csv.py $(LANE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json)
	@if [ -s $(OWN_CHECKS)/failed ]; then \
	  echo "make signoff: $$(wc -l < $(OWN_CHECKS)/failed) failed: $$(tr '\n' ' ' < $(OWN_CHECKS)/failed)"; exit 1; \
	fi
	@echo "make signoff: every level signs off and every check of the project passes"

# The top's layout checks, on a routed database: the PHY and its keep-out, and TopMetal1 over the
# south lanes. The floorplan check runs on routed databases too.
LAYOUT_ODB ?= $(ECO_RUN)/6_final.odb
LANE_LAYOUT_ODB ?= $(LANE_SIGNED_RESULTS)/6_final.odb

check-layout:
	CHECK_ODB=$(LAYOUT_ODB) CHECK_CONFIG=flow/timc/config.mk $(OPENROAD_CHECK) tests/check_layout.tcl

check-floorplan-routed:
	CHECK_ODB=$(LANE_LAYOUT_ODB) CHECK_CONFIG=flow/timc_lane/config.mk $(OPENROAD_CHECK) tests/check_floorplan.tcl
	CHECK_ODB=$(LAYOUT_ODB) CHECK_CONFIG=flow/timc/config.mk $(OPENROAD_CHECK) tests/check_floorplan.tcl

# each case spoils a copy of the top and the floorplan check must name the fault
FLOORPLAN_TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
FLOORPLAN_TOP_CASES = $(sort $(dir $(wildcard tests/cases/floorplan/top/*/expect)))

check-floorplan-top-bad:
	@for case in $(FLOORPLAN_TOP_CASES); do \
	  name=$$(basename $$case); \
	  copy=build/checks/bad/floorplan_$$name; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  CASE_IN=$(FLOORPLAN_TOP_ODB) CASE_OUT=$$copy/top.odb $(OPENROAD_CHECK) $${case}edit.tcl > $$copy/edit.log 2>&1 || { echo "FAIL $$name: the edit did not run"; exit 1; }; \
	  if CHECK_ODB=$$copy/top.odb CHECK_CONFIG=flow/timc/config.mk $(OPENROAD_CHECK) tests/check_floorplan.tcl > $$copy/check.log 2>&1; then \
	    echo "FAIL $$name: the check passed a bad copy"; exit 1; \
	  fi; \
	  while read -r text; do \
	    if ! grep "^MISS" $$copy/check.log | grep -qF "$$text"; then \
	      echo "FAIL $$name: no miss with '$$text' in $$copy/check.log"; exit 1; \
	    fi; \
	  done < $${case}expect; \
	  echo "PASS $$name: the check fails on its edit"; \
	done

# Flat timing of the top with its four lanes, one corner a session, on the netlists and
# parasitics of the sign-off runs; flat-timing-lane times the lane alone.
LANE_NETLIST ?= $(LANE_SIGNOFF)/layout/final.v
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
LANE_PARASITICS ?= $(LANE_SIGNOFF)/parasitics/CORNER.spef
TOP_PARASITICS ?= $(TOP_SIGNOFF)/parasitics/CORNER.spef

flat-timing:
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  name=$$(if [ $$corner = slow ]; then echo slow_1p08V_125C; else echo fast_1p32V_m40C; fi); \
	  FLAT_CORNER=$$corner LANE_NETLIST=$(LANE_NETLIST) LANE_SPEF=$(subst CORNER,$$name,$(LANE_PARASITICS)) \
	    TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(subst CORNER,$$name,$(TOP_PARASITICS)) $(FLAT_TIMING) || status=1; \
	done; \
	exit $$status

flat-timing-lane:
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  name=$$(if [ $$corner = slow ]; then echo slow_1p08V_125C; else echo fast_1p32V_m40C; fi); \
	  FLAT_CORNER=$$corner LANE_NETLIST=$(LANE_NETLIST) LANE_SPEF=$(subst CORNER,$$name,$(LANE_PARASITICS)) \
	    $(FLAT_TIMING) || status=1; \
	done; \
	exit $$status

# Each case spoils a copy of the routed top (edit.tcl, in openroad) or of the lane's netlist and
# parasitics (inputs.tcl, in tclsh), and the check must fail and name the fault.
LAYOUT_CASES = $(sort $(dir $(wildcard tests/cases/layout/*/expect)))

check-layout-bad:
	@for case in $(LAYOUT_CASES); do \
	  name=$$(basename $$case); \
	  copy=build/checks/bad/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  if [ -f $${case}edit.tcl ]; then \
	    CASE_IN=$(LAYOUT_ODB) CASE_OUT=$$copy/routed.odb $(OPENROAD_CHECK) $${case}edit.tcl > $$copy/edit.log 2>&1 || { echo "FAIL $$name: the edit did not run"; exit 1; }; \
	    run="env CHECK_ODB=$$copy/routed.odb CHECK_CONFIG=flow/timc/config.mk $(OPENROAD_CHECK) tests/check_layout.tcl"; \
	  else \
	    CASE_NETLIST=$(LANE_NETLIST) CASE_SPEF=$(subst CORNER,slow_1p08V_125C,$(LANE_PARASITICS)) CASE_OUT=$$copy \
	      tclsh $${case}inputs.tcl > $$copy/edit.log 2>&1 || { echo "FAIL $$name: the edit did not run"; exit 1; }; \
	    run="env FLAT_CORNER=slow LANE_NETLIST=$$copy/netlist.v LANE_SPEF=$$copy/parasitics.spef $(FLAT_TIMING)"; \
	  fi; \
	  if $$run > $$copy/check.log 2>&1; then \
	    echo "FAIL $$name: the check passed a bad copy"; exit 1; \
	  fi; \
	  while read -r text; do \
	    if ! grep "^MISS" $$copy/check.log | grep -qF "$$text"; then \
	      echo "FAIL $$name: no miss with '$$text' in $$copy/check.log"; exit 1; \
	    fi; \
	  done < $${case}expect; \
	  echo "PASS $$name: the check fails on its edit"; \
	done
