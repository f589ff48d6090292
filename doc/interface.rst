Sumac-TIMC interface specification
==================================

Sumac-TIMC corrects the interleaving mismatch of one receive channel. Four
sub-ADCs sample one real input in turn at 137.5 MS/s each. The capture PHY
``adc_phy`` retimes their 12-bit words to ``clk`` and presents four samples
every cycle. Each of four lane partitions ``timc_lane`` mixes its sub-ADC's
samples to complex baseband, corrects them with a widely-linear filter and
adapts that filter by sign-error complex LMS against a reference that the top
``timc`` interpolates from the other three lanes. The top assembles the four
corrected samples into one output word per cycle. Configuration packets load
the tables and switch chirp profiles.

This document states what is seen at the ports and registers of ``timc`` and
``timc_lane``. Everything a testbench compares is defined here bit-exactly.

Conventions
-----------

All values are two's complement unless marked unsigned. Edges are rising
edges of ``clk``. A transfer on a valid/ready pair happens at an edge where
both are high before the edge. Global sample ``m = 4p + k`` is sample ``k``
(sub-ADC and lane ``k``) of group ``p``, the four words that the top's capture
register takes at edge ``p``.

Two operators are used throughout.

* ``rnd(v, s)`` is ``floor((v + 2^(s-1)) / 2^s)``, rounding half up. For
  ``s = 0`` it is ``v``.
* ``sat_n(v)`` clips ``v`` to ``[-2^(n-1), 2^(n-1) - 1]``. A value is
  *saturated* when ``sat_n`` changed it.

Block ports
-----------

Every signal pin is on the south edge. Outputs are registered at the pins.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - functional and scan clock, 137.5 MHz in normal operation
   * - ``rst_n``
     - in
     - 1
     - asynchronous assert, release synchronized inside the block
   * - ``adc_data``
     - in
     - 48
     - sub-ADC words, bits ``12k+11`` to ``12k`` for sub-ADC ``k``, straight to the PHY
   * - ``adc_clk``
     - in
     - 4
     - ADC phase clocks, straight to the PHY
   * - ``out_i0`` to ``out_i3``, ``out_q0`` to ``out_q3``
     - out
     - 16 each
     - corrected sample of lane ``k``, I and Q
   * - ``out_valid``
     - out
     - 1
     - the output group is valid
   * - ``cfg_data``, ``cfg_valid``, ``cfg_ready``
     - in, in, out
     - 32, 1, 1
     - configuration packets
   * - ``rbk_data``, ``rbk_valid``, ``rbk_ready``
     - out, out, in
     - 32, 1, 1
     - readback words
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable, test mode (both 0 in normal operation)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10 each
     - scan chains ``2k`` and ``2k+1`` in lane ``k``, chains 8 and 9 in the top

Supplies are ``VDD``, ``VSS`` and ``VDDPHY`` (PHY only).

The output pin order on the south edge from west to east is lane 3, lane 2,
lane 1, lane 0 and then ``out_valid``. Within a lane the bits go
``out_iK[0]``, ``out_qK[0]``, ``out_iK[1]``, ``out_qK[1]`` and so on to
``out_qK[15]``.

Sample path
-----------

Timing
~~~~~~

The PHY takes ``adc_data`` at an edge and presents it on ``sample_data`` with
``sample_valid`` after that edge. The top's capture register takes them at the
next edge, which is edge ``p`` of the group. The corrected group appears on
``out_*`` after edge ``p + 12``, so the latency from the capture register to
the block output is exactly 12 cycles. With no gaps the block delivers four
samples every cycle.

.. list-table:: Pipeline of group ``p``
   :header-rows: 1

   * - edge
     - level
     - sample path
     - error loop
   * - ``p``
     - top
     - capture register, drives ``smp_*`` of every lane
     -
   * - ``p+1``
     - lane, top
     - lane input register; the top captures group ``p+1``
     -
   * - ``p+2``
     - lane, top
     - own sample delayed; the top registers ``q`` and ``p`` of group ``p``, drives ``qdr_*``
     -
   * - ``p+3``
     - lane
     - ``qdr_*`` input register, mixer of the own sample
     -
   * - ``p+4``
     - lane
     - mixer of the own sample, mixer of ``q`` and ``p``
     -
   * - ``p+5`` to ``p+8``
     - lane
     - corrector, round, saturate (``v qz + w pz`` joins the sum at ``p+6``)
     -
   * - ``p+9``
     - lane
     - ``cor_*`` output register
     - corrected sample ``y``
   * - ``p+10``
     - top
     - receive register
     - ``y`` of group ``p`` received
   * - ``p+11``
     - top
     - zone conjugation
     - group ``p+1`` received
   * - ``p+12``
     - top
     - ``out_*`` register
     - group ``p+2`` received, the window complete
   * - ``p+13``
     - top
     -
     - interpolation, first stage
   * - ``p+14``
     - top
     -
     - interpolation, second stage
   * - ``p+15``
     - top
     -
     - error register
   * - ``p+16``
     - top
     -
     - error pipeline register, drives ``err_*``
   * - ``p+17``
     - lane
     -
     - error input register
   * - ``p+18``
     - lane
     -
     - update term
   * - ``p+19``
     - lane
     -
     - coefficient accumulate

