Long-run algorithm cases
========================

The cases of tests/algorithm drive the bit-exact reference model (tb/timc_model.sv), which the
bench shows equal to the RTL, with a real input and judge what a receiver sees: the residual gain
and phase of each lane and the mismatch spurs at the output. Every figure below comes from
``ALGORITHM_JOBS=4 tests/algorithm/run.sh``, which builds into build/algorithm/obj and leaves one
log per case in build/algorithm/CASE.log. One case runs alone with ``tests/algorithm/run.sh
CASE``. The bench prints each key figure as ``FIGURE CASE NAME VALUE``.

Stimulus and measurement
------------------------

The new cases program the chosen adaptation of the specification through configuration packets:
the zone weights and forms of the two studied profiles, the update gates 37/122 and 50/122, an
LMS step of 10, a dead zone of 3, ``leak`` 21 and ``gain_step`` 0. The common gain's update
sums the samples rounded by 8 bits, so ``gain_step`` 0 is the study's step of 8. The input is a
real signal of 1000 LSB amplitude with a Gaussian noise of 0.3 LSB rms, rounded to 12 bits. Each sub-ADC has its
own gain and its own skew ``d``, which turns the line by ``2 pi (1100 MHz + f) d`` for an alias
``f``. A chirp sweeps 140 to 210 MHz at the 137.5 MHz profile and 70 to 140 MHz at the 68.75 MHz
profile in 20 us (2,750 groups), and the chirps follow each other without gaps. The bench sends a
switch to the active profile for the first group of every chirp, so each chirp is an epoch of its
own with the NCO restarted, and each chirp starts at a random phase. The random mismatch values
are the adaptation study's own draws (uniform within 2% and 15 ps), typed into the bench so that
a case can be set beside the study model's case of the same name.

Each lane's output is fitted by least squares to the ideal wanted line and image, in 5 MHz bins
of the chirp. The residual of a lane is that of its two factors relative to lane 0, whose own
mismatch the others follow. The spur of a bin is the largest of the six mismatch images of the
two lines (patterns 1 to 3) relative to the wanted line. A stationary tone is fitted over the
whole window, and its spurs are read from a coherent spectrum of the output at the six mismatch
frequencies, leaving out those that fall on a line. The judged window holds 1 M groups for a
chirp and 2^20 groups for a tone. An earlier window of the same length shows how far the figures
have settled (the ``settling`` lines of a log).

.. list-table:: Run lengths (groups before the judged window)
   :header-rows: 1

   * - cases
     - earlier window
     - judged window
   * - ``matched*``, ``lane*``
     - after 2 M
     - after 4 M
   * - ``all137``, ``all68``, ``skew*``
     - after 4 M
     - after 12 M
   * - ``tone*``
     - after 4 M
     - after 15 M
   * - ``openloop137``
     - none
     - 800,000 groups after 20,000

Criteria
--------

.. list-table::
   :header-rows: 1

   * - criterion
     - bound
     - judged on
   * - mismatch spur
     - -101.1 dBc (the specification's floor)
     - chirps: the bins at the band's inner edge, centre and outer edge; tones: the coherent spectrum
   * - residual gain and residual phase of lanes 1 to 3
     - 3.52e-5 (rad for the phase)
     - the same bins; the tones of the ``skew*`` cases
   * - coefficient walk
     - 2^22 LSB
     - every component of ``g``, ``c``, ``v`` and ``w`` against its start, every 16 groups of the run
   * - open-loop fit
     - 1.75e-5
     - ``openloop137``, every bin of the band, against the injected mismatch

A lane that is off by a complex error ``delta`` (gain error plus ``j`` times phase error)
carries ``delta/4`` on each of the patterns 1 to 3, so its worst image stands at ``|delta|/4`` of
the line. The floor therefore needs ``|delta| <= 4 x 10^(-101.1/20) = 3.52e-5``, which is the
bound on the gain and on the phase of each lane. The walk bound is the leak's ``2^(L+1)`` for ``L = 21`` (LMS update in
the interface specification). The open-loop tolerance is half the residual bound, so the fit
resolves a residual at that bound. At 68.75 MHz the centre bin is 102.5 to 107.5 MHz.

Results
-------

