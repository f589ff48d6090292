export DESIGN_NAME = timc
export DESIGN_NICKNAME = timc

TOP_JSON ?= designs/timc.json
export VERILOG_FILES := $(addprefix $(TIMC_ROOT)/,$(shell cd $(TIMC_ROOT) && tclsh flow/lib/design_files.tcl $(TOP_JSON)))
ifeq ($(strip $(VERILOG_FILES)),)
  $(error no RTL files from $(TOP_JSON))
endif

# the hardened lane and the PHY come in as views, and their RTL only gives the ports
export SYNTH_BLACKBOXES = timc_lane adc_phy

export SDC_FILE = $(TIMC_ROOT)/constraints/timc/flow.sdc
export FLOW_SDC = $(SDC_FILE)

export SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist

include $(TIMC_ROOT)/flow/lib/orfs.mk

# ABC's speed script maps the interpolators into a quarter fewer cells than its area script
# (runs/top-abc-speed.rst)
export ABC_AREA = 0
# register arrays as one register per word (flow/lib/synth_map.tcl)
export SYNTH_MEMORY_WORDS = 1

# slang elaborates the lane's SRAM wrappers even with the lane a black box, so synthesis
# needs those memories as cells too
export ADDITIONAL_TYP_LIBS += $(foreach name,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,$(SRAM_HOME)/lib/$(name)_typ_1p20V_25C.lib)

# lane views from its own run, PHY views from the analog figures
LANE_VIEWS = $(TIMC_ROOT)/build/timc_lane/views
PHY_VIEWS = $(TIMC_ROOT)/views
export ADDITIONAL_LEFS += $(PHY_VIEWS)/adc_phy.lef $(LANE_VIEWS)/timc_lane.lef
export ADDITIONAL_SLOW_LIBS += $(PHY_VIEWS)/adc_phy_slow_1p08V_125C.lib $(LANE_VIEWS)/timc_lane_slow.lib
export ADDITIONAL_FAST_LIBS += $(PHY_VIEWS)/adc_phy_fast_1p32V_m40C.lib $(LANE_VIEWS)/timc_lane_fast.lib

# floorplan
export BLOCK_ASPECT = 1.5
export BLOCK_CHANNEL = 40
export BLOCK_EDGE = 10
export MIN_STRIP = 260
export UTILIZATION_LIMIT = 0.60
export TREE_REPAIR_GROWTH = 0.18
export MACRO_HALO = 20
export PHY_KEEP_OUT = 20
# half-width and half-height (um) of a box round each northern corner of the PHY's keep-out that
# takes no cells: without it detailed routing left 170 of its 173 violations at the north-east
# corner; with 30 x 20 um, 3 after six passes on one netlist, and 218 after nine on the next, 183
# of them along the keep-out's west edge up to 60 um north of its north-west corner; with
# 40 x 40 um, none after nine passes on that netlist (runs/top-route.rst, flow/timc/floorplan.tcl)
export PHY_CORNER_MARGIN = 40 40
# Share of Metal2 and Metal4 that global routing keeps free in a box 30 by 80 um beside the outer
# edge of each northern corner of the keep-out (flow/timc/route_layers.tcl). On one tree and
# placement, detailed routing ended with 225 violations without it, 193 of them at the north-east
# corner, and with 1 at 0.5 (runs/top-adapt-route.rst).
export PHY_CORNER_ROUTE_ADJUSTMENT = 0.5
export PRE_FLOORPLAN_TCL = $(TIMC_ROOT)/flow/timc/outline.tcl
export POST_FLOORPLAN_TCL = $(TIMC_ROOT)/flow/timc/floorplan.tcl
export PDN_TCL = $(TIMC_ROOT)/flow/timc/pdn.tcl
export POST_PDN_TCL = $(TIMC_ROOT)/flow/timc/grid_finish.tcl
export TAPCELL_TCL = $(TIMC_ROOT)/flow/timc/tapcell.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement, timing driven because the top's nets cross the block
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
# repair works on the worst tenth of the failing endpoints, which holds the top's placement
# repair to minutes
export TNS_END_PERCENT = 10