The loop from ``cor_*`` to the accumulate takes 10 of its 11 cycles. The
update from the error of group ``n`` is first used by the corrector for group
``n + 15``. The lane's delays of the samples that feed the update are built
for exactly this loop, so any change to the top's part of the loop changes the
lane too.

Profiles and epochs
~~~~~~~~~~~~~~~~~~~

A profile is one entry of the profile table: an NCO increment ``F`` (32-bit
unsigned), a zone index (0 to 15) and an LMS step (0 to 31). After reset no
profile is active and the channel is stopped. A switch packet (see
`Configuration packets`_) selects a profile or stops the channel. A switch
whose header is accepted at edge ``h`` applies to group ``p0 = h + K`` with
``K = 24``: groups from ``p0`` on belong to the new *epoch*, in every lane, in
the interpolator and in the output stage.

Every switch to a profile loads its increment, zone, step and gates and restarts the
NCO phase. A switch to the profile that is already active keeps the active
coefficient bank as it stands, with no prefetch and no write-back. A switch to
another profile, or from the stopped state, loads that profile's stored
coefficients. A switch that leaves a profile (to another profile, or a stop)
stores the leaving profile's coefficients back into the lane's state SRAM.

The channel is *running* while a profile is active. Since the decoder takes no
word between a switch header and the end of that switch (see `Configuration
packets`_), a packet never sees a switch half done.

Sample validity
~~~~~~~~~~~~~~~

Group ``p`` is valid, ``V(p) = 1``, when ``sample_valid`` was high at the
capture edge ``p`` and a profile is active for group ``p``. The four samples of
a group share one valid. In an invalid group every lane uses ``x = 0``.

Lane arithmetic
~~~~~~~~~~~~~~~

For lane ``k`` and group ``p`` of an epoch that starts at group ``p0`` with
increment ``F``:

* Sample: ``x`` is ``adc`` word ``k`` of group ``p`` (12 bits), or 0 in an
  invalid group.
* NCO phase: ``phi = ((4 (p - p0) + k) * F) mod 2^32``. The phase advances in
  every cycle of the epoch, valid or not.
* Table look-up: ``q = phi[31:30]``, ``a = phi[29:22]``. Table word ``a`` holds
  ``C(a)`` in bits 31 to 16 and ``S(a)`` in bits 15 to 0 (16-bit each). The
  17-bit pair ``(c, s)`` is ``(C, S)`` for ``q = 0``, ``(-S, C)`` for
  ``q = 1``, ``(-C, -S)`` for ``q = 2`` and ``(S, -C)`` for ``q = 3``.
* Mixer: ``z_i = sat16(rnd(x * c, 11))`` and ``z_q = sat16(rnd(-(x * s), 11))``.
* Quadrature and slope estimates, formed in the top from the raw samples of
  the lanes' own ``x`` (global sample ``m = 4p + k``):

  ``q[m] = rnd(15 (x[m-1] - x[m+1]) + 3 (x[m-3] - x[m+3]), 3)`` (15-bit, 2
  fractional bits)

  ``p[m] = x[m-2] - x[m+2]`` (13-bit)

* Mixer of the estimates, with the same ``(c, s)`` as the sample:
  ``qz_i = sat16(rnd(q * c, 13))``, ``qz_q = sat16(rnd(-(q * s), 13))``,
  ``pz_i = sat16(rnd(p * c, 12))`` and ``pz_q = sat16(rnd(-(p * s), 12))``.
* Corrector, with the gain ``g`` and the conjugate taps ``c_t`` for ``t = 0`` to
  ``T - 1`` (``T`` is the parameter ``CONJ_TAPS``), the real skew weights ``v``
  and ``w``, all 24-bit with 22 fractional bits, and ``z_t`` the lane's ``z`` of
  group ``p - t``:

  ``A_i = g_i z_i - g_q z_q + sum_t (c_ti z_ti + c_tq z_tq) + v qz_i + w pz_i``

  ``A_q = g_i z_q + g_q z_i + sum_t (c_tq z_ti - c_ti z_tq) + v qz_q + w pz_q``

  ``y_i = sat16(rnd(A_i, 22))`` and ``y_q = sat16(rnd(A_q, 22))``.

