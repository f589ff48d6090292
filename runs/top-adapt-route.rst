Top on the revised RTL
======================

The top was synthesized, floorplanned and placed on the RTL of 7068850 with the lane's views
from its tree (``make lane-views-early``, then the flow's ``place``, 4 threads), and its tree was
built with the stock settings (``make top-cts``). The floorplan stage derives the outline from
the lane's abstract:

::

   [INFO FLW-0920] outline: lane_width_um 1829.760
   [INFO FLW-0920] outline: lane_height_um 937.440
   [INFO FLW-0920] outline: die_width_um 3719.520
   [INFO FLW-0920] outline: die_height_um 2479.680
   [INFO FLW-0920] outline: strip_um 553.460
   [INFO FLW-0920] outline: aspect 1.500
   [INFO FLW-0920] outline: utilization 0.466

Placed paths
------------

``make top-timing`` on the placed database (ideal clock) reads -3.293 ns and
``timing_report.tcl`` on the tree's database -3.589 ns at the slow corner (TNS -451 ns, 691
endpoints), fast corner +0.565 ns, hold 0.052 / 0.030 ns. The error register at edge 15 has taken
the interpolator-to-error path of the earlier design off the list. The worst paths now start at
the lane pins and end inside the reference:

::

   2.416   2.416   clock network delay (propagated)
   4.301   6.717 ^ u_lane0/cor_q[1] (timc_lane)
   ...
   1.038  13.191 ^ _157119_/Y (sg13g2_a221oi_1)
  14.726   data arrival time
  -3.589   slack (VIOLATED)  u_reference.g_lane[3].u_interpolator_q.row_select[16][1]

That is the sample ``4p+8`` of tap 5 of lane 3, which the reference takes from the lane pins: the
four terms of its operand are added in carry-save form and then by one 18-bit carry-propagate
add, which ABC maps as a chain of about twenty ``a21oi``/``o21ai`` cells, ahead of the row
select, about 7.5 ns behind the pin. Worst slack per stage on the tree's database:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst slack, slow corner
   * - interpolators' row select (from the lane pins)
     - -3.589 ns
   * - reference product
     - -2.452 ns
   * - interpolators' partial sums, first operand, result
     - -2.292, -1.722, -0.945 ns
   * - error stage: gain term, error update, gain
     - -1.547, -1.187, -0.733 ns
   * - quadrature estimate
     - -1.231 ns
   * - reference weight sums, weight offset
     - -0.844, -0.598 ns

The stock tree puts the top's 5,181 flops at 4.444 to 4.880 ns at the slow corner (skew 0.436 ns)
and the lanes' pins at 2.298 to 2.327 ns, whose 2.169 ns inside makes the lanes' flops 0.147 to
0.176 ns early against the top's mean; at the fast corner the lanes' flops are 0.47 to 0.50 ns
late. With a worst slack beyond ``CTS_SETUP_REACH`` (2 ns) the tree stage repairs hold only.

These stages are the same kind of miss as the lane's before 03700da: carry-propagate adds behind
another add or a multiply in one cycle, so they are rebuilt the same way.

Designed clock tree
-------------------

The tree of flow/timc/clock_trunk.tcl (doc/plan.rst, Top clock tree) was built on the same
placement (``FLOW_VARIANT=trunk``, the flow's ``do-4_1_cts``, 4 threads), with the tree builder
given the 16 tap nets and the 63 gated nets that the hook names:

::

   [INFO FLW-0960] clock trunk at y 280.5, 16 stretches of 231.2 um from x 10.1
   [INFO FLW-0961] flops per stretch: 73 133 189 268 244 318 276 258 201 312 392 355 339 195 249 35
   [INFO FLW-0962] trial tree of 1463 buffers taken out, leaf delays 0.532 ... 0.607, 0.398 ns

``flow/timc/clock_report.tcl`` on both trees (placement parasitics, ns):

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - designed tree
   * - flops, slow corner (min / mean / max, skew)
     - 4.444 / 4.644 / 4.880, 0.436
     - 3.350 / 3.509 / 3.573, 0.223
   * - flops, fast corner (min / mean / max, skew)
     - 2.115 / 2.228 / 2.425, 0.311
     - 1.572 / 1.672 / 1.741, 0.170
   * - clock gates' skew, slow / fast
     - 0.366 / 0.194
     - 0.085 / 0.066
   * - lanes' flops against the flops' mean, slow
     - -0.176 to -0.147
     - -0.028 to +0.037
   * - lanes' flops against the flops' mean, fast
     - +0.472 to +0.499
     - +0.128 to +0.219
   * - PHY against the flops' mean, slow / fast
     - +0.062 / +0.154
     - -0.015 / -0.087
   * - profile SRAM against the flops' mean, slow
     - -0.565
     - -0.667
   * - setup WNS slow / fast, hold WNS slow / fast
     - -3.589 / +0.565, 0.052 / 0.030
     - -3.664 / +0.881, 0.083 / 0.030

The designed tree meets the skew target of 0.25 ns at the slow corner and takes 1.1 ns off the
insertion. The first build stopped with ``CTS-0056`` because the flags named 64 gated nets and
this netlist has 63; the hook now hands the tree builder exactly the nets that it made. The SRAM
stays 0.067 ns earlier than ``SRAM_CLOCK_ADVANCE`` asks (the clock step moved it 0 buffers), and
the tap roots' fanout over 8 is left to the repair after routing. Setup stays at the reference's
row select, which is the RTL's.

Carry-save reference, error stage and estimates
-----------------------------------------------

At 9a6ff7b the late operand's terms from ``y[m-5]`` are added a cycle ahead and the pin terms
join them in one carry-save level, whose upper half is formed for both carries and selected after
the interpolator's register; the ``u``/``v`` sums are formed ahead of the receive register with a
carry-select split; the common gain's multiply, the error stage's ``U`` sum and the quadrature
estimate become carry-save trees; and each lane takes its own copy of the forms register. The
arithmetic is unchanged (bench 14 of 14 at both levels, coverage and mutants pass). An
ideal-wire synthesis of the top gives every stage at least 1.67 ns (the row select 2.28 ns, was
0.64 ns; the product 2.47 ns, was -0.41 ns), for 279 more flops.

The flow's synthesis counts 43,914 cells with buffers, ties and macros aside (90,498 in all,
46,576 buffers), against 42,614 before and the bar of 39,000. Placement (``place``, 4 threads,
on the lane's views from its tree) and ``make top-timing``:

.. list-table::
   :header-rows: 1

   * - figure, placed, ideal clock
     - 7068850
     - 9a6ff7b
   * - setup WNS / TNS, slow corner
     - -3.293 / -337.4 ns
     - -1.055 / -2.5 ns
   * - expected utilization of the strip (floorplan)
     - 46.6%
     - 48.2%

The worst endpoint left is ``scan_out[4]`` from ``u_lane2``, and the next ones are lane-pin paths
within 0.41 ns, all timed with an ideal clock against the lanes' 2.2 ns insertion, which the tree
takes up.

Tree on the signed lane's views
-------------------------------

With the lane's views written from its sixth ECO round (``make lane-views``: 1.901 ns inside at
the slow corner, 0.865 ns at the fast one), ``make top-cts`` (8 threads) built the designed tree
on the placement of 9a6ff7b:

