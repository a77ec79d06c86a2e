Release 1.1.1: the reservation mend and the shift mode with scan_en free
=========================================================================

Release 1.1.1 is release 1.1 (6d91510) with two changes and their tests, laid out again from synthesis with release
1.1's flow. Its sign-off gave SIGNOFF OPEN, with setup at SS 1.40 ps short, so it is not signed off.

Changes
-------

- ``rtl/tlb_tracker.sv``: the slot of a shared-cache hit is registered as the slot of a miss is, and a hit of the
  turn's port that carries the reserved slot ends the reservation and its turn. Before, the reservation ended only
  when the reserved miss took an entry or merged. A reserved miss whose page was already in a bank that was disabled
  at its refusal was answered by a bank hit once the shared cache was enabled again, and the reservation was then
  held for ever: the permit kept every freed entry from every other miss.
- ``constraints/shift.sdc``: ``scan_en`` is free, so that the shift mode times the registers behind the clock gates
  and the scan-enable tree (runs/shift_probe.rst). ``constraints/flow.sdc`` gives ``scan_en`` and ``test_mode`` the
  shift mode's 40% input delay instead of none.
- The directed run's last case builds the hang: page X in bank 0, the shared cache disabled, sixteen held walks from
  ports 2 to 7, X and a new page Y from port 0 so that X's retry holds the reservation, 24 more refused lookups, then
  the shared cache enabled again, once by a ``CTRL`` write and once by ``reg_rst_n`` alone after a joint reset.
  Every lookup must be answered, with one walk each for Y and the 24 pages, within 6,000 cycles of the walks'
  release. ``make bench-reservation-fails`` builds the bench on release 1.1's tracker
  (``tests/cases/tracker_reservation_ignores_hits.patch``) and passes only when both parts time out so.
- The pipeline model gains the shared-cache enable as an input and the rule that a reserved hit ends the
  reservation, with the old rule as an eleventh injected fault (doc/plan.rst, Models).
- The Interface document and the integration notes are corrected where they were false of the design or left a
  reader to guess, and review row 11 names what each mode holds and times.

Checks run on the branch
------------------------

``make bench`` at 3d40d17 (worktree, CPUs 8 to 11): 12 of 12 runs passed, the directed run in 4.9 s.
``make bench-reservation-fails``:

.. code-block:: none

   BENCH ERROR at cycle 15162: reservation, reg_rst_n: lookups unanswered 6000 cycles after the held walks were released: Y unanswered, 24 of 24 refused pages, 0 of 16 held pages; 0 walk requests since t
   BENCH ERROR at cycle 15162: reservation, reg_rst_n: no walk request for 25 of 25 pages (Y and the refused pages)
   bench-reservation-fails: the reservation run failed on the tracker whose reserved miss keeps its reservation as it should

``make function`` (``signoff run --only lock,design,bench,coverage,mutants -j 4``): design 14 of 14, bench 16 of 16,
coverage 3 of 3, mutants 2 of 2 (lock not applicable in a worktree outside the project folder). The two control
survivors are release 1.1's, 98 (``tlb_port.sv:240``) and 103 (``tlb_tracker.sv:584``, the entry clock-gate enable).

Layout
------

The first run, ``make signoff SIGNOFF_JOBS=8`` in a clean clone of the branch at 3d40d17 on CPUs 0 to 7, reached the
ECO stage; its build folder was lost with its machine before that stage ended. Its figures through detailed route
are below. The second run is described after them (Second run). Stage times of the first run:
synthesis 151 s, floorplan 16 s, grid 72 s, scan 39 s, global placement 450 s, placement 697 s, clock stage 3,870 s, global route 4,884 s, detailed route 4,502 s.

.. list-table::
   :header-rows: 1

   * - clock stage (placement estimate)
     - release 1.1 (23077a3, runs/release11.rst)
     - release 1.1.1
   * - setup WNS at SS, before repair
     - -89.20 ps
     - -79.58 ps
   * - setup WNS at SS, after repair
     - +4.33 ps
     - -36.34 ps (TNS -3,739.7 ps)
   * - hold WNS at SS / FF, after repair
     - -
     - +18.07 / +9.74 ps
   * - standard cells after repair, hold buffers
     - -
     - 102,313, 4,653