.. list-table:: New cases (judged window)
   :header-rows: 1

   * - case
     - input
     - worst spur in the band (inner edge, centre, outer edge), dBc
     - largest residual gain, phase (rad)
     - largest excursion (LSB)
     - result
   * - ``matched137``
     - 137.5 MHz profile, matched
     - -84.9 (-90.5, -87.3, -84.9), not judged
     - 1.61e-04, 1.38e-04, not judged
     - 2,629
     - PASS
   * - ``matched68``
     - 68.75 MHz profile, matched
     - -93.9 (-99.3, -93.6, -93.9), not judged
     - 5.93e-05, 3.91e-05, not judged
     - 932
     - PASS
   * - ``openloop137``
     - 137.5 MHz, all lanes as all137, adaptation off
     - -23.0 (open loop)
     - 6.85e-06, 7.52e-06 against the injection
     - not judged
     - PASS
   * - ``lane0_137``
     - lane 0: -1.08%, -3.46 ps
     - -81.6 (-87.6, -87.0, -81.6)
     - 1.67e-04, 2.15e-04
     - 156,879
     - FAIL on spur and residual (16 of 22 checks)
   * - ``lane1_137``
     - lane 1: -1.46%, -8.94 ps
     - -83.4 (-87.1, -86.9, -83.4)
     - 1.43e-04, 1.33e-04
     - 400,936
     - FAIL on spur and residual (16 of 22 checks)
   * - ``lane2_137``
     - lane 2: +0.24%, -10.48 ps
     - -83.2 (-87.0, -85.3, -85.2)
     - 1.82e-04, 1.76e-04
     - 469,902
     - FAIL on spur and residual (15 of 22 checks)
   * - ``lane3_137``
     - lane 3: -1.86%, +6.95 ps
     - -82.4 (-91.4, -87.1, -82.4)
     - 1.51e-04, 2.36e-04
     - 314,017
     - FAIL on spur and residual (20 of 22 checks)
   * - ``all137``
     - -1.54%, +8.82; -1.81%, -14.91; +0.29%, +14.18; -1.06%, +2.95 ps
     - -66.1 (-66.1, -77.0, -74.0)
     - 1.55e-03, 5.15e-04
     - 1,073,768
     - FAIL on spur and residual (20 of 22 checks)
   * - ``lane0_68``
     - as lane0_137
     - -91.4 (-95.3, -92.5, -91.4)
     - 7.21e-05, 7.35e-05
     - 157,003
     - FAIL on spur and residual (14 of 22 checks)
   * - ``lane1_68``
     - as lane1_137
     - -83.6 (-84.4, -89.9, -83.6)
     - 7.00e-05, 1.96e-04
     - 407,776
     - FAIL on spur and residual (13 of 22 checks)
   * - ``lane2_68``
     - as lane2_137
     - -79.9 (-79.9, -88.5, -85.6)
     - 1.03e-04, 2.45e-04
     - 476,548
     - FAIL on spur and residual (15 of 22 checks)
   * - ``lane3_68``
     - as lane3_137
     - -85.4 (-85.4, -90.7, -89.3)
     - 6.90e-05, 1.05e-04
     - 316,912
     - FAIL on spur and residual (13 of 22 checks)
   * - ``all68``
     - as all137
     - -69.3 (-69.3, -80.2, -74.6)
     - 4.99e-04, 6.04e-04
     - 1,089,613
     - FAIL on spur and residual (18 of 22 checks)
   * - ``skew137l1``
     - 142.5 MHz, lane 1 12.861 ps
     - -80.5
     - 1.83e-04, 5.99e-05
     - 556,906
     - FAIL on spur and residual (5 of 8 checks)
   * - ``skew137l2``
     - 140.5 MHz, lane 2 12.861 ps
     - -82.5
     - 1.48e-04, 1.68e-05
     - 560,843
     - FAIL on spur and residual (3 of 8 checks)
   * - ``skew68l1``
     - 73.75 MHz, lane 1 12.861 ps
     - -101.3
     - 1.33e-05, 1.16e-05
     - 244,147
     - PASS
   * - ``skew68l2``
     - 71.75 MHz, lane 2 12.861 ps
     - -91.2
     - 4.12e-05, 3.84e-05
     - 243,850
     - FAIL on spur and residual (5 of 8 checks)
   * - ``tone137p0``
     - 137.5 MHz, phase 0, matched
     - -96.0
     - not separable, not judged
     - 12,810
     - FAIL on spur (1 of 2 checks)
   * - ``tone137p3``
     - 137.5 MHz, phase 0.3, matched
     - -82.7
     - not separable, not judged
     - 2,097,242
     - FAIL on spur (1 of 2 checks)
   * - ``tone137p0s``
     - 137.5 MHz, phase 0, lane 2 12.861 ps
     - -95.8
     - not separable, not judged
     - 12,276
     - FAIL on spur (1 of 2 checks)
   * - ``tone137p3s``
     - 137.5 MHz, phase 0.3, lane 2 12.861 ps
     - -80.6
     - not separable, not judged
     - 4,194,703
     - FAIL on spur and walk (2 of 2 checks)
   * - ``tone68p0``
     - 68.75 MHz, phase 0, matched
     - -85.4
     - not separable, not judged
     - 109,365
     - FAIL on spur (1 of 2 checks)
   * - ``tone68p3``
     - 68.75 MHz, phase 0.3, matched
     - -90.0
     - not separable, not judged
     - 671,412
     - FAIL on spur (1 of 2 checks)
   * - ``tone68p0s``
     - 68.75 MHz, phase 0, lane 2 12.861 ps
     - -92.5
     - not separable, not judged
     - 4,194,606
     - FAIL on spur and walk (2 of 2 checks)
   * - ``tone68p3s``
     - 68.75 MHz, phase 0.3, lane 2 12.861 ps
     - -96.1
     - not separable, not judged
     - 1,412,096
     - FAIL on spur (1 of 2 checks)

