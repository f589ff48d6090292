# Sumac-TIMC

Sumac-TIMC corrects the interleaving mismatch of one receive channel of an
IHP SG13G2 undersampling radar receiver. Four sub-ADCs sample one real input in
turn at 137.5 MS/s each. The analog team's capture PHY (`adc_phy`, a black box)
retimes their 12-bit words, four lane partitions (`timc_lane`, placed four
times) mix each sub-ADC's samples to complex baseband and correct them with a
widely-linear filter adapted by sign-error complex LMS, and the top (`timc`)
interpolates each lane's reference from the other three, assembles four
corrected samples a cycle (550 MS/s) and decodes configuration packets. The
clock is 137.5 MHz.

![routed top level](runs/timc-routed.png)

The design is **not signed off**. The lane is routed through its timing ECO to GDS and signs off
(SIGNOFF PASS). The top is routed clean to GDS with the four lanes and its SRAM, through its ECO,
and its whole sign-off run leaves misses open: setup (0.188 ns short at the slow corner), slew
and capacitance, antenna, the lane abstract's obstructions and the comparison with the RTL
(signoff/pending, runs/top-route.rst).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 4.0 samples a cycle | 4.00 | bench `test=workload`, CI at fd653bf |
| latency, capture to output | exactly 12 cycles | 12 | bench `test=workload`, CI at fd653bf |
| lane cells | about 18,000 (planned) | 20,996 at `CONJ_TAPS = 1`, buffers aside | `lane-synth-abc`, runs/lane-conj-taps.rst |
| top cells | about 13,000 (planned), at most 39,000 | 33,731, buffers aside | `top-base-place`, runs/top-rtl-timing.rst, fd653bf |
| placed setup WNS, lane, slow corner | no worse than -0.36 ns | -0.024 ns | `lane-final`, runs/lane-final.rst |
| placed setup WNS, top, slow corner | no worse than -0.36 ns | -0.005 ns | `top-v4-place`, runs/top-route.rst, 6163d49 |
| routed setup / hold WNS, lane, extracted | positive | 0.062 ns slow / 0.082 ns fast | `lane-rebuild-eco3`, sign-off run at 9556ad2, runs/lane-route.rst |
| routed setup / hold WNS, top, extracted | positive | setup -0.188 ns slow (22 endpoints); hold met in every mode at both corners | `top-v4-eco`, sign-off run at e310603, runs/top-route.rst |
| flat setup / hold WNS, both levels, extracted | positive | setup -0.188 ns slow, 2.157 ns fast; hold 0.090 ns slow, 0.027 ns fast | `make flat-timing` on that sign-off run's netlists and parasitics |
| clock, lanes' flops against the top's, flat | within 0.30 ns | -0.223 to -0.214 ns slow, +0.009 to +0.016 ns fast | `make flat-timing`, as above |
| lane utilization | 52% on the routed lane | 51.9% (357,558 um2 of cells in 689,267 um2 of free rows, fill aside) | `lane-rebuild-eco3`, tests/check_floorplan.tcl |
| lane DRC after routing | none | 0 router violations, sign-off DRC clean | `lane-rebuild-eco3`, runs/lane-route.rst |
| top global route | no overflow | 0 (4,133,253 um of wire) | `top-v4-grt` at 6163d49, runs/top-route.rst |
| top DRC after routing | none | 0 router violations after routing and after the ECO; the kit's deck clean (862 rules) | `top-v4-route` and `top-v4-eco` at 6163d49, runs/top-route.rst |
| IR drop, top, static | at most 1.2% | VDD 0.78%, VSS 0.76%, VDDPHY 0.019% | sign-off run of `top-v4-eco` at e310603 |
| lane outline | from the measured area | 1,365.60 x 627.48 um | runs/lane-outline.rst |
| block outline, aspect ratio | 1.5 | 2,791.20 x 1,863.54 um (1.50) | runs/lane-outline.rst |
| channels between lanes | at most 40 um | 40 um | doc/plan.rst |
| mutants | 26 of 30 and 14 of 20 | lane 30 of 30 and 18 of 20; top 28 of 30 and 19 of 20 | CI at fd653bf |
| coverage | 90% of lines and branches | lane 100% and 95.9%; top 99.6% and 97.0% | CI at fd653bf |
| lane sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 29 checks (DRC with the extra rules, LVS, antenna, IR 0.086%, timing in every mode at both corners, gate simulation) | `signoff run signoff/timc_lane.toml` on the rebuilt lane at 9556ad2, runs/lane-route.rst |
| top sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL as run: routing, LVS and DRC passed every item and failed only on their rows in signoff/pending, which were then removed; antenna, electrical, slack, macros and the RTL comparison stand open in signoff/pending; 22 checks pass | `signoff run signoff/timc.toml -D variant=v4 -D final=v4_eco --record` at e310603, runs/top-route.rst |