::

   slow flops        5460 sinks  min 3.123  mean 3.257  max 3.350  skew 0.227
   slow clock gates    63 sinks  min 2.584  mean 2.654  max 2.702  skew 0.118
   slow u_lane0..3   pin 1.354 to 1.385  inside 1.901  against flop mean -0.003 to +0.028
   slow u_phy      pin 2.309  inside 0.900  sum 3.209  against flop mean -0.048
   slow u_profile_table.u_macro pin 2.591  against flop mean -0.666
   fast flops        5460 sinks  min 1.479  mean 1.558  max 1.625  skew 0.147
   fast u_lane0..3   against flop mean -0.066 to +0.057
   fast u_phy      against flop mean -0.090

``timing_report.tcl`` on the tree's database: setup -0.243 ns, TNS -1.762 ns at the slow corner
and +1.256 ns at the fast one, hold 0.091 / 0.031 ns. The worst endpoint is ``scan_out[4]`` from
``u_lane2``'s scan output, then the interpolators' row select and partial sums within 0.18 ns,
which the repair after global routing takes up. The first global route has no overflow
(Metal2 41.1%, Metal3 42.5%, Metal5 13.5%, TopMetal1 9.0%, 5,635,080 um).

Route
-----

``make top-route`` (8 threads) routed the tree's database: the repair after global routing and
the incremental route kept it free of overflow, and detailed routing stopped after its eight
passes (``DETAILED_ROUTE_END_ITERATION``, 47 minutes) with 597 violations (490 shorts, 107 metal
spacing), 585 of them within 300 um of the PHY's north-west corner (x 1,700 to 2,000 um, y 200
to 400 um), where the PHY's sample nets leave its keep-out, as on the earlier layouts
(runs/top-route.rst). The wire is 4,571,884 um with 455,587 vias, and the router's antenna check
finds 142 nets. The ECO's routing (``make top-eco``) is the step that has cleared such corners
before; it had not finished when this record was written, so the revised top has no routed
timing, DRC or antenna figure yet.

The ECO's extraction of this route read setup -2.37 ns and TNS -40.9 ns at the slow corner before
its repair, against -0.243 ns on the tree's estimates, and its parasitics reader dropped the inner
nodes of 211 nets with ``STA-1652`` (``pin clk_branch_u_lane1_3:16 not found``): the trunk's
nets carry the names of the buffers that drive them, so a node ``NET:N`` reads as a pin of the
instance ``NET``. Renamed on a copy of the routed database and extracted again, the file reads
without a single such warning (a scratch script, 211 nets renamed), so the clock step now renames
every net that shares an instance's name (flow/timc/clock.tcl). The tree and route have not been
built again with it, so the -2.37 ns rests on clock nets whose parasitics were read in part, and
the revised top's routed timing is not yet known.

Rebuild on a replaced machine
-----------------------------

The machine that held the build folder was replaced, and with it every database above. The
build was started again from the committed files of 00ec70e in an empty build folder: ``make
lane-eco`` (8 threads) for the lane, and for the top, while the lane is routed, the early views
written from the lane's tree (``make lane-views-early``, 4_cts), the top's synthesis and
placement, and ``make top-route`` (8 threads). The rebuilt results repeat the recorded ones where
they can be set side by side:

- lane, first extraction of its route: setup -1.44 ns, hold -0.01 ns, as ``lane-adapt-route5``;
  its second ECO round starts from -0.36 ns, as recorded above;
- lane global route: no overflow, 3,994,466 um;
- top placement: setup -1.055 ns, TNS -2.5 ns at ``scan_out[4]``, as ``top-adapt-place2``.