# scan: the top's own two chains, and no chain may end on the reset synchronizer
export SCAN_CHAINS = 2
export SCAN_CHAIN_BITS = 8 9
export SCAN_NOT_LAST = *u_reset_sync*
# Each chain is walked in serpentine rows, since a walk sorted by y alone crossed the PHY's
# keep-out with 220 scan nets, most of the shorts at its corners (runs/top-route.rst)
export SCAN_ORDER = snake

# clock tree
# A buffer distance of 200 um takes 0.3 ns off the insertion across the strip and the lanes'
# pins, at the same skew (runs/top-route.rst).
export CTS_BUF_DISTANCE = 200
# The trunk along the strip, its 16 taps and the branches to the lanes, the PHY, the SRAM and the
# clock gates are built before the tree builder, which then builds only the leaf trees below the
# tap and gated nets (doc/plan.rst, Top clock tree). The hook adds those nets to these flags as
# CTS_ARGS, which replaces the settings above, so the flags repeat them.
export PRE_CTS_TCL = $(TIMC_ROOT)/flow/timc/clock_trunk.tcl
export CTS_TREE_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -repair_clock_nets -apply_ndr none
export CTS_ARGS = $(CTS_TREE_ARGS)
# The profile SRAM holds its inputs for about 1 ns after its clock at the slow corner and gives
# its read data 5.3 ns after it, so its clock arrives this much (ns) ahead of the flops.
export SRAM_CLOCK_ADVANCE = 0.6
# Worst setup slack (ns) from which setup is still repaired once the tree is built. With the
# lanes' control pins at the far ends of their edges, the control answers reached the readback
# clock gates 1.49 ns late after the tree, on a few paths that repair can buffer.
export CTS_SETUP_REACH = 2.0

# routing
# Repair on global-route parasitics. The placer reads a net across the PHY as a straight line,
# and routing takes it round the keep-out: without this repair such nets came out of routing with
# up to 250 fF on a gate of the smallest size and setup missed by 2.43 ns on extraction, where the
# tree's estimate had -0.205 ns. The repair buffers them while their global routes are known
# (-0.192 ns on global-route parasitics after it, in 33 s; runs/top-route.rst).
export SKIP_INCREMENTAL_REPAIR = 0
# Extraction reads slew and load above the estimates on the long nets round the PHY: on the
# sign-off run of runs/top-route.rst, 22 pins broke the slew limit (worst 3.58 ns against 2.51,
# a buf_1 driving two lanes' pins 1,400 um away, and xnor2_1 gates 590 um from their flops across
# the keep-out) and 10 the load limit (518 fF against 300), where repair on the global route had
# found no slew miss. Repair keeps this margin (%) below both limits at every stage, and repairs
# setup on the global route with a margin of its own (flow/timc/route_prepare.tcl).
export SLEW_MARGIN = 40
export CAP_MARGIN = 40
export GRT_SETUP_SLACK_MARGIN = 0.2
export FASTROUTE_TCL = $(TIMC_ROOT)/flow/timc/route_layers.tcl
# Global routing hands what overflow is left to detailed routing, which reports what it cannot
# mend, and stops there after a bounded number of passes.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# With no reserve on Metal3 and Metal5 the global route has no overflow, and detailed routing
# falls from 32,276 violations to about 720 by its eighth pass, all at the corners of the PHY's
# keep-out; later passes run on one thread for 20 to 36 minutes each and gain little
# (runs/top-route.rst), so routing stops after eight passes. Antenna repair after detailed
# routing would run every pass again, so it is left out, and the sign-off antenna check reports.
export DETAILED_ROUTE_END_ITERATION = 8
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_GLOBAL_ROUTE_TCL = $(TIMC_ROOT)/flow/timc/route_prepare.tcl
# The diodes at the lanes' pins go in beforehand (flow/timc/route_prepare.tcl). The flow's own
# antenna repair on the global route is left out for the hook below: on the congested route of
# the first floorplans it placed 124 diodes and then rerouted for over 25 minutes. With the global
# route free of overflow, the hook repairs with a margin of 20% on the ratio, as at the lane: the
# route without it ended with 192 nets over the ratio in the sign-off antenna check
# (runs/top-route.rst).
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TIMC_ROOT)/flow/lib/route_antennas.tcl