The matched chirps keep every coefficient within 2,629 and 932 LSB of its start, far inside the
walk bound, and the open-loop fit returns the injected mismatch within 7.5e-6, so the
measurement resolves the residual bound. Every other chirp case fails on the floor and on the
residual. With one lane mismatched the worst spur stands at -79.9 to -91.4 dBc and the residuals
at 6.9e-5 to 2.5e-4, two to seven times the bound. With every lane mismatched they reach 1.5e-3 and
-66.1 dBc, through the second-order effect of the neighbours' skew on the quadrature
(runs/algorithm-study.rst, Cases). These figures hold from 4 M to 12 M groups within 0.2 dB.

``skew68l1`` meets every criterion (-101.3 dBc, residuals 1.3e-5 and 1.2e-5). The other three skew
tones converge the skewed lane's phase to 6e-5 rad or better but leave a residual gain of 4.1e-5
to 1.8e-4 and spurs of -80.5 to -91.2 dBc. The stationary tones stay between -80.6 and -96.1 dBc,
short of the floor. Their walk runs along the unseen split until the leak balances it, which
happens where ``|c - t| >> L`` reaches 2, that is at 2^(L+1). In ``tone137p3s`` ``g`` of lanes 1 and
3 settles at 2^21 from 6 M groups on, and ``v`` then climbs to 4,194,703 LSB by 16 M groups. In
``tone68p0s`` ``w`` reaches 4,194,606 LSB by 11 M groups and stays there. Both exceed the bound of
4,194,304 LSB, by 399 and 302 LSB, which is the jitter of the walk about that balance, and fail. The other
six tones stay within 2,097,242 LSB. No case was changed to pass.

::

   FAIL adapted inner_edge mismatch spur -87.1 dBc (bound -101.1 dBc)
   FAIL adapted inner_edge lane 1 residual gain 1.39e-04 (bound 3.52e-05)
   FAIL adapted inner_edge lane 1 residual phase (rad) 7.16e-05 (bound 3.52e-05)
   FIGURE tone137p3s largest_excursion_lsb 4194703
   FAIL largest coefficient excursion (LSB) against 2^(L+1) for L = 21 4194703.000000 (bound 4194304.000000)

Earlier cases
-------------

The seven earlier cases keep their own setup and criteria: the DC and image weights that the host
solved for taps 1, 2 and 3, now applied with form 0 on taps 1, 2 and 5, no gate, ``gain_step`` 0
and ``leak`` 0, and a tone 0.27 MHz (550/2048 MHz) above the NCO frequency or on it. Only
``drift137`` passes.

.. list-table::
   :header-rows: 1

   * - case
     - criterion
     - result
     - listed as a miss
   * - ``converge137``
     - every lane within 0.002 of unity in gain and phase on both lines
     - FAIL (6 checks), lanes 1 and 3 at 1.0088 with 0.028 rad on the image, spur -47.1 dBc
     - 6 of 6, pattern 2
   * - ``converge68``
     - same
     - FAIL (12 checks), lanes 1 to 3 diverge (gains 0.24 to 1.73, phases up to 2.4 rad), spur +0.5 dBc
     - 9 of 12, patterns 1 and 3 (line), 1 and 2 (image)
   * - ``skew137``
     - same, lane 1 skewed by 0.1 rad
     - FAIL (8 checks), lanes 1 and 3 at 0.058 rad with a gain error of 0.0026, spur -30.8 dBc
     - 8 of 8, pattern 2
   * - ``skew68``
     - same
     - FAIL (12 checks), lanes 1 to 3 diverge as in ``converge68``, spur 0.0 dBc
     - 9 of 12, as ``converge68``
   * - ``drift137``
     - no coefficient more than 500 LSB from its start
     - PASS, no update outside the dead zone
     -
   * - ``drift68``
     - same
     - FAIL, 1,560 LSB
     - no, seen share 7.5e-4
   * - ``drift137noise``
     - same, noise of one code
     - FAIL, 253,818 LSB
     - no, seen share 5.1e-4