The top's tree and everything after it rest on the early views, whose slow Liberty puts 2.169 ns
inside the lane (the signed lane's views give 1.901 ns), so they are the preview that the flow
provides for, not the top that is signed off: ``make lane-views`` on the lane's sixth round
installs other views, and the top's tree and route are built again on them. On the early views the
tree gives flop skew 0.227 ns slow and 0.147 ns fast, the lanes -0.017 to +0.014 ns from the
flops' mean at the slow corner, and the repair after the tree leaves setup -1.064 ns on
``scan_out[4]``, the lane's scan output as the early view times it. The repair on the global
route (margin 0.2 ns) took 43 minutes and left -0.531 ns on the global route's parasitics; the
global route has no overflow (Metal2 41.0%, Metal3 42.4%, Metal5 13.3%, TopMetal1 9.8%,
5,612,508 um).

The tree's padding above the PHY
--------------------------------

Detailed routing of the revised top left 597 violations after its eight passes, 585 of them
between x 1,786 and 1,900 um and y 214 and 400 um, just north of the PHY's keep-out and over the
east part of its 48 sample pins (x 1,736 to 1,895 um). The earlier RTL's top, with the stock tree,
routed that corner clean after its ECO. The cell area of 40 um bins there, read on the rebuilt
placement and tree (a scratch script over the database's instances), shows where it comes from:

::

   bin (x, y) um    after placement   after the tree
   1760, 240             64%               81%
   1800, 240             60%               84%
   1840, 240             66%              117%
   1880, 240             63%               81%
   1800, 200             40%               47%
   1840, 200             36%               64%

In the 85 um above the keep-out between x 1,760 and 2,000 um the tree had put 58 ``buf_16``: the
padding chains of every branch (``clk_branch_gates_*_pad``, ``clk_branch_u_lane*_pad``,
``clk_branch_u_phy_pad``, ``clk_branch_u_profile_table.u_macro_pad``), about 70 in all, were
placed at their branch's source, which for nearly every branch is the root chain or the trunk's
padding at the middle of the trunk (1,854, 280 um), right above the PHY's pins. Legalized there,
they pushed the logic placed around them into the bins above, and the sample nets that leave the
PHY's pins on Metal4 meet the densest cells of the block.

The branch builder now spaces a branch's padding and its chain evenly along the branch's own path
from its source to its sinks, the padding first (flow/timc/clock_trunk.tcl, ``build_branch``);
the chain's buffers lie where they did, closer together. On the same placement and views
(variant ``padfix``) the tree meets the same skew (0.227 ns slow, 0.147 ns fast; lanes +0.025 to
+0.060 ns, PHY -0.004 ns from the flops' mean at the slow corner), every branch within 0.1 ns of
its target as before, and the bins above the pins read:

::

   bin (x, y) um    after placement   tree before   tree after the change
   1760, 240             64%               81%              65%
   1800, 240             60%               84%              73%
   1840, 240             66%              117%              90%
   1880, 240             63%               81%              67%
   1840, 200             36%               64%              50%

Only the PHY's own branch (8 buffers over the 65 um from the root to the PHY's clock pin) and the
trunk's 13 padding buffers at the root still lie above the pins.

Detailed routing of both trees on the early views (8 threads, eight passes each), violations
after each pass:

::

   pass                 0       1       2      3      4      5     6     7   end
   stacked padding   34,491  14,830  14,203  1,866  1,189  1,037   877   841   741
   padding spaced    33,550  13,661  13,071  1,224    582    491   377   366   354

The route with the stacked padding ended with 741 violations (Short: 196 Metal2, 138 Metal5,
126 Metal4, 124 Metal3; Metal Spacing 98 Metal2 and fewer on the others), 575 of them within x
1,794 to 1,936 um and y 216 to 285 um, above the pins, and 155 more at the keep-out's north-east
corner (x 2,000 to 2,050 um), as on the route of a614ba0 (597). With the padding spaced
(``top-padfix-route-early``), the global route has no overflow either (5,622,292 um; repair on it
left -0.493 ns against -0.531 ns), and detailed routing ends with 354 violations (Short: 108
Metal5, 78 Metal2, 78 Metal4, 50 Metal3; Metal Spacing 20 Metal2 and fewer on the others). Only
14 lie above the pins; 332 lie at the keep-out's north-east corner, x 2,000 to 2,050 um and y 200
to 300 um. There the branches to the clock gates turn east: their paths run down from the root
first and then east at y 166 to 284 um, so their first buffers, inside the keep-out, are moved
to its east edge and to the edge of the corner's cell-free box (PHY_CORNER_MARGIN), at (2,031,
166) and (2,031, 170) um among others, where the nets of the strip east of the PHY also turn.
That corner is the next cause to take out, by leaving the root along the trunk before turning
down to the gates' rows; the ECO's routing of what is left and the trunk's own 13 padding
buffers at the root are open.

The north-east corner: where the violations lie, and two changes
-----------------------------------------------------------------

Read on the route ``top-padfix-route-early`` (the router's DRC report, parsed by marker; the
database's obstructions, blockages and supply shapes listed with a scratch script), the 332
violations at the north-east corner stand in a column from x 2,022 to 2,034 um and y 210 to
260 um: along the keep-out's east edge (x 2,029.76 um), from 5 um below its northern edge
(215.12 um) to 45 um above it, inside the corner's cell-free box (x 1,989.76 to 2,069.76 um,
y 175.12 to 255.12 um), which holds no cell. They are wire against wire, and their sources are
signal nets that cross the PHY from west to east below its northern edge, such as
``u_reference.weight_offset[3]`` (D at x 1,565 um, driven from x 2,032 um, both at y 70 to
77 um) and ``u_output.out_i[23]`` (D at 2,050, 92 um from 1,892, 395 um): with the keep-out
blocked on Metal2 to TopMetal1 at its sides and on Metal3 and Metal5 at its north, they leave
the hub above the PHY and turn down round the corner. The route guides crossing y = 200 um in
the 40 um east of the edge ask for 15 to 26 Metal2 and 22 to 35 Metal4 guides per 10 um, as
many as the global route leaves free there (Metal2 at a reserve of 0.4), and about the same at
the north-west corner, which routed clean; the north-east corner also held the clock gates'
branches, whose buffers the tree had pushed out of the keep-out to (2,031, 166), (2,031, 170)
and (1,943 to 2,087, 219 to 257) um, and their wires east through the same gcells.

Two changes follow, each at its cause:

- The tree's branches may start from a net inside the trunk's tree as well as from the root
  chain and the trunk's padding, and a buffer counts as 2 ps of error when builds are weighed;
  a path runs horizontally first where that crosses fewer macros and blockages, sampled every
  10 um (flow/timc/clock_trunk.tcl, 7b5f205). The gates' branches now hang on the trunk over
  the gates (``clk_trunk_12_14_1``, ``clk_trunk_14_16_1``, ``clk_trunk_12_16_2``) with 1 to 4
  ``buf_16`` each instead of 9 to 13 across the hub, the profile SRAM's with 3 instead of 10,
  the PHY's with 4 from the trunk west of it, and the trunk needs 9 padding buffers instead of
  13. On the rebuilt placement and the signed-off lane's views (``top-trunkfed-cts``):

  ::

     slow flops        5460 sinks  min 3.078  mean 3.198  max 3.285  skew 0.207
     slow clock gates    63 sinks  min 2.535  mean 2.584  max 2.637  skew 0.102
     slow u_lane0..3   pin 1.350 to 1.356, against flop mean +0.052 to +0.059
     slow u_phy        pin 2.234  inside 0.900  against flop mean -0.064
     fast flops        5460 sinks  min 1.452  mean 1.530  max 1.593  skew 0.141
     fast u_lane0..3   pin 0.607 to 0.689, against flop mean -0.057 to +0.025
     fast u_phy        pin 1.059  inside 0.410  against flop mean -0.061

  The flops' insertion falls from 3.541 to 3.198 ns at the slow corner, and the lanes' offset
  from the flops' mean at the fast corner from +0.115 to +0.232 ns (``top-padfix-cts-early``,
  on the early views) to -0.057 to +0.025 ns, since the gates and the SRAM now share most of
  the flops' path. The bins above the PHY read at most 80% (y 240 to 280 um). After the tree's
  repair, setup reads -0.306 ns (TNS -1.7 ns) at ``scan_out[4]`` and hold +0.042 ns.
