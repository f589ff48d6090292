Adaptation study for DR-15 and DR-17
====================================

The long model runs of tests/algorithm fail in six of seven cases. A fixed-point model of the
lane and the top's error loop, tests/algorithm/study/timc_study.cpp, was written to find why and
to try changes of the algorithm quickly. Without options it is bit-exact with the bench's model
(tb/timc_model.sv) on the noiseless cases, and agrees statistically on the noisy ones:

::

   drift68      coefficients 4193443 820 820 861 ... in both models
   skew137      lane 1 coefficients 3916722 590 277582 -590 in both models
   drift137noise  974,286 LSB (study) against 966,816 LSB (bench)

Ten cases run in about 3 s: ``tests/algorithm/study/run_cases.sh LABEL [options]``, which builds
into build/algorithm/study/.

Causes
------

Two faults of the plan's structure cause the failures, and no setting of the present
adaptation removes either.

At a zone centre the NCO phase of lane ``k`` is the same for all its samples, so the lane's
mixed sample is its real sample times a fixed phase, and its conjugate is a fixed multiple of
the sample. The conjugate tap then collapses into the gain, and a lane can apply only one
complex factor to real data. Correcting a skew ``d`` needs ``exp(-jd)`` on the wanted line and
``exp(+jd)`` on its image, so the best a lane can reach on its own samples is ``cos d`` on both,
which leaves an error of ``sin d`` on each line (DR-15). The model's conserved sum of the gain and
the conjugate tap stays at exactly 2^22 in every run.

The reference's weights are real and symmetric, so it passes a distortion shared by all lanes at
unity. The mean-update Jacobian (tests/algorithm/study/meanfield.py) has eigenvalues 0, 0, 0.5,
0.5, 1 and 1 at 137.5 MHz, whose null mode is lanes 1 and 3 moving together, and 0.0008 (twice),
0.5, 0.5, 1 and 1 at 68.75 MHz. Noise pushes each lane's gain down and the sign-error updates
walk along that mode (DR-17 and the divergence at 68.75 MHz).

Candidates
----------

.. list-table:: Worst lane after adaptation (option label of run_cases.sh)
   :header-rows: 1

   * - candidate
     - change
     - result
   * - K0 (none)
     - the present design
     - skew137 -23.5 dBc, skew68 diverges, converge68 0 dBc
   * - K1 (``step=12``, ``dz=15``)
     - step and dead zone only
     - nothing passes, the walk is only slower
   * - K2 (``regressor=1``)
     - wanted-band regressor formed at the top
     - skew137 line phase 0.083 and image phase 0.118 rad, trades one error for the other
   * - K3 (``leak=12``)
     - leakage of the gain towards 1 in the lane
     - holds the walk partly, skew phase stays 0.100 rad
   * - K4 (``reference=1``)
     - reference passing the wanted band only
     - brings DR-1 back, every lane diverges
   * - K6 (``hold=9``)
     - a second lane held as reference
     - pins the mode, skew137 ends at the ``cos d`` optimum (0.995, 0.100 rad)
   * - K7 (``correct=2 hold=9``, ``hold=13`` at 68.75 MHz)
     - a cross-lane quadrature term adapted per lane, and held lanes 0 and 3 (0, 2 and 3)
     - skew137 -88 dBc, skew68 -68 dBc, converge137 -41.3 dBc, converge68 -37.7 dBc, drift cases 1,298 to 3,772 LSB against 500

The cross-lane term of K7 adds ``v_k`` times a quadrature estimate
``Q = j rnd(sum q_d (y[m-d] + y[m+d]), 14)`` from the other lanes' samples, with ``v_k`` adapted by
the same error signs. As simulated it sits at the top and lengthens the output path beyond 12
cycles. The same correction can be made in the lane on its input samples, with three more real
weights per zone, the other three sub-ADC words as lane inputs (36 pins) and one more lane stage
absorbed by removing the top's alignment register, which keeps the output at 12 cycles and the
loop at 8 of its 11 cycles. That form was not simulated.

What is left
------------

No candidate meets the drift bound of 500 LSB with noise, and no validated way was found to
observe the common mode rather than hold a lane. The study covers one conjugate tap, and has no
profile switches, gaps or clipping. The K7 change touches the lane's ports, its update and the
top's alignment, so it is a design change for review, not a fix made here.

Revised adaptation
==================

The revised structure adds a quadrature estimate ``q`` and a slope estimate ``p`` formed in the
top from the raw samples, mixes them in the lane with the sample's own NCO pair, and corrects
each lane with two real skew weights ``v`` and ``w`` beside the gain and the conjugate tap. This
study settles what the structure left open (the reference's accuracy, the walk mechanism and the
quadrature taps) on a bit-exact model of the change, and states the band over which the
adaptation then holds.

Model
-----

``tests/algorithm/study/timc_revised.cpp`` models four lanes and the top's error loop group by
group. It forms ``d1``, ``d3``, ``q`` and ``p`` from the raw samples (0 in an invalid group),
mixes ``qz`` and ``pz`` with the lane's ``(c, s)``, adds ``v qz + w pz`` to the corrector's sum
and updates ``v`` and ``w`` with ``U_v = a qz_i + b qz_q`` and ``U_w = a pz_i + b pz_q``. The
corrector of group ``p`` uses the updates of groups up to ``p - 14`` of its own epoch, and the
update enable checks the raw samples ``m - 6`` to ``m + 6`` together with the ``y`` window. Each
chirp is an epoch of the same profile, so the NCO restarts, no window spans the switch and
updates still in flight are discarded as the interface specification requires.

The structure before the change stays reachable (``design=0``), and ``legacy=CASE`` runs the
earlier study's schedule with its stimulus. All eight earlier cases give coefficients identical
to ``timc_study.cpp``:

::

   legacy converge137 same      legacy drift137 same
   legacy converge68 same       legacy drift68 same
   legacy skew137 same          legacy drift137noise same
   legacy skew68 same           legacy drift68noise same

