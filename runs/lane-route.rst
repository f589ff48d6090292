Lane routing and timing ECO
===========================

The lane was routed on its placement and clock tree as they stood (``4_cts.odb``). Before global
routing, a ``sg13g2_antennanp`` was placed beside the first gate of each of the 69 inputs, 70 in
all because ``clk`` feeds two root buffers, since the top's wiring to these pins is not seen by
the lane's antenna check. Antenna repair ran on the global route with a ratio margin of 20%, and
1,654 decap cells (50 pF) went in before detailed routing. Fill took the plain filler cells only.

::

   [INFO FLW-0950] 70 port diodes
   [INFO GRT-0012] Found 33 antenna violations.
   [INFO GRT-0302] Inserted 18 jumpers for 15 nets.
   [INFO GRT-0015] Inserted 40 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

The global route had no overflow. Metal2 and Metal3 took 50% of the capacity left to them by the
layer adjustments (0.65 and 0.5), Metal4 14% and Metal5 18%. It read the worst setup slack as
-0.635 ns, against -0.050 ns with the tree, which is the usual pessimism of global-route
parasitics on this kit, so the global route was not repaired and timing was judged on the
extracted layout. Detailed routing ended with no violation in 18 minutes. One more round of
antenna repair and routing cleared 6 violations that the router's wires had added.

::

   Total wire length = 1038482 um.
   Total number of vias = 151591.
   [INFO DRT-0199]   Number of violations = 0.