- Global routing may take a share of Metal2's and Metal4's capacity off a box beside the outer
  edge of each northern corner (PHY_CORNER_ROUTE_ADJUSTMENT, flow/timc/route_layers.tcl), so
  that the wires that turn down there spread over a wider column. The first try, boxes of 50 by
  80 um across the keep-out's edge at 0.5, was stopped after its global route: over the
  keep-out's blocked gcells the router's capacity wrapped below zero (GRT-0113 and GRT-0114,
  "Underflow in reduce: cap, reducedCap: 0, 65533"), and its resource table read Metal2 at
  -60% and Metal4 at -1,300% reduction. The boxes now stand 1 um clear of the keep-out (30 by
  80 um), the option is unset in the flow, and the variant ``clkpath`` routes the same tree with
  it at 0.5 beside the flow's own route, to be judged on the detailed route.

  The same wrap stands in every global route of the revised top, the recorded ones included:
  the adjustment over the profile SRAM (SRAM_ROUTE_ADJUSTMENT, Metal4 0.7 and Metal5 0.5) meets
  119 Metal4 gcell edges that the SRAM's own supply pins and obstructions leave at zero, and the
  resource table reads Metal4 at 7,613,978 against 585,917 tracks (-1,199.5%). The global route
  can then put Metal4 wires on those edges without limit. Detailed routing left no violation
  over the SRAM on the recorded routes, so the flow keeps the adjustment; the wrong capacity is
  a listed weakness of the global route's figures near the SRAM.

Both routes of the trunk-fed tree, on the same placement and tree (the signed-off lane's views),
global routing without overflow in each (5,582,685 and 5,612,241 um before repair), violations
after each pass of detailed routing:

::

   pass                            0       1       2     3     4     5     6     7   end
   flow's route, 8 threads      32,404  12,847  12,543   915   282   237   237   225   225
   corner boxes at 0.5, 6 thr.  33,198  13,407  13,085   776   112    25    11    11     1

The flow's route (``top-trunkfed-route``, at ca4c2d0 with the option unset) left 225 violations,
193 of them in the 50 um bin at x 2,000 and y 200 um, the north-east corner as before, 15 above
the PHY's pins. Repair on its global route left -0.326 ns (TNS -19.6 ns). With the corner boxes
at 0.5 (variant ``clkpath``, the same commit with PHY_CORNER_ROUTE_ADJUSTMENT=0.5 on the command
line, run on 6 threads; ``top-corneradj-route``) repair on the global route left -0.295 ns (TNS
-16.4 ns), antenna repair on it put in 21 diodes and left none, and detailed routing ended with
one violation, a TopMetal1 spacing against a VSS strap at (2,550, 1,450) um near the lanes, where
earlier routes had one as well; it took 30 minutes of global routing and repair and 111 minutes
of detailed routing. The flow now sets the option at 0.5 (765629b), and the variant's route,
which is what the flow at 765629b runs apart from its thread count, was copied into ``base`` for
the ECO. The resource table of both runs reads the same 119 wrapped Metal4 edges over the SRAM.

ECO on the trunk-fed route
--------------------------

``make top-eco`` on the route ``top-corneradj-route`` (8 threads). Its first attempt stopped in
the antenna round: after detailed routing of the ECO's changes (746 nets touched, 620 wires
removed; 5,002, 614, 508, 11, 5, 1 and 1 violations), ``repair_antennas`` gave diodes to 134
nets, took them to 0 violations by its own count, and rerouted them in an incremental global
route whose overflow marked guides congested, which detailed routing refused::

   [ERROR DRT-0352] Input route guides are congested.

The antenna repair now allows that overflow (``repair_antennas -allow_congestion``, as the ECO's
own global route does; flow/timc/eco.tcl, 74e7456). Rerun from the same database, the first round
(``top-trunkfed-eco``) read on its extraction, before its edits::

   worst slack max -0.89
   worst slack min 0.01
   tns max -20.29

The worst path runs from ``u_reference.g_lane[3].u_interpolator_q.upper_carry`` to
``partial[0][28]`` of the same interpolator: a ``mux4_1`` (``_144022_``) beside the keep-out's
east edge, whose select comes from the strip west of the PHY, drives 0.262 pF with a slew of
1.659 ns and 1.652 ns of delay back across the hub. The interpolator of lane 3 was placed on both
sides of the PHY. The ECO buffered 117 long nets at their drivers and one input port, moved the
PHY's clock up its branch (offsets -0.081 ns slow and +0.484 ns fast from the flops, 0.377 ns
worst after the move), split one clock net over the fanout limit, and repair then left -0.328
ns (TNS -10.3 ns) on its estimate of the edited nets. Detailed routing ended as above with 1
violation; the antenna round put diodes on 134 nets, took 56 out again from 19 nets that they
would have taken over 8 loads, and its 16 passes of routing ended with 2 violations (6,569,
649, 540, 6, 6, then 2 from the sixth pass on). 7 nets stay over the antenna rule by the
router's own check. The 2 violations are one TopMetal1 spacing, reported twice, between
``net38759`` (from ``wire38760`` in the strip up to ``u_lane1/smp_data[10]``) and a VSS shape,
at x 2,596.94 um on the northern edge of lane 0 (y 1,490.82 to 1,490.90 um); the routes
``top-padfix-route-early`` and ``top-corneradj-route`` each had one violation there too. The
second round (``base_eco2``, flow/top.mk) starts from this database with its own extraction.

The second round first stopped right after reading its extraction of the first round's result
(setup -0.57 ns, TNS -4.34 ns, hold +0.03 ns): it found a better branch net for the PHY's clock
(offsets -0.197 ns slow, +0.449 ns fast) and could not create ``phy_clkbuf``, which the first round
had left (``invalid command name "NULL"``). A later round now numbers its own buffer and net
(flow/timc/eco.tcl, 58a83a9). That change moves the content stamp of flow/timc/eco.tcl, on which
the first round depends as well; the first round finds no such buffer, so its result is what the
changed script gives, and its files were dated after the new stamp by hand instead of being built
again (70 minutes). An empty build folder builds both rounds with the changed script.