The clock stage's setup repair left the tracker's allocation paths into the entry registers 36 ps short
(``u_tracker/gen_entry[14].vpn_q[10]``), where release 1.1's reached +4.33 ps.

Global route (4,884 s) ended without overflow (usage 30.3%). On the global-route estimate at SS, setup read
-152.97 ps before repair (into ``u_tracker/walk_req_vpn[13]``) and -31.19 ps after two repair rounds, against
release 1.1's +0.08 ps, with 106,609 cells (release 1.1: 107,622):

.. code-block:: none

   == global route, after repair
   ss  setup WNS   -31.19 ps  TNS    -1603.6 ps  hold WNS    18.84 ps  TNS        0.0 ps
   ff  setup WNS   289.35 ps  TNS        0.0 ps  hold WNS     6.06 ps  TNS        0.0 ps

The worst endpoints are again the tracker's allocation paths (``u_tracker/gen_entry[12].state_q[3]``, -31.19 ps, and
``gen_entry[5].state_q[3]``, -29.98 ps). The mend adds no logic to them: the reserved hit only feeds the next state of
the reservation and the turn. Release 1.1 reached extracted setup 85 ps below its global-route figure, and its ECO,
swap and fix stages closed that, so this layout asks about 30 ps more of them.

Detailed route (4,502 s) ended with 0 router violations. On the extraction (8_route.odb, md5 21d86482):

.. code-block:: none

   == detailed route, extracted
   ss  setup WNS  -109.97 ps  TNS   -40439.8 ps  hold WNS     9.27 ps  TNS        0.0 ps
   ff  setup WNS   272.02 ps  TNS        0.0 ps  hold WNS    -6.55 ps  TNS     -431.7 ps

Release 1.1 read -85.41 ps setup at SS and -14.80 ps hold at FF at this point. The worst endpoint is the tracker's
allocation path into ``u_tracker/gen_entry[5].state_q[3]``. The ECO, swap and fix stages, the final stage, the views,
the sign-off run and the own checks are still to come.

Second run
----------

A new clean clone of the branch at 3d40d17, on a machine of the same kind with 15 cores, ran ``make signoff
SIGNOFF_JOBS=8`` again from synthesis on CPUs 0 to 7. It repeated the first run's figures: the clock stage read
-79.58 ps of setup at SS before repair and -36.34 ps after it, with 102,313 standard cells, +18.07 ps of hold at SS
and +9.74 ps at FF, as above. Its stage times were synthesis 218 s, floorplan 27 s, grid 128 s, scan 95 s, global
placement 660 s, placement 1,137 s and clock stage 4,359 s; this machine runs the same stages about 1.5 times slower.

