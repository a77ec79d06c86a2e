run9: threshold-voltage swaps on the release database
========================================================

The release database (runs/release.rst) missed three classes: setup at SS by 28.9 ps on 93 endpoints, port
registers 66.9 ps off the mean at SS, and three slew pins at SS. run9 takes that routed database as it stands and
adds two stages after the ECO stage:

- the swap stage (flow/swap.tcl, commit cd0944b): threshold-voltage swaps in place, LVT to the SLVT twin of the same
  footprint and pins, so no cell moves and no wire changes;
- the fix stage (flow/fix.tcl): a stronger driver for each net over the slew limit, with only its nets routed again.

Inputs: the release clone's ``9_eco.odb`` and ``9_eco.spef`` (make signoff at dc590d3 on branch release-1.0, design of
419c1b7), read through links from a scratch build folder. The stages ran from a worktree of the named commit, each on
four threads, by hand with the same command as the make rule (``FLOW_BUILD=... openroad -threads 4 flow/swap.tcl``),
since the release clone's other stages were not rebuilt on main.

Why swaps. The release database's flow extraction gave the sign-off figures (setup -28.86 ps against -28.9, hold at FF
+7.07 ps against +7.1, port offset 66.9 ps at SS against 66.9), so a change that keeps every wire can be judged on it
exactly. Only two miss registers start all 93 failing paths at SS (``u_tracker/miss_q_vpn[0][0]`` and
``miss_q_vpn[1][29]``); their flops were LVT, and so were the clock buffers of the free tree that launch them
(nine levels from ``clkbuf_regs_0_clk``). The worst path's data cells were already SLVT.

Swap stage
----------

The stage times each step on the ECO stage's extracted parasitics, setup at SS, hold at FF and the port registers'
worst offset from their clock's mean arrival at both corners (the measure of report_clock_tree). It first swaps every
LVT cell on the setup paths within 5 ps of failing at SS, flops at both ends included, in rounds until none is left,
and takes back any swapped cell that lies on a hold path under 5 ps at FF. Then it tries, one at a time, each LVT
clock buffer on the launch clock path of a path still within the margin and on the clock path of a port register
more than 58 ps from the mean, and keeps it only if setup gets better and neither hold nor a port offset gets worse
past its limit. The two steps repeat while either changes anything. Lines of the run (log of the swap stage):

.. code-block:: none

   swap: start                                    setup WNS   -28.86 ps TNS    -1245.1 ps, hold WNS    7.07 ps, port offset  66.9 ps (SS)  56.6 ps (FF)
   swap: pass 1, data paths, round 1: 202 swapped, 0 back setup WNS   -21.15 ps TNS     -254.7 ps, hold WNS    3.92 ps, port offset  66.9 ps (SS)  56.6 ps (FF)
   swap: pass 1, data paths, round 9: 1 swapped, 0 back setup WNS    -6.86 ps TNS      -43.1 ps, hold WNS    3.92 ps, port offset  66.9 ps (SS)  56.6 ps (FF)
   swap: kept clkbuf_3_3_0_clk_regs               setup WNS    -3.07 ps TNS      -16.4 ps, hold WNS    5.76 ps, port offset  61.4 ps (SS)  55.0 ps (FF)
   swap: kept clkbuf_0_clk_regs                   setup WNS    -1.26 ps TNS       -1.6 ps, hold WNS    5.42 ps, port offset  57.8 ps (SS)  54.0 ps (FF)
   swap: pass 2, data paths, round 1: 16 swapped, 0 back setup WNS     3.36 ps TNS        0.0 ps, hold WNS    5.42 ps, port offset  57.8 ps (SS)  54.0 ps (FF)
   swap: pass 3, clock buffers, round 1: 0 kept   setup WNS     3.36 ps TNS        0.0 ps, hold WNS    5.42 ps, port offset  57.8 ps (SS)  54.0 ps (FF)
   swap: pins over the slew limit at SS after the swaps: 3 (u_tracker/_23357_/A2, u_tracker/_23526_/B, u_tracker/_28498_/C)
   swap: 252 cells swapped to SLVT in place: 250 on setup paths, 2 clock buffers, 0 slew drivers

The two clock buffers kept are ``clkbuf_0_clk_regs`` and ``clkbuf_3_3_0_clk_regs`` on the free register tree. A
faster buffer there moves the miss registers' launch earlier, and with them the late north port registers, which is
why the port offset falls with setup. The SLVT share rose from 13.7% to 13.9% (limit 25%).

Two weaknesses of the stage, seen in this run:

- hold at FF fell from 7.07 to 3.92 ps in the first data round, while no swapped cell lay on a hold path under the
  floor, so nothing was taken back; the hold floor guards only the swapped cells' own paths. It rose again to 5.42 ps
  with the clock buffers.
- the first version of the stage (d57f7db) took a path's pins for its data cells, and a path's pins include its
  launch clock path: it swapped 16 clock buffers in its data rounds without the clock trials' checks, and ended at
  setup +0.89 ps with hold at FF +0.21 ps. Its database was not used; cd0944b leaves every cell that drives a clock
  net to the clock trials, and the run above is of that version.

The final stage then filled and extracted the swapped database again (the wires are those of the ECO stage):

.. code-block:: none

   == final, extracted
   ss  setup WNS     3.36 ps  TNS        0.0 ps  hold WNS    13.05 ps  TNS        0.0 ps
   ff  setup WNS   265.39 ps  TNS        0.0 ps  hold WNS     5.42 ps  TNS        0.0 ps
   standard cells 108067 (taps and fill aside), area 16058 um2, SLVT 13.9%
   ss  port registers: worst offset from their clock's mean 57.8 ps
   ff  port registers: worst offset from their clock's mean 54.0 ps

The three slew pins are on one net, ``u_tracker/_03805_``: an OR4x1 (already SLVT) at y = 172.8 um drives two loads at
y = 68.6 um, about 100 um away, and a third near itself. No swap can strengthen it.
