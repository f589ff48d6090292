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
and its whole sign-off run ends SIGNOFF OPEN with three checks open: setup (0.529 ns short at the
slow corner), slew and capacitance on long nets, and antenna (80 nets); DRC, LVS, routing, the
comparison with the RTL and the macros' views pass (signoff/pending, runs/top-route.rst).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 4.0 samples a cycle | 4.00 | bench `test=workload`, CI at fd653bf |
| latency, capture to output | exactly 12 cycles | 12 | bench `test=workload`, CI at fd653bf |
| lane cells | about 18,000 (planned) | 20,996 at `CONJ_TAPS = 1`, buffers aside | `lane-synth-abc`, runs/lane-conj-taps.rst |
| top cells | about 13,000 (planned), at most 39,000 | 33,663, buffers and ties aside | sign-off size check of `top-v6-eco`, runs/top-route.rst |
| placed setup WNS, lane, slow corner | no worse than -0.36 ns | -0.024 ns | `lane-final`, runs/lane-final.rst |
| placed setup WNS, top, slow corner | no worse than -0.36 ns | +0.006 ns | `top-v6-place`, runs/top-route.rst, 7527d12 |
| routed setup / hold WNS, lane, extracted | positive | 0.062 ns slow / 0.082 ns fast | `lane-rebuild-eco3`, sign-off run at 9556ad2, runs/lane-route.rst |
| routed setup / hold WNS, top, extracted | positive | setup -0.529 ns slow (21 endpoints); hold 0.136 ns slow, 0.036 ns fast, met in every mode | `top-v6-eco`, sign-off run of d43bfd4, runs/top-route.rst |
| flat setup / hold WNS, both levels, extracted | positive | setup -0.529 ns slow, 2.182 ns fast; hold 0.136 ns slow, 0.036 ns fast | `make flat-timing` on that sign-off run's netlists and parasitics |
| clock, lanes' flops against the top's, flat | within 0.30 ns | -0.239 to -0.224 ns slow, -0.028 to -0.017 ns fast | `make flat-timing`, as above |
| lane utilization | 52% on the routed lane | 51.9% (357,558 um2 of cells in 689,267 um2 of free rows, fill aside) | `lane-rebuild-eco3`, tests/check_floorplan.tcl |
| lane DRC after routing | none | 0 router violations, sign-off DRC clean | `lane-rebuild-eco3`, runs/lane-route.rst |
| top global route | no overflow | 0 (4,142,563 um of wire) | `top-v6-grt` at 7527d12, runs/top-route.rst |
| top DRC after routing | none | 0 router violations after routing and after the ECO; the kit's deck clean (862 rules) | `top-v6-route` and `top-v6-eco`, sign-off run of d43bfd4, runs/top-route.rst |
| IR drop, top, static | at most 1.2% | VDD 0.78%, VSS 0.77%, VDDPHY 0.019% | sign-off run of `top-v6-eco` |
| lane outline | from the measured area | 1,365.60 x 627.48 um | runs/lane-outline.rst |
| block outline, aspect ratio | 1.5 | 2,791.20 x 1,863.54 um (1.50) | runs/lane-outline.rst |
| channels between lanes | at most 40 um | 40 um | doc/plan.rst |
| mutants | 26 of 30 and 14 of 20 | lane 30 of 30 and 18 of 20; top 28 of 30 and 19 of 20 | CI at fd653bf |
| coverage | 90% of lines and branches | lane 100% and 95.9%; top 99.6% and 97.0% | CI at fd653bf |
| lane sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 29 checks (DRC with the extra rules, LVS, antenna, IR 0.086%, timing in every mode at both corners, gate simulation) | `signoff run signoff/timc_lane.toml` on the rebuilt lane at 9556ad2, runs/lane-route.rst |
| top sign-off, whole run | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; antenna, electrical and slack stand open in signoff/pending | `signoff run signoff/timc.toml -D variant=v6 -D final=v6_eco --record`, runs/top-route.rst |