runs/runs.csv lists every run, and runs/signoff.csv holds the figures of the last whole sign-off
run of each level (tests/signoff_csv.py writes it from their reports).

## What is closed and what is open

Closed: the specification (doc/interface.rst), the bit-exact reference model and the top-level
bench (eight runs), the RTL of both levels, pipelined so that the placed top meets the cycle, the
PHY's views and their check, constraints by mode, placement of both levels on the designed
floorplan, the lane's route, ECO, GDS and whole sign-off run, the top's clock tree, route and
GDS with the four lanes, the top's whole sign-off run and flat timing across both levels (both
with misses), the scan shift simulation through every chain (tests/scan) and the four-state reset
check (tests/xcheck).

The RTL is frozen at 91d0afa. A later change of the RTL needs a reason from a report, a design
review finding or a failing test.

Open, each listed in signoff/pending with its figure:

- The adaptation does not correct a skew phase (doc/design_review.rst, DR-15) and leaves lanes 1
  and 3 unanchored at the zone centres (DR-17). The long-run model checks in tests/algorithm show
  it, and runs/algorithm-study.rst traces both to the plan's structure and compares changes.
- The top routes clean, but no antenna repair follows routing (192 nets over the ratio). Setup
  misses by 0.188 ns at the slow corner, slew and capacitance miss on nets to the diodes beside the
  lanes' pins and on long nets, and the ECO can only size cells on the routed database. Repair at
  global routing reads the worst nets lighter than extraction does (-0.177 ns against -1.16 ns
  before the ECO). The top's sign-off run leaves antenna, electrical, slack, macros and the
  comparison with the RTL open, and flat timing misses setup and the PHY's clock offset at the
  fast corner (runs/top-route.rst).
- The lane's abstract that the top routes on leaves out the lane's obstructions below
  TopMetal1 (the sign-off macros check). The top now blocks Metal4 along the lanes' pin edges but
  at the pins, and the sign-off LVS no longer finds a top wire on a lane's inner Metal4.
- The lane's scan chains keep the walk that sorts each half of a chain's strip by y, which gives
  its 1,952 links 196,281 um of wire; the top's chains are walked in serpentine rows.
- The top is larger than planned (33,731 cells against 13,000), because the interpolation needs
  24 exact 17 x 16 multiplies a cycle.

## Building and testing

Required tools: `signoff` (the project's sign-off command), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator 5,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which continuous integration runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane flow
through placement with its flow and floorplan checks, the scan shift through the placed lane's
chains, `signoff run --early` at both levels, the PHY view check and the four-state reset check.
Other targets:

| target | what it does |
|---|---|
| `make lane-place`, `make top-place` | each level from synthesis to placement |
| `make lane-final`, `make lane-eco`, `make lane-handoff` | the lane's route, final stage, timing ECO and hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make top-cts`, `make top-route`, `make top-final`, `make top-eco`, `make top-handoff` | the same for the top |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the project's own checks |
| `make scan-lane`, `make scan-top`, `make xcheck` | scan shift simulation and four-state reset check |
| `make check-floorplan`, `make check-layout`, `make flat-timing` | the project's own floorplan, layout and flat timing checks |
| `tests/algorithm/run.sh` | the long-run model checks of the adaptation |

The flow runs the lane at 8 threads and the top at 12 (`LANE_CORES`, `TOP_CORES`); the placer
and router repeat a run exactly only at the same count. The lane's recorded runs used those
counts. The top's recorded run, flow variant `v4`, was built by the committed flow's make targets at 7
threads from synthesis to global routing and at 12 for detailed routing, the final stage and the
ECO, so `make top-eco` at 12 threads throughout gives a database of the same construction, not
an identical one. The top's sign-off run judges the database of its ECO:
`signoff run signoff/timc.toml -D variant=v4 -D final=v4_eco` for the recorded run, `base` and
`base_eco` by default.

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification (interface.rst), plan (plan.rst), design review, PHY views |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | reference model, testbench, PHY simulation model |
| constraints/ | SDC per level and mode |
| flow/ | Tcl flow library and each level's setup, floorplan, power grid and clock files |
| views/ | PHY LEF and Liberty, with their generator |
| signoff/ | sign-off configurations, locked limits and open items |
| tests/ | the project's own checks and their inputs |
| runs/ | run table, run records and layout pictures |