At that pace the stages from global route to the final stage would take about 38,000 s on eight threads, beside
about 15,000 s for the sign-off command. Commit 2ac76fe therefore gives global route and every stage after it a
thread count of their own, 14 (``NUM_CORES_ROUTE`` in flow/flow.mk, with its own settings stamp), and keeps the
stages before it on eight. The make was stopped (its make processes killed, not the clock stage's OpenROAD) while
the clock stage ran; once that stage had written its database, ``make signoff SIGNOFF_JOBS=8`` was started again in
the same clone, checked out at 2ac76fe, on CPUs 0 to 13. It kept every stage through the clock stage by the content
hashes of its inputs, and global route started on 14 threads. Global route and the stages after it are therefore
not the first run's, and their figures are recorded below as they come.

Global route on 14 threads took 4,603 s and repeated the first run's figures to the last digit: -152.97 ps of setup
at SS before repair, -31.19 ps (TNS -1,603.6 ps) after it, +6.06 ps of hold at FF and 106,609 standard cells.

Detailed route on 14 threads took 2,564 s (the first run's, on eight: 4,502 s) and wrote a database byte for byte
equal to the first run's (8_route.odb, md5 21d86482), with 0 router violations and the same extracted figures:
-109.97 ps of setup at SS and -6.55 ps of hold at FF.

The ECO stage's repair step (flow/eco.tcl at 2ac76fe) took setup at SS from -109.97 to -70.75 ps by threshold-voltage
swaps (404 cells, on mixed parasitics), put 7 buffers on 9 nets over the slew limit, and then stopped in the general
repair, ten iterations in (-64.02 ps):

.. code-block:: none

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 128 GRT-0703

run7 met the same error in the same repair (runs/run7.rst, ECO stage), and d12c9c0 then made the repair remove no
buffer, since buffer removal merges the global routes of a buffer's two nets and routes loaded from the detailed
route's guides need not end at the buffer's pins. The return of the route and ECO stages to release 1.0's at 55deb1c
dropped that option again, and release 1.1's routed block did not meet the case. f1ca743 gives the general repair
``-skip_buffer_removal`` again; which move of this run met the error was not traced. ``make signoff SIGNOFF_JOBS=8``
was started again in the clone at f1ca743, on CPUs 0 to 13, and kept every stage through detailed route.

With f1ca743 the repair step ran through in 1,318 s (9_eco_placed.odb). On mixed parasitics (the routed block's
extraction, placement estimates for the changed nets) the threshold-voltage swaps took setup at SS from -109.97 to
-70.75 ps, slew repair put 7 buffers on 9 nets, and the general repair (92 buffers, 413 cells resized, 21 gates
cloned) ended at -53.74 ps, into ``u_tracker/gen_entry[12].state_q``, with "Unable to repair all setup violations";
hold repair put in 76 buffers and ended at +10.00 ps. In all, 500 cells changed threshold voltage in place, 1,296
cells were added, resized or moved, and the wires of 1,290 nets were taken up. These figures are estimates: the
extraction after the reroute decides. The reroute of every net (14 threads) started at 14:39 UTC on 2026-12-28;
the ECO, swap, fix, final and views stages, the sign-off run and the own checks are still to come.

The reroute of every net (14 threads) ended with 0 router violations; the ECO stage took 2,220 s after its repair
step. Extracted (build/flow/reports/9_eco_timing.rpt):

.. code-block:: none

   == after the ECO, extracted
   ss  setup WNS   -95.97 ps  TNS   -36466.9 ps  hold WNS    18.02 ps  TNS        0.0 ps
   ff  setup WNS   272.02 ps  TNS        0.0 ps  hold WNS     7.87 ps  TNS        0.0 ps
   standard cells 107815 (taps and fill aside), area 16073 um2, SLVT 15.4%

The ECO gained 14 ps of setup at SS (from -109.97 ps), against the 56 ps that its repair step estimated, and hold at
FF went from -6.55 to +7.87 ps. Release 1.1's ECO stage ended at -28.86 ps. The ten worst endpoints are the
tracker's entry registers behind the allocation logic (``gen_entry[2].replay_q`` -95.97 ps, ``gen_entry[14].vpn_q``,
``gen_entry[2].state_q``, ``gen_entry[5].state_q[3]``, ``gen_entry[12].state_q[3]``), arriving about 1,700 ps
against about 1,610 ps required. The worst path of the report:

- it starts at a miss-queue page register (``u_tracker/miss_q_vpn[1][13]``, launched at 456.6 ps, 24.3 ps after the
  capture clock of the endpoint) and spends 293 ps in six buffers (``load_slew*``, ``wire*``) that spread the miss
  page to the sixteen entries' comparators, one of them over a 120.7 ps wire;
- after the compare and the free-entry choice, an OR3x4 with 43 loads (79.2 ps) and an AND3x4 behind a 139.4 ps wire
  bring it to the entry register at 1,721.1 ps against 1,625.1 ps required.

About 400 ps of the path is distribution of one register across the tracker. Release 1.2's unfinished work
(68f853c and before) held a copy of the miss page for each group of four entries for this path; it is not part of release 1.1.1, and its flow did not pass global route.

The swap stage (flow/swap.tcl, 14 threads) then ran on the ECO's database. Its log at 15:31 UTC, with the stage still
in its third pass:

.. code-block:: none

   swap: start                                    setup WNS   -95.97 ps TNS   -36466.9 ps, hold WNS    7.87 ps, port offset  46.1 ps (SS)  38.2 ps (FF)
   swap: pass 1, data paths, round 1: 792 swapped, 0 back setup WNS   -75.64 ps TNS   -22366.4 ps, hold WNS    7.87 ps, port offset  46.1 ps (SS)  38.2 ps (FF)
   swap: pass 1, data paths, round 12: 3 swapped, 0 back setup WNS   -66.66 ps TNS   -16864.7 ps, hold WNS    7.87 ps, port offset  46.1 ps (SS)  38.2 ps (FF)
   swap: pass 1, clock buffers, round 1: 6 kept   setup WNS   -25.62 ps TNS     -618.7 ps, hold WNS    5.69 ps, port offset  47.8 ps (SS)  34.7 ps (FF)
   swap: pass 1, clock buffers, round 3: 2 kept   setup WNS   -22.72 ps TNS     -329.6 ps, hold WNS    5.69 ps, port offset  47.7 ps (SS)  34.7 ps (FF)
   swap: pass 3, data paths, round 7: 5 swapped, 0 back setup WNS    -6.53 ps TNS      -19.1 ps, hold WNS    5.35 ps, port offset  46.8 ps (SS)  35.0 ps (FF)
   swap: kept clkbuf_leaf_51_clk_regs             setup WNS    -5.32 ps TNS      -14.3 ps, hold WNS    5.35 ps, port offset  46.8 ps (SS)  35.0 ps (FF)

The first six clock buffers that it kept (``clkbuf_leaf_54_clk_regs``, ``clkbuf_2_1_0_clk_regs``,
``clkbuf_1_0_0_clk_regs``, ``clkbuf_0_clk_regs``, ``clkbuf_regs_0_clk``, ``delaybuf_11_clk``) took setup from -66.66
to -25.62 ps: the miss registers' launch clock, 24.3 ps later than the entry registers' capture clock on the worst
path, comes earlier. The stage's end, the fix, final and views stages, the sign-off run and the own checks are
still to come.

The swap stage ended in 1,106 s: 936 cells to SLVT in place (915 on setup paths, 21 clock buffers), setup at SS
-3.40 ps, no pin over the slew limit. The fix stage (284 s) had no net to mend, and the final stage (654 s) gave,
extracted (build/flow/reports/final_timing.rpt):

.. code-block:: none

   == final, extracted
   ss  setup WNS    -3.40 ps  TNS      -15.2 ps  hold WNS    -0.81 ps  TNS       -0.8 ps
   ff  setup WNS   268.77 ps  TNS        0.0 ps  hold WNS     5.35 ps  TNS        0.0 ps
   standard cells 107815 (taps and fill aside), area 16073 um2, SLVT 16.3%

Setup at SS misses by 3.40 ps and hold at SS by 0.81 ps on the flow's extraction. The views stage was running when
this was written; the sign-off run has not started.

Sign-off of the final stage's database
--------------------------------------

``signoff run signoff/pokhara_tlb.toml -j 6 --record`` on that database (a clone at f1ca743 whose build folder held
links to the final stage's ``1_synth.v``, ``final.odb`` and ``final.gds``, CPUs 8 to 13, 7,913 s) gave SIGNOFF FAIL
with 25 groups passed. The lock was not compared in that clone. Its two failures:

.. code-block:: none

   FAIL  crossings    8 of 9 items passed, 658 s
           fail unlisted/shift: 3428 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to u_reg_rst_sync.sync_stage1_q (reg_clk), reg_rst_n (asynchronous) to u_regs.walk_cluster[2] (clk), rst_n (asynchronous) to u_tracker.walk_rsp_ready (clk). ...
   FAIL  slack        33 of 36 items passed, 2803 s
           fail setup/func/SS: -0.003397 ns (at least 0), u_tracker/miss_q_vpn[1][13]$_DFFE_PP_/QN to u_tracker/gen_entry[2].replay_q$_SDFF_PP0_/D; 6 of 32815 endpoints miss, by 0.01362 ns in all
           fail hold/func/SS: -0.000811 ns (at least 0), gen_port[4].u_port/install_ppn_q[22]$_DFF_P_/QN to gen_port[4].u_port/u_micro_cache/gen_entry[1].ppn_q[22]$_DFF_P_/D; 1 of 32807 endpoints miss, by 0.000811 ns in all
           fail hold/shift/SS: -0.000811 ns (at least 0), (the same path); 1 of 48724 endpoints miss, by 0.000811 ns in all

The slack figures are the flow's own extraction to the hundredth of a picosecond. The shift mode, now with
``scan_en`` free, times 48,724 hold endpoints against the func mode's 32,807; its setup is met by 3.39 ns at SS,
worst from ``scan_en`` into a scan-enable pin. The crossing search takes a free ``scan_en`` as 0, so the scan
multiplexers pass each register's functional input, and in the shift mode ``test_mode`` bypasses the reset
synchronizers: both reset pins reach the registers' synchronous resets directly. 097f731 lists that as a crossing
of scheme ``other`` for the shift mode (the command takes it on its reason and prints it as not verified);
``signoff run --only crossings`` then passed 10 of 10 on the same database.

A second run of the command on the same database, in a clone at e3efcac under the project folder (so the lock was
compared: 2 of 2 items passed) with the crossing entry and signoff/pending rows for the three slack misses, CPUs 8 to
13, ``-j 6``, gave SIGNOFF OPEN: 27 groups passed and slack open on its three rows (setup at SS -3.397 ps, hold at SS
-0.811 ps in both modes). Crossings passed 10 of 10.

Closing stage
-------------

A closing stage between the fix and final stages (``flow/close.tcl``, ``9_close.odb``) reads the fix stage's block
with its own extraction (a session of its own, which gave the final stage's figures again: -3.40 ps setup and
-0.81 ps hold at SS). Its versions, in order, on CPUs 0 to 7 with 14 threads:

1. Each cell on a setup path under the margin tried at its SLVT twin and at each stronger cell of its function,
   timed in full, then a hold buffer before each register pin under the margin, only the changed cells legalized
   and their nets routed again. It stopped on signal 11 after its second kept change: a path found before a change
   was read after it.
2. The same with the paths read by name before any change. Its margins were passed to ``-slack_max`` as seconds,
   while the command takes the kit's unit, picoseconds, so it worked at a margin of zero; it was stopped by hand.
3. Margins of 2 ps. Six changes reached +0.05 ps setup at SS on the estimate (``wire35033`` and ``wire35307``
   BUFx6f to BUFx12f, ``rebuffer37938`` BUFx6f to BUFx10, ``rebuffer38304`` BUFx2 to BUFx3, ``_21720_`` OR4x1 to
   OR4x2, ``hold47525`` to SLVT), and one BUFx2 before ``ppn_q[22]`` gave +2.22 ps hold at SS. Routing the 15 nets:
   the first round stopped on DRT-1231 at a scan-enable pin beside a moved cell, and the second ended with 55
   violations (37 shorts, 15 end-of-line keep-outs, a cut short and two spacing markers) between the changed tracker
   nets and their neighbours, unchanged from the router's third iteration to its sixtieth (1,927 s). The stage
   stopped on them.
4. After such a round the nets named in the violations, 25 of them, lost their wires and were routed again, twenty
   iterations a round: the same 55 violations in rounds 2 and 3. Stopped by hand.
5. Threshold-voltage swaps alone, in place, so that no wire changes (a61957a): first the LVT buffers of the capture
   clock of each register pin under the hold margin, then the LVT data cells of the setup paths under the margin,
   then the LVT buffers of their launch clocks, each kept only when timed better in full with hold at SS and FF at
   or above 2 ps and the port registers within 58 ps of their clock's mean.

The fifth version's log (``build/flow/logs/9_close.log``):

.. code-block:: none

   close: start, port offset 46.8 ps                                   setup WNS   -3.40 ps TNS    -15.2 ps, hold WNS  -0.81 ps (SS)   5.35 ps (FF)
   close: clkbuf_3_2_0_gen_port[4].u_port/u_micro_cache/gen_entry[1].entry_clk BUFx12 L -> SL (clock)     hold WNS   3.21 ps (SS)
   close: clkbuf_0_gen_port[4].u_port/u_micro_cache/gen_entry[1].entry_clk BUFx12 L -> SL (clock)         hold WNS   4.17 ps (SS)
   close: clkbuf_leaf_23_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL (clock), port offset 46.6 ps setup WNS   -3.40 ps TNS    -15.2 ps, hold WNS   8.97 ps (SS)   5.35 ps (FF)
   close: hold47525 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL            setup WNS   -3.40 ps TNS     -8.3 ps, hold WNS   8.97 ps (SS)   5.35 ps (FF)
   close: clkbuf_3_1_0_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL (launch clock), port offset 46.2 ps setup WNS   -2.47 ps TNS     -5.5 ps, hold WNS   6.50 ps (SS)   4.02 ps (FF)
   close: u_tracker/miss_q_vpn[1][1]$_DFFE_PP_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL setup WNS   -1.40 ps TNS     -2.3 ps, hold WNS   6.50 ps (SS)   4.02 ps (FF)
   close: setup clock round 3: 0 kept, 52 trials in 308 s              setup WNS   -1.40 ps TNS     -2.3 ps, hold WNS   6.50 ps (SS)   4.02 ps (FF)
   6 cells swapped to SLVT in place, 52 trials; port offset 46.2 ps

Three endpoints stay under zero, all from ``miss_q_vpn[1][13]``: ``gen_entry[2].replay_q`` -1.40 ps,
``gen_entry[14].vpn_q[27]`` -0.58 ps and ``vpn_q[10]`` -0.30 ps. Every LVT cell on their worst paths and every LVT
buffer of their launch clock was tried; the data cells left on those paths are SLVT already. signoff/pending holds
the setup row with this figure and cause.

The final stage on the closing stage's database (``make final``, 654 s) extracted the same figures
(``build/flow/reports/final_timing.rpt``):

.. code-block:: none

   == final, extracted
   ss  setup WNS    -1.40 ps  TNS       -2.3 ps  hold WNS     6.50 ps  TNS        0.0 ps
   ff  setup WNS   268.61 ps  TNS        0.0 ps  hold WNS     4.02 ps  TNS        0.0 ps
   standard cells 107815 (taps and fill aside), area 16073 um2, SLVT 16.3%

runs/release111_units.png is the closing stage's database with each unit's cells in a colour of its own
(``make unit-picture``).

Own checks of the final database
--------------------------------

The seven own checks of ``make signoff``, run one after another with its exports (``SCAN_FLUSH_DB``,
``SLVT_SHARE_DB``, ``IR_SETUP_DB`` and ``VIEWS_DB`` set to ``build/flow/final.odb``, ``FLOW_CHECK_DB`` to
``build/flow/9_close.odb``) after ``make views``, in a clone of a61957a on CPU 14: 7 of 7 passed.

.. code-block:: none

   ir-setup-check 160 s pass
   scan-flush 259 s pass
   xcheck 2 s pass
   slvt-share 14 s pass        (17588 SLVT of 107823 standard cells, 16.31%, limit 25%)
   check-floorplan 37 s pass
   check-final-memories 3 s pass
   views-readback 318 s pass   (0 of 6 steps failed)

Sign-off of the closing stage's final database
----------------------------------------------

``signoff run signoff/pokhara_tlb.toml -j 8 --record`` in a clone of a61957a under the project folder (lock
compared), whose build folder was this run's, on CPUs 0 to 7, ended in 6,805 s with SIGNOFF OPEN: 27 groups passed,
slack open on its one pending row, and frozen, antenna, rebuilt, levels, faults and record not applicable. Its
runs/signoff.csv is committed with this record. Figures from its report:

.. code-block:: none

   setup/func/SS  -0.001402 ns, u_tracker/miss_q_vpn[0][22]$_DFFE_PP_/QN to u_tracker/gen_entry[2].replay_q$_SDFF_PP0_/D; 3 of 32815 endpoints miss, by 0.002279 ns in all  [open]
   setup/func/TT  0.18299 ns        setup/func/FF  0.26916 ns
   hold/func/SS   0.006502 ns       hold/func/TT   0.007281 ns      hold/func/FF  0.004018 ns
   port_skew/func/SS/clk 0.046192 ns, TT 0.035216 ns, FF 0.035157 ns (at most 0.0625)
   slew/func/SS worst 0.3179 ns (at most 0.32); clock-pin slew at TT 35.723 ps (at most 60)
   drop/VDD 2.0107 %, drop/VSS 1.7994 % (at most 3); power 70.56 mW at TT on the workload run
   drc 0 violations of 258 rules; lvs 7 of 7; routing 0 opens, 0 shorts, 0 violations; rtl and equiv passed

With ``scan_en`` free the shift mode passed setup and hold at every corner (its hold endpoints 48,724 against the
func mode's 32,807).

The worst path now starts at ``miss_q_vpn[0][22]``, an LVT register, through an LVT XNOR2x2. A working copy of the
closing stage that tries every cell again in each round (not committed) gave the same -1.40 ps on the estimate after
92 trials, so the swaps in place are spent on these paths.

One command from a clean checkout
---------------------------------

``make signoff SIGNOFF_JOBS=8`` on a clean clone of e6384f6 (main with release 1.1.1's tree), with build/ a link to
an empty folder, on CPUs 0 to 13 of a new 15-core machine, started at 14:33 UTC on 2026-12-29. Its stage times
(build/signoff/times.txt and build/flow/logs/times.txt) and figures follow as the stages end.

.. code-block:: none

   1_synth 129 s
   2_floorplan 16 s
   3_pdn 74 s
   4_scan 40 s
   5_1_global_place 395 s
   5_place 701 s
   6_cts 3753 s
   7_groute 4577 s
   8_route 2287 s
   9_eco_placed 1535 s
   9_eco 2484 s
   9_swap 1246 s
   9_fix 249 s
   9_close_extract 65 s
   9_close 502 s
   final 672 s

The clock stage repeated the earlier runs' figures (build/flow/reports/6_cts_timing.rpt): -79.58 ps of setup at SS
before repair, 102,313 standard cells after it. Global route, on 14 threads from here on, repeated them too:
-152.97 ps of setup at SS before repair, -31.19 ps (TNS -1,603.6 ps) after two rounds, +18.84 ps of hold at SS and
+6.06 ps at FF, 106,609 standard cells, and no overflow; 133 congested gcells stopped release 1.2's tree here.

Detailed route wrote a database byte for byte equal to the earlier runs' (8_route.odb, md5 21d86482). The ECO stage extracted the earlier run's figures again
(build/flow/reports/9_eco_timing.rpt): -95.97 ps of setup at SS, +7.87 ps of hold at FF, 107,815 standard cells.
The swap stage again put 936 cells to SLVT in place (915 on setup paths, 21 clock buffers), and the closing stage
made the same six swaps to -1.40 ps (TNS -2.3 ps) of setup at SS, +6.50 ps of hold at SS and +4.02 ps at FF, with
the port registers 46.2 ps from their clock's mean (build/flow/logs/9_close.log).
The final stage extracted -1.40 ps (TNS -2.3 ps) of setup and +6.50 ps of hold at SS, +4.02 ps of hold at FF and
107,815 standard cells, as before. build/signoff/times.txt of the run, through the views (each stage as make ran
it, so a little longer than its own line above):

.. code-block:: none

   == make signoff 2026-12-29T14:33:23Z e6384f6
   synth 130 s pass
   floorplan 17 s pass
   pdn 74 s pass
   scan 41 s pass
   global-place 396 s pass
   place 702 s pass
   cts 3754 s pass
   groute 4579 s pass
   route 2289 s pass
   eco 4021 s pass
   swap 1250 s pass
   fix 253 s pass
   close 570 s pass
   final 675 s pass
   views 736 s pass

From synthesis to the views the run took 19,487 s. The sign-off command (``-j 8``) started at 20:02 UTC, followed by
the seven own checks.

At 21:48 UTC the sign-off run had passed lock, size, structure, design, equiv, bench, placement, coverage, crossings,
grid, lvs, macros, gatesim, rtl, drc, mutants, power, ir, parasitics, electrical and corners, with slack open on its
one pending row (35 of 36 items passed) and frozen, rebuilt and antenna not applicable; the timing audit was still
running.

The sign-off run ended after 7,816 s (signoff-run 7816 s pass in build/signoff/times.txt) with the earlier run's
verdict and figures:

.. code-block:: none

   SIGNOFF OPEN pokhara_tlb (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS: -0.001402 ns, u_tracker/miss_q_vpn[0][22]$_DFFE_PP_/QN to u_tracker/gen_entry[2].replay_q$_SDFF_PP0_/D; 3 of 32815 endpoints miss  [open]
   figures: setup_slack_ns=-0.001402 hold_slack_ns=0.004018 power_mw=70.564 cell_area_um2=16074 timed_endpoints=83397

Its --record wrote a runs/signoff.csv equal to the committed one. The seven own checks then passed, and
``make signoff`` ended with "signoff: 0 of 8 judgements failed" and exit status 0:

.. code-block:: none

   ir-setup-check 165 s pass
   scan-flush 186 s pass
   xcheck 2 s pass
   slvt-share 14 s pass
   check-floorplan 47 s pass
   check-final-memories 4 s pass
   views-readback 262 s pass
