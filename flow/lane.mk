# lane partition from the clock tree to its hand-off views

LANE_RUNS = build/timc_lane/results/ihp-sg13g2/timc_lane
LANE_SIGNED = eco6
LANE_SIGNED_RESULTS = $(LANE_RUNS)/$(LANE_SIGNED)
LANE_HANDOFF = build/timc_lane/handoff
LANE_CORNERS = slow typ fast
LANE_MODES = func shift capture

.PHONY: lane-grt lane-route lane-final lane-eco lane-route-timing lane-eco-timing lane-handoff lane-views lane-views-early lane-picture

# routing and the final stage on the placement and tree as built
lane-grt:
	$(LANE) grt

lane-route:
	$(LANE) route

lane-final: $(LANE_RESULTS)/6_final_slow.spef

$(LANE_RESULTS)/6_final.odb:
	$(LANE) finish

# Timing ECO on the routed lane in six rounds, each a flow variant of its own, whose script
# writes 6_1_fill.odb from the round before. After routing and extraction a round's slack came
# out up to 0.15 ns below its own estimate for the nets that it changed, so each round repairs on
# the last one's extraction, and the last four repair to a margin of 0.25 ns.
lane-eco: $(LANE_SIGNED_RESULTS)/6_final_slow.spef

# every round's database stays, since make would delete them as intermediate files
.SECONDARY:

ECO_ROUND = $(LANE) FLOW_VARIANT=$(1) RUN_SCRIPT=$(TIMC_ROOT)/flow/lib/eco.tcl \
  ECO_SOURCE=$(TIMC_ROOT)/$(LANE_RUNS)/$(2)/6_final.odb RUN_LOG_NAME_STEM=6_0_eco run

$(LANE_RUNS)/eco/6_1_fill.odb: $(LANE_RESULTS)/6_final_slow.spef $(call stamp,flow/lib/eco.tcl constraints/timc_lane/ports.sdc)
	$(call ECO_ROUND,eco,base)

$(LANE_RUNS)/eco2/6_1_fill.odb: $(LANE_RUNS)/eco/6_final_slow.spef $(call stamp,flow/lib/eco.tcl)
	$(call ECO_ROUND,eco2,eco)

$(LANE_RUNS)/eco3/6_1_fill.odb: $(LANE_RUNS)/eco2/6_final_slow.spef $(call stamp,flow/lib/eco.tcl)
	$(call ECO_ROUND,eco3,eco2) ECO_SETUP_MARGIN=0.25

# The revised lane came out of the third round with SRAM outputs over their 64 fF load limit and
# a gate over 300 fF, which the slew repair leaves alone, so a fourth round also buffers the
# drivers over their load limit.
$(LANE_RUNS)/eco4/6_1_fill.odb: $(LANE_RUNS)/eco3/6_final_slow.spef $(call stamp,flow/lib/eco.tcl)
	$(call ECO_ROUND,eco4,eco3) ECO_SETUP_MARGIN=0.25 ECO_MAX_CAP=1

# The fourth round left a gate of the smallest and only size driving 146 fF on the worst path,
# and other SRAM outputs over their limit once rerouted, so the fifth buffers both.
$(LANE_RUNS)/eco5/6_1_fill.odb: $(LANE_RUNS)/eco4/6_final_slow.spef $(call stamp,flow/lib/eco.tcl)
	$(call ECO_ROUND,eco5,eco4) ECO_SETUP_MARGIN=0.25 ECO_MAX_CAP=1 ECO_LONG_NET_SLEW=0.6 \
	  ECO_LONG_NET_SLACK=0.05 ECO_MACRO_NET_SPAN=100

# the fifth round's extraction left one endpoint 6 ps short, on the error sign's fanout
$(LANE_RUNS)/eco6/6_1_fill.odb: $(LANE_RUNS)/eco5/6_final_slow.spef $(call stamp,flow/lib/eco.tcl)
	$(call ECO_ROUND,eco6,eco5) ECO_SETUP_MARGIN=0.25 ECO_MAX_CAP=1 ECO_LONG_NET_SLEW=0.6 \
	  ECO_LONG_NET_SLACK=0.05 ECO_MACRO_NET_SPAN=100