The rebuilt lane, signed off again
----------------------------------

``signoff run signoff/timc_lane.toml --record -j 2`` on a clean clone of 423a9cb beside the locked
limits, with the rebuilt build folder (run ``lane-rebuild4-signoff``, its six ECO rounds and
views rebuilt from committed files on the replaced machine) ended::

   SIGNOFF PASS timc_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

with every figure equal to ``lane-adapt-signoff`` at 742590a: setup 0.071414 ns, hold 0.080878 ns,
57.355 mW, 98,744 synthesized cells, 809,391 um2 of cells, 3,141,179 um of wire, 25,053 timed
endpoints. The kit's DRC decks took 18,267 s of the run beside the top's routing and ECO runs
on the other cores (85 minutes on a quiet machine before). The mutation draw left the two
survivors of runs/mutants.rst (lane 93 and 102).

The second round with the numbered buffer read the same extraction, moved the PHY's clock up to
``clk_trunk_0_8_2_net`` by ``phy_clkbuf_1`` (0.154 ns slow and 0.058 ns fast earlier, worst
offset 0.391 ns), buffered 3 input ports and 8 long nets, and its repair reached -0.043 ns (TNS
-0.1 ns) on its estimate of the edited nets, 72 nets touched. It was killed for memory twice
(``Out of memory: Killed process ... (openroad.bin)``), in its extraction and in its detailed
routing, beside the top's sign-off run, whose extra DRC deck held 20 GB of the machine's 47; the
round's runs were given the first claim on the kernel's out-of-memory killer so that the
sign-off run would keep its checks. It has not finished.

Whole sign-off run of the first ECO round, killed for memory
------------------------------------------------------------

``signoff run signoff/timc.toml --record -D final=base_eco -j 6`` on a clean clone of ddf6387
beside the locked limits (run ``top-trunkfed-signoff``), with the first round's database. About
25 minutes in, the kernel's out-of-memory killer took the command's own process (``Killed
process ... (python3) ... anon-rss:8030272kB``), beside the second ECO round, the lane's sign-off
run and the CI replica; its DRC decks ran on as orphans and wrote no verdict, and no report.json
was written. For about a minute during the run the clone stood at 9a7252b (README, runs/,
signoff/pending and flow/timc/eco.tcl changed) and was set back to ddf6387. What the log gives,
check by check, before the kill (runs/top-trunkfed-signoff.log, the run's console output):

::

   PASS  lock, design, placement, structure, crossings, equiv, grid, bench, parasitics,
         electrical, corners, coverage, power, exceptions, constrained, clocks, sdc, macros, gatesim
   OPEN  size      43,909 cells, buffers and ties aside, at most 39,000 (timc:size)
   OPEN  antenna   7 nets: net28685 on Metal3 at place28685/A (ratio 672.76, at most 200),
                   net29294 at u_estimate.quadrature[30] (267.52), net35297 at _153814_/A
                   (480.78) and 4 more (timc:antenna)
   OPEN  slack     setup -0.57351 ns at the slow corner in func, 33 of 11,496 endpoints, TNS
                   -4.335 ns, u_reference.weight_sums[3] to
                   u_reference.g_lane[0].u_interpolator_q.partial[0][7];
                   removal -0.070 ns (slow) and -0.074 ns (typical, fast) in shift and capture,
                   rst_n to u_reset_sync.stages[1] RESET_B, 2 of 1,683 endpoints (timc:slack)
   FAIL  routing   Metal_Spacing on TopMetal1: VSS and net38759 at (2,597.410, 1,490.860) um
                   (listed since as timc:routing)
   not finished: drc, lvs, ir, mutants, rtl, record and the checks after them

Setup at the slow corner equals the second round's reading of the same extraction (-0.57 ns, TNS
-4.34 ns). The removal miss on the reset synchronizer in the two test modes is new on this
layout: the earlier RTL's top met removal in every mode (top-v8g-signoff); its cause has not been
read. The top's sign-off run needs most of the machine's memory (its extra DRC deck alone held
20 GB of 47), so it is to run with nothing else beside it.

Run alone after the sign-off run's end, the second round routed its 72 touched nets through 265,
36, 38, 20, 18, 18, 9, 9 and 9 violations in its eight passes, found 7 nets over the antenna rule,
and then stopped inside ``repair_antennas`` with a segmentation fault (``Signal 11 received``;
``grt::RepairAntennas::setDiodeLoc`` calling ``odb::dbInst::getBBox``). Its cause has not been
read; the first round's own antenna round, on the database before it, did not crash.

Timing models, the PHY's insertion by corner and the reset's removal
--------------------------------------------------------------------

The machine was replaced again, and the build folder with it. ``make lane-eco`` and ``make
lane-views`` (8 threads) rebuilt the lane from committed files: its first routed extraction read
setup -1.44 ns and hold -0.01 ns and its sixth ECO round started from -0.01 ns and +0.08 ns, as
recorded (``lane-rebuild5-route``).

The top's timing models were written from the flow constraints, whose two exceptions
(``set_false_path -setup`` from ``test_mode`` and ``scan_en``, ``set_false_path -hold`` from
``rst_n``) made ``write_timing_model`` leave out the setup arcs of the test pins and the removal
arc of the reset. constraints/timc/model.sdc now holds the flow's clock and port budgets with the
reset timed as an input and no exception, flow/timc/handoff.tcl writes the models from it, and
flow.sdc sources it and adds back the reset's bound and the test pins' setup false path. A model
of the placed top at the slow corner (placement parasitics), read by tests/check_model_arcs.py::

   ok   timc_model.lib: rst_n has setup_rising and hold_rising arcs to clk
   ok   timc_model.lib: scan_en has setup_rising and hold_rising arcs to clk
   ok   timc_model.lib: test_mode has setup_rising and hold_rising arcs to clk
   MISS timc_old.lib: rst_n has no hold_rising arc to clk (has: setup_rising)
   MISS timc_old.lib: scan_en has no setup_rising arc to clk (has: hold_rising)
   MISS timc_old.lib: test_mode has no setup_rising arc to clk (has: hold_rising)