These weights are real and act on pair sums, so the reference's response is even in frequency
and close to unity at DC and at the image. Pattern ``j`` of a lane's mismatch puts the spur of a
line at the line's frequency plus ``j fs/4``, and the error carries that spur in proportion to
``1 - R(spur) / R(line)``, with ``R`` the reference's response. At the 137.5 MHz profile the
pattern-2 spur of each line falls 0.54 MHz from the other line's mirror, where this ratio is
within 1e-4 of 1 for the tone of these cases. At 68.75 MHz it is within 0.0094 for patterns 1 and
3 of the wanted line and 0.019 for patterns 1 and 2 of the image, against 2 to 4 for the patterns
that the reference does see. The bench (``explain_lines``) takes each failing residual apart into
its share in those patterns, with lane 0 held, and the rest, and prints a ``MISS`` line with both
shares when the rest is inside the bound of 0.002. At 137.5 MHz every failing check is such a
miss: lanes 1 and 3 keep the half of the injected mismatch that they share, which is pattern 2,
and the rest is at most 1e-4. At 68.75 MHz the lanes run away along the unseen patterns (up to
3.6 of the line), while the seen patterns stay near 6e-3. The linear split then leaves a rest
above 0.002 in 3 checks of each case, which stand as plain failures. A line of ``converge137``:

::

   MISS adapted lane 1 line gain error 0.008770: 0.008687 of it lies in pattern 2 (shown at
   0.0001), whose spur the reference passes almost as it passes the line, so the error shows that
   fraction of it; the seen part is 0.000083, inside the bound 0.002000

On a stationary tone at 68.75 or 137.5 MHz each sub-ADC samples the tone at one phase up to sign,
so a lane's samples are constant and only the sum ``g x + c x* + v q + w p`` is seen (the
per-lane split of the interface specification, Observability of the mismatch). The bench
(``explain_walk``) reads each lane's factor on the tone, ``y / z`` over 32 groups, and takes the
factors apart into patterns in the same way. A walk is listed as a miss when the share in the
seen patterns stays within the bound (500 LSB, 1.2e-4). In ``drift137noise`` lanes 1 and 3 stand
at 0.52 together, which is pattern 2 (0.98) and unseen, but the seen share is 5.1e-4, at the level
of the noise of a 32-group estimate and above the bound, so the case is not listed as a miss. In
``drift68`` the seen share (patterns 2 and 3, which the reference sees with a response ratio of
-3) is 7.5e-4. Both stand as plain failures. The leak, off in these cases, is what bounds such a
walk in the chosen settings (cases ``tone*``).

Comparison with the study model
-------------------------------

The study model (tests/algorithm/study/timc_revised.cpp) runs the same cases with the same
mismatch values and the same schedule (4 M groups before a window of 1 M or 2^20 groups). Its
configuration ``gu`` (``tests/algorithm/study/run_narrow.sh gu``, logs in
build/algorithm/study/logs/narrow/gu) has the present arithmetic of the common gain: the fold
from the top 16 bits of ``g_r``, the update on samples rounded by 8 bits, and one weight refreshed
per group. Its noise and chirp phases come from another generator, so the two models agree
statistically, not bit for bit. The figures of the bench below are those of its window after 4 M
groups (the judged window of ``matched*`` and ``lane*``, the earlier window of the others) and
its walk after 5 M groups.

