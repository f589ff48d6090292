Surviving mutants of the revised RTL
====================================

The sign-off command's mutation check (``signoff run signoff/timc.toml --only mutants`` and the
same for signoff/timc_lane.toml, which tests the lane through the top) passed its bars at
9eeb860 with these survivors. Each was given a better test where the specification makes its
effect visible at the block's ports.

.. list-table::
   :header-rows: 1

   * - draw, number
     - mutant
     - outcome
   * - lane, 2
     - a carry of the slope estimate's mixer (``rtl/timc_lane_mixer.sv``, ``u_slope_mixer``)
     - caught by the new bench run ``test=estimates`` (skew weights of -2.0 with adaptation off,
       so that a one-LSB error of ``qz`` or ``pz`` moves ``y`` by 2 LSB)
   * - top, 7; lane, 92
     - the discard count of old-epoch updates after a switch (``rtl/timc_lane_control.sv``)
     - not seen at the ports: bit 1 stuck at 0 lets an update through only at the count that
       belongs to group ``p0 - 2``, whose window reaches the new epoch and is never good; bit 3
       inverted still counts 14 non-zero cycles, and only the compare with 0 is used
   * - top, 10
     - lane 3's ``cor_i`` data while not valid
     - not seen at the ports: an invalid group's ``y`` reaches no port, and the bench may not
       probe inside the design
   * - lane, 102
     - the end of the prefetch (``prefetch_done``)
     - not seen at the ports: the lane acknowledges earlier, the bank load is unchanged, and the
       top's switch timing is fixed by ``K``
   * - top, 20
     - the zone index pipeline without reset
     - not seen at the ports: it is clocked every cycle, and every zone register that it can
       select is cleared by the same reset and cannot be written before ``cfg_ready`` rises
   * - top, 22
     - lane 3's error pipeline register without reset
     - not seen at the ports: it takes 0 at the first edge of reset, and after a reset no profile
       is active
   * - top, 104
     - the decoder's payload count without reset
     - not seen at the ports: every header that leads to a state that reads it loads it first

These reasons rest on reading the specification and on probes of a scratch build; none was
proved, so the survivors stand as they are. At 6b230cf the top's draw catches 27 of 30 and 19 of
20 and the lane's 30 of 30 and 18 of 20 (``build/signoff/mut4-top`` and ``mut4-lane``).
