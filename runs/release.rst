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

``make signoff`` at 2160b18 kept every stage by its hashes, started the sign-off run at 19:24 UTC and ended it after
12,265 s, with ``signoff run --release`` beside it on the same eight cores and two flow runs on the other seven. The
groups that did not pass, and the verdict:

.. code-block:: none

   OPEN  electrical   11 of 13 items passed, 5495 s
           fail slew/func/SS: 3 pins over; worst u_tracker/_23357_/A2 0.3389 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; worst u_tracker/_23357_/A2 0.3389 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 5500 s
           fail setup/func/SS: -0.028858 ns (at least 0), u_tracker/miss_q_vpn[0][0]$_DFFE_PP_/QN to
           u_tracker/gen_entry[15].vpn_q[22]$_DFFE_PP_/D; 93 of 32815 endpoints miss, by 1.245 ns in all
   OPEN  clocks       15 of 16 items passed, 11567 s
   SIGNOFF OPEN pokhara_tlb (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Hold met at every corner (+18.8 ps at SS, +13.5 ps at TT, +7.1 ps at FF), the drop was 1.92% (13.4 mV), and power
at TT with the workload's activity was 70.7 mW, 42.5 mW of it in the macros. The run wrote its figures to
runs/signoff.csv.

The project's own checks after the sign-off run (build/signoff/times.txt of the clone):

.. code-block:: none

   ir-setup-check 234 s pass
   scan-flush 219 s pass
   xcheck 2 s pass
   slvt-share 19 s pass
   check-floorplan 47 s pass
   check-final-memories 7 s pass
   views-readback 339 s fail
   signoff: 1 of 8 judgements failed

The read-back passed the abstract (2,113 pins, none missing), the Liberty views of SS, TT and FF, the netlists and
the GDS. It failed the SPEF of every corner:

.. code-block:: none

   FAIL SPEF SS: 1579 drivers with loads unannotated (clkload0/Y, clkload1/Y, clkload10/Y, clkload100/Y,
   clkload1000/Y), 0 partially annotated

Every unannotated driver is one of the clock tree's dummy-load cells. The cause, in the extraction or in the
netlist that the read-back links, was not found before the release; the item is open.

Release bars
------------

``signoff run signoff/pokhara_tlb.toml --release`` on the same clone and commit (11,814 s, exit status 1):

.. code-block:: none

   FAIL  clocks       15 of 16 items passed, 10961 s
           fail port_skew/func/SS/clk: 0.066888 ns (at most 0.0625), u_inval/inval_kind[1]$_DFFE_PP_/CLK at
           0.5069, mean 0.44; 33 of 2266 port registers over
   FAIL  record       18 of 20 items passed, 0 s
           fail excepted_endpoints: 7188, recorded as 7178 (within 0.02)
           fail setup_slack_ns: -0.028858, recorded as -0.070271 (within 0.025)
   SIGNOFF FAIL pokhara_tlb (not signed off): 25 passed; failed: slack, clocks, electrical, record; not
   applicable: frozen, antenna, rebuilt, levels, faults

slack and electrical fail on the same items as above, now as failures. The record check compared the run with the
runs/signoff.csv of run4, since the sign-off run beside it had not yet written its own; the release commits the file
that the sign-off run wrote, and the release-bar run was not repeated against it.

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
     - 66.9 ps, 33 of 2,266 over

What was not checked: the DRC deck ran on 103 of the die's 513 windows, as the sign-off command draws them; paths
through the macros rest on the memory's typical-only view.