# finishing: the lanes' own GDS goes into the top's, and the PHY has none. The platform sets
# the cells allowed without GDS after this file is read, so its list is repeated here.
export ADDITIONAL_GDS += $(TIMC_ROOT)/build/timc_lane/results/ihp-sg13g2/timc_lane/eco6/6_final.gds
override export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|adc_phy

# ECO
# worst setup slack (ns) from which the ECO still repairs setup. On the routed database repair
# can only size cells and swap pins (buffering finds no routes): on the route without the repair
# at global routing it took the extracted slack from -2.43 to -1.39 ns in three minutes, with 213
# cells sized up and 102 pin swaps (runs/top-route.rst), so it runs on any miss within 3 ns.
export ECO_SETUP_REACH = 3.0
# Output slew (ns, slow corner) above which the ECO puts a buf_8 beside a driver
# (flow/timc/eco.tcl); empty for none. On v6, 1.2 ns buffered 249 nets and the ECO's incremental
# global route stopped on congestion (GRT-0232); 1.5 ns buffered 107 and its routing kept 20
# violations after nine passes, where the ECO without them routes clean (runs/top-route.rst).
# On v8, 0.6 ns on drivers with under 0.05 ns of slack (v8b) buffered 29 nets and the ECO routed
# clean, for setup -0.321 ns against -0.363 (runs/top-route.rst).
export ECO_LONG_NET_SLEW = 0.6
# With ECO_LONG_NET_SLACK (ns) set, only drivers over that slew whose setup slack lies below it
# are buffered (flow/timc/eco.tcl); empty for every driver over the slew.
export ECO_LONG_NET_SLACK = 0.05
# Cells kept from the ECO's repair_design, whose buffers are routed after it judged them
# (flow/timc/eco.tcl). Its buf_1 fanout buffer drove 112 fF once routed (v8b), and kept from buf_1
# and buf_2 it took a delay cell instead (v8f, -0.895 ns), so both are kept from it.
export ECO_REPAIR_DONT_USE = sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*
# Antenna repair rounds after the ECO's detailed routing. On a rebuilt top whose routing had
# shorts, the ECO's routing ended at 482 violations, and one round of antenna repair (375
# violations) took it to 24,045 and back only to 3,053 after five passes.
# With antenna repair on the global route, 73 nets were still over the ratio after detailed
# routing; one round in the ECO put in 253 diodes, which took the ECO's routing from 144
# violations to 5,039 and only back to 469 in three passes (runs/top-route.rst). The round now
# takes its own diodes out of nets that they put over 8 loads and routes up to 20 passes after
# it, which routed v8g clean with 11 nets left over the ratio against 90.
export ECO_ANTENNA_ROUNDS = 1
# passes of detailed routing after a round of diodes; empty for DETAILED_ROUTE_END_ITERATION
export ECO_ANTENNA_ROUTE_END_ITERATION = 20

# Global route as in v8 (runs/top-route.rst), the top's recorded route.
# layer resistance (kohm/um, the platform's) and capacitance (pF/um, fitted to the extraction of
# the routed top) for the estimate on the global route (flow/timc/route_prepare.tcl); v7
# (commit febf77b) used them
export GRT_LAYER_RC = Metal2 2.53519E-03 1.56E-04 Metal3 1.54329E-03 2.06E-04 Metal4 6.31424E-04 1.57E-04 \
  Metal5 6.84051E-04 1.97E-04 TopMetal1 1.28E-05 1.22E-04
# share of Metal4 and Metal5 capacity held back over the profile SRAM on the global route
# (flow/timc/route_prepare.tcl): v7's detailed routing left 85 shorts over it
export SRAM_ROUTE_ADJUSTMENT = Metal4 0.7 Metal5 0.5
# Antenna repair on the global route keeps the margin of 20% and its layer jumpers. v7 (commit
# febf77b) put diodes alone on every net within half the ratio (530 diodes): 66 nets still broke
# the cumulative ratio after detailed routing (78 on base), and the diodes, each a load, took 51
# nets over the fanout limit of 8, which the ECO then split with buf_1 gates on long routed nets
# (sign-off setup -2.43 ns on v7_eco; runs/top-route.rst).
export ANTENNA_GRT_MARGIN = 20
export ANTENNA_GRT_DIODES_ONLY = 0
