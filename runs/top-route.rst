Top clock tree and routing
==========================

The top was taken past placement for the first time, on the netlist synthesized with ABC's
speed script (flow variant ``abcspeed``), whose setup slack misses by about 3 ns in the
interpolators. The run was to prove the clock tree, routing, finishing and hand-off steps that
``make`` runs from the placed database. Its timing is not the design's, and its routing did not
close.

Clock tree
----------

The tree builder reads the ``max_clock_tree_path`` of the lanes' and the PHY's Liberty and pads
the register tree until the flops meet the lanes' registers. It clocks the profile SRAM level
with the flops, so the clock step moves the SRAM's pin up its own branch. With buffers 100 um
apart the flops' mean arrival was 3.70 ns at the slow corner with 0.68 ns of skew, and 3.40 ns
with 0.53 ns at 200 um on the same placement. On the final placement:

::

   slow flops        4037 sinks  min 3.096  mean 3.384  max 3.783  skew 0.686
   slow u_lane3    pin 1.920  inside 1.545  sum 3.465  against flop mean +0.081
   slow u_phy      pin 2.670  inside 0.900  sum 3.570  against flop mean +0.186
   slow u_profile_table.u_macro pin 2.759  inside 0.000  sum 2.759  against flop mean -0.625
   fast u_lane3    pin 1.350  inside 0.854  sum 2.204  against flop mean +0.494

The lane's own tree, measured on its ``4_cts.odb``, has a mean arrival of 1.58 ns at the slow
corner (1.46 to 1.63 ns) and 0.86 ns at the fast one, against the model's 1.55 and 0.85 ns.
Setup repair after the tree ran for 35 minutes at a worst slack of -3.209 ns without moving it,
so the clock step now repairs setup only within 1 ns of closure (``CTS_SETUP_REACH``). Hold was
repaired with 475 buffers.

Global routing
--------------

The first global route overflowed by 4,422 after 15 of its 30 passes, over the lanes and across
the PHY:

::

   violation type: Horizontal congestion
	srcs: net:net38345
	comment: capacity:0 usage:1 overflow:1
	bbox = (1432.8000, 1418.4000) - (1440.0000, 1425.6000) on Layer -

Four causes were found in turn. The placer had put 1,281 cells in the channel between the rows
of lanes and 981 in the centre channel, whose nets cross the south lanes. The keep-out north of
the PHY was blocked on every layer, which cut its sample pins off. The lane's abstract, written
from its unrouted ``4_cts.odb``, shows Metal2 and Metal4 free over the lane, where the routed
lane has its own wires. And global routing counts one TopMetal1 wire in a 7.2 um cell, because
a wire with its spacing takes 3.28 um against the 2.28 um track pitch, and the 0.15 adjustment
then rounds that to none.

The floorplan now keeps global placement out of the channel between the rows (1,281 cells
became 29). The north band of the PHY's keep-out keeps Metal2 and Metal4, which lead only to
the PHY's pins. Metal2 to Metal5 are blocked over the lanes but for their pin row, so that
signals cross them on TopMetal1 alone. TopMetal1 has tracks at 3.28 um and no adjustment, and
Metal2, Metal3 and Metal5 keep 0.4, 0.3 and 0.1 in reserve at the top. These layer settings
were first set only in the floorplan's routing script, which the flow reads at the floorplan
alone, and now are applied again before global routing. Global routing also dropped the tree's
non-default rules one net at a time, restarting its passes after each, so the rules are now
taken off beforehand.

With those settings and five passes, global routing ended at an overflow of 14,352, of which
10,820 on TopMetal1, and the flow went on to detailed routing with the congestion allowed:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          257523        110472           42.90%             1 /  4 / 440
   Metal3          350495        218955           62.47%             9 /  1 / 725
   Metal4          349603         61218           17.51%             1 /  4 / 1276
   Metal5          471321        194765           41.32%             6 /  1 / 1091
   TopMetal1         167813         22610           13.47%             1 /  3 / 10820
   [WARNING GRT-0115] Global routing finished with congestion.

TopMetal1 is used to 13% over the block and still overflows where its demand gathers over the
south lanes. Of the nets that overflowed over the south lanes, 236 of 308 had no lane
pin. They join cells that the placer left in the centre channels, 583 of them, among them
capture registers pulled next to the north lanes' pins, to the strip below. The floorplan now
keeps global placement out of both centre channels as well, which has not been routed yet.

.. list-table::
   :header-rows: 1

   * - global route
     - passes
     - overflow
     - where
   * - first
     - 15 of 30
     - 4,422
     - lanes 3,150, strip and PHY 1,219
   * - lanes and PHY band blocked
     - 15 of 30
     - 31,539
     - lanes 16,814, PHY 14,224
   * - channel kept free, layer settings applied
     - 20
     - 8,434
     - lanes 7,062, strip 1,035
   * - rules taken off, 5 passes
     - 5
     - 14,352
     - TopMetal1 10,820

.. list-table:: Figures by stage (slow corner setup, hold at both corners, placement parasitics)
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS slow / fast (ns)
     - cells
     - area (um2)
   * - placed, ``top-abc-speed``
     - -3.883
     - -1,709.4
     - -0.535 / -0.377
     - 53,542
     - 838,764
   * - placed, channel kept free
     - -2.953
     - -1,486.0
     - -0.656 / -0.369
     - 53,081
     - 831,763
   * - clock tree, hold repaired
     - -3.238
     - -1,840.5
     - 0.113 / 0.022
     - 55,045
     - 898,308

Final netlist
-------------

The same scripts then took the pipelined RTL (runs/top-rtl-timing.rst) from synthesis through
global routing as flow variant ``base``. Two faults were found on the way. The top's rows ran
into the PHY's keep-out, so its Metal1 rails did too; ``flow/timc/tapcell.tcl`` now cuts every
row back to the keep-out's edges before the grid is built. And ``write_abstract_lef`` had merged
the lane's TopMetal1 straps into one obstruction over the whole lane, which left the layer closed
to the top in every run above (167,813 TopMetal1 resources in global routing).
``flow/lib/open_top_layer.tcl`` drops that obstruction, since the straps stand in the abstract as
the lane's supply pins and the lane has no other TopMetal1 metal, and the resources rose to
215,290. The database of a run keeps the abstract that its floorplan read, so ``base`` was
floorplanned again.