On the extracted layout the worst setup slack was -4.258 ns, from ``lane_index`` into the NCO's
start phase, a 32-bit adder behind the input that takes 5.8 ns at the slow corner. The input is
tied off at the top and never changes, and the lane's placement had been run with constraints
that left it untimed, so it was never repaired. Its paths now keep their budget and hold check and
take two cycles for setup (a multicycle path in the lane's port constraints, with its reason).
What remained was -0.264 ns of setup (TNS -4.652 ns) at the slow corner, -0.090 ns of hold at the
SRAMs' data inputs at the fast corner, and one SRAM data input with a slew of 1.81 ns against its
limit of 0.6 ns.

The ECO reads the routed database with its extracted parasitics of both corners, sizes up the
driver of every pin over its slew limit, buffers every input that meets logic directly, repairs
setup by sizing and pin swaps and hold by delay buffers, legalizes only the changed cells, and
routes again. A first version let ``repair_design`` fix the slew. It also buffered the three nets
that carry five to eleven antenna diodes, which count against the fanout limit of 8 there
(sign-off leaves them out), and with no wire estimate for the new nets it built a chain of
``sg13g2_buf_1`` that turned the slack to -0.856 ns. The ECO now sizes the slew's driver alone.
Buffering and buffer removal in setup repair stopped on the routed database (``RSZ-0074``, and a
crash in the removal move), so setup repair uses sizing and pin swaps only.

Each round's estimate for the nets that it changes came out better than their extraction, by
0.09 ns in the first round, 0.15 ns in the second and 0.25 ns in the third, so each round repairs
on the one before, and the third to a margin of 0.25 ns. The first two rounds ran before the
script buffered the scan inputs and rerouted split nets, which the whole sign-off run of the
second round asked for.

::

   [INFO FLW-0972] input scan_in[0] buffered before 1 gates
   [INFO FLW-0972] input scan_in[1] buffered before 1 gates
   [INFO RSZ-0051] Resized 73 instances: 73 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.

.. list-table:: Slack on extracted parasitics (ns), one corner a session
   :header-rows: 1

   * - figure
     - routed
     - ECO round 1
     - ECO round 2
     - ECO round 3
   * - setup WNS / TNS, func, slow
     - -0.264 / -4.652
     - -0.038 / -0.145
     - -0.046 / -0.134
     - -0.013 / -0.013
   * - setup WNS, func, fast
     - 1.417
     - 1.414
     - 1.404
     - 1.466
   * - setup WNS, shift and capture, slow
     - 36.256
     - 36.391
     - 36.391
     - 36.711
   * - hold WNS, every mode, slow / fast
     - -0.028 / -0.090
     - 0.231 / 0.042
     - 0.231 / 0.081
     - 0.232 / 0.071
   * - max slew misses
     - 1
     - 0
     - 0
     - 0
   * - cells (fill and decap aside), area (um2)
     - 25,582, 355,483
     - 25,632, 356,394
     - 25,634, 356,430
     - 25,642, 356,789
   * - utilization without fill, with fill and decap
     - 51.6%, 99.8%
     - 51.7%, 99.8%
     - 51.7%, 99.8%
     - 51.8%, 99.8%

The views for the top and the hand-off are written from the third round's database. Its whole
sign-off run ended in SIGNOFF FAIL, with these items open:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -0.013 ns at ``slow_1p08V_125C`` in ``func``, one of 4,060 endpoints
   * - parasitics
     - 1 of 25,519 loaded nets (``net2482``) extracted in two pieces
   * - gatesim
     - every run fails on the synthesized and the final netlist alike, from cycle 305
       (``rbk_data`` expected 00000000, seen ffffc825)
   * - record
     - runs/signoff.csv has no row for the lane yet

DRC (862 rules, extra rules included), LVS, routing, antenna, grid, electrical, clocks and the
other timing checks passed. The static drop was 0.092% (1.1 mV) at 29.2 mW, fed at the 558
crossings of the top's TopMetal2 straps with the lane's TopMetal1 pins. The extra DRC rules took
85 minutes of the run's 91. Density was not checked.

Open: setup at the slow corner misses by 0.013 ns on one endpoint (``u_bank.active_q[1]`` to
``u_corrector.merged_swapped[21]``). The ECO's estimate for the nets that it changes does not
agree with their extraction, which was not resolved. One net (``net2482``, from ``fanout2483``
to ``_39089_/A2``) extracts in two pieces: the router's wire reaches that pin by a Metal2 path
that meets the rest end to end at (229.92, 368.76) um with no junction in the wire, which
extraction does not follow. Routing, antenna and LVS find the net whole, and routing it again
gave the same wire. The multicycle path on ``lane_index`` rests on the top tying that input to
each lane's constant number, which its constraint's comment states. The run times were 3 minutes
for the global route, 30 for detailed routing with its antenna round, 2 for fill, the final stage
and extraction, 19 and 21 for the first two ECO rounds and 48 for the third (two threads, three
antenna rounds).

Second lane run, pins over the whole edge
-----------------------------------------

The top's global route needed the lane's pins spread over its whole south edge
(runs/top-route.rst), so the lane was run again from its floorplan at commit 2547ba7 and later.
The pins stand at a pitch of 9.6 um, each scan chain ends at the flop nearest its ``scan_out``
pin (210 and 280 um away), and the global and detailed routes ended with no overflow and no
violation (detailed routing 4 minutes on 7 threads).

Two faults showed on the way. After the top's tree, ``u_lane2/scan_out[0]`` drove 0.23 pF of
TopMetal1 across the south lane, where the lane had sized its outputs for 20 fF, so every lane
output now carries 0.25 pF in the lane's constraints. The state SRAM's ``A_ADDR[3]`` and
``A_ADDR[5]`` then reached 0.665 and 0.616 ns of slew against 0.595 ns, driven by
``sg13g2_o21ai_1`` cells that the kit has in no larger size, so the ECO now places a
``sg13g2_buf_4`` beside such a driver. The three ECO rounds were run again with both changes.

::

   [INFO FLW-0973] _34378_ has no larger size, so a buffer drives u_state.u_memory.u_macro/A_ADDR[3]
   [INFO FLW-0973] _34371_ has no larger size, so a buffer drives u_state.u_memory.u_macro/A_ADDR[5]
   [INFO FLW-0970] 51 cells changed or moved, or driving a net that extraction splits, 82 nets to route again

.. list-table:: Worst slack on extracted parasitics, func mode (ns)
   :header-rows: 1

   * - database
     - setup, slow
     - hold, fast
     - source
   * - routed
     - -0.51
     - -0.04
     - the first ECO round's extraction
   * - ECO round 1
     - 0.01
     - 0.04
     - the second round's extraction
   * - ECO round 2
     - -0.09
     - 0.08
     - the third round's extraction
   * - ECO round 3
     - 0.158
     - 0.082
     - sign-off, run ``lane-signoff-0314``

The whole run of ``signoff/timc_lane.toml`` on the third round, with ``--record``, passed every
check (DRC with the extra rules, LVS, antenna, grid, IR 0.087%, electrical, clocks, timing in
every mode at both corners, equivalence, crossings, bench, gate simulation 64 of 64, coverage,
mutants). It ended in SIGNOFF FAIL only on three pending rows that it no longer needed (setup,
gate simulation and record), which were then removed. The repeated whole run ended in SIGNOFF PASS (28 checks passed, record
written to runs/signoff.csv). The split net
of the first run is gone with the new routing. Placed cells 25,701, cell area 357,457 um2,
power 29.2 mW, clock skew 0.179 ns, 1,952 flops on two chains of 976.

Rebuilt from an empty build folder
----------------------------------

The build folder was lost between sessions, and ``make lane-views`` rebuilt the lane from
synthesis through the three ECO rounds at commit 9556ad2, with the thread count now pinned at 8
(``LANE_CORES``; the earlier run's count was not recorded). The flow took about 30 minutes from
synthesis to the third round's views. The whole run of ``signoff/timc_lane.toml``
(``build/signoff/timc_lane``, 20 minutes on 3 threads) again ends in SIGNOFF PASS, 29 checks
passed:

::

   figures: bench_samples_per_cycle=4 bench_latency_cycles=12 synth_cells=22035
   die_area_um2=8.5689e+05 core_area_um2=8.3549e+05 cell_area_um2=3.5756e+05
   wire_length_um=1.0592e+06 power_mw=29.067 period_ns=7.2727 setup_slack_ns=0.06185
   hold_slack_ns=0.081553 timed_endpoints=12891 exceptions=8 excepted_endpoints=180 multicycles=3
   SIGNOFF PASS timc_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Setup slack is 0.062 ns (``request_address[9]`` to ``ctl_rdata[3]``) against 0.158 ns in the
earlier run, hold 0.082 ns at the fast corner, IR drop 0.086% of VDD and 0.074% of VSS, and
the clock reaches the lane's flops at a mean of 1.417 ns with 0.184 ns of skew at the slow
corner (``make flat-timing-lane``). On the routed lane tests/check_floorplan.tcl measures a
utilization of 0.519 (357,558 um2 of cells in 689,267 um2 of free rows) and two chains of 976
flops, and ``make scan-lane`` shifts through both chains of the sign-off netlist.

``make flat-timing-lane`` first gave -0.075 ns of setup where the sign-off run gave +0.062 ns,
on the same netlist and parasitics. The script read the kit's own cell Liberty, and the flow and
the sign-off command read the flow platform's copy, whose delays differ. With the platform's
copy (commit f34b399) the script agrees with the sign-off run on setup and hold at both corners.