Every figure below comes from ``tests/algorithm/study/run_revised.sh``, which builds into
build/algorithm/study/, runs the named cases four at a time (about 100 s for all of them) and
leaves one log per case in build/algorithm/study/logs/. The per-lane tables come from ``python3
tests/algorithm/study/summarize.py build/algorithm/study/logs CASE...``, the observability
figures from ``python3 tests/algorithm/study/observe.py`` and the quadrature figures from
``python3 tests/algorithm/study/hilbert.py``.

The input is a real signal of 1000 LSB amplitude (-6.2 dBFS), rounded to 12 bits after a
Gaussian noise of 0.3 LSB rms is added. Each sub-ADC has its own gain and its own skew in
picoseconds. The skew turns the line by ``2 pi f_RF d`` with ``f_RF = 1100 MHz + f`` for an
alias ``f`` in the fifth zone, so 12.861 ps is 0.100 rad at 137.5 MHz and 0.0944 and 0.1056 rad
at 68.75 and 206.25 MHz. The chirps are linear and follow each other without gaps:

.. list-table:: Stimulus per profile
   :header-rows: 1

   * - profile
     - chirp (alias)
     - slope
     - update gate from the switch
     - judged band
   * - NCO 137.5 MHz (zone centre)
     - 140 to 210 MHz in 20 us
     - 3.5 MHz/us
     - groups 592 to 1951 of 2750
     - 155 to 190 MHz
   * - NCO 68.75 MHz
     - 70 to 140 MHz in 20 us
     - 3.5 MHz/us
     - groups 800 to 1951 of 2750
     - 90 to 120 MHz

Each lane's output is fitted, in bins of 5 MHz of the chirp, by least squares to the ideal
wanted line and the ideal mixing image. The residual gain and phase of a lane are those of its
two factors relative to the held lane 0, whose own mismatch the others follow. The spur is the
largest of the six mismatch images of the two lines (patterns 1 to 3) relative to the wanted
line. Stationary tones are taken coherently over 2^20 groups and their spurs read from the
output spectrum, leaving out the images that fall on a line. With adaptation off the fit returns
the injected mismatch within 1e-5 in gain and phase, and the spur of the case ``all137a`` stands
at -23.2 dBc (case ``openloop137``). Adaptation runs 4 M groups (29 ms) before each measurement
window of 1 M groups.

Spur floor
----------

A mismatch spur of a stationary tone appears as one line in the range FFT, so it is harmless
while it stays below the converter's quantization noise in one bin. For an ideal 12-bit
converter and a full-scale sine the noise of the Nyquist band lies 74.0 dB below the carrier,
and an ``N``-point FFT spreads it over ``N / 2`` bins. The floor is therefore ``-(74.0 + 10
log10(N / 2))`` dBc, which is -101.1 dBc for a 1024-point range FFT. Mismatch spurs scale with
the signal, so the full-scale tone is the worst case and the floor applies in dBc at every
amplitude. Every case is judged against -101.1 dBc. For comparison, a spur equal to the whole
quantization noise of the band stands at -74.0 dBc.

The present zone weights
------------------------

With matched lanes and the zone weights of the specification (unit at DC and at the image), the
chirp drives the free lanes away at both profiles. At 137.5 MHz lanes 1 and 3 end with ``g_i``
and ``c_0i`` both near 2^21, and since their conjugate tap acts as ``-z`` their output falls to
zero (case ``present_matched137``, spur 0.0 dBc). At 68.75 MHz every free coefficient runs to
its limits (``present_matched68``, +5.4 dBc). This is the failure of the design review's DR-18.

Accuracy against visibility
---------------------------

With real weights on pair sums the reference response is even in frequency. At a zone-centre
profile the pattern-2 images of the wanted line and of the image fall on the mirror frequencies
of the two lines, so a reference that is accurate on both lines passes them unchanged. Pattern 2
is then invisible over the whole chirp, not only at the centre. At 68.75 MHz the same holds for
pattern 1. The present weights see these patterns only through their own error on the image,
which is the same error that drives the free lanes, so weights solved for unit response over a
band on both lines cannot fix DR-18 at these profiles. Solved over 155 to 190 MHz they leave
0.44 of error on the lines and the chirp still drives the lanes (``symmetric_matched137``, -13.5
dBc).

The input is real, so the reference can instead interpolate the real signal and turn the result
into the lane's frame. With real weights ``w_d`` the reference is ``sum w_d (exp(-j w0 d) y[m-d]
+ exp(j w0 d) y[m+d])``, and its response is ``2 sum w_d cos(d w)`` on both lines at once, where
``w`` is the input frequency. It is solved for unit response over a band on one side of the NCO.
The mirror band then sees a different response, which makes patterns 1 and 2 visible. For NCO
frequencies that are multiples of 68.75 MHz the rotations are 0, 1, j or ``(1 + j) / sqrt 2`` up
to sign, so each weight keeps one multiplier and only the pair it multiplies changes.

The design review found the own-error update stable for the present weights. With the real-input
weights on taps 1, 2 and 3 it is not: the mean update of each lane on its own error has an
eigenvalue with a negative real part through the coupling of ``g`` and ``v`` across the
reference, and ``v`` and ``w`` diverge. Moving the third tap from 3 to 5 makes it stable and
more accurate:

