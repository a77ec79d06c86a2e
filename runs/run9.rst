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

Sign-off of the swap stage's database
-------------------------------------

Worst paths of every mode and corner: runs/run9_paths.txt (scripts/worst_paths.py). ``signoff run signoff/pokhara_tlb.toml -j 4 --record`` in the worktree at cd0944b, on the final stage's database of the
swapped block, with the release's pending list (setup at SS, slew at SS and port registers). Worst slacks from its
timing reports (build/signoff/swap/timing/func/CORNER/setup.rpt and hold.rpt):

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - SS
     - +3.4 ps
     - +13.0 ps
   * - TT
     - +201.9 ps
     - +13.5 ps
   * - FF
     - +266.6 ps
     - +5.4 ps

.. code-block:: none

   FAIL  slack        36 of 37 items passed, 5287 s
           fail pending/setup/func/SS: nothing fails under the pending row pokhara_tlb:slack:setup/func/SS: remove the row
   OPEN  electrical   11 of 13 items passed, 5273 s
           fail slew/func/SS: 3 pins over; worst u_tracker/_23357_/A2 0.3389 ns (at most 0.32), u_tracker/_23526_/B 0.3389 ns (at most 0.32)

The run ended after 13,770 s with **SIGNOFF FAIL**: 21 groups passed; failed: routing, slack, clocks, sdc,
constrained, exceptions; open: electrical.

.. code-block:: none

   ERROR clocks       0 of 1 items passed, 12576 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/swap/timing/func/SS/audit.log
   FAIL  routing      5 of 21 items passed, 13770 s
           fail rules/Min_Area/M2: 26236 in build/signoff/swap/routing/violations.txt: ack_rdata[14] at 185.949 179.235 um, ...
           fail rules/Corner_Spacing/M3: 12081 in build/signoff/swap/routing/violations.txt: ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   SIGNOFF FAIL pokhara_tlb (not signed off): 21 passed; failed: routing, slack, clocks, sdc, constrained, exceptions; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

