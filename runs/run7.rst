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

Detailed route
--------------

The route stage took 7,688 s on 8 threads pinned to seven cores: pin access 12 min 35 s, then the router's
violations fell over nine iterations: 48,460, 10,586, 9,042, 484, 60, 5, 2, 2 and 0. Extracted
(8_route_timing.rpt, 8_clock.rpt; the worst paths and the slew list in runs/run7_paths.txt), against run6's route
stage:

.. list-table::
   :header-rows: 1

   * - figure (flow SDC, extracted)
     - run6
     - run7
   * - setup WNS, TNS at SS
     - -85.41 ps, -10,067.7 ps
     - -55.26 ps, -1,686.8 ps
   * - hold WNS, TNS at FF
     - -14.80 ps, -84.4 ps
     - -17.22 ps, -2,948.4 ps
   * - clk registers at SS
     - 398.1 to 507.7 ps, mean 440.0 ps
     - 398.1 to 504.7 ps, mean 443.8 ps
   * - port registers off the mean at SS: engine, north, bus west, bus east
     - 41.7, 67.7, 40.2, 46.3 ps
     - 43.2, 24.8, 45.8, 45.1 ps
   * - worst port register, SS / FF (sign-off allows 62.5 ps)
     - 67.7 / 57.7 ps
     - 45.8 / 32.5 ps
   * - standard cells
     - 107,622, SLVT 13.5%
     - 107,648, SLVT 13.4%

The north group, 67.7 ps off the mean in run6, is 24.8 ps off in run7, and every port register is within 45.8 ps at
SS on the flow's parasitics; the sign-off command has not judged it yet. Setup TNS fell to a sixth of run6's. The
worst setup path is the tracker's allocation path again (``u_tracker/miss_q_vpn[1][29]`` to
``u_tracker/pick_progress_q``, 1,170 ps of logic and wire), launched at 491.3 ps and captured at 397.4 ps. The worst
hold path at FF now runs from ``u_tracker/walk_req_valid`` into ``u_tracker/gen_entry[2].state_q[2]`` behind its
entry gate, whose branch reaches it 93 ps after the launch: a gated branch that comes late after extraction, which
the gate balance at global route (it only delays gates that are early) does not address. Eight tracker pins are over
the 320 ps slew limit, the worst at 337.3 ps. The ECO stage has not run on run7.

ECO stage
---------

The first ECO run on run7 (``make eco`` at 475a91f, 8 threads) stopped in the repair step. The threshold-voltage
swaps took setup from -55.26 ps to -9.32 ps on the mixed parasitics (150 cells), and slew repair put 22 buffers on
19 nets. The general repair then stopped in its first move:

.. code-block:: none

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 128 GRT-0703

In the global router's source the message belongs to the merge of two nets' routes, which buffer removal uses, so
the cause was read from the source and not traced in the run. The routes of the repair step are loaded from the
guides that the detailed route followed, and these need not end at a buffer's pins. Run6's database had not met the
case. The repair now runs with ``-skip_buffer_removal``
(d12c9c0), and the second ECO run on run7 started from the same routed database.

The second ECO run (d12c9c0, 8 threads) finished the repair (170 threshold-voltage swaps, 1,736 cells added or
resized, 10 hold buffers) and wrote ``9_eco_placed.odb``; its whole reroute was stopped by the end of a session and
ran again from that database (``make eco``, same commit for the stage's inputs): every net, the clock's too, was routed
again to 0 router violations. Extracted after it (build/flow/reports/9_eco_timing.rpt):

.. code-block:: none

   == after the ECO, extracted
   ss  setup WNS  -183.17 ps  TNS   -27555.8 ps  hold WNS     8.82 ps  TNS        0.0 ps
   ff  setup WNS   226.91 ps  TNS        0.0 ps  hold WNS     6.17 ps  TNS        0.0 ps
   standard cells 109365 (taps and fill aside), area 16154 um2, SLVT 13.4%
   ss  port registers: worst offset from their clock's mean 46.6 ps
   ff  port registers: worst offset from their clock's mean 32.6 ps

Setup fell from -9.32 ps after the swaps (mixed parasitics, before the rest of the repair) to -183.17 ps. The worst path (``u_tracker/miss_q_vpn[0][4]`` to
``u_tracker/gen_entry[14].vpn_q[30]``) carries eight hold buffers (``hold4xxxx``, inserted by hold repair in the
route stage or in this repair), three of them in series just ahead of the endpoint, and an OR3x2 that drives 42 loads
with a 178.5 ps slew. Hold repair put delay on setup-critical paths, and the extraction shows what the estimates hid. run7 is not carried further: the
release database with the swap stage (runs/run9.rst) is closer on every class. The port offsets of 46.6 and 32.6 ps
show that the route stage's branch moves hold after extraction.