.. list-table:: Real-input reference (``observe.py``), chirp over the band
   :header-rows: 1

   * - profile, band
     - taps
     - reference error
     - own-error update, smallest real part
     - summed-error curvature, smallest over largest
   * - 137.5 MHz, 155 to 190 MHz
     - 1, 2, 3
     - 2.5e-3
     - -4.4e-2 (unstable)
     - 1.8e-4
   * - 137.5 MHz, 155 to 190 MHz
     - 1, 2, 5
     - 1.3e-3
     - +9.6e-4
     - 2.0e-4
   * - 137.5 MHz, 155 to 190 MHz
     - 1, 2, 3, 5
     - 4.6e-4
     - +9.6e-4
     - 2.0e-4
   * - 68.75 MHz, 90 to 120 MHz
     - 1, 2, 3
     - 1.7e-3
     - -5.9e-2 (unstable)
     - 1.2e-4
   * - 68.75 MHz, 90 to 120 MHz
     - 1, 2, 5
     - 4.1e-4
     - +8.4e-4
     - 1.6e-4

The curvature figure shows the weakest mode that the held lane leaves, the skew common to the
free lanes against lane 0. It is four orders weaker than the strongest, and its sign-error
jitter sets most of the residuals below. More taps raise the accuracy but not this figure (taps
1, 2, 3, 5, 6, 7 give 4.5e-6 and 4.3e-5).

Reference fix
-------------

The chosen fix combines the plan's candidates: weights solved over a band on one side of the
NCO, in the real-input form with taps 1, 2 and 5, which lengthens the window by one cycle, an
update gate counted from the switch that is open only while the chirp is inside that band, and a
common gain on the reference adapted from all four lanes' errors. The common gain takes up the
part of the reference's error that changes along the chirp, and the gate keeps the parts of the
chirp where the reference is not accurate out of the updates. Each part matters, as the cases
with one lane skewed by 12.861 ps show:

.. list-table:: Candidates at the zone-centre profile, lane 1 skewed by 0.1 rad
   :header-rows: 1

   * - case
     - reference
     - gate
     - common gain
     - worst spur in 155 to 190 MHz
   * - ``present_skew137``
     - present weights
     - no
     - no
     - 0.0 dBc (lanes 1 and 3 collapse)
   * - ``symmetric_gated137``
     - symmetric, solved over the band
     - yes
     - no
     - -10.9 dBc
   * - ``real123_137``
     - real-input, taps 1, 2, 3
     - yes
     - yes
     - +22.2 dBc (diverges)
   * - ``real123_adjoint137``
     - same, lane error filtered by the reference's adjoint
     - yes
     - yes
     - -56.0 dBc
   * - ``real125_plain137``
     - real-input, taps 1, 2, 5
     - no
     - no
     - -51.1 dBc
   * - ``real125_gate137``
     - real-input, taps 1, 2, 5
     - yes
     - no
     - -70.9 dBc
   * - ``real125_gain137``
     - real-input, taps 1, 2, 5
     - no
     - yes
     - -66.6 dBc
   * - ``real125_137`` (chosen)
     - real-input, taps 1, 2, 5
     - yes
     - yes, folded into the weights
     - -82.3 dBc
   * - ``real125_post137``
     - real-input, taps 1, 2, 5
     - yes
     - yes, applied to ``r``
     - -82.2 dBc
   * - ``real1235_137``
     - real-input, taps 1, 2, 3, 5
     - yes
     - yes
     - -82.7 dBc
   * - ``real123567_137``
     - real-input, taps 1, 2, 3, 5, 6, 7
     - yes
     - yes
     - -79.1 dBc

At 68.75 MHz the chosen form gives -80.6 dBc (``real125_68``) against -80.6 dBc with a fourth
weight (``real1235_68``) and +8.8 dBc with taps 1, 2, 3 (``real123_68``). A fourth weight
therefore buys nothing, and the chosen form keeps the three weights per zone. The lane error
filtered by the reference's adjoint (the true gradient of the summed error) stabilizes taps 1, 2
and 3, but the sign of the filtered error is noisy, and with six taps it diverged
(``real123567_adjoint137``, -22.1 dBc), so it was not taken.

The adaptation holds over 155 to 190 MHz at the zone-centre profile (17.5 to 52.5 MHz above the
NCO) and over 90 to 120 MHz at the 68.75 MHz profile (21.25 to 51.25 MHz above the NCO). Widened
to 150 to 195 and 85 to 125 MHz the worst spur rises to -75.0 and -74.8 dBc (``wide137``,
``wide68``). A chirp on the other side of the NCO needs a profile with the mirrored band. Near
the NCO the mirror bands meet the band and the weak modes grow, which is why the band starts
17.5 and 21.25 MHz away. Outside the band the corrected output stays below -73.9 dBc from 145 to
195 MHz (``lane2_137``) and below -75.9 dBc from 75 to 125 MHz (``lane2_68``), and rises to -58
dBc at the ends of the chirp as the quadrature's gain error grows.

The cost is estimated, since nothing was synthesized. The interpolators keep their 24 multiplies
of 17 x 16 bits. Each pair now feeds its weight as a sum, as ``j`` times a difference, or as a
sum plus or minus ``j`` times a difference, so each of the 3 taps of each lane needs a
difference and a selection in front of its rows (about 2,000 cells). The window holds one more
group of ``y`` and of the raw samples (about 180 flops and the limit compares of 4 more samples
per lane). The common gain is folded into the three active weights by one 24 x 16 multiply
shared over the weights, with its accumulator and the sum of four lanes' terms (about 1,200
cells). The gate is a 13-bit count from the switch and two compares (about 200 cells). That is
about 3,700 cells against the 5,337 between the top's 33,663 and its bar of 39,000. Applying the
common gain to ``r`` instead would take eight more multiplies and does not fit. A fourth weight
would take eight more 17 x 16 multiplies (about a quarter of the present interpolators) and does
not fit either. In the lanes the leak costs a shifter and an adder per coefficient component
(about 1,500 cells per lane), and the longer loop one more group of ``z``, ``qz`` and ``pz`` in
the regressor delay.

The window now reaches ``y[m+5]``, which group ``p+2`` holds for lane 3, so the interpolation
starts one cycle later. The loop takes 10 of its 11 cycles and the updates of group ``n`` are
used from group ``n + 15``. The output latency of 12 cycles is unchanged.