::

   slow flops        4376 sinks  min 2.948  mean 3.183  max 3.549  skew 0.601
   slow u_lane0    pin 1.860  inside 1.321  sum 3.181  against flop mean -0.002
   slow u_phy      pin 2.207  inside 0.900  sum 3.107  against flop mean -0.075
   slow u_profile_table.u_macro pin 2.561  inside 0.000  sum 2.561  against flop mean -0.621
   fast u_lane0    pin 1.258  inside 0.607  sum 1.866  against flop mean +0.304

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          257357        115026           44.70%             1 /  5 / 382
   Metal3          348339        238131           68.36%             8 /  1 / 1487
   Metal4          349603         69941           20.01%             1 /  4 / 843
   Metal5          469137        189529           40.40%             6 /  1 / 2985
   TopMetal1         215290         17080            7.93%             1 /  3 / 3250
   Total          1639726        629707           38.40%            17 / 14 / 8947

.. list-table:: Flow variant ``base`` on the pipelined RTL (slow corner setup, placement parasitics)
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS slow / fast (ns)
     - cells
     - area (um2)
     - overflow
   * - placed
     - -0.192 / -0.367
     - -0.561 / -0.405
     - 43,409
     - 757,799
     -
   * - clock tree
     - -0.404 / -0.586
     - 0.077 / 0.030
     - 44,954
     - 813,484
     -
   * - global route
     -
     -
     -
     -
     - 8,947

Of the overflow, 6,462 lies over the south lanes and 2,439 in the strip. Over a south lane the
only free layer is TopMetal1, and it runs upright only, so a wire that cannot keep to its column
has no way sideways there. The north lanes' pins stand on the east half of each lane's south edge
(mirrored for the east lanes), so about 140 wires of each north lane come down over 662 um of a
south lane, where the straps leave about 170 tracks. The plan's track budget counted the free
tracks across the whole lane. Spreading the lane's pins over its whole south edge, or taking the
north lanes' wires sideways in the channel between the rows before they descend, is the change
that this calls for, and it needs a new lane run.

Lane pins over the whole edge
-----------------------------

The lane was run again from its floorplan with its 138 pins at a pitch of 9.6 um along the whole
south edge, the sample and corrected-sample groups and the clock at the end next to the block's
centre line. Three more faults then showed at the top's global route, one after the other.

The top's floorplan and its routing script each added a TopMetal1 track pattern, 2.28 um and
3.28 um, so global routing counted both (308,756 resources at a pitch of 1.344 um). The pitch is
now chosen once, in ``flow/lib/tracks.tcl``. With the single grid, 4,800 of the overflow at the
fifteenth pass still lay over the south lanes, every item on a layer with no capacity, along 133
of the north lanes' nets. Global routing copies a block's obstructions on the layer below the
top routing layer onto the top routing layer, and halves a wide-via layer's capacity above
them. The lane's abstract has Metal5 metal over most of the lane, so TopMetal1 kept about a third
of its tracks there. The top now reads a copy of the abstract without obstructions on Metal2 to
Metal5 (``flow/lib/routing_view.tcl``) and blocks those layers over the lanes itself, which does
neither. TopMetal1 then had 189,538 resources and no overflow.

What was left lay in the hub above the PHY, the strip's only west-east passage, 342 um tall. It
overflowed by about 2% of the horizontal capacity there, so Metal3 and Metal5 keep 0.2 and 0.05
in reserve at the top, against 0.3 and 0.1 before.

.. list-table:: Global routes of the top (slow corner setup on placement parasitics after the tree)
   :header-rows: 1

   * - run
     - setup WNS after the tree (ns)
     - overflow
     - where
   * - ``top-base-grt`` (pins on half the edge)
     - -0.404
     - 8,947
     - south lanes 6,462, strip 2,439
   * - pins spread, two TopMetal1 grids
     - -0.589
     - stopped
     - resources counted twice
   * - one TopMetal1 grid, pass 15
     - -0.589
     - 6,152
     - south lanes 4,958, strip 1,194
   * - routing view, pass 15
     - -1.491
     - 1,900
     - strip 1,765, south lanes 135
   * - Metal3 0.2, Metal5 0.05, pass 15
     - -1.491
     - 365
     - strip 364
   * - the same, repair after the tree to 2 ns, final pass
     - -0.375
     - 903
     - Metal3 453, Metal5 414, Metal2 32, Metal4 4

The third run's tree stopped short of setup repair, because the lanes' control answers now come
from the far ends of their edges and reached the readback clock gates 1.49 ns late, beyond the
repair's reach of 1 ns (``CTS_SETUP_REACH``, now 2 ns). The worst path after the repair is a
north lane's ``scan_out[0]`` to the top's ``scan_out[4]``, whose lane output drives 0.23 pF of
TopMetal1 across the south lane. The lane's outputs were sized for 20 fF, so the lane's
constraints now load every output with 0.25 pF and a fourth ECO round sized 35 drivers up.

Detailed routing
----------------

Detailed routing of that global route (flow variant ``base`` at commit 9c88177) went from 27,142
violations after its first pass to 1,254 after the fourth and then stalled, 10 minutes a pass on
7 threads:

::

   [INFO DRT-0199]   Number of violations = 27142.
   [INFO DRT-0199]   Number of violations = 10444.
   [INFO DRT-0199]   Number of violations = 9591.
   [INFO DRT-0199]   Number of violations = 1254.
   [INFO DRT-0199]   Number of violations = 898.
   ...
   [INFO DRT-0199]   Number of violations = 651.

Of the 881 left after the sixth pass, 713 were shorts and 168 spacing errors, nearly all within
the PHY and its keep-out (x 1,200 to 1,600 um, y 0 to 250 um) and at the mouth of the centre
channel above the strip (y 600 um). The guides of the nets that global routing could not fit
through the hub cross the PHY, whose abstract leaves Metal4 and TopMetal1 open over it, and the
keep-out bands, which the top blocks itself. Nets forced there short against the PHY's
obstructions, the keep-out's and the VSS strap above the PHY (309 TopMetal1 shorts). The run was
stopped after the twelfth of 24 passes, and the same global route was routed again with the
passes capped at five (flow variant ``drt5``, ``DETAILED_ROUTE_END_ITERATION=5``) so that the top
reaches GDS and a sign-off run in this pass.