$(LANE_RUNS)/%/6_final.odb: $(LANE_RUNS)/%/6_1_fill.odb
	cp $(LANE_RUNS)/$*/6_1_fill.sdc $(LANE_RUNS)/$*/6_final.sdc
	$(LANE) FLOW_VARIANT=$* do-6_report do-gds

# parasitics of each corner from a final database
$(LANE_RUNS)/%/6_final_slow.spef: $(LANE_RUNS)/%/6_final.odb
	$(LANE) FLOW_VARIANT=$* RUN_SCRIPT=$(TIMC_ROOT)/flow/lib/extract.tcl EXTRACT_ODB=6_final.odb RUN_LOG_NAME_STEM=6_extract run

# slack in every mode at both corners on the extracted parasitics, before and after the ECO
ROUTED_TIMING = RUN_SCRIPT=$(TIMC_ROOT)/flow/lib/routed_timing.tcl TIMING_ODB=6_final.odb
LANE_TIMING = @for mode in $(LANE_MODES); do for corner in slow fast; do \
	  $(LANE) FLOW_VARIANT=$(1) $(ROUTED_TIMING) TIMING_MODE=$$mode TIMING_CORNER=$$corner RUN_LOG_NAME_STEM=timing_$${mode}_$$corner run > /dev/null || exit 1; \
	  cat build/timc_lane/timing-$(1)-6_final-$$mode-$$corner.txt | tr '\n' ' '; echo; \
	done; done

lane-route-timing: $(LANE_RESULTS)/6_final_slow.spef
	$(call LANE_TIMING,base)

lane-eco-timing: $(LANE_SIGNED_RESULTS)/6_final_slow.spef
	$(call LANE_TIMING,$(LANE_SIGNED))

