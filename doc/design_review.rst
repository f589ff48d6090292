Design review
=============

The plan was reviewed before design work by readers who had no part in it and
had only the requirements and the plan. Each finding below is a case that
breaks the plan as it then stood, with the fix that the plan and the
specification now carry and the test or run that covers it. Findings DR-15 and
DR-16 come from a later reading of the plan against the requirements, and DR-17
from the long model runs. DR-18 to DR-22 come from the review of the
adaptation's revision (the skew weights ``v`` and ``w``, the quadrature and
slope estimates formed in the top, and the error register at edge 15), which a
reader with no part in the revision worked through against the requirements,
the plan and the study of runs/algorithm-study.rst.

Bench runs are named by their plusargs (``test=NAME``) in designs/timc.json.
The model-only runs under tests/algorithm are long convergence runs of the
bit-exact reference model, which the bench shows equal to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-1
     - Matched sub-ADCs, a tone at a zone's centre and the NCO at 137.5 MHz. The corrected sample holds the wanted line near DC and the mixing image, where a fixed lowpass interpolator has a response of -2.2, so the error is three times the image and LMS pulls the gains of lanes 1 to 3 towards -0.6.
     - critical
     - Three weights per zone, selected by the profile's zone index and chosen for unit response at DC and at the image. The equations are in the specification (Reference, error and update enable).
     - Bench runs ``test=nco137`` and ``test=nco68``; convergence with mismatch in tests/algorithm.
   * - DR-2
     - Each north lane needs about 160 wires to the top. The 40 um centre channel has about 125 routable tracks, and a stock lane abstract blocks all of TopMetal1 over the south lanes, so global routing at the top overflows.
     - high
     - Lane abstract written from its real shapes, lane TopMetal1 straps that leave at least 75% of the layer free, and an error bus of three wires (two signs and the update enable). The track budget is in the plan.
     - Top global and detailed route (runs/top-route.rst). The abstract first closed TopMetal1 over the whole lane, because ``write_abstract_lef`` merges the straps into one obstruction, and ``flow/lib/open_top_layer.tcl`` drops it. With the north lanes' pins on 662 um of the edge the route overflowed by 8,947 over the south lanes. The lane's pins now take its whole south edge, and the top reads a copy of the abstract without obstructions below TopMetal1 (``flow/lib/routing_view.tcl``), because global routing copies a block's Metal5 obstructions onto the top routing layer. Global routing then left no overflow over the lanes and 940 in the hub above the PHY; with no reserve on Metal3 and Metal5 it leaves none at all (run ``top-rebuild-grt``), and detailed routing left 482 violations after the ECO, all but three at the corners of the PHY's keep-out (runs ``top-rebuild-route`` and ``top-rebuild-eco``). With the top's scan chains walked in serpentine rows and repair at global routing, 173 were left after the ECO, 170 of them at the keep-out's north-east corner (runs ``top-v3-route`` and ``top-v3-eco``). With no cells within 30 x 20 um of the keep-out's northern corners, detailed routing and the ECO's routing end clean, and the sign-off routing and LVS checks pass (runs ``top-v4-route`` and ``top-v4-eco``). tests/check_layout.tcl counts the TopMetal1 tracks that top signals take over each south lane: 115 and 63 of 328 and 327 free on the top after its ECO. The sign-off LVS of ``top-rebuild-eco`` found one top wire touching a north lane's inner Metal4 at its pin edge, because the top routes on the abstract without the lane's lower obstructions; the top now blocks Metal4 along the pin edge but over the pins (commit 2aa8fc1), and the sign-off LVS of ``top-v3-eco`` and ``top-v4-eco`` finds no such contact. On the netlist with registers per array word the route kept 218 violations at the keep-out's north-west corner (run ``top-v5-route``); with 40 x 40 um corner boxes it routes clean and so does the ECO (runs ``top-v6-route`` and ``top-v6-eco``), with 114 and 67 of 328 and 327 free TopMetal1 tracks taken over the south lanes. The ECO's layout is now read again onto the lane's own abstract (``flow/timc/rebind.tcl``), so that the sign-off routing check judges the top against the lane's real obstructions: the routing, LVS and macros checks pass on ``top-v6-eco``.
   * - DR-3
     - The lane outline sized from synthesized area ends near 69% utilization once scan flops and the tree and repair are added.
     - high
     - The outline is derived from the area after scan with 15 to 20% for the tree and repair, and 52% is measured on the routed lane.
     - tests/check_floorplan on the placed lane in CI, and on the routed lane: 51.9% (357,558 um2 of cells in 689,267 um2 of free rows, run ``lane-rebuild-eco3``).
   * - DR-4
     - A read of a whole NCO table needs a 256-word response buffer, so with any buffer that fits the header is never accepted and the switch behind it never gets in. An NCO table access held while the channel runs blocks the packet that would stop the channel.
     - high
     - A 16-word response buffer and reads of at most 16 words. A longer read, and an NCO table word while the channel runs, are consumed, dropped and flagged.
     - Bench run ``test=cfgerrors``: an over-long read and an NCO write while running, each followed by a switch that applies on its group.
   * - DR-5
     - A read header whose count field is taken as its length swallows the next packet's header as payload and loses framing.
     - high
     - The count field always gives the number of payload words. A read has no payload and its own length field.
     - Bench run ``test=cfgerrors``: reads between writes and switches, with every answer and the framing checked after each.
   * - DR-6
     - A configuration write to the active profile's coefficients lands only in the SRAM and is overwritten at the next write-back. A switch to the active profile reloads the stale SRAM copy, so two coefficient histories alternate.
     - medium
     - The active profile's words are served by the active bank, and a write goes to the bank and the SRAM. A switch to the active profile keeps the bank.
     - Bench run ``test=switches``: repeated switches to one profile, and a write and readback of the active profile's coefficients.
   * - DR-7
     - A plain right shift rounds every update term down. At steps of 24 to 31 places each positive term becomes 0 and each negative one -1, so a matched gain climbs to its limit in about 61 ms.
     - high
     - The step shifts the magnitude of the term and then restores its sign, so small terms give no change in either direction.
     - Bench run ``test=nco68`` at the slowest useful step.
   * - DR-8
     - A gap in the samples takes three neighbours out of a window, so the error is about half the sample and every adapting gain takes a full step towards zero. Clipped input pushes the gains towards 1 in the same way.
     - high
     - The update enable is set only when the whole window is valid, unclipped, unsaturated and within one epoch.
     - Bench run ``test=gaps``: sample gaps and clipped input with the coefficients held within a few steps.
   * - DR-9
     - After reset each lane needs about 256 cycles to initialize its state SRAM. A switch header accepted in the first cycle after reset must apply ``K`` cycles later, before any prefetch could run.
     - high
     - ``cfg_ready`` stays low until every lane reports that its state SRAM is initialized.
     - Bench runs ``test=switches`` and ``test=reset``: a switch sent in the first cycle that ``cfg_ready`` allows applies on its group in every lane.
   * - DR-10
     - A second register that sends each lane its sample puts the output at edge 13 against the required 12.
     - medium
     - The capture register drives the lanes directly. The alignment stage at edge 10 is the output path's only spare register.
     - The locked goal ``bench_latency_cycles`` of exactly 12, from ``test=workload``.
   * - DR-11
     - One extra register on the error path pairs the error of one group with the regressor of the next, which turns the update by 105 degrees for a line 40 MHz from the NCO.
     - medium
     - The loop is fixed in the specification: ``cor_`` at edge 8 and ``err_`` registered in the lane at edge 14, and the lane's regressor delay matches it.
     - Bit-exact comparison with the model in every bench run, and the convergence runs in tests/algorithm.
   * - DR-12
     - Nothing gave a lane its index, so all four NCOs started at phase 0 and at 137.5 MHz lane 2's output was turned by 180 degrees.
     - medium
     - A ``lane_index`` input, tied at the top to each instance's number.
     - Bench run ``test=nco137``, bit-exact on all four lanes at 137.5 MHz.
   * - DR-13
     - The locked cell limits are twice the planned 13,000 and 18,000 cells.
     - medium
     - No change to the limits, which are ceilings. The planned sizes are held by the cell count at the first synthesis and by the choice of ``CONJ_TAPS``.
     - Cell counts per level in runs/ and the README from the first synthesis on.
   * - DR-14
     - A throughput figure that counts the 12 cycles of pipeline fill falls below 4.0.
     - low
     - The bench counts output samples from the first ``out_valid`` over the sustained window.
     - The locked goal ``bench_samples_per_cycle`` of at least 4.0, from ``test=workload``.
   * - DR-15
     - Lanes 0, 1 and 3 matched, lane 2 with a skew phase of 0.1 rad. Its mixed sample holds the wanted line turned by the skew and the image turned the other way. The reference passes both at unity, so the mean of the gain's update is proportional to twice the gain less ``cos d``, and the gain settles at 0.995 with no phase. The skew error stays at -20 dB, and the conjugate tap sees the same real sample rotated, so it cannot help. A bit-exact model of the same plan agrees with the RTL, so the scoreboard passes.
     - high
     - The plan was revised and reviewed again (DR-18 to DR-22). Each lane now adds ``v q + w p``, real skew weights on quadrature and slope estimates that the top forms from the other sub-ADCs' raw samples, which turn the wanted line and the image in opposite directions. A fixed-point study had shown that no rule on a lane's own samples can do better than ``cos d`` on both lines (runs/algorithm-study.rst).
     - tests/algorithm cases ``skew137l1``, ``skew137l2``, ``skew68l1`` and ``skew68l2`` (skew of 12.861 ps on lane 1 or 2, tones a few MHz off 137.5 and 68.75 MHz): the skewed lane's residual phase converges to 1.2e-5 to 6.0e-5 rad from 0.1 rad, and only ``skew68l1`` meets the spur floor. The earlier cases ``skew137`` and ``skew68`` run with their own reference and fail, their pattern-2 checks listed as misses. Open, listed in signoff/pending.
   * - DR-16
     - Profile 5 active. The host writes a new increment and zone to entry 5 and switches to profile 5. The plan's top reloads the zone from the table while its lanes only restart the NCO phase, so the zone and the increment disagree. After a reset with the profile index at 0, the first switch to profile 0 would never load its increment.
     - medium
     - Every switch loads the increment, zone and step and restarts the NCO phase. A switch to the active profile skips only the coefficient prefetch and write-back. No profile is active after reset.
     - Bench runs ``test=switches`` (a switch to the active profile after changing its table entry) and ``test=gaps`` (the first switch after reset selects profile 0).
   * - DR-17
     - Found by the long model runs, not by reading. With a single tone near the zone centre, sign-error updates reach each lane only through the other lanes' weights. At 137.5 MHz the reference of lanes 1 and 3 comes almost wholly from each other, so nothing ties their common gain to lane 0. One code of noise, which exceeds the dead zone, walks both gains linearly (to 0.77 after a million groups). At 68.75 MHz an injected mismatch makes the lanes diverge.
     - high
     - The dead zone (``CONTROL.dead_zone``, reset 3) stops the drift of matched, noiseless lanes. The study of runs/algorithm-study.rst traced the walk to a mode of the gains that a symmetric reference cannot see. The revised adaptation bounds such walks with a leak toward unity gain (``CONTROL.leak``, 21) and makes patterns 1 and 2 visible along a chirp with a reference that interpolates the real signal on one side of the NCO.
     - tests/algorithm cases ``tone*`` on 68.75 and 137.5 MHz with the leak: the walk stays within 2^(L+1) LSB but for two cases by under 400 LSB. The earlier cases ``converge137``, ``converge68``, ``drift68`` and ``drift137noise`` run with their own reference and no leak, and fail; ``drift137`` passes. Open, listed in signoff/pending.
   * - DR-18
     - Matched lanes, a zone-centre profile (NCO at 137.5 MHz) and a chirp passing 34.4 MHz above the NCO. The interpolator's response at that profile is ``R(v) = 0.5 cos v + cos 2v - 0.5 cos 3v``, 0.978 on the wanted line and 0.436 on the image, so the error holds about 56% of the image. The error is the same on every free lane, well above the dead zone, and steps each free lane's gain down against the held lane in every cycle of the sweep.
     - critical
     - The adaptation study (runs/algorithm-study.rst, Revised adaptation) showed that symmetric weights solved over a band on both lines cannot serve at these profiles, since a reference accurate on both lines hides pattern 2 at the zone centre along the whole chirp. The reference now interpolates the real signal on taps 1, 2 and 5 with a form per weight that turns it into the lane's frame, solved over a band on one side of the NCO, with an update gate counted from the switch and a common gain adapted in the top from all four lanes' errors. The window grows by one group and the loop takes 10 of its 11 cycles. The specification states the bands (155 to 190 MHz at the zone centre, 90 to 120 MHz at 68.75 MHz) and a spur floor of -101.1 dBc, which the study's best figures (-84.8 and -94.0 dBc with matched lanes) do not reach.
     - tests/algorithm cases ``matched137`` and ``matched68`` (chirps with matched lanes): every coefficient stays within 2,629 and 932 LSB of its start, against the walk bound of 2^22 (pass). Cases ``lane*`` and ``all*`` with injected mismatch miss the spur floor (-79.9 to -91.4 dBc with one lane, -66.1 and -69.3 dBc with all lanes), open in signoff/pending (runs/algorithm-cases.rst).
   * - DR-19
     - Fifth zone with 12.9 ps of skew, which is 0.0944, 0.100 and 0.1056 rad at aliases of 68.75, 137.5 and 206.25 MHz. A quadrature estimate on taps 1 and 3 has 0.884 of its centre gain at both ends and no slope at the centre, so one skew weight leaves about 0.009 rad at the edges (-53 dBc).
     - high
     - A second real weight ``w`` on the slope estimate ``p[n] = x[n-2] - x[n+2]``, whose response is zero at the zone centre. ``v`` and ``w`` share the fourth state word, so ``CONJ_TAPS`` accepts 1 and 2.
     - tests/algorithm cases ``lane*`` and ``all*``, judged at the band's inner edge, centre and outer edge: residual phase 1.1e-4 to 5.2e-4 rad against the bound of 3.52e-5 that the spur floor gives, open in signoff/pending (runs/algorithm-cases.rst).
   * - DR-20
     - A tone at 137.5 MHz and lane 2 skewed by 0.1 rad. Each sub-ADC samples the tone at one phase, so only ``Re(g) x + v q`` is seen and the split between gain and skew weight is free. At tone phase 0 the estimate ``q`` of lane 2 is zero, ``v`` stays at 0 and the gain settles at 1.005, which is spur-free for the tone but leaves the skew for the chirp that follows. The same holds at 0, 68.75, 206.25 and 275 MHz.
     - high
     - The specification lists the patterns and splits that each degenerate tone leaves unseen. A leak toward unity gain and zero taps and weights (``CONTROL.leak``, 21) holds every coefficient there, ``v`` and ``w`` included, within ``2^(L+1)`` LSB of its target and puts no bias on corrections smaller than ``2^L``. Skew convergence is judged on tones a few MHz away from these frequencies, and tones on them are judged on spurs and the walk bound only.
     - tests/algorithm cases ``skew137l1``, ``skew137l2``, ``skew68l1`` and ``skew68l2`` (tones a few MHz off, residual phase 1.2e-5 to 6.0e-5 rad, only ``skew68l1`` within the floor) and ``tone*`` at 68.75 and 137.5 MHz at phases 0 and 0.3 (spurs -80.6 to -96.1 dBc, walks within 2^(L+1) but for two by under 400 LSB), open in signoff/pending (runs/algorithm-cases.rst).
   * - DR-21
     - The quadrature estimate formed between the capture register and the lanes' pins. The crossing leaves about 3.6 ns for logic after its 1.3 mm route, the ``cor_`` crossing's 9-bit carry already takes 3.3 ns as placed, and the smallest estimate needs three adder levels and a 17-bit carry. Formed in the lane instead, it would be registered at edge 3 and two delays of the own sample would put ``out_`` at edge 13.
     - high
     - ``q`` and ``p`` are registered in the top at edge 2 and cross to the lane's ``qdr_`` register at edge 3 as plain wire. The products ``v qz`` and ``w pz`` join the corrector's sum one stage after ``g z``, so ``cor_`` stays at edge 9 and ``out_`` at edge 12.
     - The locked goal ``bench_latency_cycles`` of exactly 12 (12 on every bench run at 2a54f79) and the bench's bit-exact runs. The placed timing of the ``qdr_`` crossing waits for the layout of the revised RTL.
   * - DR-22
     - A tone at 137.5 MHz, ``v`` near 0.1 and a sample gap at group ``p+1``. The update of sample ``4p-1`` is enabled by the window ``m-3`` to ``m+3``, yet its reference reaches the gap's zeros through ``q`` of its neighbours and moves by about 75 LSB against a converged error of a few LSB, so the gap sets the error's sign.
     - medium
     - With ``y`` carrying ``v q`` and ``w p``, the update enable checks validity, epoch and code limits over the raw samples ``m-6`` to ``m+6``.
     - Bench run ``test=skewgaps``: injected skew with sample gaps and clipped codes that a window reaches only through ``q`` or ``p``, with no coefficient or common-gain update from such a window, bit-exact against the model (pass at 2a54f79).