The decisions for the specification follow from this. Each zone's three weights ``W_j`` act on
taps ``d_j`` = 1, 2 and 5 with a 2-bit form ``F_j``, with ``S = y[m-d] + y[m+d]`` and ``D =
y[m+d] - y[m-d]``:

.. list-table:: Weight forms
   :header-rows: 1

   * - ``F``
     - term
     - used for
   * - 0
     - ``W S``
     - even taps at 137.5 MHz, the present form
   * - 1
     - ``j W D``
     - odd taps at 137.5 MHz, tap 2 at 68.75 MHz
   * - 2
     - ``W (S + j D)``
     - taps 1 and 5 at 68.75 MHz
   * - 3
     - ``W (S - j D)``
     - tap 3 at 68.75 MHz, other rotations by odd multiples of 45 degrees

The host solves ``2 sum w_d cos(d w) = 1`` over the band for real ``w_d`` (least largest error)
and sets ``W`` and ``F`` from ``w_d exp(j w0 d)``. For the two profiles this gives, at 14
fractional bits, ``(W, F)`` = (-9699, 1), (7950, 0), (1245, 1) over 155 to 190 MHz at 137.5 MHz
and (6845, 2), (-7887, 1), (836, 2) over 90 to 120 MHz at 68.75 MHz. The common gain ``g_r`` (24
bits, 22 fractional, reset 2^22) scales the weights to ``sat16(rnd(g_r W_j, 22))``, and the
reference of group ``n`` uses ``g_r`` with the updates of groups up to ``n - 8``. Its update in
every group is ``U = sum (a_k y_ik + b_k y_qk)`` over the lanes, the held one included, whose
window is good, whose error is outside the dead zone and whose gate is open, and ``g_r =
sat24(g_r + sign(U) (|U| >> 8))``.

Quadrature taps and widths
--------------------------

An odd-tap quadrature has exactly 90 degrees at every frequency, so its only error is its gain,
which ``v`` cannot follow across the band. ``w`` supplies the slope of the skew's phase but no
curvature, so the maximally flat pair 9/16, 1/16 is not the best choice. A pair with a gain that
rises away from the centre (h3 / h1 near 0.2) balances the even part of the skew's phase better:

.. list-table:: Quadrature gain relative to 137.5 MHz (``hilbert.py``)
   :header-rows: 1

   * - taps
     - 68.75
     - 90
     - 120
     - 155
     - 172.5
     - 190
     - 206.25 MHz
   * - 9/16, 1/16
     - 0.884
     - 0.971
     - 0.999
     - 0.999
     - 0.991
     - 0.957
     - 0.884
   * - 15/32, 3/32
     - 1.061
     - 1.085
     - 1.019
     - 1.019
     - 1.061
     - 1.088
     - 1.061

.. list-table:: Phase left by ``v`` and ``w`` for 12.861 ps, and the chirp cases
   :header-rows: 1

   * - taps
     - 155 to 190 MHz
     - 90 to 120 MHz
     - 137.5 to 206.25 MHz
     - worst spur at 137.5 / 68.75 MHz
   * - 9/16, 1/16
     - 9.8e-4 rad
     - 4.3e-4 rad
     - 4.3e-3 rad
     - -69.9 / -77.2 dBc (``hilbert9_137``, ``hilbert9_68``)
   * - 17/32, 3/32
     - 4.5e-4 rad
     - 1.0e-4 rad
     - 2.7e-3 rad
     - -79.4 / -87.9 dBc (``hilbert17_137``, ``hilbert17_68``)
   * - 15/32, 3/32 (chosen)
     - 2.6e-4 rad
     - 2.6e-4 rad
     - 2.1e-3 rad
     - -82.3 / -80.6 dBc (``real125_137``, ``real125_68``)

