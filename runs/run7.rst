run7: late clock branches fed one level higher at global route
===============================================================

run7 is ``make route`` on 8 threads in the working tree at commit 5017fbe: run6's design and its stages up to the
clock tree (the same 6_cts.odb, reused by content), with the route stage's new step that feeds late clock branches
one level higher up the tree on global-route parasitics and balances the clock gates after it
(flow/clock_branches.tcl, runs/clock_branches.rst). From 13:00 UTC it shared the machine with the release clone's
ECO stage and ran on seven cores.

Global route
------------

The global-route stage took 5,722 s. The first route left no overflow (``Total ... 0 / 0 / 0``). The step moved
the same three buffers as the trial and then balanced 60 gates:

.. code-block:: none

   route: clkbuf_4_5_0_clk_regs (473 registers, 35.8 ps late) fed from clknet_2_1_0_clk_regs, ahead of clknet_3_2_0_clk_regs by 31.5 ps
   route: clkbuf_4_7_0_clk_regs (366 registers, 35.9 ps late) fed from clknet_2_1_0_clk_regs, ahead of clknet_3_3_0_clk_regs by 30.9 ps
   route: clkbuf_3_2_0_clk_regs (431 registers, 37.3 ps late) fed from clknet_1_0_0_clk_regs, ahead of clknet_2_1_0_clk_regs by 39.8 ps
   route: 3 late clock branches fed one level higher
   route: 60 buffers ahead of clock gates at global route

.. list-table::
   :header-rows: 1

   * - point (7_groute_timing.rpt, global-route parasitics)
     - setup SS (WNS, TNS)
     - hold SS, FF (WNS)
     - standard cells
   * - before repair, run6's tree
     - -77.29 ps, -7,705.2 ps
     - -5.69 ps, -21.53 ps
     - 103,523
   * - late branches moved
     - -77.04 ps, -7,763.4 ps
     - -25.40 ps, -38.91 ps
     - 103,523
   * - repair round 1 (gates balanced, then repair)
     - -2.11 ps, -3.2 ps
     - +3.85 ps, +0.74 ps
     - 106,865
   * - repair round 2
     - +5.42 ps, 0
     - +10.64 ps, +9.77 ps
     - 107,648

Port registers against the mean of every clk register after repair (7_clock.rpt), against run6's route stage:

.. list-table::
   :header-rows: 1

   * - group
     - run6, global route after repair, SS / FF
     - run7, global route after repair, SS / FF
   * - engine south
     - 40.8 / 27.1 ps
     - 36.1 / 24.5 ps
   * - walker and invalidation north
     - 45.2 / 40.2 ps
     - 32.2 / 31.8 ps
   * - bus west, east
     - 44.3 / 38.9 ps
     - 28.7, 28.2 / 25.7 ps
   * - worst port register
     - 45.2 / 40.2 ps
     - 36.1 / 31.8 ps

The north and bus groups come 13 to 16 ps nearer the mean than in run6 at the same point, and the south engine group
5 ps; the engine group is now the worst. Extraction after detailed route added 22.5 ps to run6's worst group (45.2 to
67.7 ps at SS), so this is where the detailed route decides whether the sign-off's 62.5 ps is met.