- routing: the swap commit (d57f7db) moved the final stage's ``write_db`` to the end of the stage, after
  ``extract_parasitics``, so that a stopped stage would leave no database. The extraction drops the router's patches
  from the wires, and the database lost them (398 MB against 436 MB for the release's). The DEF and the GDS are
  written before the extraction and keep them. 39a1a77 writes the database before the extraction under a temporary
  name and renames it at the end.
- clocks, sdc, constrained and exceptions: the single-threaded timing audit at func/SS did not end within the
  command's 60 minutes, on a machine that also ran the fix stage and the other sign-off run. This is a time-out, not
  a judgement; the same audit ended within the time on the release database.
- slack: only the stale pending row. electrical: the three slew pins, pending.

Passed: lock, design, size, structure, equiv, lvs, coverage, placement, bench, grid, crossings, gatesim (24 of
24), rtl, power, drc (103 of 513 windows), parasitics, macros, corners, mutants, ir (1.92% on VDD) and goals.
The project's own checks on the same database (the make signoff list, run with the stages taken as built): static
drop set-up 253 s, scan flush 234 s, four-state reset check, SLVT share, floorplan check, final memories and the views'
read-back (397 s), all passed.

Fix stage
---------

``flow/fix.tcl`` at e1c6735 on the swap stage's database, seven threads, the log at the stage's own path:

.. code-block:: none

   fix: 3 pins over the slew limit at SS: u_tracker/_23357_/A2, u_tracker/_23526_/B, u_tracker/_28498_/C
   fix: u_tracker/_23355_ OR4x1_ASAP7_75t_SL -> OR4x2_ASAP7_75t_SL, worst load slew 338.9 -> 193.3 ps
   fix: wires of 5 nets taken up: u_tracker/_03798_, u_tracker/_03800_, u_tracker/_03802_, u_tracker/_03804_, u_tracker/_03805_
   [ERROR DRT-1231] Pin gen_port\[0\].u_port/u_micro_cache/gen_entry\[3\].ppn_q\[3\]$_DFF_P_/SE does not have access point
   fix: round 1, no access point for gen_port\[0\].u_port/u_micro_cache/gen_entry\[3\].ppn_q\[3\]$_DFF_P_/SE; wires of net36046 taken up as well
   fix: detailed route 3927 s in 2 rounds, router violations 0
   == after the fixes, extracted
   ss  setup WNS     3.36 ps  TNS        0.0 ps  hold WNS    13.05 ps  TNS        0.0 ps
   ff  setup WNS   265.39 ps  TNS        0.0 ps  hold WNS     5.42 ps  TNS        0.0 ps
   fix: pins over the slew limit at SS after the fixes: 0 ()

The first attempt (e1c6735's parent, 8988bd3) stopped on the same DRT-1231, since the router's error names only its
ID; the stage now reads the pin from its log. The router went over the whole block in both rounds (about 3,900 s on
seven threads) while routing only the changed nets and the scan-enable net: no other net's violations appeared. The
final stage then gave setup +3.36 ps and hold +5.42 ps at FF again, port offsets unchanged, and a drop of 1.99% on VDD and 2.15% on VSS at SS
in the flow's own analysis (not the sign-off figure).

Sign-off of the fix stage's database
------------------------------------

``signoff run signoff/pokhara_tlb.toml -j 8 --record`` in a worktree at ed3dcd3 (empty pending list), on the final
stage's database of the fixed block. It was stopped with the session that ran it and left no verdict. Before that,
lock, size, structure, design, equiv, bench, placement, coverage, grid, crossings, lvs, macros, gatesim (24 of 24),
rtl, drc, mutants, power, ir, parasitics, corners, electrical (13 of 13) and slack (36 of 36) had passed, and clocks,
sdc, constrained, exceptions and routing had not ended. The project's own checks on the same
database passed 7 of 7: static drop set-up 244 s, scan flush 253 s, four-state reset check, SLVT share, floorplan
check 70 s, final memories and the views' read-back 449 s (views built from this database in 1,334 s).

Final stage again, and routing alone
------------------------------------

The fix stage's database went through the final stage of 39a1a77 again (database written before the extraction,
seven threads): setup, hold and port offsets as before, and a database of 436 MB, the size of the release's. A
routing-only run on it (``signoff run ... --only routing``, worktree at 39a1a77, seven cores; no sign-off, since it
judges one group):

.. code-block:: none

   PASS  routing      6 of 6 items passed, 978 s
   SIGNOFF PARTIAL pokhara_tlb (not signed off): 1 passed; not run: lock, design, ...

So the routing markers of the swap run came from the database written after the extraction, not from the swaps or
the fix stage's routes.

Complete sign-off of the fixed database
---------------------------------------

``signoff run signoff/pokhara_tlb.toml -j 8 --record`` in a worktree at c713f36 (empty pending list, ``patience = 6``),
on the database that 39a1a77's final stage wrote from the fix stage's database. The clean-checkout ``make signoff``
(synthesis to the route stage, eight threads) ran beside it throughout. The timing audit of the func mode took 59
minutes and that of the shift mode 47 (openroad's start and end in timing/MODE/SS), within the 120 minutes that the
new patience gives and close to the 60 that the swap run's audit had. The run ended after 11,774 s with **SIGNOFF PASS**:

.. code-block:: none

   PASS  slack        36 of 36 items passed, 4662 s
   PASS  electrical   13 of 13 items passed, 4656 s
   PASS  clocks       16 of 16 items passed, 11259 s
   PASS  routing      6 of 6 items passed, 11774 s
   SIGNOFF PASS pokhara_tlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures (build/signoff/full/report.json):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func
     - +3.4 ps
     - +201.9 ps
     - +266.6 ps
   * - hold, func
     - +13.0 ps
     - +13.5 ps
     - +5.4 ps
   * - ``clk`` mean arrival at the port registers
     - 437.2 ps
     - 335.8 ps
     - 278.8 ps
   * - largest port-register offset from the mean (limit 62.5 ps)
     - 57.8 ps
     - 55.5 ps
     - 54.0 ps
   * - worst signal slew (limit 320 ps)
     - 302.6 ps
     - 284.6 ps
     - 287.1 ps

The worst setup path at SS still runs from ``u_tracker/miss_q_vpn[3][12]`` into ``gen_entry[15].vpn_q[22]``, the
tracker's allocation, and the worst hold at FF from ``u_tracker/miss_q_vpn[2][15]`` into ``gen_entry[10].vpn_q[15]``.
Static drop 1.92% on VDD and 1.64% on VSS at TT (limit 3%), 70.67 mW on the workload at TT, 0 of 108,707 nets open, 0
router and deck violations (103 of 513 windows), gate simulation 24 of 24, and mutants passed with the two control
survivors of review rows 22 and 29. The run's figures are in runs/signoff.csv.

This database was not built by ``make signoff`` from a clean checkout: the release clone's stages up to the ECO stage,
then the swap and fix stages and the final stage each ran by hand from worktrees of main, as above. The
clean-checkout ``make signoff`` below later wrote the same database byte for byte.

The project's own checks on the same database, from the worktree at a074162 with the stages taken as built: static
drop set-up 189 s, scan flush 196 s, four-state reset check, SLVT share, floorplan check 51 s, final memories and the
views' read-back 394 s (6 of 6 steps), all passed, 7 of 7. The first attempt at the last two failed, since the
worktree had no technology set-up and no views; both passed once ``make views`` had built them (1,214 s).

Repeatability at make's thread count
------------------------------------

The clean-checkout ``make signoff`` of c713f36 (eight threads) gave databases byte-identical to the release clone's
from the floorplan through the route stage (``md5sum`` of 2_floorplan.odb to 8_route.odb; the synthesized netlist's
text differs). The swap stage, run again on eight threads from a worktree at a074162 on the release clone's ECO
database, printed the same lines as the run above and wrote a byte-identical 9_swap.odb in 721 s.
The fix stage, run again on eight threads from that database, made the same driver change and met the same DRT-1231
on ``gen_port[0]``'s micro-cache scan-enable pin in its first round, and took up net36046 as run9 did. Its second
round routed with 0 violations (detailed routing 3,403 s, stage 4,334 s beside the clean run's ECO stage), timing
was as above, and its 9_fix.odb is byte-identical to run9's (its SPEF differs only in the date line). So the chain at
make's eight threads writes run9's swap and fix databases from the release clone's ECO database.

The clean-checkout run then went on through its ECO stage (8,623 s) and swap stage (730 s), and its 9_eco.odb and
9_swap.odb are byte-identical to the release clone's ECO database and run9's swap database.

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_JOBS=8`` in a clean clone, the project's sign-off procedure, ran in two parts. The first, at
c713f36, built every stage from synthesis to the swap stage and was stopped by the end of a session during the fix
stage. The second, at 37bbb89, kept those stages by the content hashes of their inputs (the commits between change
only the pipeline model, documents and run records) and ran the fix, final and views stages, the sign-off command and
the project's own checks. Stage times from the clone's build/signoff/times.txt:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - stage
     - time
   * - synthesis
     - 392 s
     - route
     - 6,345 s
   * - floorplan
     - 42 s
     - ECO
     - 8,623 s
   * - grid
     - 169 s
     - swap
     - 730 s
   * - scan
     - 128 s
     - fix
     - 3,424 s
   * - global placement
     - 949 s
     - final
     - 1,096 s
   * - placement
     - 898 s
     - views
     - 1,221 s
   * - clock tree
     - 3,025 s
     - sign-off command
     - 9,978 s
   * - global route
     - 5,162 s
     - own checks
     - 772 s

Every database of the chain matches run9's byte for byte: 9_fix.odb and final.odb, and the final netlist and DEF. The
GDS differs only in the dates of its library and structure records, and the final SPEF only in its date line. The
three Liberty views hold the same lines, with the two setup arcs of ``reg_rst_n`` written in the other order.

The sign-off command (``signoff run signoff/pokhara_tlb.toml -j 8 --record``, within the make rule) ended after 9,978 s
with **SIGNOFF PASS**:

.. code-block:: none

   PASS  slack        36 of 36 items passed, 3226 s
   PASS  sdc          21 of 21 items passed, 8976 s
   PASS  ir           2 of 2 items passed, 9535 s
   PASS  routing      6 of 6 items passed, 9963 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS pokhara_tlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of the complete sign-off run above: setup +3.4 ps at SS, hold +5.4 ps at FF, port registers
57.8 ps from the mean at SS, worst slew 302.6 ps, static drop 1.92% on VDD, 70.67 mW, die 49,418.7 um2 against the
49,900 um2 goal, 0 router and deck violations, gate simulation 24 of 24, coverage 100% of lines and 99.7% of branches,
mutants 30 of 30 and control mutants 18 of 20. The runs/signoff.csv that it wrote is the committed one, unchanged, and
the worst paths from its timing reports (scripts/worst_paths.py) are those of runs/run9_fix_paths.txt. The timing
audit took 45 minutes in the func mode and 47 in the shift mode.

The project's own checks then passed on the final database, 7 of 7 (``signoff: 0 of 8 judgements failed``, the
sign-off command's run being the eighth): static drop set-up 187 s, scan flush through all 16 chains 184 s, four-state
reset check 2 s, SLVT share 19 s, floorplan check 46 s, final memories 8 s and the views' read-back 326 s.

runs/run9_groute_congestion.png is the congestion map of the clean run's global-route database (``make pictures
FLOW_PICTURE_DB=build/flow/7_groute.odb``, whose own global route uses M2 to M7 at an adjustment of 0.25). That
route had no overflow on any layer, with 30.4% of the capacity used (M2 43.3%, M3 40.6%, M4 33.7%, M5 20.3%, M6
32.3%, M7 6.1%) and 1,288,954 um of wire. The macros read as full because they block the lower layers. The busiest
free areas are the south band under the crossbars and the channels between the macros. The same command on the
routed 9_fix.odb draws no heat map, since its global route finds every net routed already.