The fix is on the global route's side: the hub above the PHY needs more west-east tracks than it
has, and the PHY must be blocked on every signal layer but at its pins, so that no guide crosses
it. Fewer nets crossing the hub (the lanes' control request and answer, which now come from the
far ends of the lanes' edges, to the control logic in the east of the strip) is the other lever.

What was left
-------------

The top's tree was balanced to the lane's early views, written from the lane's tree before it was
routed, whose model puts 1.556 ns inside the lane at the slow corner. The signed-off lane's views
give 1.295 ns (0.595 ns fast), so on the routed top the lanes' registers are clocked early:

::

   slow flops        4376 sinks  min 3.413  mean 3.597  max 3.871  skew 0.459
   slow u_lane0    pin 1.929  inside 1.295  sum 3.224  against flop mean -0.373
   slow u_lane3    pin 1.965  inside 1.295  sum 3.260  against flop mean -0.337
   fast u_lane0    pin 1.323  inside 0.595  sum 1.918  against flop mean +0.186
   fast u_lane3    pin 1.351  inside 0.595  sum 1.946  against flop mean +0.214

The next pass builds the top's tree on the signed-off lane's views, blocks the PHY on every
signal layer but at its pins, and widens the hub, before routing again. The detailed route with
five passes (``drt5``) went on to its antenna repair, which routed every net again, and the top's
final stage, ECO, hand-off views, whole sign-off run and flat timing were not reached in this
pass. The DRC of the assembled top was not run.

Hub without reserve, tree on the signed-off lane
------------------------------------------------

The PHY's abstract now obstructs every layer, and the top's tree is built on the signed-off lane's
views (``flow/top.mk`` builds ``4_cts.odb`` again when they change). A first try kept Metal3 at
0.1 in reserve and overflowed by 1 in the hub. About 1,260 nets cross the block's centre line in
the hub, which is 342 um tall, so Metal3 and Metal5 now keep no reserve at the top
(``flow/timc/route_layers.tcl``, commit 7784a8c; Metal2 keeps 0.4). On the placement of commit
fd653bf, global routing then ended with no overflow in 4.5 minutes. Its detailed routing fell
from 32,276 violations to 390 after the tenth pass, but from the eighth pass on each pass ran
20 to 36 minutes, nearly on one thread, and the run was stopped. Detailed routing of the top now
ends after eight passes (``DETAILED_ROUTE_END_ITERATION = 8``, commit 9556ad2), without the
antenna repair after it, which would run every pass again.

Top rebuilt to GDS
------------------

The build folder was lost between sessions. The top was synthesized and placed again at commit
9556ad2 on early lane views (``make lane-views-early``, from the lane's tree), at 6 threads,
while the lane was rebuilt; ``make top-route`` then built the tree on the signed-off lane's views
and routed, at 12 threads (``TOP_CORES``, commit 4cdbbb4), and ``make top-final`` wrote the
GDS with the four lanes and the SRAM. Placement reads the lane's abstract, whose pins and supply
straps are those of the signed-off lane, and the clock tree and everything after it read the
signed-off views. The times were 3 minutes for placement, 1 for the tree, 1.3 for global
routing, 41 for detailed routing and 4 for the final stage.

Tree (``make top-clock-report`` on ``4_cts.odb``, placement parasitics):

::

   slow flops        4376 sinks  min 2.998  mean 3.232  max 3.594  skew 0.596
   slow u_lane0    pin 1.893  inside 1.310  sum 3.202  against flop mean -0.030
   slow u_lane3    pin 1.929  inside 1.310  sum 3.239  against flop mean +0.007
   slow u_phy      pin 2.219  inside 0.900  sum 3.119  against flop mean -0.113
   slow u_profile_table.u_macro pin 2.629  inside 0.000  sum 2.629  against flop mean -0.604
   fast flops        4376 sinks  min 1.393  mean 1.576  max 1.873  skew 0.480
   fast u_lane0    pin 1.293  inside 0.607  sum 1.900  against flop mean +0.324
   fast u_lane3    pin 1.321  inside 0.607  sum 1.928  against flop mean +0.352

Setup after the tree's repair was -0.443 ns at the slow corner (31 endpoints, ``u_error``), and
452 hold buffers went in. Global routing ended with no overflow (wirelength 5,019,134 um; Metal2
42.2%, Metal3 52.3%, Metal4 14.1%, Metal5 22.8%, TopMetal1 9.1% of their resources). Detailed
routing went from 31,687 violations after the first pass to 599 after the eighth:

::

   [INFO DRT-0199]   Number of violations = 31687.
   [INFO DRT-0199]   Number of violations = 12376.
   [INFO DRT-0199]   Number of violations = 12253.
   [INFO DRT-0199]   Number of violations = 1312.
   [INFO DRT-0199]   Number of violations = 859.
   [INFO DRT-0199]   Number of violations = 725.
   [INFO DRT-0199]   Number of violations = 611.
   [INFO DRT-0199]   Number of violations = 601.
   [INFO DRT-0199]   Number of violations = 599.

Of the 599, 522 are shorts (Metal2 125, Metal3 116, Metal4 116, Metal5 165) and 77 spacing
errors (Metal2 49, Metal3 11, Metal4 8, Metal5 8, TopMetal1 1). 268 lie at the north-west
corner of the PHY's keep-out (x 1,180 to 1,280 um, y 150 to 280 um), 328 east of it (x 1,500 to
1,650 um, y up to 450 um) and three elsewhere: the hub's west-east traffic turns around the
keep-out's corners there, where global routing shows no overflow. Some shorts join clock nets to
signal nets (``clknet_leaf_325_clk_regs``, ``clknet_leaf_336_clk_regs``,
``clknet_6_15__leaf_clk_regs``), which upsets extraction of the tree.

tests/check_layout.tcl passes on ``6_final.odb``: every one of 46,218 nets is routed, no signal
wire crosses the PHY or its keep-out, only TopMetal2 and the PHY's own supply pins lie over them,
and top signals take 101 and 71 of the 328 and 327 free TopMetal1 tracks over ``u_lane0`` and
``u_lane3``. tests/check_floorplan.tcl passes on it too: block 2,791.20 x 1,863.54 um (aspect
1.498), channels 39.84 and 40.00 um, the PHY's keep-out of 20 um, VDDPHY only to the PHY, and
two scan chains of 2,188 flops.

The ECO (``make top-eco``) repaired slew, capacitance and hold (28 buffers and 32 resized cells
for 216 nets, 161 hold buffers; setup at -3.547 ns was beyond its reach of 0.3 ns) and then
stopped in its incremental detailed routing at 40 wires that the router reads as
non-orthogonal (``DRT-1010``), such as ``net541`` on Metal4 at (29.76, 557.34) um, at the lanes'
pins, the PHY's and the block's. The stored wire there is a path that begins at an extended point
(``POINT_EXT``) on Metal4 after another Metal4 path of the same net, which the router misreads
(OpenROAD issue 3385 and pull request 3411 describe the same misreading). 466 nets hold such a
path. A second try removed the wires of the 417 of them that the ECO had not touched, before
routing: the router then stopped with the same 38 errors on the same nets, so the stored paths
of the routed database were not the cause, and that change was not kept. The cause is the ECO's
own extraction. The routed database holds no path that turns into an extended point; after
``extract_parasitics`` in the same session, 562 nets hold one, because extraction rewrites each
wire as one path through its turns (``net541``: up the via stack to (30.72, 551.04), north to
(30.72, 557.34) and west to an extended point at (29.76, 557.34), all in one Metal4 path). The
router ends a path at a turn only when the next point has no extension, so it joins the start of
one segment to the end of the next, a diagonal. The same database read, with incremental global
routing and no extraction, routed without the error. The ECO now extracts in a session of its
own and repairs in a second one that reads the database as routed with those parasitics
(``ECO_STEP``, commit 6200721). The sign-off run below judged the routed database without its ECO
(``-D final=base``).

Whole sign-off run of the top
-----------------------------

``signoff run signoff/timc.toml -D final=base`` judged the routed database of the rebuilt top
(``build/signoff/timc``; the configuration names the ECO's database, which does not exist while
the ECO stops). The first run found two faults of the configuration itself. Its IR check gave
108% of VDD dropped at ``u_lane1``: the supply sources listed 15 of the 46 TopMetal2 straps of
each net, none over the lane rows, though every strap reaches both die edges. With all 92 strap
ends (commit 95642f5) VDD drops 0.80% and VSS 0.78%, both at the PHY, and VDDPHY 0.019%. The
crossings check wanted ``rst_n`` listed as a reset scheme, since it reaches only the reset pins of
``u_reset_sync``. The run on the corrected configuration:

::

   SIGNOFF FAIL timc (not signed off): 22 passed; failed: record; open: rtl, macros, routing,
   antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, faults

The record check failed because runs/signoff.csv had no row for the top yet; tests/signoff_csv.py
has since written them from this run.

Passed: lock, design, size, bench, structure, placement, crossings, equivalence of the final
netlist with synthesis, grid, coverage, parasitics, corners, clocks, constraints, exceptions,
SDC, gate simulation, power (214.9 mW, four lanes at 29.07 mW each and the PHY's 30 mW among it),
IR and mutants. Failed, each in signoff/pending:

- routing: 579 router violations by the check (522 shorts and 77 spacing faults in the router's
  own report of 599), in the hub at the keep-out's corners, and one TopMetal1 spacing fault.
- drc: 67 faults of the kit's deck (M2.b 45, M3.b 5, M4.b 6, M5.b 8, M5.e 1, TM1.b 2), the
  spacing faults above; shorts merge shapes and show under LVS.
- lvs: 29 shorts, and a top wire that touches the inner Metal4 of a north lane at (1955.52,
  1225.14) um, along the lane's pin edge, where the top's abstract has no obstruction.
- antenna: 363 nets over the ratio; no repair follows detailed routing.
- electrical: slew on 101 pins (worst 4.57 ns) and capacitance on 105 (worst 495 fF) at the
  slow corner, and a tree buffer with 32 loads against 8.
- slack: setup -3.810 ns at the slow corner (1,043 of 9,217 endpoints), hold -0.324 ns slow and
  -0.135 ns fast, removal in shift -0.028 ns. The worst setup path goes through an ``a221oi_1``
  that drives 237 fF with a slew of 4.57 ns; its net is one of the shorted ones.
- macros: the layout's abstract of the lane differs from the lane's own on Metal2 to Metal5.
- rtl: 523 of 4,249 registers and 94 SRAM inputs differ from the RTL. Synthesis stores the words
  of register arrays that are written together (``partial`` of each interpolator, ``clip_pipe``)
  as one wide register under the first word's name (``partial[0][0]`` to ``partial[0][69]``),
  which leaves 491 RTL and 236 netlist registers unpaired; the differences reported in
  ``window_delayed`` and ``previous_clip`` are not traced yet. Gate simulation of the final
  netlist passes all 16 items, and the final netlist equals synthesis.

Figures of the run: 33,726 logic cells (69,724 after synthesis with buffers and ties), 46,464
placed cells, 824,178 um2 of cells, 4,376 registers, 117,550 cells over both levels, wire length
4,226,675 um, clock skew 0.548 ns and latency 3.305 ns at the slow corner.

Flat timing across both levels (``make flat-timing`` on the run's netlists and parasitics, each
lane's from the lane's own sign-off run):

::

   FIGURE setup_wns_slow_ns -3.810
   FIGURE hold_wns_slow_ns -0.415
   FIGURE clock_timc_mean_slow_ns 3.470
   FIGURE clock_timc_skew_slow_ns 1.482
   MISS u_lane0 flops at 2.825 ns, -0.645 ns from the mean of the timc flops at slow (within 0.30)
   FIGURE setup_wns_fast_ns 2.214
   FIGURE hold_wns_fast_ns -0.168
   FIGURE clock_timc_skew_fast_ns 0.658
   ok   u_lane0 flops at 1.307 ns, -0.196 ns from the mean of the timc flops at fast (within 0.30)

On extracted parasitics the top's tree reaches its flops 0.24 ns later on average than the tree's
own estimate and spreads them over 1.48 ns, and the lanes' clock pins about 0.5 ns earlier, so the
lanes' flops lead the top's by 0.65 ns at the slow corner. Some of the spread comes from the
shorts between clock and signal nets. The scan shift runs through all ten chains of the two
sign-off netlists (``make scan-top``), tests/check_layout.tcl and tests/check_floorplan.tcl pass
on the routed top, and each of their bad cases still fails (``make check-layout-bad``,
``make check-floorplan-top-bad``). The top's hand-off views were written from this database
(``make top-handoff HANDOFF_VARIANT=base``).

ECO on the routed top
---------------------

With the extraction in a session of its own (commit 6200721) the ECO (``make top-eco``, flow
variant ``base_eco``) repaired slew and capacitance (28 buffers, 32 resized cells, 216 nets) and
hold (161 buffers); setup, at -3.547 ns on its own extraction, was beyond its reach. Its
detailed routing took the 931 changed nets and the old violations from 4,238 to 482 in eight
passes (30 minutes on 12 threads):

::

   4238. 934. 874. 596. 558. 545. 538. 537. 482.

Of the 482, 405 are shorts and 77 spacing faults; 266 lie at the keep-out's north-west corner,
213 east of it and three elsewhere. A first try went on to one round of antenna repair: it found
375 nets over the ratio, inserted 809 diodes, and routing went to 24,045 violations and back
only to 3,053 after five passes, when it was stopped. The top takes no antenna round now
(``ECO_ANTENNA_ROUNDS = 0``, commit 157e6a2). tests/check_layout.tcl and
tests/check_floorplan.tcl pass on the ECO's database (46,407 nets routed; 101 and 69 TopMetal1
tracks over the south lanes), and its hand-off views come from it (``make top-handoff``).

The whole sign-off run on the ECO's database (``signoff run signoff/timc.toml --record``,
``build/signoff/timc-eco``):