The chosen pair gives the best worst case over both profiles: ``q = rnd(15 d1 + 3 d3, 3)``, with
a gain of 0.75 at 137.5 MHz, so ``v`` settles near ``phi / 0.75`` (0.137 for 0.1 rad, 0.30 for a
relative skew of 30 ps at the band's top). The widths hold. ``|15 d1 + 3 d3|`` is at most
73,710, so ``q`` stays within 9,214 of its 15 bits for any input. The largest gain is 0.8165 (at
83.6 and 191.4 MHz), so a full-scale sine gives ``|q|`` up to 6,689 and ``|qz|`` up to 26,754,
and only non-sinusoidal inputs near full scale can reach the saturation of ``qz``. ``|pz|`` is
at most 32,759 and never saturates. The rounding of ``q`` to 2 fractional bits is uniform within
1/8 LSB of the sample, 0.072 LSB rms, which ``v`` (at most 0.30) scales to 0.022 LSB rms, 22 dB
below the converter's own quantization noise.

Walk mechanism
--------------

At the degenerate tones the split between ``g`` and ``v`` (and between ``v`` and ``w``) carries
only noise. Without a leak the 137.5 MHz tone at phase 0.3 with lane 2 skewed walks ``g`` by 4.4
M LSB and ``v`` by 6.4 M LSB in 16 M groups, still growing (``leak0_tone137``), while its spurs
stay at -80.7 dBc. The leak of the proposed form moves every component at each enabled update by
``sign(c - t) (|c - t| >> L)``. It is exactly zero while a component is within 2^L LSB of its
target, so it puts no bias on a visible correction smaller than 2^L and pulls larger ones by one
LSB per update for each 2^L of distance. The needed corrections reach 0.30 for ``v`` (1.26 M
LSB) at the specification's skew range, so L must be at least 21:

.. list-table:: Leak shift L
   :header-rows: 1

   * - L
     - all lanes random (``*_all137``)
     - lane 1 skewed, chirp (``*_skew137``)
     - degenerate tone, largest excursion in 16 M groups (``*_tone137``, ``*_tone68``)
   * - off
     - -73.9 dBc
     - -82.3 dBc
     - g 4.4 M, v 6.4 M LSB (137.5 MHz); v 3.9 M, w 4.8 M LSB (68.75 MHz), growing
   * - 18
     - not run
     - -52.7 dBc
     - g and v 0.26 M LSB
   * - 18 on ``g`` and ``c`` only
     - -73.9 dBc
     - not run
     - g 0.26 M, v 3.3 M LSB
   * - 20
     - -51.1 dBc
     - not run
     - not run
   * - 21 (chosen)
     - -73.9 dBc
     - -82.3 dBc
     - g 2.1 M, v 4.2 M LSB (137.5 MHz); w 4.2 M LSB (68.75 MHz)

With L = 21 no visible correction in the cases is biased (the all-lanes case is identical to the
one without a leak), and every component stays within 4.2 M LSB (1.0) of its target at the
degenerate tones, against a walk that grows without bound otherwise. The excursion reaches
2^(L+1) rather than 2^L because the walk drifts by about one LSB per update there, which the
leak balances only where ``|c - t| >> L`` reaches 2. With the common gain applied to ``r``
instead of folded the same tone stays within 2^21 (``leak21_post_tone137``). Through the chirp
with matched lanes no coefficient moves more than 2,712 LSB from its start in 21 M groups
(``long137``, ``long68``), and the excursion does not grow with the run. An update gate alone
does not bound the walk, because a stationary tone meets the same gate in every chirp. A tighter
bound with a second shift for ``g`` and ``c`` (18) held ``g`` within 0.26 M LSB at no measured
bias, but ``v`` still walked to 3.3 M LSB.

Cases
-----

All cases run the chosen adaptation (``adapt`` in ``run_revised.sh``): taps 1, 2 and 5 in the
real-input form, the gate, the common gain with step 8 folded into the weights, the quadrature
15/32, 3/32, step 10, dead zone 3 and L = 21. Random mismatch is uniform within 2% in gain and
15 ps in skew, lane 0 included when it is drawn. Residuals are the largest over the judged bins
and over the line and the image, relative to lane 0.

.. list-table:: Chirps inside the band
   :header-rows: 1

   * - case
     - injected (gain, skew)
     - largest residual gain, phase
     - worst spur, at the inner and outer edge
     - margin to -101.1 dBc
   * - ``matched137``
     - none
     - 1.6e-4, 1.4e-4 rad
     - -84.8, -91.8 and -85.0 dBc
     - 16.3 dB short
   * - ``matched68``
     - none
     - 5.7e-5, 5.0e-5 rad
     - -94.0, -99.8 and -94.1 dBc
     - 7.1 dB short
   * - ``lane0_137``
     - lane 0: -1.08%, -3.46 ps
     - 1.7e-4, 2.1e-4 rad
     - -81.8, -89.1 and -81.8 dBc
     - 19.3 dB short
   * - ``lane1_137``
     - lane 1: -1.46%, -8.94 ps
     - 1.4e-4, 1.4e-4 rad
     - -83.0, -87.9 and -83.0 dBc
     - 18.1 dB short
   * - ``lane2_137``
     - lane 2: +0.24%, -10.48 ps
     - 1.8e-4, 1.9e-4 rad
     - -83.0, -86.9 and -84.7 dBc
     - 18.1 dB short
   * - ``lane3_137``
     - lane 3: -1.86%, +6.95 ps
     - 1.5e-4, 2.4e-4 rad
     - -82.5, -92.5 and -82.5 dBc
     - 18.6 dB short
   * - ``all137a``
     - -1.54%, +8.82; -1.81%, -14.90; +0.29%, +14.18; -1.06%, +2.95 ps
     - 1.5e-3, 5.0e-4 rad
     - -66.1, -66.1 and -74.2 dBc
     - 35.0 dB short
   * - ``all137b``
     - +0.66%, +14.22; -1.75%, -12.21; -0.37%, -3.86; -1.23%, +2.28 ps
     - 3.2e-4, 3.2e-4 rad
     - -73.9, -73.9 and -76.1 dBc
     - 27.2 dB short
   * - ``all137c``
     - as ``all137b`` with a third of the skews
     - 2.1e-4, 1.5e-4 rad
     - -81.2, -86.9 and -82.0 dBc
     - 19.9 dB short
   * - ``lane0_68``
     - lane 0: -1.08%, -3.46 ps
     - 7.4e-5, 7.2e-5 rad
     - -90.2, -95.8 and -90.2 dBc
     - 10.9 dB short
   * - ``lane1_68``
     - lane 1: -1.46%, -8.94 ps
     - 7.0e-5, 1.9e-4 rad
     - -83.8, -84.8 and -83.8 dBc
     - 17.3 dB short
   * - ``lane2_68``
     - lane 2: +0.24%, -10.48 ps
     - 1.0e-4, 2.6e-4 rad
     - -79.7, -79.7 and -85.5 dBc
     - 21.4 dB short
   * - ``lane3_68``
     - lane 3: -1.86%, +6.95 ps
     - 6.6e-5, 1.0e-4 rad
     - -85.6, -85.6 and -89.8 dBc
     - 15.5 dB short
   * - ``all68a``
     - as ``all137a``
     - 5.0e-4, 5.5e-4 rad
     - -69.5, -69.5 and -75.8 dBc
     - 31.6 dB short
   * - ``all68b``
     - as ``all137b``
     - 1.3e-3, 7.9e-4 rad
     - -65.6, -65.6 and -67.9 dBc
     - 35.5 dB short
   * - ``all68c``
     - as ``all137c``
     - 1.6e-4, 2.1e-4 rad
     - -79.0, -79.0 and -81.6 dBc
     - 22.1 dB short

The residual gain of each mismatched lane is at most 1.8e-4 (against up to 1.86% injected) and
its residual phase at most 2.6e-4 rad (against up to 0.085 rad), both in single-lane cases. When
every lane carries up to 15 ps, the residual grows to 1.5e-3 and the spur to -65.6 dBc. The
quadrature of each lane is formed from the other lanes' raw samples, which carry their own skew,
so each lane's correction carries its neighbours' skew to second order (``v`` times the
neighbours' phase, about 1e-2, spread over the band). With a third of the skews (``all137c``,
``all68c``) the spur falls to -79 to -81 dBc, as a second-order effect does.

.. list-table:: Stationary tones
   :header-rows: 1

   * - case
     - tone, injected
     - residual gain, phase of the skewed lane
     - worst spur
     - largest coefficient excursion (LSB)
   * - ``skew137l1``
     - 142.5 MHz, lane 1 12.861 ps
     - 1.8e-4, 4.8e-5 rad
     - -80.2 dBc
     - not judged
   * - ``skew137l2``
     - 140.5 MHz, lane 2 12.861 ps
     - 2.0e-6, 4.0e-6 rad
     - -83.9 dBc
     - not judged
   * - ``skew68l1``
     - 73.75 MHz, lane 1 12.861 ps
     - 3.0e-6, 1.5e-5 rad
     - -99.8 dBc
     - not judged
   * - ``skew68l2``
     - 71.75 MHz, lane 2 12.861 ps
     - 4.1e-5, 2.1e-5 rad
     - -92.9 dBc
     - not judged
   * - ``tone137p0``
     - 137.5 MHz at phase 0, matched
     - not separable
     - -96.1 dBc
     - 12,915
   * - ``tone137p3``
     - 137.5 MHz at phase 0.3, matched
     - not separable
     - -84.8 dBc
     - 1,005,884
   * - ``tone137p0s``
     - 137.5 MHz at phase 0, lane 2 12.861 ps
     - not separable
     - -95.4 dBc
     - 12,309
   * - ``tone137p3s``
     - 137.5 MHz at phase 0.3, lane 2 12.861 ps
     - not separable
     - -75.6 dBc
     - 2,018,636
   * - ``tone68p0``
     - 68.75 MHz at phase 0, matched
     - not separable
     - -85.0 dBc
     - 27,630
   * - ``tone68p3``
     - 68.75 MHz at phase 0.3, matched
     - not separable
     - -90.1 dBc
     - 660,534
   * - ``tone68p0s``
     - 68.75 MHz at phase 0, lane 2 12.861 ps
     - not separable
     - -91.6 dBc
     - 3,462,682
   * - ``tone68p3s``
     - 68.75 MHz at phase 0.3, lane 2 12.861 ps
     - not separable
     - -94.2 dBc
     - 1,102,444

The tones run with the gate open, since they have no chirp, and outside the band that the zone
weights are solved for, so the common gain alone corrects the reference there. The skew
converges a few MHz off the degenerate tones, with residual phases below 5e-5 rad. On the
degenerate tones the spurs stay between -75.6 and -96.1 dBc and the excursions within 3.5 M LSB,
inside the leak's bound.

Open points
-----------

No case meets the floor of -101.1 dBc except ``skew68l1``. The best candidate found is the one
above, with -84.8 and -94.0 dBc through chirps inside the band with matched lanes, -79.7 to
-90.2 dBc with one lane mismatched, -65.6 to -73.9 dBc with every lane mismatched up to 15 ps,
and -75.6 to -99.8 dBc on stationary tones. Its limits are the weak mode that the held lane
leaves (the jitter of the matched cases), the second-order effect of the neighbours' skew on the
quadrature, and the quadrature's gain across the band.

The common gain folded into 16-bit weights quantizes the reference's gain to about 1e-4. On a
stationary degenerate tone this leaves a common error above the noise, which drifts the walk by
about one LSB per update (``leak21_tone137``, -80.4 dBc and 4.2 M LSB, against -82.4 dBc and 1.9
M LSB with the gain applied to ``r`` in ``leak21_post_tone137``). The real-input form was solved
and simulated only at NCO frequencies of 68.75 and 137.5 MHz, where its rotations need no
multiplier. Profile switches to another profile, valid gaps, clipping and ``CONJ_TAPS = 2`` were
not run. The costs are estimates from the record of the top's synthesis, not from a synthesis of
the change.

Narrower reference arithmetic
-----------------------------

The top as built exceeds its bar of 39,000 cells. Most of its area lies in the 24 interpolator
multiplies (``W'_j``, 16-bit with 14 fractional bits, times the 18-bit form term ``T_j``), the
forms in front of them, the shared 24 x 16 multiply that folds ``g_r`` into the weights and the
sum ``U`` of the common gain's update. The options below narrow each of these in the study model,
and every other setting stays that of the chosen adaptation.

The model was first checked against the interface specification (section Reference, error and
update enable). Taps, forms and weights agree, and the ``FORMS`` line of every run reproduces the
zone weights (-9699, 1), (7950, 0), (1245, 1) and (6845, 2), (-7887, 1), (836, 2). So do ``r =
sat16(rnd(R, 14))``, the window of the raw samples ``m - 8`` to ``m + 8`` and the update of
``g_r``, with the held lane included, a zero error counted as positive and ``U = 0`` leaving
``g_r`` unchanged. Two points differ:

* The model refreshed all three folded weights in every group with the updates of ``g_r`` up to
  ``n - 8``. The specification refreshes only weight ``j`` in group ``p'`` with ``(p' - p0) mod 3
  = j``, so each weight is 8 to 10 groups old. ``foldrotate=1`` now models the specification.
  It raises no spur by more than 0.2 dB (row ``rotate`` below), and the tones lower by up to
  3.4 dB (``skew68l2``), which is within their spread over noise seeds, so the earlier figures
  stand.
* The model keeps the real and imaginary parts of ``w_d exp(j w0 d)`` and folds each of them,
  whereas the specification folds one ``W_j`` and selects its form. The two agree for forms 0, 1
  and 2, and ``forms=1`` gives logs identical to the default (``matched137``, ``all68a``). For
  form 3 they can differ by one LSB at a rounding tie, because ``rnd(-x)`` is not ``-rnd(x)``
  there. No studied profile uses form 3.

.. list-table:: Options of timc_revised.cpp (defaults keep the earlier results)
   :header-rows: 1

   * - option
     - arithmetic
     - multiply
   * - ``tround=t``
     - ``T'_j = rnd(T_j, t)``, ``r = sat16(rnd(sum W'_j T'_j, fb - t))`` with ``fb`` = 14 unless ``wbits`` is set
     - (18 - t) x 16 per tap
   * - ``teven=1``
     - as ``tround``, ties rounded to even
     - (18 - t) x 16 per tap
   * - ``wbits=fb``
     - ``W`` and ``W'`` with ``fb`` fractional bits (``fb + 2`` bits signed), ``r = sat16(rnd(R, fb))``
     - 18 x (fb + 2) per tap
   * - ``gtop=1``
     - ``G' = rnd(g_r, 8)`` (16 bits, 14 fractional), ``W'_j = sat(rnd(G' W_j, 14))``
     - fold 16 x (fb + 2)
   * - ``gupdate=1 gstep=0``
     - ``U = sum_k (a_k rnd(y_ik, 8) + b_k rnd(y_qk, 8))``, ``g_r = sat24(g_r + U)``
     - 9-bit terms in ``U``
   * - ``gupdate=2 gscale=s``
     - ``U = sum_k (a_k sgn(y_ik) + b_k sgn(y_qk))``, ``g_r = sat24(g_r + 2^s U)``
     - 2-bit terms in ``U``
   * - ``gupdate=3 gscale=s``
     - as ``gupdate=2`` with ``sgn(0) = +1`` (the sign bit alone)
     - 1-bit terms in ``U``
   * - ``gamma=0``
     - no common gain (``g_r`` fixed at 1)
     - none

Every configuration was run on the case set of the Cases section (matched lanes, one lane and
all lanes mismatched at both profiles, the four skew tones and the eight on-tone cases) at the
same lengths, with ``tests/algorithm/study/run_narrow.sh``. Without options the model gives
logs byte-identical to those of ``run_revised.sh`` for all 28 cases. The script calls
``run_revised.sh`` once per configuration with ``EXTRA`` set to the options and leaves its logs in
build/algorithm/study/logs/narrow/LABEL/, and ``python3 tests/algorithm/study/narrow_table.py
build/algorithm/study/logs/narrow LABEL... --cases`` prints the table below and each case's spur.
All narrowed configurations include ``foldrotate=1``. The spur columns give the worst case of
each group, and the chirp spurs are those of the judged bins. Residual gain and phase are the
largest over the chirp cases, and the excursion is the largest coefficient excursion over the
on-tone cases. The last column is the largest rise of any single case's spur against ``present``.

.. list-table:: Worst spur per case group and largest loss, noise seed 1
   :header-rows: 1

   * - label
     - options
     - matched
     - one lane
     - all lanes
     - skew tones
     - on tone
     - gain, phase
     - excursion (LSB)
     - largest loss
   * - ``present``
     - none
     - -84.8
     - -79.7
     - -65.6
     - -80.2
     - -75.6
     - 1.5e-3, 7.9e-4
     - 3,462,682
     - 0
   * - ``rotate``
     - ``foldrotate=1``
     - -84.7
     - -79.8
     - -65.7
     - -80.2
     - -75.7
     - 1.5e-3, 7.9e-4
     - 3,490,779
     - +0.2 (``skew137l2``)
   * - ``t1``
     - ``tround=1``
     - -84.9
     - -79.8
     - -65.7
     - -66.0
     - -75.8
     - 1.5e-3, 7.9e-4
     - 3,453,980
     - +17.9 (``skew137l2``)
   * - ``t2``
     - ``tround=2``
     - -84.9
     - -79.5
     - -65.6
     - -68.8
     - -84.6
     - 1.5e-3, 8.4e-4
     - 3,437,684
     - +15.1 (``skew137l2``)
   * - ``t2even``
     - ``tround=2 teven=1``
     - -85.3
     - -79.8
     - -65.7
     - -61.4
     - -86.9
     - 1.5e-3, 7.9e-4
     - 3,499,536
     - +22.5 (``skew137l2``)
   * - ``t3``
     - ``tround=3``
     - -82.6
     - -78.3
     - -65.5
     - -56.8
     - -77.9
     - 1.5e-3, 8.6e-4
     - 801,518
     - +28.0 (``skew68l1``)
   * - ``w13``
     - ``wbits=13``
     - -85.0
     - -79.7
     - -65.7
     - -88.3
     - -75.3
     - 1.6e-3, 7.9e-4
     - 3,304,254
     - +2.7 (``tone137p3``)
   * - ``w12``
     - ``wbits=12``
     - -85.7
     - -79.8
     - -65.7
     - -78.7
     - -75.2
     - 1.6e-3, 7.8e-4
     - 2,788,731
     - +9.1 (``skew68l2``)
   * - ``g``
     - ``gtop=1``
     - -84.7
     - -79.7
     - -65.7
     - -80.2
     - -75.7
     - 1.5e-3, 7.9e-4
     - 3,421,454
     - +0.1 (``tone137p3``)
   * - ``gu``
     - ``gtop=1 gupdate=1 gstep=0``
     - -84.8
     - -79.7
     - -65.7
     - -80.1
     - -75.7
     - 1.5e-3, 7.9e-4
     - 3,427,790
     - +0.8 (``skew137l2``)
   * - ``w13gu``
     - ``wbits=13`` and ``gu``
     - -85.2
     - -79.7
     - -65.6
     - -89.4
     - -75.3
     - 1.6e-3, 7.8e-4
     - 3,374,747
     - +2.7 (``tone137p3``)
   * - ``w12gu``
     - ``wbits=12`` and ``gu``
     - -85.8
     - -79.9
     - -65.7
     - -80.2
     - -75.2
     - 1.6e-3, 7.8e-4
     - 2,792,768
     - +8.8 (``skew68l2``)
   * - ``t2w12``
     - ``tround=2 wbits=12``
     - -86.6
     - -79.7
     - -65.7
     - -68.0
     - -84.8
     - 1.5e-3, 8.1e-4
     - 2,891,631
     - +15.9 (``skew137l2``)
   * - ``t2w12g``
     - ``t2w12`` and ``gtop=1``
     - -86.5
     - -79.8
     - -65.6
     - -68.1
     - -84.8
     - 1.5e-3, 8.4e-4
     - 2,896,603
     - +15.8 (``skew137l2``)
   * - ``t2w12gu``
     - ``t2w12g`` and ``gupdate=1 gstep=0``
     - -86.5
     - -79.1
     - -65.6
     - -68.1
     - -84.8
     - 1.6e-3, 8.4e-4
     - 2,897,761
     - +15.8 (``skew137l2``)
   * - ``t2w12gs``
     - ``t2w12g`` and ``gupdate=2 gscale=8``
     - -85.1
     - -74.2
     - -65.3
     - -45.9
     - -69.0
     - 1.7e-3, 7.8e-4
     - 7,714,773
     - +43.4 (``skew68l2``)
   * - ``nogain``
     - ``gamma=0``
     - -69.0
     - -68.0
     - -64.8
     - -5.6
     - -29.8
     - 1.6e-3, 8.0e-4
     - 1,429,180
     - +90.5 (``skew68l1``)

The tone cases depend on the noise, so they were repeated with seeds 2 and 3 for ``rotate``,
``t1``, ``t2``, ``w13``, ``w12``, ``g``, ``gu``, ``w13gu``, ``w12gu`` and ``t2w12gu`` (``SEEDS="2
3" tests/algorithm/study/run_narrow.sh LABEL...``, table with the three log folders given to
``narrow_table.py`` separated by commas). Taking the worst seed of each case and ``rotate`` as the
base, the largest losses are +0.6 dB for ``g`` and ``gu``, +2.4 dB for ``w13`` and ``w13gu``
(``tone137p3``, -82.0 against -84.4 dBc), +10.3 and +8.9 dB for ``w12`` and ``w12gu``
(``skew68l2``), and +16.3, +13.0 and +13.7 dB for ``t1``, ``t2`` and ``t2w12gu`` (``skew137l2``).

Rounding the form term costs 13 to 18 dB on the skew tones a few MHz off the degenerate
frequencies, at every ``t`` and with ties to even as well, and ``t = 2`` also costs 6.3 dB on
``lane0_68`` (-83.9 against -90.2 dBc). The likely cause is that near those tones every lane
sees the NCO at an almost fixed phase, so its samples sit on a lattice set by the input code, and
the rounding error of the terms is then a fixed function of the code rather than noise. A lane
can adapt to such an error, and ``skew137l2`` with ``t2`` ends with a residual gain of 7.2e-4.
The rounding error of 2 bits is small beside the noise of ``y``, but a spur of -85 dBc is a
line error of about 0.5 LSB of ``y``. Weights at 12 fractional bits cost 8.8 to 10.3 dB on
``skew68l2``. At 13 bits the worst of every group stays within 0.4 dB, and the largest loss of a
single case is 2.4 to 2.7 dB (``tone137p3``). The fold from the top 16 bits of ``g_r`` and the
update on samples rounded by 8 bits cost less than 1 dB anywhere.

The sign-sign update needs ``sgn(0) = 0``. At 137.5 MHz the quadrature part of ``y`` is exactly
0 on lanes 0 and 2, and with the sign bit alone a zero counts as positive and adds a term that
does not depend on the gain. ``g_r`` then runs to 1.22 and ``matched137`` to -11.8 dBc
(``LABEL=scan/bit8 EXTRA="foldrotate=1 gupdate=3 gscale=8" tests/algorithm/study/run_revised.sh
'^matched137$'``). With ``sgn(0) = 0`` the step was scanned on the same case (``LABEL=scan/sS
EXTRA="foldrotate=1 gupdate=2 gscale=S"``), which gave -72.6, -76.9, -79.8, -81.2, -81.8 and
-79.0 dBc for ``S`` = 4 to 9 against -84.7 dBc. At the best step and with the other narrowings
it still loses 22 dB on the skew tones beside the coarse update (``t2w12gs`` against
``t2w12gu``), so it was not taken. Without the common gain (``nogain``) the reference's error
outside the band stays uncorrected, the chirps with matched lanes lose 16 and 18 dB and the tones
up to 90 dB.

Only ``g`` and ``gu`` (besides ``rotate``) lose less than 1 dB in every case, and ``gu`` is the
recommended form. It keeps the interpolator multiplies at 18 x 16 and changes only the fold and
the update of ``g_r``:

* ``G' = rnd(g_r, 8)``, 16 bits with 14 fractional bits, and ``W'_j = sat16(rnd(G' W_j, 14))``,
  which makes the fold a 16 x 16 multiply;
* ``U = sum_k (a_k rnd(y_ik, 8) + b_k rnd(y_qk, 8))`` with 9-bit terms and ``g_r = sat24(g_r +
  U)``, that is ``s_g = 0`` in place of 8.

Weights at 13 fractional bits (``w13gu``, ``W`` and ``W'`` 15-bit, ``r = sat16(rnd(R, 13))``,
fold ``W'_j = sat15(rnd(G' W_j, 14))``) are the next step if that is not enough. They trim each
interpolator multiply to 18 x 15 at a cost of up to 2.7 dB on one degenerate tone. The
interpolator multiplies cannot be narrowed further on the form term or to 12 fractional bits
without losses of 9 to 18 dB. No configuration was synthesized, so the saving in cells is not
measured here.