# Hand-off views of the signed-off lane: GDS, abstract, netlist, and Liberty and parasitics for
# each corner, written one corner a session, and the constraints of each mode.
LANE_HANDOFF_FILES = $(addprefix $(LANE_HANDOFF)/timc_lane,.gds .lef .v \
  $(foreach corner,$(LANE_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(LANE_MODES),_$(mode).sdc))

lane-handoff: $(LANE_HANDOFF_FILES)

$(LANE_HANDOFF)/timc_lane.gds: $(LANE_SIGNED_RESULTS)/6_final.odb
	@mkdir -p $(LANE_HANDOFF)
	cp $(LANE_SIGNED_RESULTS)/6_final.gds $@

$(LANE_HANDOFF)/timc_lane.v: $(LANE_SIGNED_RESULTS)/6_final.odb
	@mkdir -p $(LANE_HANDOFF)
	cp $(LANE_SIGNED_RESULTS)/6_final.v $@

$(LANE_HANDOFF)/timc_lane_%.spef: $(LANE_SIGNED_RESULTS)/6_final_slow.spef
	@mkdir -p $(LANE_HANDOFF)
	cp $(LANE_SIGNED_RESULTS)/6_final_$*.spef $@

$(LANE_HANDOFF)/timc_lane_%.lib: $(LANE_SIGNED_RESULTS)/6_final_slow.spef $(call stamp,flow/lib/write_views.tcl)
	$(LANE) FLOW_VARIANT=$(LANE_SIGNED) RUN_SCRIPT=$(TIMC_ROOT)/flow/lib/write_views.tcl VIEW_CORNER=$* VIEW_ODB=6_final.odb \
	  VIEW_SPEF=$(TIMC_ROOT)/$(LANE_SIGNED_RESULTS)/6_final_$*.spef VIEW_DIR=$(TIMC_ROOT)/$(LANE_HANDOFF) \
	  RUN_LOG_NAME_STEM=views_$* run

$(LANE_HANDOFF)/timc_lane.lef: $(LANE_HANDOFF)/timc_lane_typ.lib

$(LANE_HANDOFF)/timc_lane_%.sdc: $(LANE_SIGNED_RESULTS)/6_final_slow.spef $(STAMPS)/constraints/timc_lane/%.sdc.sha256
	$(LANE) FLOW_VARIANT=$(LANE_SIGNED) RUN_SCRIPT=$(TIMC_ROOT)/flow/lib/write_mode_sdc.tcl SDC_MODE=$* SDC_ODB=6_final.odb \
	  SDC_OUT=$(TIMC_ROOT)/$@ RUN_LOG_NAME_STEM=sdc_$* run

# The top's copy of the abstract leaves out the lane's obstructions below TopMetal1, which the
# top blocks over the lanes itself (flow/lib/routing_view.tcl).
LANE_LOWER_LAYERS = Metal2 Metal3 Metal4 Metal5

# Views for the top, from the signed-off lane. The top reads them whenever it restarts a stage,
# so the three corners are written into the hand-off folder first and then installed together.
LANE_VIEW_FILES = $(addprefix $(LANE_HANDOFF)/timc_lane,.lef _slow.lib _typ.lib _fast.lib)

# Each view is copied only when its content differs, so that the top's stages, which depend on
# them, are built again only then.
lane-views: $(LANE_VIEW_FILES) $(call stamp,flow/lib/routing_view.tcl)
	@mkdir -p $(LANE_VIEWS)
	@for view in $(filter %.lib,$(LANE_VIEW_FILES)); do \
	  $(call install_if_changed,$$view,$(LANE_VIEWS)/$$(basename $$view)) || exit 1; \
	done
	tclsh flow/lib/routing_view.tcl $(LANE_HANDOFF)/timc_lane.lef $(LANE_VIEWS)/timc_lane.lef.new $(LANE_LOWER_LAYERS)
	@$(call install_if_changed,$(LANE_VIEWS)/timc_lane.lef.new,$(LANE_VIEWS)/timc_lane.lef)
	@rm -f $(LANE_VIEWS)/timc_lane.lef.new

# Early views for the top, from the lane's clock tree, so that the top can be placed and routed
# while the lane is routed. Pins and supply straps are fixed at the lane's floorplan, and the top
# blocks every layer below TopMetal1 over the lanes, so the routed lane's views change only the
# timing. The top is timed and signed off on the views from the signed-off lane.
LANE_EARLY_STAGE ?= 4_cts
LANE_EARLY_VIEWS = build/timc_lane/views_early

lane-views-early: $(LANE_RESULTS)/$(LANE_EARLY_STAGE).odb flow/lib/routing_view.tcl
	@mkdir -p $(LANE_VIEWS) $(LANE_EARLY_VIEWS)
	@for corner in $(LANE_CORNERS); do \
	  $(LANE) RUN_SCRIPT=$(TIMC_ROOT)/flow/lib/write_views.tcl VIEW_CORNER=$$corner VIEW_ODB=$(LANE_EARLY_STAGE).odb \
	    VIEW_DIR=$(TIMC_ROOT)/$(LANE_EARLY_VIEWS) RUN_LOG_NAME_STEM=views_early_$$corner run > /dev/null || exit 1; \
	done
	cp $(LANE_EARLY_VIEWS)/*.lib $(LANE_VIEWS)/
	tclsh flow/lib/routing_view.tcl $(LANE_EARLY_VIEWS)/timc_lane.lef $(LANE_VIEWS)/timc_lane.lef $(LANE_LOWER_LAYERS)

# layout picture of the signed-off lane
lane-picture: $(LANE_SIGNED_RESULTS)/6_final.odb
	PICTURE_ODB=$(LANE_SIGNED_RESULTS)/6_final.odb PICTURE_SHAPES=build/timc_lane/picture-routed.txt \
	  openroad -no_init -no_splash -threads 1 -exit flow/lib/picture.tcl
	klayout -zz -r flow/lib/picture.py -rd shapes=build/timc_lane/picture-routed.txt \
	  -rd png=runs/timc_lane-routed.png -rd width=900