::

   figures: bench_samples_per_cycle=4 bench_latency_cycles=12 synth_cells=69724
   die_area_um2=5.2015e+06 core_area_um2=5.1116e+06 cell_area_um2=8.2714e+05
   wire_length_um=4.2421e+06 power_mw=214.99 period_ns=7.2727 setup_slack_ns=-3.5774
   SIGNOFF OPEN timc (not signed off): 22 passed; open: rtl, macros, routing, antenna, drc, lvs,
   slack, electrical; not applicable: frozen, rebuilt, faults, record

Every check that fails stands in signoff/pending. The DRC deck finds 55 spacing faults (M2.b 32,
M3.b 3, M4.b 10, M5.b 8, TM1.b 2), at the keep-out's corners and the one TopMetal1 fault at
(2075.47, 563.50) um; it took 53 minutes of the run. 46,653 cells are placed (827,138 um2), hold
at the slow corner is met with 0.064 ns, setup at the fast corner is met with 2.082 ns, and the
clock reaches the top's registers at 3.303 ns with 0.549 ns of skew at the slow corner.

Against the run on the routed database, hold at the slow corner now passes and at the fast
corner misses by 0.004 ns on one input (``cfg_data[20]``), slew fails on 32 pins instead of 101
and capacitance on 74 instead of 105, setup is -3.577 ns on 1,014 endpoints, routing has 465
violations by the check instead of 579, and LVS finds 13 shorts instead of 29. Antenna (375
nets), macros and the RTL comparison are as before.