where ``timc_old.lib`` is the same database's model under the earlier flow.sdc. ``make
check-handoff-bad`` (in CI) shows the same three misses on a three-cell netlist.

The removal miss of ``top-trunkfed-signoff`` (-0.070 ns on ``u_reset_sync.stages[1]`` in shift
and capture) had its cause in the same hold false path: no stage of the flow saw the reset's
release, which the test modes time at every register. With the false path gone the flow needs an
input delay on ``rst_n`` to time removal at all, and three forms were read on one database before
the route, with the top's tree built (``4_cts``, placement parasitics, slow corner):

.. list-table::
   :header-rows: 1

   * - constraints on rst_n
     - bound on the release (worst)
     - removal (worst)
   * - earlier flow.sdc: no input delay, ``set_max_delay 5.0 -ignore_clock_latency``, hold false path
     - +2.67 ns
     - not timed
   * - input delays at the registers' mean (``at_mean_arrival``) and ``-ignore_clock_latency``
     - -0.64 ns: the arrival keeps the tree's latency at the reference pin (3.2 ns), which the
       option does not take off, so the 5 ns shrank; the tree's repair in the first start of
       this run read -0.62 ns on 1,760 reset pins and was stopped
     - +0.40 ns
   * - a second input delay without a reference pin (with or without ``-add_delay``)
     - +2.67 ns
     - -2.60 ns: the later delay replaced the reference for the minimum too
   * - input delays at the registers' mean and ``set_max_delay 5.0`` (as committed)
     - +0.47 ns, at the lanes' ``rst_n`` pins, whose setup arcs now count the lanes' own
       insertion against the 5 ns as the top's registers do
     - +0.40 ns (``u_reset_sync.stages[1]`` +0.52 ns)

A first start of the top's placement also took the test budget of 3.6 ns as the reset's arrival,
which shrank the bound to 1.4 ns; the model's reset arrival is 0.

The top, placed and given its tree with the committed constraints (``top-rebuild5-place``,
``top-rebuild5-cts``): placement setup -0.185 ns (TNS -0.897 ns) at the slow corner; after the
tree, ``make top-clock-report``::

   slow flops        5460 sinks  min 2.988  mean 3.152  max 3.264  skew 0.276
   slow u_lane0..3   against flop mean +0.031 to +0.042
   slow u_phy        pin 2.251  inside 0.900  sum 3.151  against flop mean -0.001
   fast flops        5460 sinks  min 1.401  mean 1.509  max 1.595  skew 0.194
   fast u_lane0..3   against flop mean -0.047 to -0.003
   fast u_phy        pin 1.063  inside 0.410  sum 1.473  against flop mean -0.035

and the tree's repair left setup -0.270 ns (TNS -2.4 ns, at ``scan_out[4]``) and hold met with
43 buffers. The placement differs from ``top-adapt-place2`` (-1.055 ns, TNS -2.5 ns) and the tree
from ``top-trunkfed-cts`` (skew 0.207 ns slow); the cause of the difference in placement has not
been read.

The lane's sign-off on the rebuild: ``signoff run signoff/timc_lane.toml --record -j 5`` on a clean
clone of f10fd69 beside the locked limits, with the rebuilt build folder, beside the top's routing
(run ``lane-rebuild5-signoff``, console log runs/lane-rebuild5-signoff.log)::

   SIGNOFF PASS timc_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

with every figure equal to ``lane-rebuild4-signoff``: setup 0.071414 ns, hold 0.080878 ns,
57.355 mW, 98,744 synthesized cells, 809,391 um2 of cells; DRC ended at 3,210 s. runs/signoff.csv
carries its rows (tests/signoff_csv.py in that clone).

Route and first ECO round on the committed constraints
------------------------------------------------------

``make top-eco`` (8 threads) at 4e45ae9 and after, on the tree above:

- Global route without overflow (5,676,753 um); the setup repair on it (margin 0.2 ns) ended at
  -0.725 ns with the margin, on ``u_estimate.quadrature[49]`` (RSZ-0062), 1,114 cells resized and
  590 buffers added. The capacity wrap over the profile SRAM's Metal4 (GRT-0114) stands as before.
- Detailed routing: 13,413 violations after the first pass, 93 after the sixth, 8 after the
  eighth (``top-rebuild5-route``): four at (1,919.5-1,920.6, 255.3-257.2) um on Metal2 and Metal3
  (two shorts and a spacing between ``_027863_`` and ``net27999``, a short to VSS), and four
  TopMetal1 spacings to VSS: three on lane 0's northern edge (y = 1,490.8 to 1,492.2 um, at
  x = 2,446.1, 2,596.9 and 2,898.7 um, the last ``ctl_rdata[54]``) and one at (1,841.6,
  1,049.2) um, the class of ``timc:routing``.
- First ECO round (``top-rebuild5-eco``): its extraction of the route read setup -0.91 ns and hold
  -0.01 ns; the PHY's clock, with the insertion of each corner's Liberty, stood +0.023 ns (slow)
  and +0.031 ns (fast) from the flops and stayed on its branch; 6 input ports and 202 long nets
  were buffered and 984 nets touched. Its routing ended with 4 violations, its antenna round
  (``0 of 58 diodes numbered again``, then 70 diodes taken out of 22 nets over 8 loads) with the
  four TopMetal1 spacings, each reported twice, and 15 nets over the antenna rule by the router's
  check. The Metal2 and Metal3 cluster is gone.
- The second round's extraction of the first round's result read setup -0.66 ns and hold
  +0.04 ns; the PHY's clock +0.021 and +0.030 ns.

Hand-off views of the first round (``make -j3 top-handoff HANDOFF_VARIANT=base_eco``, one
session a corner) and ``python3 tests/check_model_arcs.py`` on them::

   ok   build/timc/handoff/timc_slow.lib: rst_n has setup_rising and hold_rising arcs to clk
   ...  (the same three pins at typ and fast)
   check_model_arcs: passed, 3 models

The clock tree paths of the three models differ by corner (2.545, 1.613 and 1.111 ns).