The top's figures were made again from an empty build folder (variant `base`, commit d6b6213):
every stage repeated `v6` figure for figure, and its whole sign-off run
(`signoff run signoff/timc.toml`, `build/signoff/timc-base`) gave the same figures, SIGNOFF OPEN
with 28 checks passed; the lane's rebuild signed off again (SIGNOFF PASS, setup 0.062 ns, hold
0.082 ns). runs/signoff.csv comes from those two runs.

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
- The top routes clean. Antenna repair on the global route leaves 80 nets over the ratio after
  detailed routing, and no repair follows it, since a round after routing did not route clean.
  Setup misses by 0.529 ns at the slow corner and slew and capacitance miss, on long nets whose
  small drivers repair on the global route reads as fast enough (-0.005 ns there against -1.03 ns
  on extraction before the ECO), and the ECO can only size cells on the routed database. Flat
  timing misses setup and the PHY's clock offset at the slow corner (-0.566 ns against 0.50);
  the top's flops spread 0.99 ns at the slow corner (the 2.13 ns read before had counted the PHY's
  clock pin among them).
- Setup misses because repair on the global route reads long nets light: fitted to the routed
  top's extraction, Metal5 carries 0.197 fF/um where the platform's estimate gives 0.086
  (tests/layer_cap_fit.py). Pass `v7` repaired on the fitted figures and came out of detailed
  routing at -0.47 ns (TNS -6.39 ns, against -1.03 and -91.94 ns), but left 85 shorts over the
  profile SRAM, and its antenna diodes took 51 nets over the fanout limit, so that the ECO's
  fanout buffers made setup -2.43 ns at sign-off (`build/signoff/timc-v7-partial`). Variant `v8`
  (`make top-eco FLOW_VARIANT=v8`) keeps the fitted figures, holds Metal4 and Metal5 back over
  the SRAM and keeps the antenna repair of `base`; it has not reached sign-off
  (runs/top-route.rst).
- The top routes on a copy of the lane's abstract without the lane's obstructions below
  TopMetal1, because global routing reads a block's Metal5 obstructions as closing TopMetal1, and
  blocks those layers over the lanes itself but at the pins. The final database is read again
  from DEF onto the lane's own abstract (flow/timc/rebind.tcl), so that sign-off judges the
  routing against the lane's real obstructions; the macros and routing checks pass.
- The lane's scan chains keep the walk that sorts each half of a chain's strip by y, which gives
  its 1,952 links 196,281 um of wire; the top's chains are walked in serpentine rows.
- The top is larger than planned (33,663 cells against 13,000), because the interpolation needs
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
| `make top-rc-compare` | sets the top's global route against the extraction of its detailed route: each net's wire load and load slew, and the terms of the worst setup paths (`FLOW_VARIANT` picks the run); `python3 tests/layer_cap_fit.py DEF TABLE 1.12` fits each layer's capacitance per micron to such an extraction (needs numpy) |
| `make check-rebind-bad` | shows that the rebuild of the top's final database on the lane's own abstract stops on a DEF that lost a net's wires |
| `tests/algorithm/run.sh` | the long-run model checks of the adaptation |

The flow runs both levels at 8 threads (`LANE_CORES`, `TOP_CORES`); the placer and router repeat
a run exactly only at the same count. The lane's recorded runs used that count. The top's
recorded run, flow variant `v6`, was built by the committed flow's make targets at 8 threads
throughout (its synthesis was made as variant `v5`, whose later stages had the smaller corner
boxes), so `make top-eco` gives a database of the same construction; from an empty build
folder at d6b6213 it gave `v6`'s figures (variant `base`). The top's sign-off run
judges the database of its ECO: `signoff run signoff/timc.toml -D variant=v6 -D final=v6_eco`
for the recorded run, `base` and `base_eco` by default.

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