Flat timing on the same netlists and parasitics:

::

   FIGURE setup_wns_slow_ns -3.577
   FIGURE hold_wns_slow_ns -0.250
   FIGURE clock_timc_mean_slow_ns 3.468
   FIGURE clock_timc_skew_slow_ns 1.479
   MISS u_lane0 flops at 2.825 ns, -0.642 ns from the mean of the timc flops at slow (within 0.30)
   FIGURE setup_wns_fast_ns 2.213
   FIGURE hold_wns_fast_ns -0.122
   FIGURE clock_timc_skew_fast_ns 0.657

The worst flat hold path at the slow corner is the input ``cfg_data[20]`` to
``u_decoder.bus_data[20]``, the same endpoint as the sign-off run's hold miss at the fast corner.
The constraints launch the input at the mean clock arrival at the top's registers
(``at_mean_arrival``), 2.759 ns in the flat netlist, and that flop's clock arrives at 3.527 ns,
near the late end of the top's 1.48 ns spread.

What the next pass needs, from these runs: the keep-out's corners must take the hub's turning
traffic without shorts (cells held back from the corners, or a global route that spreads the
turns), after which antenna repair can follow routing again; the tree must be balanced on
extracted figures, since the estimate after the tree put the lanes 0.5 ns later and the top's
flops 0.24 ns earlier than extraction does; setup needs the worst paths through the error unit
(``u_reference`` results to ``u_error.err_update``) repaired before routing; and the register
names of synthesis must let the RTL comparison pair the array registers.

Scan order, repair at global routing and clock trim
---------------------------------------------------

The routed top's violations, its setup miss and its clock offsets were traced on the databases
above before the next run.

Scan order. The top's two scan chains were stitched after global placement by sorting each half
of a chain's strip by y alone, so that each link jumped across its half: on the placed ``base``
top the 4,374 scan links measured 839,943 um, 374 of them crossed the block's centre line and
1,494 were longer than 200 um. Of the 1,200 nets that crossed the centre line in the strip, 549
carried a scan link, and of the 362 nets with pins both west and east of the PHY below its
keep-out's top (which must go round the keep-out), 221 did. The chains are now walked in
serpentine rows (``SCAN_ORDER = snake``, commit 2aa8fc1), rows about as tall as a link's pitch.
On the placement of flow variant ``v2`` (same netlist and floorplan) the links measure 90,058 um,
18 cross the centre line and 28 are longer than 200 um. The lane keeps the old walk, which gives
its 1,952 links 196,281 um on the signed-off lane; it routes clean and meets timing, and is listed
as a weakness.

``v2`` after placement had a setup slack of -0.120 ns on placement parasitics (``base`` -0.192),
and -0.205 ns after the tree's repair. Global routing had no overflow and 4,155,451 um of wire
(``base`` 5,019,134); Metal2 43.0%, Metal3 44.0%, Metal4 9.3%, Metal5 11.9% and TopMetal1 8.7%
of their resources (``base`` 42.2, 52.3, 14.1, 22.8, 9.1). Detailed routing, 27 minutes on 12
threads:

::

   22845. 8538. 7921. 488. 278. 215. 198. 197. 182.

Of the 182 left, 149 lie within 30 um of the north-east corner of the PHY's keep-out and 31 at its
north-west corner: shorts on Metal2 79, Metal3 32, Metal4 27, Metal5 11, spacing faults on Metal2
18, Metal4 7, Metal3 4, Metal5 4. Six are spacing faults that the router reports between the
keep-out's own obstructions at the corner points, (1565.60, 215.12) and (1225.60, 215.12) um.
Within 30 um of the north-east corner the cells cover 48% of the area, most of them mux4, a22oi
and a21o cells of the interpolators.

Corner relief, tried and dropped. A global-routing region adjustment of 0.6 over a 60 um square
at each northern corner (``set_global_routing_region_adjustment``) made global routing count
911,894 Metal2 resources instead of 257,357, on every layer about 3.5 times as many: set before
or after the lanes' obstructions were made, the adjustment left the obstructions over the lanes
and the layer adjustments out of the count. That run was stopped and the change was not kept.

