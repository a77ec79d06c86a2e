run6: the tracker without the compare ahead, through placement
==============================================================

run6 is ``make signoff`` on 8 threads from the working tree of commit 419c1b7, whose RTL and flow are those of 1681feb:
the tracker's turn and record rules of review rows 30 and 31, the page compare in the allocation cycle, and the flow
of run5 with the clocks created before global route and the ECO stage in the chain. It was started at 01:30 UTC and
ends with the session that started it, so this record holds what it reached by then. Its stage databases stay in
the build folder, from which a later ``make signoff`` resumes by the content of each stage's inputs.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan, grid, scan
     - 354, 41, 156, 81
     - core 257.904 x 184.140 um (1.401:1), die 262.224 x 188.460 um (49,419 um2, goal at most 49,900)
   * - global place, place
     - 657, 532
     - 93,769 cells (taps aside), SLVT 14.7%; setup WNS -0.38 ps at ``u_tracker/gen_entry[8].vpn_q[29]``, TNS -0.68 ps, ideal clocks

A global route of five extra iterations on the placed database, as in run5.rst, left 17 overflows (run5's placement:
1,038). The outline is run4's, and the synthesized netlist again fits the die-area goal with the 1% that it allows.
