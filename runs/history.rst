Sign-off and release history
============================

This page keeps the sign-off and release runs that came before the current one, with the CI times of earlier
commits. The run table (README.rst in this folder) lists every run with its commit.

Release 1.0
-----------

Release 1.0 (tag ``v1.0``) is not signed off. It is the RTL of commit 419c1b7 with the flow of branch release-1.0,
built by ``make signoff`` in a clean clone of that branch on 8 threads. The stages from synthesis to the hand-off views
ran at dc590d3 and the commits before it, each stage kept by the content hashes of its inputs where a later commit
left them unchanged. A bench fix (review table row 35) and the pending list followed at 2160b18, and ``make signoff``
ran again there. It kept every stage by its hashes and ran the sign-off command and the project's own checks.

Its sign-off run gave SIGNOFF OPEN (25 groups passed, open: slack, clocks, electrical), and ``signoff run
signoff/pokhara_tlb.toml --release`` on the same clone gave SIGNOFF FAIL (25 passed, failed: slack, clocks,
electrical, record), since every open item fails under the release bars. The record check compared the run with
signoff.csv as it stood before that run. The commits from 2160b18 to ``v1.0`` change only README.md, runs/ and
doc/design_review.rst (``git diff --stat 2160b18 v1.0``). release.rst records the run, and handoff.rst shows the
final netlist's memories and the bench's hit latencies.

.. list-table:: Open items of release 1.0
   :header-rows: 1

   * - item
     - release run
     - cause
   * - setup at SS
     - -28.9 ps, 93 of 32,815 endpoints, 1.245 ns in all
     - the tracker's allocation in one cycle, from a lane's miss page through the compare with all 16 entries, the
       no-match tree, the free-entry choice and the lane order into a new entry's page registers. Every cell on the
       worst path was already SLVT, and the launch on the miss registers' branch (514.8 ps) came 60 ps after the
       capture behind the entry gate (454.4 ps).
   * - views read back
     - abstract, Liberty of three corners, netlist and GDS passed. The SPEF of each corner failed with 1,579
       ``clkload`` drivers unannotated.
     - the check counted outputs without a net as drivers with loads. It was fixed after 1.0, and the release views
       pass (views_readback.rst).
   * - signal slew at SS
     - 3 pins over 320 ps, worst 338.9 ps at ``u_tracker/_23357_/A2``
     - tracker nets sized on placement estimates in the ECO repair, then routed again with every other net
   * - port registers against the mean clock arrival at SS
     - 66.9 ps against 62.5 ps, 33 of 2,266 over (``u_inval/inval_kind[1]`` at 506.9 ps, mean 440 ps), met at TT and FF
     - the north clock branch of the walker and invalidation port registers is one level deeper than the mean

Every other group that the sign-off command judges passed in that run.

After release 1.0
-----------------

* Views read-back: an output without a net (the clock tree's ``clkload`` cells) no longer counts as a driver without
  a load (views_readback.rst).
* The swap and fix stages follow the ECO stage (flow/swap.tcl, flow/fix.tcl, run9.rst). The swap stage swaps LVT
  cells to their SLVT twins in place, first on the setup paths within 5 ps of failing and then, one trial at a time
  against setup, hold and the port registers' offset from the mean, the clock buffers that launch those paths. It
  kept 250 data-path cells and two clock buffers of the free register tree. The fix stage gives the one net over the
  slew limit a stronger driver (OR4x1 to OR4x2) and routes only that cell's nets again.
* The final stage writes its database last, and a stage's target is removed before the stage runs, so a stage
  stopped part way is run again.
* run7 (route-stage branch moves, ECO without buffer removal) came out of its ECO stage at -183.17 ps of setup, with
  hold buffers on the allocation path (run7.rst). main's route and ECO stages are release 1.0's again (55deb1c), and
  flow/clock_branches.tcl stays in the repository outside the chain.
* Branch tracker-rank holds the tracker with a parallel-prefix ranking of free entries, proven equal to main's
  (run8.rst). It is not merged.

Signed-off run9 database
------------------------

The swap stage's first sign-off run (cd0944b) ended with SIGNOFF FAIL on routing markers from patches that the final
stage had dropped (fixed at 39a1a77) and on a time-out of the single-threaded timing audit at 60 minutes. The sign-off
configuration now gives every tool six times its base time-out (``patience = 6``). The audit then took 59 minutes in
the func mode in the complete run on run9's hand-built database, and 45 minutes in the clean-checkout run.

``make signoff SIGNOFF_JOBS=8`` from a clean checkout then gave SIGNOFF PASS (28 groups passed, frozen, antenna,
rebuilt, levels, faults and record do not apply), and the project's own checks after it passed 7 of 7. The run built
every stage from synthesis to the swap stage at c713f36 and was stopped in the fix stage. Started again at 37bbb89, it
kept those stages by the hashes of their inputs and ran the rest. Stages, sign-off command and own checks took
42,954 s (11.9 hours) on eight threads, 9,978 s of it the sign-off command (run9.rst, Sign-off from a clean checkout).
Setup was met by 3.4 ps at SS and hold by 5.4 ps at FF, and the static drop was 1.92% at TT. Every database that the
run wrote matched, byte for byte, the one that run9's complete sign-off run judged. That tree (6ace6c1) had no
release run and no tag, and its bench had the two faults that release 1.1 fixes (design_review.rst, rows 35 and 39).

CI times
--------

``bash .ci/run`` in clean clones on the 15-core machine, 13 steps passed each time:

.. list-table::
   :header-rows: 1

   * - commit
     - time
     - cores
   * - cdfdb30
     - 915 s
     - 15
   * - 1681feb
     - 1,094 s
     - 15
   * - d30241c
     - 864 s
     - 15
   * - ddb038c
     - 1,252 s
     - 6, beside two flow runs
   * - 0f1dc0a
     - 1,184 s
     - 7, beside a global route
   * - e1c6735
     - 1,391 s
     - 4, beside two sign-off runs and the fix stage
   * - 9052e41
     - 1,070 s
     - 7, beside the route stage of a clean-checkout ``make signoff``
   * - 11f7104
     - 901 s
     - 11, beside that run's timing audit
   * - 6ace6c1
     - 1,115 s
     - 15
   * - 23077a3
     - 1,124 s
     - 15
   * - 415b618
     - 1,033 s
     - 7, beside the release 1.1 sign-off run
   * - 34c269b
     - 964 s
     - 15
   * - e6384f6
     - 549 s
     - 7, beside a clean-checkout ``make signoff`` (synthesis to global placement)

The critical path is synthesis (303 to 347 s), floorplan, grid and scan (267 s), global placement (to 767 to 876 s
from the start) and the early sign-off run (148 to 218 s). The function step (580 s) and the scan flushes run beside
it.