Setup on the routed ``v2``. The ECO's extraction gave a setup slack of -2.43 ns at the slow
corner (TNS -157.4 ns), against -0.205 ns after the tree. The worst paths run through gates of the
smallest size that drive 0.13 to 0.20 pF with slews of 2.4 to 2.8 ns: nets whose pins lie west
and east of the PHY below its keep-out's top. The placer reads such a net as a straight line
across the PHY, and routing takes it round the keep-out. 207 nets of the ``v2`` placement have
pins on both sides (``base`` 362). A trial of the ECO's setup repair on that database (sizing and
pin swaps; buffering fails there with RSZ-0075, since the nets have no global route) took the
slack from -2.43 to -1.385 ns in about three minutes, with 213 cells sized up and 102 pin swaps.
The flow therefore repairs on global-route parasitics (``SKIP_INCREMENTAL_REPAIR = 0``, commit
c7e8753), where the routes round the keep-out are known and buffering works, and the ECO repairs
setup on any miss within 3 ns (``ECO_SETUP_REACH``, commits 9a4d672 and the next).

Clock trim. On the extracted ``base`` top the lanes' clock pins were reached at 1.35 ns (slow)
and 0.62 ns (fast), against 1.89 and 1.29 ns in the tree's report on placement parasitics. The
lanes' branch runs on nets of 800 to 1,350 um, which global routing takes onto Metal4, Metal5 and
TopMetal1: ``clknet_2_1_0_clk`` extracts to 876 ohm and 258 fF, where the platform's clock-wire
estimate of 2.49 ohm/um gives about 3.4 kohm. The tree pads the top's register tree with a chain
of 16 delay buffers from the clock port to match the lanes' estimated insertion, so on extraction
the lanes' flops lead the top's by 0.65 ns. The ECO now measures the offset on its own extraction
and takes delay buffers out of the chain (commit 2aa8fc1). On ``v2``, the ECO's first version
weighed the PHY as well and took out 3 of the 16:

::

   [INFO FLW-0975] slow: flops at 3.355 ns, lanes -0.657, PHY -0.056, 0.105 ns a delay buffer
   [INFO FLW-0975] fast: flops at 1.431 ns, lanes -0.184, PHY +0.044, 0.045 ns a delay buffer
   [INFO FLW-0976] trim: 3 of 16 delay buffers out, worst offset of the lanes or the PHY 0.341 ns

The PHY's samples arrive with over 2 ns to spare and its eight control inputs take hold buffers
like any input, while the lanes bind setup and hold of every boundary signal, so the trim now
balances the lanes alone (commit c7e8753).

The ECO also splits clock nets over the kit's fanout limit of 8 (commit a914760): the tree had
driven the 32 branches below the weight registers' clock gate from one buffer.

Route with repair at global routing (``v3``)
--------------------------------------------

Flow variant ``v3`` takes the tree of ``v2`` (the same ``4_cts.odb``) through global routing with
the repair on global-route parasitics, detailed routing on 7 threads, the final stage and the ECO
on 9 threads, while the ECO and sign-off run of ``v2`` used the other cores.

Global routing read a setup slack of -0.880 ns on its own parasitics (133 endpoints). Repair
buffered 12 nets over the slew, capacitance or fanout limit (18 buffers), then took setup to
-0.192 ns (28 buffers inserted, 2 removed, 45 cells sized, 22 pin swaps) and hold to -0.010 ns
(98 endpoints) in 33 seconds. Overflow stayed at none, with the same layer usage as ``v2``.
Detailed routing took 28 minutes:

::

   22945. 8524. 8055. 487. 264. 211. 203. 195. 195.

Of the 195, 152 lie at the north-east corner of the PHY's keep-out, 40 at its north-west corner
and 3 elsewhere. The ECO then measured on its extraction:

::

   worst slack max -1.49
   worst slack min -0.07
   tns max -126.54
   [INFO FLW-0975] slow: flops at 3.351 ns, lanes -0.637, PHY -0.046, 0.105 ns a delay buffer
   [INFO FLW-0975] fast: flops at 1.430 ns, lanes -0.171, PHY +0.049, 0.045 ns a delay buffer
   [INFO FLW-0976] trim: 6 of 16 delay buffers out, worst offset of the lanes 0.098 ns
   [INFO FLW-0979] slow after the trim: lanes -0.004 ns, PHY +0.587 ns from the flops
   [INFO FLW-0979] fast after the trim: lanes +0.098 ns, PHY +0.319 ns from the flops
   [INFO FLW-0977] clknet_0_u_reference.weight_clock: 32 loads split behind 4 buffers

It inserted 114 hold buffers and sized 150 cells up with 89 pin swaps for setup, which took the
slack to -1.318 ns on its estimate, and routed the 720 nets that it touched in 18 minutes:

::

   4482. 750. 659. 232. 220. 186. 184. 184. 173.

Of the 173, 170 lie within 30 um of the keep-out's north-east corner (x 1,562 to 1,584 um, y 212
to 230 um) and none at the north-west corner any more: 142 shorts (Metal2 51, Metal3 35, Metal4
36, Metal5 20) and 31 spacing faults. The other three are a Metal4 fault on ``cfg_data[21]`` at its
pin (1988.54, 1.00) um and two Metal2 shorts of ``_062879_`` with VSS at (1919.42, 181.30) um.
tests/check_layout.tcl and tests/check_floorplan.tcl pass on the ECO's database: every one of
46,005 nets is routed, no signal wire crosses the PHY or its keep-out, top signals take 101 and 68
of the 328 and 327 free TopMetal1 tracks over ``u_lane0`` and ``u_lane3``, block 2,791.20 x
1,863.54 um (aspect 1.498), channels 39.84 and 40.00 um, two chains of 2,188 flops.

The worst setup path after the ECO's extraction, ``u_reference.g_lane[2].u_interpolator_i.result``
to ``u_error.err_update[2]``, still runs through two single-load nets of 0.20 and 0.26 pF with
slews of 1.2 and 2.4 ns, which repair on global-route parasitics read lighter than extraction
does; repair at global routing worked on a tenth of the failing endpoints (``TNS_END_PERCENT``).

Whole sign-off run of ``v3``
----------------------------

``signoff run signoff/timc.toml -D variant=v3 -D final=v3_eco --record`` (``build/signoff/timc-v3``,
at commit bc3abc3) judged the ECO's database of ``v3``:

::

   figures: bench_samples_per_cycle=4 bench_latency_cycles=12 synth_cells=69724
   die_area_um2=5.2015e+06 core_area_um2=5.1116e+06 cell_area_um2=8.245e+05
   wire_length_um=3.3651e+06 power_mw=211.87 period_ns=7.2727 setup_slack_ns=-1.1796
   hold_slack_ns=0.029176
   SIGNOFF OPEN timc (not signed off): 22 passed; open: rtl, macros, routing, antenna, drc, lvs,
   slack, electrical; not applicable: frozen, rebuilt, faults, record

