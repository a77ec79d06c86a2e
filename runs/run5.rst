run5: compare ahead in the tracker, clock buffers across the memories
=====================================================================

run5 is ``make signoff`` from a clean clone of commit cf180f6, on 8 threads. It carried three changes against run4:
the tracker's page compare a cycle ahead of the allocation (review row 32), a bank hit of the turn's port ending a
turn (row 30), and in the flow the clock buffers of four loads or more moved to their loads across a memory, the
clock gates balanced again at global route, and slew repaired with a 25% margin in both global-route rounds. It was
stopped by hand in global route, where the router was still removing overflow after 2,610 s, so it reached no
sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan, grid, scan
     - 368, 47, 191, 169
     - die 263.088 x 189.540 um (49,866 um2, goal at most 49,900)
   * - global place, place
     - 914, 633
     - 96,164 cells (taps aside); setup -0.23 ps with ideal clocks
   * - clock tree
     - 702
     - after repair +5.6 / +19.3 ps at SS, hold +8.4 ps at FF; 104,741 cells; port registers 65.4 ps off the mean at SS
   * - global route
     - 2,610, stopped
     - overflow still being removed at iteration 24 of 50

Tracker
-------

The allocation no longer waits for the page compare, but its path is not much shorter. With ideal clocks the worst
tracker endpoint after placement is ``entry_equal_q[1][5]`` at 1,175.7 ps, and 460 ps of it is the ranking of free
entries, a chain of sixteen conditional increments from ``gen_entry[2].state_q[0]``:

.. code-block:: none

     5   43.3  291.9 ^ u_tracker/_16961_/Y (XOR2x2_ASAP7_75t_SL)
     ...
     4   52.7  754.1 v u_tracker/_17511_/Y (OA211x2_ASAP7_75t_SL)
    16   39.9  891.3 ^ u_tracker/wire30058/Y (BUFx12f_ASAP7_75t_SL)
     1   34.3 1174.1 ^ u_tracker/_28420_/Y (OA21x2_ASAP7_75t_L)
              1175.7   data arrival time

After the tree, before repair, the worst paths end at the broadcast registers (``fill_valid[0]`` -80.9 ps,
``bcast_vpn[2]`` -74.5 ps), through the 16-way selection of an entry's page by ``fin_entry``. The tracker grew from
15,468 to 17,506 placed cells (13%), counted by ``make unit-picture`` on this session's placement of commit bea212e
and on run5's.

Global route
------------

The router's first pass left overflow, and its extra iterations ran at two to three minutes each. A separate global
route of the same clock-tree database, with five extra iterations, shows where:

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              985093        390883           39.68%             2 /  0 / 35
   M4             1025472        375207           36.59%             4 /  0 / 510
   M6              809782        333966           41.24%             5 /  0 / 921
   Total          6086540       2078321           34.15%            12 /  3 / 1518

Usage is low overall, and the overflow is horizontal and local. Summed by 20 um square, 1,095 of the 1,518 lie in
x 80 to 120 um and y 100 to 140 um, around bank 1's channel and the top of the memory row, and the nets named there are
mostly the tracker's (2,011 entries), bank 1's (749) and the bus inputs (195). The placement picture of run5 shows the
tracker spread from the north band down the two western channels and along the south edge of the memory row, where in
the placement of bea212e it only reached into the channels. The compare ahead gives each lane's incoming page (a bank
result register in the channels) twenty comparator loads in the tracker, so the placer pulls the comparators and
entry registers toward the banks. A layer adjustment of 0.15 in place of 0.25 still left 473 overflows after five
iterations, so the cause is the placement, not the margin.

The same five-iteration global route on run5's earlier databases separates the stages:

.. list-table::
   :header-rows: 1

   * - database
     - total overflow
     - M4
     - M6
   * - after global placement (``5_1_global_place.odb``)
     - 24
     - 10
     - 13
   * - after placement repair (``5_place.odb``)
     - 1,038
     - 415
     - 573
   * - after the tree and its repair (``6_cts.odb``)
     - 1,518
     - 510
     - 921

The overflow comes with placement repair (to 96,164 cells, buffering of the tracker's wide nets where its
cells stand in the channels) and grows with the tree's repair. A global placement of commit aa4ed74 with the
tracker's 14,464 cells put in an INCLUSIVE region over the north band (``dbRegion``) did not keep them there: the
placement picture again shows tracker cells down the west side and along the south edge of the memory row, and its
log initializes only the top-level region. It was stopped before placement repair.

The same log shows ``[INFO GRT-0019] Found 0 clock nets.``: the route stage reads no clock before global route, so
the router treats the clock nets as signals and ``set_routing_layers -clock M5-M7`` does not bind them. The run records
that describe the clock on M5 to M7 rest on the tree builder's own estimate.

Clock tree
----------

Moving buffers to their loads across a memory (29 buffers, 21 to 91 um) brought the bus columns to 17.6 ps (west) and
17.5 ps (east) of the mean at SS after the tree, where run4 had its latest registers. The walker and invalidation
registers in the north band are now the late group, 65.4 ps off the mean (410.0 to 456.0 ps against a mean of 390.6
ps). The latest of them is fed through ``wire40157``, a repeater of the builder's wire repair with 12 loads, which stands at
(101.0, 132.6) um, 58 um north of its driver ``clkbuf_6_30_0_clk_regs`` at (82.1, 74.8) um across the memory row. In
run4 every port group was within 30.0 ps after the tree. Whether the moved buffers or the tracker's new placement made
the north group late was not established.

The compare back in the allocation cycle
---------------------------------------

Commit aa4ed74 with only the compare taken back into the allocation cycle (the turn and record rules kept, the
registered compare left without loads, so that synthesis removes it) was taken through placement on 8 threads, and
given the same five-iteration global route:

.. list-table::
   :header-rows: 1

   * - figure
     - run5, compare ahead
     - compare in the allocation cycle
   * - die (um2)
     - 49,866
     - 49,560
   * - cells placed, taps aside
     - 96,164
     - 94,148
   * - setup WNS with ideal clocks, SS (ps)
     - -0.23 (port issue registers)
     - -1.49 (``u_tracker/gen_entry[10].state_q[3]``)
   * - global-route overflow after placement
     - 1,038
     - 18

Placement repair brings both to about zero slack with ideal clocks, so the compare ahead bought little at this
stage, since the ranking of free entries stays in the allocation path, and it cost the routing. The compare is
back in the allocation cycle at commit 1681feb (review table row 32).

What follows
------------

- The free-entry ranking out of the allocation cycle (a parallel prefix count, or free entries chosen a cycle ahead),
  judged by a global route of the placed database as well as by its timing.
- The north port registers' branch, and the route stage reading the clocks before global route.