``q`` is a Hilbert transform on taps 1 and 3 with the weights 15/32 and 3/32.
For a real tone at alias frequency ``f`` it has a phase of exactly -90 degrees
and the gain ``A(f) = (15 sin(theta) + 3 sin(3 theta)) / 16`` with
``theta = 2 pi f / 550 MHz``: 0.750 at 137.5 MHz, 0.795 at 68.75 and
206.25 MHz, and at most 0.8165 (at 83.6 and 191.4 MHz). The gain rises away
from the zone centre, which follows the even part of a skew's phase across the
band better than a maximally flat pair, since ``w`` supplies only the slope. ``p`` has the phase -90 degrees and the gain
``2 sin(2 theta)``, which is 0 at 137.5 MHz, 2 at 68.75 MHz and -2 at
206.25 MHz. With real
``v`` the term ``v q`` turns a tone's wanted line by ``-v A(f)`` and its image
by ``+v A(f)``, the opposite rotations that a skew needs, and ``w p`` adds the
part that grows across the zone.

The ``z`` history runs on across epoch changes and holds 0 for invalid groups
and for groups with no active profile. The estimates use the same ``x``, so a
raw sample of another epoch enters them as it is and one of an invalid group
as 0. The update enable excludes such windows. ``qz`` and ``pz`` are 0 in a
group with no active profile. In an invalid group ``y`` is not marked
valid, and its value reaches no port. Groups with no active profile give
``y = 0``.

Reference, error and update enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For sample ``m`` (lane ``k``, group ``p``) the top interpolates the real
signal from the corrected samples of the other lanes on the taps ``d_j`` = 1,
2 and 5 (``j`` = 0, 1, 2) and turns it into lane ``k``'s frame. With
``S_j = y[m-d_j] + y[m+d_j]`` and ``D_j = y[m+d_j] - y[m-d_j]`` (17-bit, per
component), the zone of sample ``m``'s epoch gives each tap a weight ``W_j``
(16-bit, 14 fractional bits) and a form ``F_j`` (2-bit), which selects the
term ``T_j``:

.. list-table::
   :header-rows: 1

   * - ``F_j``
     - ``T_j`` (I, Q)
     - as a complex term
   * - 0
     - ``(S_i, S_q)``
     - ``S``
   * - 1
     - ``(-D_q, D_i)``
     - ``j D``
   * - 2
     - ``(S_i - D_q, S_q + D_i)``
     - ``S + j D``
   * - 3
     - ``(S_i + D_q, S_q - D_i)``
     - ``S - j D``

``R = W'_0 T_0 + W'_1 T_1 + W'_2 T_2``, ``r = sat16(rnd(R, 14))`` and
``e = y[m] - r`` at 17 bits, per component. ``W'_j`` is ``W_j`` scaled by the
common gain ``g_r`` (see below).

The error is sent to the lane as its two sign bits, ``err_sign_i = e_i < 0``
and ``err_sign_q = e_q < 0``, with the update enable ``err_update``. Since
``y[m-5]`` to ``y[m+5]`` carry ``q`` and ``p``, the error of ``m`` depends on
the raw samples ``m - 8`` to ``m + 8``, and the window of ``m`` is those
samples. They lie in groups ``p - 2`` to ``p + 2`` for every lane. The window
is *good* when all of the following hold:

* every group ``p - 2`` to ``p + 2`` is valid and belongs to the epoch of
  ``m``;
* no raw sample ``m - 8`` to ``m + 8`` sits at a code limit (``-2048`` or
  ``2047``);
* neither component of ``y[m]`` is ``-32768`` or ``32767``;
* neither component of ``r`` and neither component of ``e`` is saturated
  (``e`` is saturated when it lies outside the 16-bit range).

The *update gate* of sample ``m`` in an epoch that starts at group ``p0`` is
open when the epoch's profile has ``gate_close = 0``, or when
``16 gate_open <= p - p0 < 16 gate_close``. The count ``p - p0`` runs over every
group of the epoch, valid or not, and a gate with ``gate_open >= gate_close``
and ``gate_close`` not 0 never opens. A switch to the active profile restarts
the count at its own ``p0``. ``err_update`` is 1 when the window
is good, the gate is open, ``CONTROL.adapt`` is 1, lane ``k`` is not the
reference lane ``CONTROL.ref_lane``, and ``|e_i|`` or ``|e_q|`` exceeds the
dead zone ``CONTROL.dead_zone``. The reference lane keeps its coefficients.
The gate keeps the updates to the part of a chirp over which the reference is
accurate, and the dead zone keeps matched, noiseless lanes still.