Against the run on ``base_eco``, in the same order as signoff/pending:

.. list-table::
   :header-rows: 1

   * - check
     - ``base_eco`` (157e6a2)
     - ``v3_eco`` (bc3abc3)
   * - slack
     - setup -3.577 ns slow, 1,014 endpoints; hold -0.004 ns fast; removal -0.029 ns
     - setup -1.180 ns slow, 59 endpoints (10.08 ns in all); hold and removal met in every mode
   * - routing
     - 465 by the check
     - 168 by the check, 165 at the keep-out's north-east corner
   * - drc
     - 55 (M2.b 32, M3.b 3, M4.b 10, M5.b 8, TM1.b 2)
     - 24 (M2.b 7, M3.b 3, M4.b 10, M5.b 3, M5.e 1), 23 at that corner
   * - lvs
     - 13 shorts and a top wire on a north lane's inner Metal4
     - 8 shorts
   * - antenna
     - 375 nets
     - 194 nets
   * - electrical
     - slew 32 pins (4.42 ns), capacitance 74 pins (675 fF), a clock buffer with 32 loads
     - slew 6 pins (2.674 ns), capacitance 11 pins (340.8 fF), ``scan_in[8]`` unbuffered
   * - wire length
     - 4,242,060 um
     - 3,365,120 um

IR drop: VDD 0.80%, VSS 0.76%, VDDPHY 0.019%. 46,313 cells are placed (824,501 um2), power
211.9 mW. The DRC deck took 56 minutes of the run. The RTL comparison and the macros check are as
before. The sign-off run of ``v2_eco`` (``build/signoff/timc-v2``, without ``--record``) gave setup
-2.436 ns slow on 329 endpoints, 208 antenna nets and 21 faults of the DRC deck, for comparison.

Flat timing (``make flat-timing TOP_SIGNOFF=build/signoff/timc-v3``):

::

   FIGURE setup_wns_slow_ns -1.180
   FIGURE hold_wns_slow_ns 0.170
   FIGURE clock_timc_mean_slow_ns 3.123
   FIGURE clock_timc_skew_slow_ns 1.199
   ok   u_lane0 flops at 2.898 ns, -0.224 ns from the mean of the timc flops at slow (within 0.30)
   ok   PHY clock pin plus its 0.9 ns at 3.410 ns, +0.287 ns from the mean of the timc flops at slow (within 0.50)
   FIGURE setup_wns_fast_ns 2.041
   FIGURE hold_wns_fast_ns 0.009
   FIGURE clock_timc_skew_fast_ns 0.510
   ok   u_lane0 flops at 1.391 ns, +0.039 ns from the mean of the timc flops at fast (within 0.30)
   MISS PHY clock pin plus its 0.9 ns at 2.046 ns, +0.694 ns from the mean of the timc flops at fast (within 0.50)

Hold is met across both levels at both corners, and the lanes' flops lie within 0.24 ns of the
top's at both corners. The PHY misses at the fast corner: the trim moved the top's flops 0.27 ns
earlier there, and the check adds the PHY's 0.9 ns of insertion at both corners, while the PHY's
fast view gives 0.41 ns, with which the offset would be +0.20 ns. That difference between the
check and the view is listed with the miss and not changed here. The scan shift passes through
all ten chains of the two sign-off netlists (``make scan-top`` on ``build/signoff/timc-v3``), and
tests/check_layout.tcl and tests/check_floorplan.tcl pass on ``v3_eco/6_final.odb`` (above). The
hand-off views of the top come from ``v3_eco`` (``make top-handoff FLOW_VARIANT=v3``), and
runs/timc-routed.png shows its layout. The bad cases of the layout and floorplan checks were last
run at 435bd5d on ``base_eco``; the checks have not changed since.

What the next pass needs, from these runs: the keep-out's north-east corner takes the traffic
between the hub and the strip's east part below the PHY's top, where 170 of the 173 violations
lie, so cells and turns must be kept off it (a placement margin round the corner, since a
global-routing region adjustment miscounted the grid); nets that the placer reads straight
across the PHY need buffering by length before routing, since repair on global-route
parasitics left single-load nets of 0.20 and 0.26 pF on the worst path; the ECO should buffer
every input port that meets logic directly; and the register names of synthesis must let the
RTL comparison pair the array registers.

Corners of the keep-out kept free (``v4``)
------------------------------------------

The floorplan now keeps cells out of a box of 60 x 40 um centred on each northern corner of the
PHY's keep-out (``PHY_CORNER_MARGIN = 30 20``, commit 6163d49), where the cells of ``v3`` stood up
to the corner. Flow variant ``v4`` was synthesized, floorplanned and placed again with it, at 7
threads to the end of global routing and 12 for detailed routing. Setup on each stage's own
parasitics, before and after its repair:

::

   placement        -0.509 ns -> -0.005 ns
   clock tree       -0.368 ns -> +0.020 ns   (hold: 411 endpoints repaired)
   global routing   -1.419 ns -> -0.177 ns   (154 endpoints; 30 buffers; hold: 136 endpoints)

Global routing had no overflow and 4,133,253 um of wire. Detailed routing ended clean in 14
minutes on 12 threads:

::

   22259. 7991. 7244. 232. 12. 3. 3. 0.

The ECO (``make top-eco FLOW_VARIANT=v4``, 12 threads) measured on its extraction:

::

   worst slack max -1.16
   worst slack min -0.00
   tns max -87.95
   [INFO FLW-0975] slow: flops at 3.300 ns, lanes -0.567, PHY -0.085, 0.106 ns a delay buffer
   [INFO FLW-0975] fast: flops at 1.411 ns, lanes -0.166, PHY +0.009, 0.045 ns a delay buffer
   [INFO FLW-0976] trim: 5 of 16 delay buffers out, worst offset of the lanes 0.061 ns
   [INFO FLW-0979] slow after the trim: lanes -0.036 ns, PHY +0.446 ns from the flops
   [INFO FLW-0979] fast after the trim: lanes +0.061 ns, PHY +0.236 ns from the flops

It inserted 14 hold buffers, sized 50 cells for setup and routed the 211 nets that it touched
clean in five passes and 2 minutes:

::

   1902. 175. 142. 8. 0.