.. list-table:: Bench against the study model (configuration gu), window after 4 M groups
   :header-rows: 1

   * - case
     - worst spur, bench / study (dBc)
     - largest residual gain, phase, bench / study
     - largest excursion after 5 M groups, bench / study (LSB)
   * - ``matched137``
     - -84.9 / -84.8
     - 1.6e-04, 1.4e-04 / 1.5e-04, 1.4e-04
     - 2,629 / 2,671
   * - ``matched68``
     - -93.9 / -94.0
     - 5.9e-05, 3.9e-05 / 5.6e-05, 5.0e-05
     - 932 / 1,030
   * - ``lane0_137``
     - -81.6 / -81.7
     - 1.7e-04, 2.1e-04 / 1.6e-04, 2.1e-04
     - 156,879 / 156,875
   * - ``lane1_137``
     - -83.4 / -83.0
     - 1.4e-04, 1.3e-04 / 1.4e-04, 1.4e-04
     - 400,936 / 400,891
   * - ``lane2_137``
     - -83.2 / -83.0
     - 1.8e-04, 1.8e-04 / 1.8e-04, 1.8e-04
     - 469,902 / 469,830
   * - ``lane3_137``
     - -82.4 / -82.5
     - 1.5e-04, 2.4e-04 / 1.5e-04, 2.4e-04
     - 314,017 / 313,997
   * - ``all137``
     - -66.1 / -66.1
     - 1.5e-03, 5.0e-04 / 1.5e-03, 5.0e-04
     - 1,073,518 / 1,073,463
   * - ``lane0_68``
     - -91.4 / -89.8
     - 7.2e-05, 7.3e-05 / 7.5e-05, 7.0e-05
     - 157,003 / 157,119
   * - ``lane1_68``
     - -83.6 / -83.8
     - 7.0e-05, 2.0e-04 / 6.9e-05, 1.9e-04
     - 407,776 / 407,708
   * - ``lane2_68``
     - -79.9 / -79.7
     - 1.0e-04, 2.4e-04 / 1.0e-04, 2.6e-04
     - 476,548 / 476,521
   * - ``lane3_68``
     - -85.4 / -85.6
     - 6.9e-05, 1.1e-04 / 6.6e-05, 1.0e-04
     - 316,912 / 316,711
   * - ``all68``
     - -69.5 / -69.4
     - 4.9e-04, 5.6e-04 / 5.0e-04, 5.6e-04
     - 1,089,087 / 1,089,079
   * - ``skew137l1``
     - -78.9 / -80.1
     - 2.1e-04, 8.9e-05 / 1.9e-04, 5.4e-05
     - 556,906 / 556,913
   * - ``skew137l2``
     - -83.5 / -83.1
     - 1.3e-04, 5.3e-06 / 1.4e-04, 1.6e-05
     - 560,843 / 560,847
   * - ``skew68l1``
     - -98.1 / -102.6
     - 1.7e-05, 2.4e-05 / 1.1e-05, 1.1e-05
     - 243,224 / 243,377
   * - ``skew68l2``
     - -92.3 / -93.1
     - 4.9e-05, 2.7e-05 / 3.9e-05, 2.9e-05
     - 243,850 / 244,152
   * - ``tone137p0``
     - -96.0 / -96.1
     - not separable
     - 12,810 / 12,870
   * - ``tone137p3``
     - -84.4 / -84.7
     - not separable
     - 1,016,336 / 1,012,108
   * - ``tone137p0s``
     - -95.7 / -95.6
     - not separable
     - 12,276 / 12,243
   * - ``tone137p3s``
     - -75.7 / -75.7
     - not separable
     - 1,988,480 / 2,004,412
   * - ``tone68p0``
     - -85.0 / -85.0
     - not separable
     - 19,275 / 26,055
   * - ``tone68p3``
     - -90.1 / -90.1
     - not separable
     - 655,186 / 663,082
   * - ``tone68p0s``
     - -92.0 / -92.0
     - not separable
     - 3,415,180 / 3,427,790
   * - ``tone68p3s``
     - -94.1 / -94.2
     - not separable
     - 1,104,530 / 1,101,058

The two models agree within 0.4 dB on the worst spur in 20 of the 24 cases, and within 1.6 dB in
all but ``skew68l1`` (-98.1 against -102.6 dBc), a figure near the floor. The residuals agree
within 10% in the chirp cases where they exceed 5e-5, and within a factor of three on the skew
tones, where they are small. The excursions agree within 1%, except the small ones of the matched
chirps (2% and 10%) and of ``tone68p0`` (26%). The study found the tone cases to move by a few dB
between noise seeds (runs/algorithm-study.rst, Narrower reference arithmetic), which is the likely
cause of the larger differences. It was not checked with other seeds here.

Short form
----------

``tests/algorithm/run.sh --short`` runs ``drift137``, ``openloop137``, ``matched137`` and
``matched68``, the cases whose criteria the present adaptation meets, and exits non-zero when
one of them fails. It took 278 s on four cores, of which 138 s are the build and 140 s the
longest case (``matched137``). Every other case with a spur or residual criterion fails on the floor
except ``skew68l1``, which passes by 0.2 dB and takes 385 s, so the short form holds only cases
without such a criterion. The full suite took 2,083 s on four
cores, build included, and its longest case 497 s (``tone137p3s``).

Not run
-------

Profile switches to another profile, valid gaps, clipping and ``CONJ_TAPS = 2`` were not run in
these cases, and the RTL itself was not run over these lengths (the bench's bit-exact runs cover
the model's equality with the RTL). The figures rest on the model alone.
