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
