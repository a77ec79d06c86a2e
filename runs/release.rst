Release 1.0: make signoff in a clean clone
==========================================

The release run is ``make signoff`` in a clean clone of branch release-1.0 (the RTL of commit 419c1b7), on 8
threads. It ran over three sessions, in each from the stages that the one before had saved, and each stage was kept
by the content hashes of its inputs where a later commit left them unchanged. The design database did not change
after dc590d3: the commits after it change the bench (877752c), the pending list (2160b18) and the records.

.. list-table::
   :header-rows: 1

   * - stage
     - commit
     - time (s)
     - result
   * - synthesis, floorplan, grid, scan
     - edf8640
     - 322, 35, 137, 76
     - pass
   * - global placement, placement
     - edf8640
     - 756, 687
     - pass
   * - clock tree, global route
     - edf8640
     - 2,725, 5,272
     - pass
   * - detailed route
     - 78891de
     - 6,182
     - pass
   * - ECO (repair 2,215, reroute 7,017)
     - dc590d3
     - 9,240
     - pass
   * - final
     - dc590d3
     - about 780 (stopped after its outputs, see below)
     - outputs kept
   * - views
     - dc590d3
     - 1,353
     - pass

Synthesis to detailed route gave a routed database byte-identical to run6's (8_route.odb). The ECO stage then repaired
it on extracted parasitics and routed every net again: setup went from -85.41 to -28.86 ps at SS and hold at FF from
-14.80 to +7.07 ps on the flow's extraction (runs/run6.rst). The final stage was stopped by the end of a session after
it had written the database, DEF, netlist, GDS and SPEF, during its closing timing report and drop analysis. make
took these outputs as current when it resumed, so the flow's own final timing report and drop analysis of the release
are missing, and the sign-off run's stand in their place.

Sign-off at dc590d3
-------------------

The first sign-off run (``make signoff`` at dc590d3) failed the gate simulation of the final netlist in
``+test=resets`` from every start:

.. code-block:: none

   FAIL  gatesim      23 of 24 items passed, 2563 s
           fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL (3 errors), after: BENCH ERROR
           at cycle 2496: walk_req_id b0 for vpn 00000199: epoch 1, expected 0

The cause was a race in the bench, not the netlist (review table row 35): the bench changed its expected epoch in the
time step of the edge that releases the reset, in which the walker model samples requests. The bench now changes it
after ``rst_n`` rises (877752c). That sign-off run was stopped during its timing audit. Of the two release-bar runs
beside it, the first was ended by the kernel's out-of-memory killer while other runs shared the machine, and the
second was stopped by hand once the bench race was known.

Sign-off at 2160b18
-------------------

``make signoff`` at 2160b18 kept every stage by its hashes and started the sign-off run at 19:24 UTC. When this record
was written it had passed lock, design, size, structure, equiv, crossings, lvs, placement, bench, coverage, grid, rtl,
gate simulation (24 of 24), macros, power, drc, mutants, parasitics and corners, and it reported two groups open
under the pending list:

.. code-block:: none

   OPEN  electrical   11 of 13 items passed, 5495 s
           fail slew/func/SS: 3 pins over; worst u_tracker/_23357_/A2 0.3389 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 5500 s
           fail setup/func/SS: -0.028858 ns (at least 0), u_tracker/miss_q_vpn[0][0]$_DFFE_PP_/QN to
           u_tracker/gen_entry[15].vpn_q[22]$_DFFE_PP_/D; 93 of 32815 endpoints miss, by 1.245 ns in all

Its timing audit and clock checks had not ended.

Release bars
------------

``signoff run signoff/pokhara_tlb.toml --release`` on the same clone and commit:

The same groups passed; electrical and slack fail, since an open item fails under the release bars. The grid
passed after 7,981 s. Its timing audit and clock checks had not ended when this record was written.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run4 (2fe414f, last sign-off before)
     - release run
   * - setup at SS
     - -70.3 ps, 616 endpoints
     - -28.9 ps, 93 endpoints, 1.245 ns in all
   * - hold at FF, TT
     - -12.8 ps, -5.3 ps
     - +7.1 ps, +13.5 ps
   * - slew at SS, TT, FF
     - 316, 8 and 6 pins over
     - 3, 0 and 0 pins over
   * - capacitance
     - 1 pin over
     - none over
   * - port registers off the mean at SS
     - 87.3 ps, 264 of 2,260 over
     - 66.9 ps on the flow's extraction; sign-off not yet ended

What was not checked: the DRC deck ran on 103 of the die's 513 windows, as the sign-off command draws them; paths
through the macros rest on the memory's typical-only view.
