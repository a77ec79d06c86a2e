run6: the tracker without the compare ahead
============================================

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

Clock tree and global route
---------------------------

The run was resumed on 25 December from its saved stages (``make signoff`` at edf8640; the synthesis to placement
stages were up to date by content and were not run again). The clock-tree stage took 2,865 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - point
     - setup SS (WNS, TNS)
     - hold (SS, FF)
     - standard cells
   * - after the tree, before repair
     - -89.20 ps, -20,279.9 ps
     - -79.11 ps, -71.94 ps
     - 97,468
   * - after repair (placement estimate)
     - +4.33 ps, 0
     - +20.29 ps, +3.80 ps
     - 103,523
   * - global route, before repair
     - -77.29 ps, -7,705.2 ps
     - -5.69 ps, -21.53 ps
     - 103,523
   * - global route, after two repair rounds
     - +0.08 ps, 0
     - +18.58 ps, +10.00 ps
     - see the route stage

Port registers against the mean of every clk register (6_clock.rpt and 7_clock.rpt):

.. list-table::
   :header-rows: 1

   * - group
     - after the tree, SS / FF
     - global route, SS / FF
   * - engine south
     - 17.5 / 10.4 ps
     - 40.8 / 27.1 ps
   * - walker and invalidation north
     - 59.5 / 50.3 ps
     - 45.2 / 40.2 ps
   * - bus west and east
     - 45.0 / 37.5 ps
     - 44.3 / 38.9 ps

The late group after the tree is the north band. Its registers hang under ``clkbuf_4_7_0_clk_regs`` at (79, 164) um,
which ``clkbuf_3_3_0_clk_regs`` at (80, 75) um drives over 90 um across the memory row, where no buffer can stand:
that stage alone takes 83.9 ps at SS, against 30 to 45 ps for the other levels. With global-route parasitics the
clk registers spread from 389.9 to 476.8 ps at SS; the worst path before repair was launched at 496.9 ps by a gated
tracker entry and captured at 386.9 ps by a free register, the 5% derates on each side included.

The global-route stage first stopped after 662 s, at its first clock-gate balance:

.. code-block:: none

   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
    3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

``insert_buffer`` legalizes through the detailed placer, whose grid is set up only by a ``detailed_placement`` in
the same session; the clock-tree stage has one before its balance, the route stage had none. Commit e10be87 runs
``detailed_placement`` first (it moved nothing: total displacement 0.0 um). With it the stage ran through in 4,986 s:
the router converged after 11 extra iterations with no overflow (7 min 19 s), 62 gates got a delay buffer at global
route, and the two repair rounds took setup from -77.29 ps to +0.08 ps.

Detailed route
--------------

The route stage took 8,122 s on 8 threads: pin access 13 min 49 s, then the router's violations fell over eight
iterations: 48,544, 10,218, 8,988, 554, 32, 22, 22 and 0. Extracted (8_route_timing.rpt, 8_clock.rpt; paths in runs/run6_paths.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - global route, after repair
     - detailed route, extracted
   * - setup WNS, TNS at SS
     - +0.08 ps, 0
     - -85.41 ps, -10,067.7 ps
   * - hold WNS at FF
     - +10.00 ps
     - -14.80 ps (-84.4 ps TNS), scan input of ``u_tracker/rsp_ppn_q[4]``
   * - clk registers at SS
     - 389.9 to 476.8 ps, mean 431.2 ps
     - 398.1 to 507.7 ps, mean 440.0 ps
   * - walker and invalidation north, off the mean at SS / FF
     - 45.2 / 40.2 ps
     - 67.7 / 57.7 ps (sign-off allows 62.5)
   * - bus west / east, off the mean at SS
     - 44.3 ps
     - 40.2 / 46.3 ps
   * - standard cells
     - -
     - 107,622 (taps and fill aside), SLVT 13.5%

As in run4, about 85 ps of setup is lost from global route to extraction, and the clock carries most of it: the
worst path is launched at 536.0 ps by ``u_tracker/fin_entry[0]`` in the north band and captured at 394.5 ps by
``u_tracker/fill_valid[0]``, a difference of 141.5 ps against 25.6 ps of common-path credit. The north band's
registers are the late ones both for the worst setup path and for the port-register offsets.

ECO stage
---------

The ECO stage ran here for the first time, on 8_route.odb with its own extraction. Its figures before any change
equal the route stage's (-85.41 ps setup at SS, -14.80 ps hold at FF), so the SPEF read into both corners is the
one that the route stage timed.

Setup is repaired first by threshold-voltage swaps alone (``repair_timing -setup -sequence vt_swap``), which keep
each cell's footprint, pins and wires:

.. code-block:: none

   == routed, after threshold-voltage swaps
   ss  setup WNS   -41.40 ps  TNS    -1015.0 ps  hold WNS     5.52 ps  TNS        0.0 ps
   ff  setup WNS   263.80 ps  TNS        0.0 ps  hold WNS   -14.80 ps  TNS      -84.5 ps
   standard cells 107622 (taps and fill aside), area 16024 um2, SLVT 13.8%

The swaps stopped at ``u_tracker/gen_entry[8].vpn_q[14]`` (-40.6 ps). The next step, ``repair_design`` inside the
router's incremental mode, stopped twice on the same net, the second time after the swapped cells' nets had been
routed again:

.. code-block:: none

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_tracker/load_slew28144/Y' and net
   'u_tracker/net28128' at grid (140505, 166155): found route to 1 pins, expected 9

The stage now leaves such a net untouched (``set_dont_touch``), lists it, and runs the repair again (commit
9bae06a).

With that change the stage ran again from the routed database (1,820 s) and stopped in the same place: twenty
nets in a row, all in the tracker, had global routes that reached only some of their pins, and the stage's limit of
twenty ended it.

.. code-block:: none

   eco: u_tracker/net28128 left untouched after RSZ-0074
   ...
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_tracker/_23439_/Y' and net
   'u_tracker/_03888_' at grid (102885, 66405): found route to 1 pins, expected 3
   Error: eco.tcl, 129 eco: more than 20 nets without a whole global route

The fresh global route of the routed block, on which the repair runs in the router's incremental mode, leaves
tracker nets incompletely routed, in the north band and under the memory row. The run4 trial of this repair
(runs/eco_second.rst) did not meet it. The ECO stage therefore produced no database in run6, and final, views
and sign-off did not run. What it did measure: threshold-voltage swaps alone, which need no new wires, take the
routed block from -85.41 to -41.40 ps at SS.

ECO stage, second version, in the release clone
-----------------------------------------------

A clean clone of the repository (commit 78891de, then the release branch's ECO commits d20f946, 61d2001, 5fcf037
and dc590d3) ran ``make signoff`` on 8 threads. Its stages up to global route had been made in the previous
session; its detailed route took 6,178 s and wrote an 8_route.odb byte for byte equal to run6's (same SHA-256
digest, 0bdec8f9...). The ECO stage's repair step was changed after reading the installed resizer's Tcl procedures
(``info body repair_timing``) and the public OpenROAD source of the resizer and the parasitic estimator:

* ``repair_timing`` switches the parasitics source to detailed routing whenever the block is routed, and under
  that source the resizer builds a net's buffer tree from its global route, where the routes of tracker nets miss
  pins (RSZ-0074). The stage now calls it with the source kept at placement estimates for the changed nets; every
  other net keeps its extracted parasitics.
* The router's incremental mode starts from the guides that the detailed route followed, which the database keeps,
  and not from a fresh global route of the routed block. Its end allows the overflow that those guides stand for.
* Added and resized cells get one free site on each side in legalization.

The repair step (1,695 s) then ran through:

.. code-block:: none

   == routed, after threshold-voltage swaps
   ss  setup WNS   -32.96 ps  TNS     -570.3 ps  hold WNS     5.52 ps  TNS        0.0 ps
   ff  setup WNS   263.80 ps  TNS        0.0 ps  hold WNS   -14.80 ps  TNS      -84.4 ps
   [INFO RSZ-0051] Resized 273 instances: 0 up, 0 up match, 0 down, 273 VT
   [INFO RSZ-0034] Found 12 slew violations.
   [INFO RSZ-0038] Inserted 16 buffers in 12 nets.
       final |       0 |      35 |       15 |      0 |    10 |    +0.0% |   10.064 |  -106359.3 |        0.0 |      0 | u_tracker/gen_entry\[8\].vpn_q\[14\]$_DFFE_PP_/D
   [INFO RSZ-0046] Found 367 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 259 hold buffers.
   eco: 299 cells swapped to the other threshold voltage in place; 455 cells added, resized or moved; wires of 452 nets taken up
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The swaps reach -32.96 ps here against -41.40 ps in the first version, because the swapped cells' nets are now
timed on placement estimates instead of global routes. Setup +10.06 ps and the hold repair are figures on those
estimates; only the extraction after routing counts.

Routing the changed nets alone failed. Pin access found an access point for every pin (``#stdCellPinNoAp = 0``), so
the padding answered run4's DRT-1231, but the router, given the reloaded database with 452 nets' wires taken up,
routed every net again in its first iteration over the wires left in place and ended it with 5,242,439 violations,
then stopped on ``Error: checkConnectivity break, net clk``. Routing every signal net again with the clock's wires
kept failed as well: after its first iteration (267,876 violations) the pins of 156 clock nets were not joined to
the kept wires (``Error: clknet_6_13__leaf_clk_regs 23 pin not visited #guides = 221``), and it stopped on the same
``checkConnectivity break, net clk``. The stage now takes up every wire, the clock's too, and routes the block again
from the repair step's global routes, as run3's trial did with no violations left (runs/eco_second.rst); that run
was started in the release clone at dc590d3.

The whole reroute (dc590d3) ended with no router violations: 106,449 nets' wires taken up, the router's violations
48,368, 10,177, 9,223, 752, 118, 25, 22, 7, 7 and 0. The ECO stage took 9,240 s in all on 8 threads: the repair step
2,215 s (made again because eco.tcl changed; its database is byte for byte equal to the first one) and the reroute
7,017 s. Extracted after the
stage (9_eco_timing.rpt, 9_clock.rpt; the worst paths and the slew list in runs/release_eco_paths.txt):

.. list-table::
   :header-rows: 1

   * - figure (flow SDC, extracted)
     - detailed route (run6)
     - after the ECO stage
   * - setup WNS, TNS at SS
     - -85.41 ps, -10,067.7 ps
     - -28.86 ps, -1,245.1 ps
   * - hold WNS at SS, FF
     - +5.52 ps, -14.80 ps
     - +18.82 ps, +7.07 ps
   * - worst port register off the mean, SS / FF (sign-off allows 62.5 ps)
     - 67.7 / 57.7 ps
     - 66.9 / 56.6 ps
   * - slew pins over 320 ps at SS
     - see run6_paths.txt
     - 3, the worst 338.95 ps (``u_tracker/_23357_/A2``)
   * - standard cells
     - 107,622, SLVT 13.5%
     - 108,067, SLVT 13.7%

The worst setup path after the ECO is the tracker's allocation path into ``u_tracker/gen_entry[15].vpn_q[22]``,
launched at 514.8 ps. Hold is met at both corners on the flow's parasitics. The walker and invalidation port
registers stay 66.9 ps off the mean, since the ECO does not change the tree. The chain then went on to final,
views and the sign-off run in the release clone.