Flat timing (tests/flat_timing.tcl) of the first round's hand-off netlist and SPEF with the
lane's netlist and parasitics from ``lane-rebuild5-signoff``, not on a sign-off run of the top
(``top-rebuild5-flat-eco``):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - setup WNS / TNS
     - -0.656 / -6.060 ns
     - +2.238 ns
   * - hold WNS
     - +0.115 ns
     - +0.052 ns
   * - lanes' flops from the top's mean
     - -0.111 to -0.063 ns
     - -0.002 to +0.022 ns
   * - PHY clock pin plus the corner's insertion, from the top's mean
     - -0.023 ns (0.900 ns)
     - +0.005 ns (0.410 ns)
   * - SRAMs
     - lanes' +0.016 and +0.087 ns from their lane's mean, profile SRAM -0.784 ns
     - +0.011 and +0.033 ns, -0.336 ns

The check fails on the setup miss and on 106 partly annotated nets (at most 5): the hand-off SPEF
is the top's own extraction, not the sign-off run's, and the count was not read further.

Second ECO round. Its first start (f10fd69) read the first round's extraction as above, repaired
to -0.459 ns on its estimate (TNS -6.4 ns, 23 cells resized, 10 endpoints left), touched 86 nets
and routed them to 8 violations. Its antenna round then numbered 151 of 234 diodes again to close
the gaps (``FLW-0988``), and ``repair_antennas`` ran through without the earlier segmentation
fault (28 diodes inserted, 14 taken out of 5 nets over 8 loads). The detailed route after it
stood at 305, 282, 281, 279, 276 and then 275 violations through every further pass (13 passes
read), against 7,297 to 8 in the first round's antenna route, whose session renamed nothing. The
run was stopped. The renaming had come after the session's first detailed route; flow/timc/eco.tcl
now closes the gaps as the round's database is read, before anything is routed. The first round
finds no gap in the routed database (``0 of 58``), so its result is what the changed script
gives, and its files were dated after the script's new content stamp by hand instead of being
built again; ``make top-eco`` then started the second round alone.

The second round, started again with the gaps closed as its database is read (``151 of 234
diodes numbered again``, 4d680ba), read the same extraction (setup -0.66 ns, hold +0.04 ns, PHY
+0.021 / +0.030 ns), repaired to -0.459 ns on its estimate and routed its 86 nets to 8 violations.
Its antenna round inserted diodes and took 14 out of 5 nets, and its detailed route then went
from 323 violations to 14 in eight passes; 2 nets stayed over the antenna rule. The rebind of the
finished layout onto the lane's own abstract then stopped::

   [ERROR FLW-0991] 287 of 62874 signal nets lost their wires in the DEF

The round's own database (``base_eco2/6_1_fill.odb``) already held those 287 signal nets of two
or more pins without wires, among them ``rst_n`` and ordinary logic nets (``_004580_``,
``_004584_``), all in the top's strip below the lanes (y < 600 um); 7 of them carry a diode.

Where the second round lost them
--------------------------------

The round was run again from the same inputs with a count of signal nets without wires after
each of its steps (a scratch copy of flow/timc/eco.tcl, stopped before writing):

.. list-table::
   :header-rows: 1

   * - after
     - nets without wires
   * - reading the database, closing the diode gaps, starting the incremental route
     - 0
   * - the ECO's own wire removal (``FLW-0970``: 86 nets touched, 66 wires removed, 20 new nets)
     - 86
   * - ``global_route -end_incremental``
     - 235
   * - the first detailed route
     - 175 (34 of them nets that the ECO itself had touched)
   * - ``repair_antennas``
     - 302

The detailed router routes only nets with guides, and the incremental global route starts from
the guides that the database holds. The second round read the first round's ``6_final.odb``,
which the rebind builds from DEF (flow/timc/rebind.tcl), and DEF carries no guides: a count of
nets with guides gave 62,627 of 62,630 in the flow's ``base/6_final.odb`` and ``5_route.odb``,
and 0 of 62,857 in ``base_eco/6_1_fill.odb`` and ``base_eco/6_final.odb``. So every net that the
incremental route ripped up, or that the ECO touched, had no guide to be routed along. The first
round never met this, since it reads the flow's own database.