Setup reads -0.177 ns on global-route parasitics after the repair there and -1.16 ns on
extraction: the gap that the next pass must close before routing. tests/check_layout.tcl and
tests/check_floorplan.tcl pass on ``v4_eco/6_final.odb`` (45,618 nets routed, none across the PHY
or its keep-out; top signals take 115 and 63 of the 328 and 327 free TopMetal1 tracks over
``u_lane0`` and ``u_lane3``; no cell inside a keep-out, the corner boxes included), and
runs/timc-routed.png shows its layout.

Whole sign-off run of ``v4``
----------------------------

``signoff run signoff/timc.toml -D variant=v4 -D final=v4_eco -j 12 --record``
(``build/signoff/timc-v4``, at commit e310603) judged the ECO's database of ``v4``:

::

   figures: bench_samples_per_cycle=4 bench_latency_cycles=12 synth_cells=69724
   die_area_um2=5.2015e+06 core_area_um2=5.1116e+06 cell_area_um2=8.1954e+05
   wire_length_um=3.3347e+06 power_mw=210.83 period_ns=7.2727 setup_slack_ns=-0.18829
   hold_slack_ns=0.028479
   SIGNOFF FAIL timc (not signed off): 22 passed; failed: routing, drc, lvs; open: rtl, macros,
   antenna, slack, electrical; not applicable: frozen, rebuilt, faults, record

The routing, LVS and DRC checks found nothing: every item of each passed, and each failed only
its ``pending`` item, because signoff/pending still held the rows timc:routing, timc:lvs and
timc:drc of the ``v3`` run ("nothing fails under the pending row timc:drc: remove the row"). The
kit's deck ran 862 rules in 58 minutes with no marker, and the GDS holds every shape and cell of
the database. The
rows were taken out after the run, so the run's own verdict line reads FAIL. A run of those two
checks alone on the present signoff/pending (``signoff run signoff/timc.toml -D variant=v4 -D
final=v4_eco --only routing,lvs``, no sign-off) passed both; DRC was not run again, and no whole
run was made on the present file in this pass.

.. list-table::
   :header-rows: 1

   * - check
     - ``v3_eco`` (bc3abc3)
     - ``v4_eco`` (e310603)
   * - slack
     - setup -1.180 ns slow, 59 endpoints; hold and removal met
     - setup -0.188 ns slow, 22 endpoints (1.32 ns in all), from ``u_control_bus.acknowledged[0]``
       to ``u_readback.g_entry[13].entry_data[28]``; hold and removal met in every mode
   * - routing
     - 168 by the check
     - none
   * - lvs
     - 8 shorts
     - clean
   * - drc
     - 24
     - none (862 rules)
   * - antenna
     - 194 nets
     - 192 nets
   * - electrical
     - slew 6 pins (2.674 ns), capacitance 11 pins (340.8 fF), ``scan_in[8]`` unbuffered
     - slew 22 pins (3.584 ns, at the diodes beside the lanes' pins), capacitance 10 pins at the
       slow corner (518.5 fF), 5 at the typical and 2 at the fast; every port buffered

IR drop: VDD 0.78%, VSS 0.76%, VDDPHY 0.019%. 45,925 cells are placed (819,539 um2), power
210.8 mW. The macros check and the RTL comparison are as before (523 of 4,249
registers differ, 491 RTL and 236 netlist registers unpaired).

Flat timing (``make flat-timing TOP_SIGNOFF=build/signoff/timc-v4``):

::

   FIGURE setup_wns_slow_ns -0.188
   FIGURE setup_tns_slow_ns -1.304
   FIGURE hold_wns_slow_ns 0.090
   FIGURE clock_timc_skew_slow_ns 1.169
   ok   u_lane0 flops at 2.901 ns, -0.214 ns from the mean of the timc flops at slow (within 0.30)
   ok   PHY clock pin plus its 0.9 ns at 3.329 ns, +0.215 ns from the mean of the timc flops at slow (within 0.50)
   FIGURE setup_wns_fast_ns 2.157
   FIGURE hold_wns_fast_ns 0.027
   FIGURE clock_timc_skew_fast_ns 0.535
   ok   u_lane0 flops at 1.363 ns, +0.016 ns from the mean of the timc flops at fast (within 0.30)
   MISS PHY clock pin plus its 0.9 ns at 1.991 ns, +0.643 ns from the mean of the timc flops at fast (within 0.50)

The PHY's offset at the fast corner misses as on ``v3`` (with the PHY's fast view's 0.41 ns it
would be +0.15 ns). The scan shift passes through all ten chains of the two sign-off netlists
(``make scan-top`` on ``build/signoff/timc-v4``). The hand-off views of the top come from
``v4_eco`` (``make top-handoff FLOW_VARIANT=v4``).

An antenna round on the clean route, tried. The ECO was run again from the routed ``v4`` with one
antenna round (``ECO_ANTENNA_ROUNDS=1``, flow variant ``v4_ant``, not judged): check_antennas
found 192 nets and 228 pins over the ratio, and after the diodes went in detailed routing went
from 9,078 violations to 135 after eight passes (9078, 1388, 1092, 224, 185, 145, 139, 135), where
the ECO without the round had routed clean. The top keeps no antenna round
(``ECO_ANTENNA_ROUNDS = 0``), and the antenna check stays open.

What the next pass needs: antenna repair that routes clean (diodes placed before detailed
routing, as the lane's pins already have, or a round with room left round the diodes); repair of
the long nets before routing, since the worst paths read 1 ns better on global-route parasitics
than on extraction; slew and capacitance at the diodes beside the lanes' pins; the PHY's clock
branch, which the trim leaves 0.64 ns late at the fast corner by the flat check's figure; and the
register names of synthesis for the RTL comparison.

Whole sign-off run on the present pending list (``v4``)
-------------------------------------------------------

``signoff run signoff/timc.toml -D variant=v4 -D final=v4_eco -j 6`` (``build/signoff/timc-v4b``,
at commit 281674a, not recorded in runs/signoff.csv, whose figures it matched: the record check
passed 17 of 17) judged the same database whole on the signoff/pending of that commit:

::

   SIGNOFF OPEN timc (not signed off): 26 passed; open: rtl, macros, antenna, slack, electrical;
   not applicable: frozen, rebuilt, faults

Every miss stands on its pending row, with the figures of the run above (setup -0.188 ns; slew
22 pins, capacitance 10, 5 and 2 pins; 192 antenna nets; 523 registers and 94 SRAM inputs against
the RTL; the lane abstract's obstructions on Metal2 to Metal5). DRC passed 3 of 3 items in 56
minutes, LVS 11 of 11, routing 6 of 6 and IR 3 of 3.
