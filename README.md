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
and its whole sign-off run ends SIGNOFF OPEN with two checks open: setup (0.363 ns short at the
slow corner, 14 endpoints) and antenna (90 nets); DRC, LVS, routing, electrical, IR, the
comparison with the RTL and the macros' views pass (signoff/pending, runs/top-route.rst).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 4.0 samples a cycle | 4.00 | bench `test=workload`, CI at fd653bf |
| latency, capture to output | exactly 12 cycles | 12 | bench `test=workload`, CI at fd653bf |
| lane cells | about 18,000 (planned) | 20,996 at `CONJ_TAPS = 1`, buffers aside | `lane-synth-abc`, runs/lane-conj-taps.rst |
| top cells | about 13,000 (planned), at most 39,000 | 33,663, buffers and ties aside | sign-off size check of `top-v8-eco`, runs/top-route.rst |
| placed setup WNS, lane, slow corner | no worse than -0.36 ns | -0.024 ns | `lane-final`, runs/lane-final.rst |
| placed setup WNS, top, slow corner | no worse than -0.36 ns | +0.006 ns | `top-v6-place`, runs/top-route.rst, 7527d12 |
| routed setup / hold WNS, lane, extracted | positive | 0.062 ns slow / 0.082 ns fast | `lane-rebuild-eco3`, sign-off run at 9556ad2, runs/lane-route.rst |
| routed setup / hold WNS, top, extracted | positive | setup -0.363 ns slow (14 endpoints), 2.181 ns fast; hold 0.076 ns slow, 0.014 ns fast, met in every mode | `top-v8-eco`, sign-off run `top-v8-signoff`, runs/top-route.rst |
| flat setup / hold WNS, both levels, extracted | positive | setup -0.363 ns slow, 2.196 ns fast; hold 0.076 ns slow, 0.014 ns fast | `make flat-timing` on that sign-off run's netlists and parasitics |
| clock, lanes' flops against the top's, flat | within 0.30 ns | -0.259 to -0.248 ns slow, -0.029 to -0.021 ns fast | `make flat-timing`, as above |
| PHY clock pin plus 0.9 ns against the top's flops, flat | within 0.50 ns | -0.373 ns slow, +0.385 ns fast | `make flat-timing`, as above |
| lane utilization | 52% on the routed lane | 51.9% (357,558 um2 of cells in 689,267 um2 of free rows, fill aside) | `lane-rebuild-eco3`, tests/check_floorplan.tcl |
| lane DRC after routing | none | 0 router violations, sign-off DRC clean | `lane-rebuild-eco3`, runs/lane-route.rst |
| top global route | no overflow | 0 (4,145,824 um of wire) | `top-v8-grt` at b57382c, runs/top-route.rst |
| top DRC after routing | none | 0 router violations after routing and after the ECO; the kit's deck and the extra rules clean | `top-v8-route` and `top-v8-eco`, sign-off run `top-v8-signoff`, runs/top-route.rst |
| IR drop, top, static | at most 1.2% | VDD 0.78%, VSS 0.77%, VDDPHY 0.019% | sign-off run `top-v8-signoff` |
| lane outline | from the measured area | 1,365.60 x 627.48 um | runs/lane-outline.rst |
| block outline, aspect ratio | 1.5 | 2,791.20 x 1,863.54 um (1.50) | runs/lane-outline.rst |
| channels between lanes | at most 40 um | 40 um | doc/plan.rst |
| mutants | 26 of 30 and 14 of 20 | lane 30 of 30 and 18 of 20; top 28 of 30 and 19 of 20 | CI at fd653bf |
| coverage | 90% of lines and branches | lane 100% and 95.9%; top 99.6% and 97.0% | CI at fd653bf |
| lane sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 29 checks (DRC with the extra rules, LVS, antenna, IR 0.086%, timing in every mode at both corners, gate simulation) | `signoff run signoff/timc_lane.toml` on the rebuilt lane at 9556ad2, runs/lane-route.rst |
| top sign-off, whole run | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass (DRC, LVS, routing, electrical, IR, the RTL comparison, gate simulation among them); antenna (90 nets) and slack (setup -0.363 ns, 14 endpoints) stand open in signoff/pending | `signoff run signoff/timc.toml --record` on the default variant (`v8`'s layout), run `top-v8-signoff`, runs/top-route.rst |

The top's earlier recorded run (`v6`) was made again from an empty build folder at d6b6213 and
repeated figure for figure (setup -0.529 ns, antenna 80 nets, slew and capacitance misses). The
recorded top is now `v8`: the same tree, with the global route's repair on layer loads fitted to
the routed top's extraction and Metal4 and Metal5 held back over the profile SRAM, which
flow/timc/config.mk now gives every variant, so that the default variant builds it. The lane's
rebuild signed off again (SIGNOFF PASS, setup 0.062 ns, hold 0.082 ns). runs/signoff.csv comes
from the lane's run and the top's recorded run.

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

The RTL was frozen at 91d0afa, and every layout and sign-off figure in the table above is of
that RTL. The freeze is reopened for the revised adaptation, for three reasons on record: the
failing long-run cases of tests/algorithm, design review finding DR-15, and the top's worst setup
path (timc:slack), which the new error pipeline register takes off the strip. The RTL now carries
the revised adaptation, bit-exact with the model on all nine bench runs: the quadrature and slope
estimates ``q`` and ``p`` formed in the top, the skew weights ``v`` and ``w`` in the lane, a leak
toward unity gain that bounds the walk, and a reference that interpolates the real signal on taps
1, 2 and 5 with an update gate counted from the switch and a common gain adapted in the top
(runs/algorithm-study.rst). At ``CONJ_TAPS = 1`` the lane synthesizes to about 44,000 cells
(ABC's buffers aside, against 20,996 before), from which the flow derives a lane outline of about
1,777 x 900 um, and the top to 44,888 cells, over its bar of 39,000; narrower arithmetic for the
reference is being weighed against that bar before the freeze is declared again.

Open, each listed in signoff/pending with its figure:

- The adaptation does not correct a skew phase (doc/design_review.rst, DR-15) and leaves lanes 1
  and 3 unanchored at the zone centres (DR-17). The long-run model checks in tests/algorithm show
  it, and runs/algorithm-study.rst traces both to the plan's structure and compares changes.
- The top routes clean. Antenna repair on the global route leaves 90 nets over the ratio after
  detailed routing, since its metal areas are off from detailed routing's by more than a factor
  of two on those nets, and the recorded ECO takes no antenna round. A round of diodes in the ECO
  mended most of them (12 left on `v8a`) but took nets over the fanout limit of 8 and left
  routing violations; the ECO can now take out the diodes that break the limit and route longer
  after the round, which routed clean with 12 nets left on `v8e` and 11 on `v8g` (options in
  flow/timc/config.mk, off in the recorded run; runs/top-route.rst).
- Setup misses by 0.363 ns at the slow corner on 14 endpoints: small gates and the ECO's own
  fanout buffers drive routed nets that the ECO can only size, not buffer (RSZ-0075). Repair on
  the global route now uses layer loads fitted to the extraction (tests/layer_cap_fit.py;
  Metal5 0.197 fF/um against the platform's 0.086), which took the slack before the ECO from
  -1.03 to -0.39 ns and removed every slew and load miss. Buffering beside slow drivers on failing
  paths (`ECO_LONG_NET_SLEW`, `ECO_LONG_NET_SLACK`) gave -0.321 ns on `v8b`; with the ECO's
  fanout buffers kept from buf_1, buf_2 and the delay cells (`ECO_REPAIR_DONT_USE`) and the
  antenna round with its fanout guard, `v8g` read setup -0.050 ns on one endpoint and 11 antenna
  nets in a partial sign-off run (antenna, electrical, slack, routing). It has had no whole
  sign-off run, so the flow's defaults and the recorded run stay those of `v8`
  (runs/top-route.rst).
- Flat timing across both levels misses only that setup; hold, the lanes' clock and the PHY's
  clock offset are met at both corners.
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
recorded run, variant `v8`, was built by the committed flow's make targets at 8 threads from the
tree of the rebuilt `base` (d6b6213), with the global-route settings that flow/timc/config.mk now
gives every variant and the ECO as committed with its new options off; `make top-eco` thus
builds the same construction as the default variant `base`. The top's sign-off run judges the
database of its ECO: `base` and `base_eco` by default, `-D variant=v8 -D final=v8_eco` for the
run under its own name.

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