The common gain ``g_r`` (``REF_GAIN``, 24-bit with 22 fractional bits)
takes up the part of the reference's error that is common to all lanes. In
every group ``n`` the top forms
``U = sum_k (a_k rnd(y_ik, 8) + b_k rnd(y_qk, 8))`` over the lanes ``k``, the reference lane included, whose sample of group ``n`` has a
good window, an open gate and an error outside the dead zone, while
``CONTROL.adapt`` is 1, with ``a_k = -1`` if that sample's ``e_i`` is negative
and ``+1`` otherwise (``b_k`` likewise with ``e_q``). Then
``g_r = sat24(g_r + sign(U) (|U| >> s_g))`` with the step ``s_g`` of
``CONTROL``. An error of 0 counts as positive, the dead zone is judged on
the 17-bit ``e``, and ``U = 0`` or ``|U| >> s_g = 0`` leaves ``g_r`` as it is.
``g_r`` is kept through switches and stops, and no update of it is discarded.
The weights are scaled one at a time:
``W'_j = sat16(rnd(G W_j, 14))`` with ``G = sat16(rnd(g_r, 8))`` (14
fractional bits), and the reference of group ``p`` uses the ``W'_j`` formed
for the latest group ``p'`` of the same epoch with ``p' <= p`` and
``(p' - p0) mod 3 = j``, where ``g_r`` holds the updates of the groups
``n <= p' - 8``. For the first groups of an epoch, where
no such ``p'`` exists, the window is never good and ``r`` is not specified. A
configuration write of ``REF_GAIN`` wins over an update in the same cycle.

The zone weights are programmed by the host for a band on one side of the
NCO frequency ``w0``. It solves real weights ``w_d`` for
``2 (w_1 cos(w) + w_2 cos(2 w) + w_5 cos(5 w)) = 1`` over the band, with ``w``
the input's angle at 550 MS/s, for the least largest error, and sets ``W_j``
and ``F_j`` from ``w_d exp(j w0 d)`` rounded to 14 fractional bits. For NCO
frequencies that are multiples of 68.75 MHz each rotation is 1, ``j`` or
``(1 + j) / sqrt(2)`` up to sign, so one of the four forms fits it.

.. list-table:: Zone weights of the two studied profiles
   :header-rows: 1

   * - NCO
     - band
     - ``(W_0, F_0)``, ``(W_1, F_1)``, ``(W_2, F_2)``
     - gate (``gate_open``, ``gate_close``)
   * - 137.5 MHz
     - 155 to 190 MHz
     - (-9699, 1), (7950, 0), (1245, 1)
     - 37, 122 for a chirp from 140 to 210 MHz in 20 us
   * - 68.75 MHz
     - 90 to 120 MHz
     - (6845, 2), (-7887, 1), (836, 2)
     - 50, 122 for a chirp from 70 to 140 MHz in 20 us

The adaptation holds over these bands, 17.5 to 52.5 MHz above the NCO at the
zone centre and 21.25 to 51.25 MHz above it at 68.75 MHz. A chirp below the
NCO needs a profile with the mirrored band. Near the NCO the mirror band meets
the band, and a reference that is accurate on both lines cannot see pattern 2
at the zone centre (pattern 1 at 68.75 MHz, see `Observability of the
mismatch`_), which is why each band starts away from the NCO. Other NCO
frequencies were not studied.

Mismatch spurs are judged against a floor of -101.1 dBc: the quantization
noise of an ideal 12-bit converter with a full-scale tone, 74.0 dB below the
carrier over the band, in one bin of a 1024-point range FFT
(``74.0 + 10 log10(512)``). A spur below it is not seen as a target. The
adaptation does not reach this floor (runs/algorithm-study.rst).

LMS update
~~~~~~~~~~

When the error of lane ``k``'s group ``n`` arrives with ``err_update = 1``,
let ``a = -1`` if ``err_sign_i`` else ``+1``, ``b = -1`` if ``err_sign_q`` else
``+1``, ``z`` the lane's ``z`` of group ``n`` and ``z_t`` that of group
``n - t``. The update terms (17-bit) are, for the gain,
``U_i = a z_i + b z_q`` and ``U_q = b z_i - a z_q`` (``csgn(e) conj(z)``), and
for tap ``c_t``, ``U_i = a z_ti - b z_tq`` and ``U_q = a z_tq + b z_ti``
(``csgn(e) z_t``), and for the skew weights ``U_v = a qz_i + b qz_q`` and
``U_w = a pz_i + b pz_q`` (``Re(csgn(e) conj(qz))``, with ``qz`` and ``pz``
those of group ``n``). Each component is scaled by the profile's step ``s``:

``D = sign(U) * (|U| >> s)``

so that a term smaller than ``2^s`` gives no change in either direction. The
leak then draws each used component ``c`` (``g_i``, ``g_q``, ``c_t`` for
``t < T``, ``v`` and ``w``) toward its target ``t_c``, which is ``2^22`` for
``g_i`` and 0 for every other component:

``K = sign(c - t_c) * (|c - t_c| >> L)`` for ``L > 0``, and ``K = 0`` for
``L = 0``

with ``b`` the component's value before this group's update, ``c`` its value one
cycle earlier (before the update of group ``n - 1`` and any configuration write
of that cycle), and ``c - t_c`` formed at 25 bits. The leak is formed a cycle
ahead of the accumulate, which is why it reads the older value. Each component
becomes ``sat24(b - D - K)``, formed at full width with one saturation. ``L`` is the epoch's leak shift: the value of ``CONTROL.leak``
when the switch header is accepted, which the switch sequence passes to the
lanes (a ``CONTROL`` write accepted less than 8 cycles before the header may
or may not reach that switch). The leak acts only in an enabled update.
Updates of one group are applied together, groups in order.

The leak is zero while a component lies within ``2^L`` LSB of its target, so
it puts no bias on a correction smaller than that, and it pulls a larger one by
one LSB per update for each ``2^L`` LSB of distance. At ``L = 21`` every
correction of the specification's range (``v`` up to 0.30, 1.26 M LSB) stands
inside that band, and the walk along an unseen pattern or split is held within
``2^(L+1)`` LSB of the target (runs/algorithm-study.rst, Walk mechanism).

With ``G(E)`` the coefficients that epoch ``E`` starts with, the corrector of
group ``p`` in epoch ``E`` uses ``G(E)`` plus the updates of the groups ``n``
of the same epoch with ``n <= p - 15``, for every coefficient (``g``, ``c_t``,
``v`` and ``w`` alike). When epoch ``E`` ends at the next
switch (first group ``p1`` of the next epoch), its coefficients with the
updates of its groups ``n <= p1 - 15`` are the ones that are stored back (or
kept, when the next epoch has the same profile). Updates of epoch ``E`` that
would arrive later are discarded. A switch to the same profile therefore
continues from those coefficients.

Observability of the mismatch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference is blind: it sees a mismatch only through the spurs that it puts
away from the signal. Write the per-lane mismatch ``a_k`` (gain and skew, or a
coefficient's offset) as its patterns ``P_j = sum_k a_k exp(-2 pi i j k / 4)``
for ``j = 0`` to 3, with ``fs = 550 MHz``. For a stationary real tone at alias
frequency ``f``, pattern ``j`` puts images at ``+f + j fs/4`` and
``-f + j fs/4``.

* Pattern 0 is common to all lanes and puts no image. No blind reference sees
  it, so the reference lane (``CONTROL.ref_lane``) keeps its coefficients and
  pins it.
* An image falls on the tone itself, and is unseen and harmless for that tone,
  when ``2f = j fs/4`` modulo ``fs``. This leaves pattern 2 unseen at
  ``f = fs/4`` (137.5 MHz), and one image each of patterns 1 and 3 at ``fs/8``
  and ``3 fs/8`` (68.75 and 206.25 MHz), which leaves two combinations of
  patterns 1 and 3 unseen there.

A second blindness is per lane. At ``f = 0``, ``fs/8``, ``fs/4``, ``3 fs/8`` and
``fs/2`` (0, 68.75, 137.5, 206.25 and 275 MHz) each sub-ADC samples the tone
at the same phase every time, or at alternating signs, so its ``x``, ``q`` and
``p`` are constants up to that sign. Only the sum ``Re(g) x + v q + w p`` is
then seen, and the split between the gain and the skew weights follows from
the tone's phase alone. With a tone at 137.5 MHz and phase 0, ``q`` of lane 2
is 0, ``v`` stays at 0, and a skew of 0.1 rad on lane 2 is absorbed into
``g_i = 1 / cos(0.1)``, which is free of spurs for that tone but leaves the
skew uncorrected for the signal that follows.

At such a tone the updates of an unseen pattern or split carry only noise and
rounding, whose signs walk the coefficients along it. The leak of the LMS
update bounds that walk. A reference that interpolates the real signal with
the rotations of the zone weights passes a line's mirror frequency with
another response than the line, which makes patterns 1 and 2 visible along a
chirp inside the band.

Output
~~~~~~

``out_valid`` after edge ``p + 12`` is ``V(p)``. When it is 1, ``out_iK`` and
``out_qK`` are ``y_i`` and ``y_q`` of lane ``K`` for group ``p``, or
``y_i`` and ``sat16(-y_q)`` when the zone of group ``p``'s epoch has its
conjugate bit set. When ``out_valid`` is 0 every ``out_*`` data bit is 0.

Configuration packets
---------------------

Packets arrive on ``cfg_data`` with ``cfg_valid`` and ``cfg_ready``. Each is a
header word followed by exactly the number of payload words that its count
field gives, whatever the opcode, so framing never depends on the opcode.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:28
     - opcode
     - 1 write, 2 read, 3 switch, any other value unknown
   * - 27:24
     - target
     - 0 to 3 lane ``k``, 4 all lanes (writes only), 8 the top, any other value invalid
   * - 23:14
     - address
     - first word address; for a switch, bits 5:0 the profile and bit 9 stop
   * - 13:8
     - length
     - read length in words, 1 to 16; ignored by other opcodes
   * - 7:0
     - count
     - number of payload words that follow

* Write: payload word ``i`` is written to address ``address + i`` (modulo
  1024). A broadcast write (target 4) writes each word to all four lanes in
  the same cycle. A write to a read-only register of any target is ignored
  and sets no flag.
* Read: ``length`` words from ``address`` upward (modulo 1024) are returned on ``rbk_*``,
  every word in order, packets in the order of their headers. A read starts
  only into an empty response buffer (16 words), so its whole answer always
  fits, and the decoder takes no further word until it has started. Bits
  outside a register's fields are not stored and read 0, except where a table
  says that reads sign-extend or that other bits are stored and returned.
* Switch: selects profile ``address[5:0]``, or stops the channel when
  ``address[9]`` is 1. The target field is ignored.

The following are consumed in full, never held, and flagged in ``ERROR``. A
dropped header sets one flag, the first that applies in the order of the
table.

.. list-table:: Dropped packets and words
   :header-rows: 1

   * - case
     - effect
     - flag
   * - unknown opcode
     - header and payload dropped
     - ``unknown_opcode``
   * - read or switch with a nonzero count
     - header and payload dropped
     - ``bad_count``
   * - read with length 0 or more than 16
     - dropped, no answer
     - ``bad_length``
   * - invalid target, or a read of target 4
     - dropped, no answer
     - ``bad_target``
   * - word at an unmapped address
     - write ignored, read answers 0
     - ``bad_address``
   * - NCO table word while the channel is running
     - write ignored, read answers 0
     - ``nco_running``

``cfg_ready`` is low while ``rst_n`` is low, then until every lane reports its
state SRAM initialized, and then whenever the decoder cannot take the next
word. It comes from a register, so the decoder takes at most one word every
two cycles. The decoder handles one packet at a time. After a switch header it takes
the next word at edge ``h + K + 16`` at the earliest, 16 cycles after the
switch has applied, by which time every lane has finished its write-back. The
first word after initialization may be accepted in the first cycle that
``cfg_ready`` is high, and a switch header accepted then applies at ``h + K``
like any other.

Readback
--------

``rbk_data`` and ``rbk_valid`` come from a 16-word response buffer. A word
leaves at an edge where ``rbk_valid`` and ``rbk_ready`` are both high.
Readback backpressure never stalls the sample path. A read header waits
while an earlier answer is still in the buffer, so a host drains readback
before it sends a further read. ``rbk_valid`` is 0 in reset and
after reset until a read answers.

Top registers (target 8)
------------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x000
     - ``CONTROL``
     - read, write
     - 0 ``adapt``, 2:1 ``ref_lane``, 11:8 ``dead_zone``, 20:16 ``gain_step`` (``s_g``), 28:24 ``leak`` (``L``, 0 off)
     - ``adapt`` 1, ``ref_lane`` 0, ``dead_zone`` 3, ``gain_step`` 0, ``leak`` 21
   * - 0x001
     - ``STATUS``
     - read
     - 0 all lanes initialized, 1 running, 2 profile active, 8:3 active profile
     - 0
   * - 0x002
     - ``ERROR``
     - read, write 1 to clear
     - 0 ``unknown_opcode``, 1 ``bad_count``, 2 ``bad_length``, 3 ``bad_target``, 4 ``bad_address``, 5 ``nco_running``
     - 0
   * - 0x003
     - ``PHY_CONTROL``
     - read, write
     - 7:0 drive the PHY's ``ctrl`` pins (bit 0 enables capture)
     - 0
   * - 0x004
     - ``MON_CLEAR``
     - write
     - any write clears all four error monitors; reads answer 0
     - none
   * - 0x005
     - ``REF_GAIN``
     - read, write
     - 23:0 common gain ``g_r`` of the reference, 22 fractional bits (reads sign-extend)
     - ``2^22``
   * - 0x008 + ``k``
     - ``ERRMON_k``
     - read
     - 31:0 error monitor of lane ``k``
     - 0
   * - 0x040 + 4z + j
     - ``ZONE``
     - read, write
     - ``j`` = 0, 1, 2: 15:0 weight ``W_j``, 17:16 form ``F_j`` of zone ``z``; ``j`` = 3: 0 conjugate output
     - 0
   * - 0x100 + 2p
     - ``PROFILE_p`` low
     - read, write
     - 31:0 NCO increment ``F``
     - not reset
   * - 0x101 + 2p
     - ``PROFILE_p`` high
     - read, write
     - 3:0 zone, 12:8 step, 22:14 ``gate_open``, 31:23 ``gate_close`` (units of 16 groups); other bits stored and returned
     - not reset

Every other top address is unmapped. The active profile field of ``STATUS`` reads 0 while
no profile is active. ``STATUS`` bits 1 and 2 and the active
profile change when a switch applies. A write of ``CONTROL``, ``ZONE``, ``REF_GAIN`` or
``PHY_CONTROL`` applies from a group no more than 4 cycles after the write's
word is accepted, and that group may differ between the fields of one write; the exact group is not specified, so a bit-exact check
changes them while no valid samples flow or no profile that uses them is
active.

The error monitor of lane ``k`` adds ``|sat16(e_i)| + |sat16(e_q)|`` (so an
error of ``-32768`` counts 32768) for every sample of lane ``k`` whose window is good, and stops at
``2^32 - 1``. A read returns the value at the time of the read.

Lane registers and memories (targets 0 to 3)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - address
     - content
     - notes
   * - 0x000 + a
     - NCO table word ``a``: 31:16 ``C(a)``, 15:0 ``S(a)``
     - 256 words; only while the channel is stopped; not reset
   * - 0x100 + 8p + 2c
     - state word ``c`` of profile ``p``, I half, 23:0 (reads sign-extend)
     - ``c`` = 0 the gain, ``c`` = 1 + ``t`` tap ``t``, ``c`` = 3 the weight ``v``
   * - 0x101 + 8p + 2c
     - state word ``c`` of profile ``p``, Q half
     - ``c`` = 3 the weight ``w``
   * - 0x3F0
     - lane status: 0 initialized, 1 profile active, 7:2 active profile (0 while no profile is active)
     - read only

Every other lane address is unmapped for configuration. A profile's state
is four 48-bit words, the I half in bits 47:24. With ``T = 1`` word 2 is stored
and returned but never used or adapted. ``CONJ_TAPS`` accepts 1 and 2, since a
third tap would need a fifth word.

After reset each lane writes unity gain (``g = 2^22 + 0j``), zero taps and
``v = w = 0`` into all 256 state words, then reports that it is initialized; this takes about 260
cycles. The NCO table and the profile table keep their contents through a
reset and start undefined at power-up, so the host loads them before the first
switch.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - NCO table
     - NCO look-ups, configuration access
     - look-ups run only while the channel runs, and configuration access is refused then, so they never meet
   * - state SRAM
     - prefetch, write-back, initialization, configuration access
     - initialization ends before ``cfg_ready`` rises; prefetch and write-back happen while the decoder waits on the switch, so configuration never waits for them
   * - coefficient bank
     - LMS update, configuration write of the active profile's word
     - words of the active profile are served by the active bank, and a write goes to both the bank and the SRAM; when both change one component in one cycle, the configuration write wins
   * - coefficient bank
     - LMS update, configuration read of the active profile's word
     - the read returns the bank's value at the time of the access; the exact cycle is not specified, so a bit-exact check reads while adaptation is off
   * - profile table
     - switch look-up, configuration access
     - never meet, since the decoder handles one packet at a time
   * - common gain ``REF_GAIN``
     - update, fold into the weights, configuration access
     - a write wins over an update in the same cycle; a read returns the value at the time of the access, whose exact cycle is not specified, so a bit-exact check reads while adaptation is off
   * - zone weights
     - interpolator, configuration write
     - the write applies from a group up to 4 cycles after its word is accepted
   * - response buffer
     - read answers, ``rbk_ready``
     - a read starts only into an empty buffer, so the buffer never overflows

Reset
-----

There is one clock domain. ``rst_n`` low resets it at once. Its release is
synchronized by two registers, so the logic leaves reset at the second edge
after ``rst_n`` rises. During reset and until the lanes finish initialization
``cfg_ready``, ``rbk_valid`` and ``out_valid`` are 0, and every ``out_*`` bit
is 0. A reset in mid-traffic discards the packet in progress, the response
buffer and every pipeline, stops the channel, clears ``CONTROL``,
``PHY_CONTROL``, ``ERROR``, ``REF_GAIN``, the zone registers and the monitors to their reset
values, and re-initializes every lane's state SRAM. Packets resume at the
first header after ``cfg_ready`` rises. A word takes effect up to 4 cycles
after it is accepted, so a reset in that time may discard it. Words act in
the order in which they are accepted. In test mode the synchronizer is
bypassed so that the reset is controlled from ``rst_n`` directly. Test mode
also opens every clock gate for scan, so register contents are not specified
while ``test_mode`` is 1.

Every register and port is undefined from power-up until ``rst_n`` is first
low. In simulation an asynchronous reset acts only on its falling edge, and
registers whose clock is gated (the zone weights) see no other event until
they are written. A testbench therefore starts with ``rst_n`` high for at
least two edges, so that the synchronized reset is high, then asserts it, and
judges the ports only after the first edge at which ``rst_n`` is low.

PHY
---

``adc_phy`` (300 x 180 um) is the analog team's black box. Its north-edge pins
face the top's logic: ``clk`` (in), ``sample_data[47:0]`` and ``sample_valid``
(out), ``ctrl[7:0]`` (in). ``adc_data[47:0]`` and ``adc_clk[3:0]`` are on its
south edge and go straight to the block's pins. It draws 25 mA from
``VDDPHY`` and 4 mA from ``VDD``. The samples and valid change 2.9 ns after
its ``clk`` pin at the slow corner, including 0.9 ns of internal insertion.
``ctrl`` needs 1.0 ns setup and 0.3 ns hold. ``ctrl[0]`` enables capture;
``sample_valid`` is 0 while it is 0. The other control bits are passed to the
PHY and have no effect on the block.

Lane interface
--------------

``timc_lane`` has all its pins on its south edge. Every input and output is
registered inside the lane next to its pin, except ``clk``, ``rst_n``,
``lane_index``, ``scan_en`` and ``test_mode``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock and the top's synchronized reset
   * - ``lane_index``
     - in
     - 2
     - the instance's number ``k``, tied at the top
   * - ``smp_data``, ``smp_valid``
     - in
     - 12, 1
     - sample word ``k`` and ``sample_valid`` from the top's capture register
   * - ``qdr_q``, ``qdr_p``
     - in
     - 15, 13
     - quadrature and slope estimates ``q`` and ``p`` of sample ``k``
   * - ``prf_apply``
     - in
     - 1
     - switch announcement
   * - ``err_sign_i``, ``err_sign_q``, ``err_update``
     - in
     - 1 each
     - error signs and update enable
   * - ``cor_i``, ``cor_q``, ``cor_valid``
     - out
     - 16, 16, 1
     - corrected sample; data 0 when not valid
   * - ``ctl_req``, ``ctl_write``, ``ctl_addr``, ``ctl_wdata``
     - in
     - 1, 1, 10, 32
     - control request
   * - ``ctl_rdata``, ``ctl_ack``
     - out
     - 32, 1
     - control answer
   * - ``ctl_init_done``
     - out
     - 1
     - state SRAM initialized
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 2, 2
     - scan

Timing at the lane pins, for group ``p`` (edges counted as in the pipeline
table): ``smp_*`` change after edge ``p``, ``qdr_*`` after edge ``p + 2``,
``cor_*`` after edge ``p + 9``, and ``err_*`` for group ``p``'s samples after
edge ``p + 16``.
``cor_valid`` is ``V(p)`` as the lane sees it: ``smp_valid`` of group ``p``
while a profile is active for group ``p``.

``prf_apply`` is high for one cycle, after edge ``p0 - 3``, for a switch that
applies to group ``p0``; the lane then knows three cycles ahead of the first
sample of the new epoch on ``smp_*``.

The control bus carries one request at a time. The top holds ``ctl_req`` high
for one cycle with ``ctl_write``, ``ctl_addr`` and ``ctl_wdata``, and issues
the next request only after ``ctl_ack`` has been high for one cycle. The lane
raises ``ctl_ack`` 2 cycles after ``ctl_req`` for a request that it answers at
once, 4 cycles after it for a read of the NCO table or of a state word of a
profile other than the active one, and 8
cycles after it for a write of ``NEXT_CONTROL`` that prefetches. For a
read, ``ctl_rdata`` is valid in the cycle that ``ctl_ack`` is high. Besides the
configuration addresses above, the top's switch sequence writes two lane
registers that configuration cannot reach:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
   * - 0x300
     - ``NEXT_INCREMENT``
     - 31:0 increment ``F`` of the next epoch
   * - 0x301
     - ``NEXT_CONTROL``
     - 5:0 profile, 12:8 step, 16 stop, 24:20 leak shift ``L``

A write of ``NEXT_CONTROL`` prepares the next epoch. When it selects a profile
other than the active one, the lane reads that profile's coefficients from the
state SRAM into its standby bank and acknowledges the write only when they are
loaded. ``prf_apply`` then starts the epoch as described in `Profiles and
epochs`_. The retired bank is written back to the state SRAM by edge ``p0 + 12``.

For a switch header accepted at edge ``h``, the top reads the profile table,
writes ``NEXT_INCREMENT`` and then ``NEXT_CONTROL`` to all four lanes, and
raises ``prf_apply`` after edge ``h + K - 3``. ``K = 24`` leaves room for the
profile table read, two control requests and the prefetch of four words: the
two requests take 12 of the 21 cycles before ``prf_apply``.