The round's script now starts from a database that keeps them: each round writes its own
database before the DEF (``6_0_eco.odb``, with the lane's routing view and the guides), a later
round reads that (``ECO_DB``, flow/top.mk), and a round refuses a source whose signal nets have
no guides (``FLW-0993``). Given the first round's DEF-read database (246cec7), the check stopped
the round as it should::

   [ERROR FLW-0993] 0 of 62854 signal nets in .../base_eco/6_final.odb have routing guides: start
   the round from a database that the flow or an earlier round routed, not one read from DEF

Rebuffer chains
---------------

Sign-off timing alone of the first round (``signoff run signoff/timc.toml -D final=base_eco
--only slack,clocks,electrical,constrained``, before the fixes above) read setup -0.656 ns at the
slow corner on 44 endpoints, removal met in every mode (both removal rows of signoff/pending
were reported as failing nothing), hold +0.052 ns. Its worst path, ``u_capture.capture_active``
to ``u_estimate.quadrature[49]``, passed 20 ``rebuffer*`` buf_1 and buf_2 cells in series,
each with a single load, for 2.3 ns of its 10.6 ns. A walk of the routed top (``base/6_final.odb``)
for buffers whose single load is another buffer found such chains of 51, 31, 21, 11, 8 and 4
rebuffer cells, all left by the flow's timing repair. The ECO now takes chains of four or more
out (``ECO_REBUFFER_CHAIN``), in the database once the incremental route runs, as its delay
trim does: the chain's loads join the net of its driver, which is routed again. Two earlier
forms failed and were not kept: ``remove_buffers`` while the incremental route ran stopped the
router (``GRT-0703``), and the same removal before it started left the 6 merged nets without
guides and without wires (the rebind's ``FLW-0991``, ``6 of 62726``).

ECO rounds on the fixed script (6ea89ab)
----------------------------------------

``make top-eco`` (8 threads) on the route ``top-rebuild5-route``:

- First round (``top-rebuild5-eco1b``): 62,627 of 62,627 signal nets with guides; its
  extraction of the route read setup -0.91 ns (TNS -56.6 ns) and hold -0.01 ns; 0 of 58 diodes
  renamed; 6 chains of 126 rebuffer cells out; the PHY's clock +0.023 ns (slow) and +0.031 ns
  (fast) from the flops, on its branch; 6 input ports and 200 long nets buffered, 8 hold
  buffers; the setup repair went from -1.070 ns to -0.431 ns on its estimate (TNS -14.1 ns, 34
  endpoints left, RSZ-0062); 943 nets touched, 712 wires removed. Detailed routing 5,190 to 4
  violations; its antenna round found 133 nets, inserted 250 diodes and took 70 out of 22 nets
  over 8 loads; routing then 7,245 to 8 violations, and 15 nets stayed over the antenna rule.
  The rebind passed.
- Sign-off timing alone of that round (``--only slack``, ``-D final=base_eco``): setup
  -0.343 ns on 47 of 11,496 endpoints (TNS -5.46 ns), hold +0.047 ns, removal met; the worst
  path now ``u_reference.forms_reset_inverted[0]`` into
  ``u_reference.g_lane[3].u_interpolator_i.upper_select[16]``, 25 gates of logic.
- Second round (``top-rebuild5-eco2b``): 62,726 of 62,726 nets with guides; its extraction read
  setup -0.34 ns (TNS -5.55 ns) and hold +0.04 ns; 158 of 241 diodes renamed; no chain left; the
  PHY's clock +0.024 / +0.031 ns, on its branch; 8 input ports and 8 long nets buffered; repair
  to -0.089 ns on its estimate (7 endpoints left); 64 nets touched, 46 wires removed; routing
  788 to 4 violations; antenna round 19 diodes, 6 taken out of 5 nets; routing 1,031 to 8
  violations, the four TopMetal1 spacings to VSS of ``timc:routing``, each reported twice (three
  on lane 0's northern edge at x = 2,446.1, 2,596.9 and 2,898.7 um, one at (1,841.6,
  1,209.2) um); 4 nets over the antenna rule. The rebind passed (332,242 instances, 62,744
  signal nets on the lane's own abstract).
- Sign-off timing alone of the second round (``--only slack``): setup -0.363 ns on 27 endpoints
  (TNS -3.33 ns) in the functional mode at the slow corner, hold +0.047 ns, every other item
  met. The worst path, ``u_reference.g_lane[3].u_interpolator_q.upper_carry`` to
  ``partial[0][27]``, drives nets of 0.27, 0.22 and 0.24 pF (``place32597``, ``place28062``,
  ``place27842``) across the hub. The repair's estimate (-0.089 ns) stood 0.27 ns above
  sign-off's worst slack; which nets make the difference has not been read.


Sign-off of the second round
----------------------------

Timing models and views of the second round, ``make top-handoff TOP_CORES=2`` (one session a
corner, ``base_eco2``), and ``make check-handoff`` on them: ``check_model_arcs: passed, 3
models``, with setup and hold arcs on ``rst_n``, ``scan_en`` and ``test_mode`` at each corner.
The models' clock tree paths are 2.546 to 3.450 ns (slow), 1.615 to 2.215 ns (typical) and
1.113 to 1.535 ns (fast).

``signoff run signoff/timc.toml --record -j 10`` on a clean clone of d9f0c67 beside the locked
limits, with the build folder of the rounds above (run ``top-rebuild5-signoff``, console log
runs/top-rebuild5-signoff.log). The views, the flat timing and lockstep checks below, a CI
replica and, during its DRC, a second sign-off run shared the machine with it:

- slack open on its pending row only: setup -0.363 ns in the functional mode at the slow corner
  on 27 of 11,496 endpoints (TNS -3.33 ns); hold +0.047 ns; removal and recovery met in every
  mode (the two removal rows of signoff/pending were taken out before the run, since the first
  round's sign-off timing had shown them failing nothing).
- routing open: the four TopMetal1 spacings to VSS; antenna open: four nets (net32682 258.6 on
  Metal3, net33816 232.9, net34332 408.2, net38645 208.9); size open (43,909 cells).
- rtl fails: the next states of ``u_reference.window_held[0]`` to ``[3]`` and
  ``u_reference.older_valid`` differ, ``out_valid`` and 94 inputs of the profile SRAM (its bit
  mask ``A_BM``) are unmatched, 981 registers unmatched and 49 undecided, and 248 registers of
  the RTL have no partner (``out_valid``, 62 bits of ``table_mask``, 64 of
  ``u_reference.previous_i`` and others). In the synthesized netlist ``u_output.conjugated_valid``
  and ``u_reference.older_valid[3]`` are one flop (both take ``received_valid`` on the same clock
  and reset), ``out_valid`` and ``older_valid[2]`` another, and ``table_mask`` keeps 2 of its 64
  bits; the registers said to differ are those that these feed. equiv (final netlist against the
  synthesized one) and gatesim (the bench on both netlists from random starts) pass in the same
  run. The check's description says that merged registers are handled; that it takes the RTL
  register left without a partner as free is inferred from the points it lists, not read in its
  source. signoff/pending keeps the item open as a tool row, and ``make lockstep``
  (tests/lockstep) stands in: the bench drives the RTL and the run's final netlist side by side,
  the lanes as their RTL on both sides, and every output but ``scan_out`` is compared at each
  falling clock edge from the first reset on. On this run's netlist its 11 runs compared 66,341
  cycles, all equal; ``make lockstep-bad`` ties the shared valid flop's D input to 0 in a copy of
  the netlist, and every run then fails on ``out_valid`` (runs/top-rebuild5-lockstep.log).
- every other check that ended passes: lock, design, bench, coverage, mutants, gatesim,
  structure, equiv, crossings, placement, macros, grid, power, ir, lvs, corners, parasitics,
  clocks, electrical, sdc, constrained, exceptions.

Flat timing on the sign-off netlists and parasitics of both levels (``make flat-timing
TOP_SIGNOFF=... LANE_SIGNOFF=...``, run ``top-rebuild5-flat-signoff``,
runs/top-rebuild5-flat-signoff.log): setup -0.363 ns at the slow corner (TNS -3.326 ns), the
top's own path, and +2.235 ns at the fast one; hold +0.115 and +0.047 ns; the top's flops at
3.458 ns (spread 0.400 ns) and 1.504 ns (0.202 ns); lanes -0.105 to -0.061 ns and 0.000 to
+0.023 ns from them; the PHY's internal clock -0.021 and +0.005 ns; the profile SRAM -0.784 and
-0.336 ns; every loaded net annotated. The check fails on the setup miss alone.
