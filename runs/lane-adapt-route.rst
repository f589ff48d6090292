First lane flow on the revised RTL
==================================

``make lane-views`` (8 threads) ran the lane on the RTL of commit 2a54f79 through synthesis,
floorplan, placement and the clock tree, and stopped in the repair after global routing:

::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
   [ERROR GRT-0116] Global routing finished with congestion.

The first global route itself had no overflow (Metal2 47.5%, Metal3 58.7%, Metal4 14.2%,
Metal5 33.1%, 3,509,949 um), and the setup repair on it inserted 472 buffers and sized 259
cells at a worst slack of -4.23 ns without moving it, which left the incremental route congested.

``make lane-cts-timing`` on the tree's database (placement parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - setup WNS / TNS
     - -4.051 / -9,009.7 ns
     - +0.698 ns
   * - hold WNS
     - 0.070 ns
     - 0.032 ns
   * - cells, cell area
     - 55,182, 763,781 um2
     -

Two causes make up the failing endpoints:

- The coefficient accumulate. The worst paths start at the leak shift ``u_control.leak_shift``,
  run through buffer trees of the shifter's selects (up to eight buf_16 deep), the ``|c - t|``
  subtraction, the shift and the accumulate's adder into ``u_bank.active_i`` and
  ``u_bank.active_q``: the data arrives at 12.75 ns against a required 9.05 ns, about 70 cells deep. The 24-bit accumulate
  with the leak does not close in one cycle. The specification now forms the leak term a cycle
  ahead, from the coefficient before the updates of the groups ``n - 1`` and ``n``, so that the
  accumulate holds only its three-input add (doc/interface.rst, LMS update).
- The reset. ``rst_n`` reaches the lane's 4,004 flops (1,952 before the revision) through a tree
  of buf_1 cells that the repair built, and recovery misses by 0.98 ns on the farthest flops
  (``ctl_rdata[25]`` and its neighbours) against the budget of 3.5 ns that the port constraint
  leaves to the tree (constraints/timc_lane/ports.sdc). The tree of this net has to be built
  from the floorplan, as the clock's is.

Neither was repaired in this run; the lane was not routed.

With the leak formed a cycle ahead
----------------------------------

At commit 5a82928 the lane was built again through its clock tree (``make lane-cts``, 8 threads)
and timed on the tree's database (``make lane-cts-timing``):

.. list-table::
   :header-rows: 1

   * - figure
     - 2a54f79
     - 5a82928
   * - setup WNS / TNS, slow corner
     - -4.051 / -9,009.7 ns
     - -2.656 / -552.7 ns
   * - setup WNS, fast corner
     - +0.698 ns
     - +0.890 ns
   * - hold WNS, slow / fast
     - 0.070 / 0.032 ns
     - 0.032 / 0.032 ns
   * - worst recovery of the reset
     - -0.98 ns
     - -0.11 ns
   * - cells, cell area
     - 55,182, 763,781 um2
     - 56,408, 790,556 um2

The accumulate no longer appears among the worst paths. They now run inside the corrector's last
stage, from its partial products (``u_corrector.slope_part_i``, ``u_corrector.column_q``) into
``u_corrector.rounded_i`` and ``rounded_q``, -2.66 ns: that stage adds fifteen terms where it
added five before the skew weights, because ``v qz`` and ``w pz`` join the sum there. The
sample path has no spare cycle (``cor_*`` at edge 9), so the next step is to reduce those terms
in the stage where their products are formed. The reset's recovery still misses on the control
registers (``u_control.profile_active`` and others), by 0.11 ns.

With the skew products summed in their own stage
------------------------------------------------

At the next commit the skew weights' products ``v qz`` and ``w pz`` are added into their
chunk's column sum in the stage that forms them, so that the corrector's last stage adds five
weighted columns and the rounding constant again, as before the skew weights; the arithmetic is
unchanged and the bench passes bit-exactly. ``make lane-cts`` and ``make lane-cts-timing``
(8 threads):

.. list-table::
   :header-rows: 1

   * - figure
     - 5a82928
     - this change
   * - setup WNS / TNS, slow corner
     - -2.656 / -552.7 ns
     - -2.351 / -211.0 ns
   * - setup WNS, fast corner
     - +0.890 ns
     - +1.001 ns
   * - hold WNS, slow / fast
     - 0.032 / 0.032 ns
     - 0.032 / 0.031 ns
   * - worst recovery of the reset
     - -0.11 ns
     - -0.19 ns
   * - cells, cell area
     - 56,408, 790,556 um2
     - 56,561, 775,246 um2

The corrector's last stage is off the list of worst paths; its column stage now reads -1.12 ns
(from ``u_corrector.weight_v`` into ``u_corrector.chunk_q``). The worst paths run from the
update term ``u_update.term_q`` into the accumulate (``u_bank.active_q``) and into the standby
bank (``u_bank.g_standby[1].word_q``), -2.35 ns, and the reset's recovery on the control
registers misses by 0.19 ns. The lane's flow stops at the clock tree here; neither miss was
repaired.
