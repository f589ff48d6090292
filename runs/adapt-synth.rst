Trial synthesis with the revised adaptation
===========================================

Both levels were synthesized by the flow on the RTL of commit 9eeb860, which carries the skew
weights, the leak, the reference on taps 1, 2 and 5 with its forms, the update gate and the
common gain (``make lane-synth`` and ``make ci-flow`` for the lane, ``make top-netlist`` for the
top, at ``CONJ_TAPS = 1``). The cell counts leave out ABC's buffers and the ties, as the sign-off
size check counts them (``build/timc_lane/cells-base.txt``; for the top, ``synth_stat.txt``
less buffers, ties and the six macros). Nothing was placed at the top, and neither level has
been routed on this RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - before (91d0afa)
     - after (9eeb860)
     - bar
   * - lane cells
     - 20,996
     - 46,149 (46,324 at c3bbf4e)
     - 54,000 (36,000 times 1.5)
   * - lane flops
     - 1,952
     - 4,004 (3,768 at c3bbf4e)
     -
   * - lane cell area
     - 272,331 um2
     - 595,619 um2 (590,903 um2 at c3bbf4e)
     -
   * - lane outline (52% after tree and repair)
     - 1,365.60 x 627.48 um
     - 1,808.64 x 922.32 um (1,799.52 x 914.76 um at c3bbf4e)
     -
   * - lane placed utilization (``check_floorplan``, before tree and routing)
     - not repeated here
     - 47.7%
     - at most 52% routed
   * - block outline (aspect 1.5, 40 um channels)
     - 2,791.20 x 1,863.54 um
     - 3,677.28 x 2,453.22 um (3,659.04 x 2,441.88 um at c3bbf4e)
     -
   * - top cells
     - 33,663
     - 42,614
     - 39,000 (26,000 times 1.5)

``CONJ_TAPS = 1`` stays nearest the planned 18,000 lane cells. The lane doubles because the
estimates ``q`` and ``p`` are mixed by its NCO pair in four more multipliers, ``v qz`` and
``w pz`` take four 24 x 16 multiplies, ``qz`` and ``pz`` are held until their errors return, and
the leak adds a shift and an adder to every coefficient component.

The top is over its bar. A synthesis of the top alone with its hierarchy kept (yosys with ABC on
the kit's typical Liberty, 43,134 cells on that count) puts 22,048 cells in the eight
interpolators, 7,334 in the reference window and the forms in front of them, 2,237 in the fold of
the common gain and 1,415 in the common gain's update, 2,921 in the error stage and monitors,
1,692 in the zone registers and 1,089 in the response buffer. The forms cost about 4,400 cells
against the study's estimate of 2,000, because 23 of the 24 operands need a selection of four
17-bit terms and an 18-bit adder. The same count was made for narrower arithmetic, and the
adaptation study ran each narrowing through its cases (runs/algorithm-study.rst, Narrower
reference arithmetic):

.. list-table:: Narrowings (top cells scaled to the flow's count)
   :header-rows: 1

   * - change
     - top cells
     - worst loss in the study's cases
   * - none (fc37ef0)
     - 44,888
     - 0
   * - fold from the top 16 bits of ``g_r``, update from samples rounded by 8 bits (taken)
     - 42,614 (flow)
     - under 1 dB
   * - form term rounded by 2 bits before the multiply
     - about 43,100
     - 15 dB
   * - that, and weights at 12 fractional bits
     - about 40,200
     - 16 dB
   * - no common gain
     - about 40,900
     - 90 dB
   * - weights at 13 fractional bits with the fold and update narrowed
     - not synthesized
     - 2.7 dB

No narrowing that the study can afford takes the top under 39,000, so the size check stands
open (signoff/pending, ``timc:size:cells``).
