Runs
====

One row for each run that decided something. Timing is in the func mode at SS (setup) and FF (hold), from the
run's own reports. A dash means that the stage does not give the figure.

signoff.csv is written by ``signoff run --record`` and is not edited by hand. It holds the figures of release 1.1's
sign-off run at 20bd36b, and the record check of a release run compares against it. The earlier sign-off and release
runs are told in history.rst.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2, standard cells)
   * - sizing (micro_entries.rst)
     - e479790
     - flat mapping
     - -
     - -
     - -
     - -
     - -
     - 10,600 (4 entries)
   * - placement A (place_first.rst)
     - 8d18ecb
     - placement
     - -27.1 ps
     - -625 ps
     - -
     - -
     - -
     - -
   * - placement C (place_first.rst)
     - 8d18ecb
     - placement
     - +19.2 ps
     - 0
     - -12.8 ps
     - 0
     - -
     - 15,040 (with taps)
   * - clock tree (cts_first.rst)
     - 67c63c6
     - clock tree
     - +4.2 ps (flow SDC, placement estimate)
     - -
     - +4.5 ps
     - -
     - -
     - -
   * - global route (groute_first.rst)
     - 67c63c6
     - global route
     - -83.2 ps
     - -
     - -9.0 ps
     - 0
     - -
     - -
   * - second clock tree and global route (cts_second.rst)
     - e3a04d7
     - global route
     - +4.8 ps
     - -
     - -17.2 ps (one endpoint)
     - 0
     - -
     - -
   * - first detailed route (route_first.rst)
     - e3a04d7
     - fill and GDS
     - -90.6 ps (extracted)
     - -6,492 ps
     - -27.6 ps
     - 0
     - 0 (router)
     - 16,452
   * - run1, first full pass (first_pass.rst)
     - 9e6eada
     - sign-off, FAIL
     - -75.2 ps (sign-off)
     - -10,930 ps
     - -13.2 ps
     - 0
     - 0 (sign-off deck)
     - 16,475
   * - run2, tracker turns (freeze_pass.rst)
     - 7963f45
     - clock tree, stopped
     - -95.4 ps (placement estimate)
     - -
     - -
     - -
     - -
     - -
   * - ECO on run1's routed block (eco_first.rst)
     - 622b492
     - repair, rerouting failed
     - +0.3 ps (before rerouting)
     - -
     - +5.0 ps
     - -
     - -
     - -
   * - run3, frozen RTL (freeze_pass.rst)
     - 622b492
     - sign-off, FAIL
     - -61.2 ps (sign-off)
     - -16,630 ps
     - -21.3 ps
     - 0
     - 0 (sign-off deck)
     - 16,207
   * - clock layers and gated branches on run3's tree (clock_balance.rst)
     - 2fe414f
     - global route, by hand
     - -116.6 ps (before repair)
     - -25,082 ps
     - -24.7 ps
     - -
     - -
     - -
   * - ECO on run3's routed block, whole reroute (eco_second.rst)
     - 2fe414f
     - extracted, by hand
     - -44.6 ps (extracted)
     - -7,813 ps
     - -20.0 ps
     - -
     - 0 (router)
     - -
   * - run4, clock on M5 to M7, gates balanced (run4.rst)
     - 2fe414f
     - sign-off, FAIL
     - -70.3 ps (sign-off)
     - -23,510 ps
     - -12.8 ps
     - 0
     - 0 (sign-off deck)
     - 15,975
   * - run5, compare ahead, clock buffers across the memories (run5.rst)
     - cf180f6
     - global route, stopped in overflow
     - +5.6 ps (after the tree, placement estimate)
     - 0
     - +8.4 ps (after the tree)
     - 1,518 (a separate global route with five extra iterations)
     - -
     - 15,955 (after the tree)
   * - placement without the compare ahead (run5.rst)
     - aa4ed74, one line changed
     - placement and a global route of five iterations
     - -1.5 ps (ideal clocks)
     - -1.7 ps
     - -
     - 18
     - -
     - -
   * - run6, turn and record rules, compare in the allocation cycle (run6.rst)
     - 419c1b7
     - placement
     - -0.38 ps (ideal clocks)
     - -0.68 ps
     - -
     - 17 (a separate global route with five extra iterations)
     - -
     - -
   * - run6, resumed: global route (run6.rst)
     - e10be87 (design of 419c1b7)
     - global route, after two repair rounds
     - +0.08 ps (global-route parasitics)
     - 0
     - +10.00 ps
     - 0
     - -
     - 15,627 (after the tree)
   * - run6, resumed: detailed route (run6.rst)
     - e10be87 (design of 419c1b7)
     - detailed route, extracted, before the ECO
     - -85.41 ps
     - -10,067.7 ps
     - -14.80 ps
     - 0
     - 0 (router)
     - 16,024
   * - run6, resumed: ECO stage (run6.rst)
     - 9bae06a (design of 419c1b7)
     - ECO repair, stopped on RSZ-0074 after the threshold-voltage swaps
     - -41.40 ps (extracted, after swaps only)
     - -1,015.0 ps
     - -14.80 ps
     - -
     - -
     - 16,024
   * - late clock branches moved in the tree stage (clock_branches.rst)
     - branch on e10be87
     - global route, before repair
     - -106.85 ps
     - -9,286.3 ps
     - -69.91 ps
     - 0
     - -
     - 15,582 (after the tree)
   * - late clock branches moved at global route (clock_branches.rst)
     - aa83dc4 with runs/clock_branches_gr.tcl
     - global route, before repair, gates not balanced again
     - -77.04 ps
     - -7,763.4 ps
     - -38.91 ps
     - -
     - -
     - -
   * - late clock branches moved at global route, gates balanced (clock_branches.rst)
     - 78891de with a scratch copy of runs/clock_branches_gr.tcl and a placement estimate before the balance
     - global route, before repair
     - -77.04 ps
     - -7,763.4 ps
     - -38.91 ps
     - -
     - -
     - 15,634
   * - release clone: ECO stage, second version (run6.rst)
     - d20f946 to dc590d3 (design of 419c1b7)
     - ECO repair through (+10.06 ps on estimates); routing the changed nets alone, and every signal net with the
       clock kept, both stopped on checkConnectivity; every net routed again from dc590d3
     - -32.96 ps (extracted, after swaps only)
     - -570.3 ps
     - -14.80 ps (before the hold repair)
     - overflow allowed (GRT-0115) in the incremental route of the loaded guides
     - -
     - -
   * - run7: global route (run7.rst)
     - 5017fbe (design of 419c1b7)
     - global route, after two repair rounds
     - +5.42 ps (global-route parasitics)
     - 0
     - +9.77 ps
     - 0
     - -
     - 16,026
   * - run7: detailed route (run7.rst)
     - 5017fbe (design of 419c1b7)
     - detailed route, extracted, before the ECO
     - -55.26 ps
     - -1,686.8 ps
     - -17.22 ps
     - 0
     - 0 (router)
     - 16,026
   * - release clone: ECO stage with the whole reroute (run6.rst)
     - dc590d3 on release-1.0 (design of 419c1b7)
     - ECO, extracted after every net was routed again
     - -28.86 ps
     - -1,245.1 ps
     - +7.07 ps
     - -
     - 0 (router)
     - 16,058
   * - release 1.0: make signoff in a clean clone (release.rst)
     - dc590d3 (stages), 2160b18 (sign-off run), design of 419c1b7
     - sign-off OPEN (slack, clocks, electrical); release bars FAIL (and record)
     - -28.9 ps (sign-off)
     - -1,245 ps
     - +7.1 ps
     - -
     - 0 judged (sign-off deck, 103 of 513 windows)
     - 16,058
   * - run8: free-entry ranking as a parallel prefix (run8.rst)
     - 1abcea6 on branch tracker-rank
     - global route, after setup repair
     - +5.29 ps (global-route parasitics)
     - 0
     - -83.16 ps before hold repair
     - -
     - -
     - 15,722 (after the tree)
   * - run7: ECO stage, whole reroute (run7.rst)
     - 5017fbe stages, ECO at d12c9c0 (design of 419c1b7)
     - ECO, extracted after every net was routed again
     - -183.17 ps
     - -27,555.8 ps
     - +6.17 ps
     - -
     - 0 (router)
     - 16,154
   * - run9: swap stage on the release database (run9.rst)
     - cd0944b, on the release clone's ECO database (dc590d3)
     - swap, on the ECO stage's extracted wires
     - +3.36 ps
     - 0
     - +5.42 ps
     - -
     - - (no wire changed)
     - 16,058
   * - run9: sign-off of the swap stage's final database (run9.rst)
     - cd0944b (stages), sign-off command at cd0944b
     - sign-off FAIL (routing: patches dropped from the database; clocks, sdc, constrained, exceptions: audit time-out; slack: stale pending row; electrical open: 3 slew pins)
     - +3.4 ps (sign-off)
     - 0
     - +5.4 ps
     - -
     - 0 judged (sign-off deck)
     - 16,058
   * - run9: fix stage (run9.rst)
     - e1c6735, on the swap stage's database
     - fix, extracted after routing the changed nets
     - +3.36 ps
     - 0
     - +5.42 ps
     - -
     - 0 (router)
     - 16,058
   * - run9: complete sign-off of the fixed database (run9.rst)
     - e1c6735 (fix stage), 39a1a77 (final stage), sign-off command at c713f36
     - sign-off PASS (28 groups passed)
     - +3.4 ps (sign-off)
     - 0
     - +5.4 ps
     - -
     - 0 (sign-off deck and router)
     - 16,059
   * - run9: make signoff from a clean checkout (run9.rst)
     - c713f36 (synthesis to swap), 37bbb89 (fix to own checks)
     - sign-off PASS (28 groups passed), own checks 7 of 7
     - +3.4 ps (sign-off)
     - 0
     - +5.4 ps
     - -
     - 0 (sign-off deck and router)
     - 16,059
   * - release 1.1: make signoff in a clean clone (release11.rst)
     - 20bd36b (stages kept from the run of 6ace6c1)
     - sign-off PASS (28 groups passed)
     - +3.4 ps (sign-off)
     - 0
     - +5.4 ps
     - -
     - 0 (sign-off deck and router)
     - 16,059
   * - release 1.1: signoff run --release on the same build (release11.rst, Release run)
     - 27ef4a2 (tagged ``v1.1`` with the records)
     - release PASS (29 groups passed, record 20 of 20)
     - +3.4 ps (sign-off)
     - 0
     - +5.4 ps
     - -
     - 0 (sign-off deck and router)
     - 16,059
   * - release 1.1.1: ``make signoff`` stages of the branch release-1.1, then its sign-off run (runs/release111.rst)
     - 3d40d17 (design), a61957a (flow with the closing stage)
     - sign-off: SIGNOFF OPEN, 27 groups passed, setup at SS open; own checks 7 of 7
     - -1.40 ps (sign-off, SS)
     - -2.3 ps
     - +4.02 ps (FF)
     - 0 (global route)
     - 0 router violations, DRC passed
     - 16,073
