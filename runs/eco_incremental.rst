ECO, swap and fix stages on the routed block
=============================================

The three stages after detailed route change a few hundred cells of a routed block of 108,000 cells. The ECO
stage repairs timing on the extracted parasitics of the routed block (``9_eco_placed.odb``) and then routes the nets
that the repair changed (``9_eco.odb``), the swap stage changes threshold voltages in place (``9_swap.odb``), and the
fix stage strengthens the drivers of nets over the slew limit and routes their nets again (``9_fix.odb``). In
release 1.1 the ECO stage took up every wire and routed the whole block again (6,426 s of its 8,623 s), and the fix
stage took 3,418 s for one net. This record covers the changes at commits 26b9103 to 3f1bf74 of branch s16-post
(with the merge of the clock stage's branch at 0d1dbfa) and their runs on release 1.1's databases, each on three
threads pinned to three cores that the machine's other work did not use. Release 1.1's figures are from its own
build (8 threads).

Why the changed nets could not be routed alone
----------------------------------------------

The repair step extracted the routed block in its own session and wrote ``9_eco_placed.odb`` after that. An
extraction rewrites every wire of the block and drops the router's patches. On 1.1's ``8_route.odb``, a wire digest
(the wire's raw entries) taken before and after ``extract_parasitics`` differed on all 107,808 routed nets, and the
198,447 patch rectangles fell to none. The wires that the ECO keeps therefore reached the detailed router with
violations all over the block. ``detailed_route`` on a copy of 1.1's ``9_eco_placed.odb`` (the route step of
commit abfbc3e, by hand) left the unchanged nets alone in its first iteration, as its incremental mode does, but
counted its own violations at once:

.. code-block:: none

   Completing 20% with 0 violations.
   Completing 30% with 2037492 violations.

This is run6's 5,242,439 violations and its ``checkConnectivity break``. The run was stopped there. The repair step
now reads ``8_route.spef``, which the route stage writes from the same database, and extracts nothing.

The incremental global route at the end of the repair step also takes up the wires of every net on a cell that it
saw change, threshold-voltage swaps included. Of the 1,804 nets without wires in 1.1's ``9_eco_placed.odb``, 445
were new, 453 were on added, moved or resized cells, 827 were only on cells swapped in place and 79 on no changed
cell or pin. The repair step now detaches the wires that it keeps from their nets across ``global_route
-end_incremental`` and attaches them again after it.

Replay of 1.1's repair
~~~~~~~~~~~~~~~~~~~~~~

A repair step takes 2,190 s on eight threads, so the new one was not run. Instead, 1.1's repair (its netlist,
masters, placement and pins, read from its ``9_eco_placed.odb``) was replayed by a scratch script on 1.1's
``8_route.odb`` inside an incremental global route, followed by the new repair step's wire handling:

.. code-block:: none

   replay: before the ECO setup at SS WNS -85.41 ps TNS -10067.7 ps, hold at FF WNS -14.80 ps TNS -84.4 ps
   replay: 445 nets and 445 cells added, 309 masters changed, 8 cells moved, 2277 pins reconnected
   replay: 299 cells swapped in place; 455 cells added, resized or moved; 916 nets to route again (18 with changed pins only), wires of 471 taken up
   replay: 107337 nets keep their wires (107337 unchanged, 0 changed); 916 nets left for the detailed router

A pin access point at the far end of an M2 bar
----------------------------------------------

The route step of abfbc3e on the replayed database stopped after 20% of the router's first iteration (2,547 s in
all, 1,903 s of it pin access):

.. code-block:: none

   [ERROR DRT-1231] Pin gen_port\[6\].u_port/gen_slot\[3\].vpn_q\[16\]$_DFFE_PP_/SE does not have access point

The pin belongs to an untouched scan-enable net, as did the pin of 1.1's fix stage. SDFHx1's ``SE`` is a bar of
1.018 um on M2 with M1 stubs at both ends, and the database gives it one access point, at its left end. This flop's
bar runs from x = 206.491 to 207.509 um and crosses the edge of the router's workers at 207.480 um (seven
global-route cells of 0.570 um), while its access point lies at 206.505 um. In its incremental mode the router finds
the pin from the kept wires in the worker that holds the far end of the bar and looks for the access point there.
The route step now also routes again the nets of pins that are reached from below M2 and whose M2 shapes cross a
global-route cell edge with every preferred access point on one side: 5,374 nets on the replayed database, beside
the 916 changed ones. The rule rests on the router's own source and on these two pins; whether it covers every
case is settled only by a complete route.

The route step of c5f31d9 on a copy of the replayed ``9_eco_placed.odb`` ran pin access in 31:30 and the router's
first iteration in 32:45, without DRT-1231:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 16561.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 16561 violations.
       elapsed time = 00:02:38, memory = 18672.23 (MB).

The process ended there, about 70 minutes after its start, without a message. The log holds no error, and the kernel
log has no out-of-memory kill for it (peak 18.8 GB of 48 GB). Its router violations at the end, the connectivity,
the untouched nets whose wires changed and the timing against 1.1's ``9_eco`` (setup -28.86 ps at SS, hold +7.07 ps
at FF) are therefore not known. It was not run again (see Failed or unchecked).

Route rounds and the router's report
------------------------------------

A round after a route with violations takes up the wires of every net that the router's report (``-output_drc``)
names. The rounds read the ``srcs:`` lines with Tcl list commands, which drop backslash escapes. In 1.1's
``8_route.odb`` 73,604 of 108,264 nets have escaped names (``ack_rdata\[0\]``, everything under ``gen_port``,
``gen_bank`` and ``gen_entry``), so the parsed name found no net, the round took up nothing and the router ran
again on the same wires. Cell pin (``iterm:``) and port (``bterm:``) sources were ignored. Each line is now split
on white space and every name is looked up as written. A cell pin or a port gives its net, while cell obstructions
(``inst:``) and blockages are left to the net on the other side of the violation. A round whose report names
violations but no net with wires stops the stage and prints the head of the report.

``make eco-route-fails`` writes a report in the router's format (taken from the router's source, since no report
of a real route with such names has been read here) with an escaped net, a pin of an escaped cell and a port of
1.1's ``8_route.odb``, and reads it with the current procedure and with the former list parsing
(``tests/cases/eco_report_list_parsing.patch``):

.. code-block:: none

   eco-report: found    {ack_rdata\[0\]} {bank_inval_busy\[0\]} {bus_in_data[0]}
   eco-report: found

The router's DRT-1231 error returns only its ID to Tcl, so 1.1's fix stage read the pin from its log and the first
version of the shared route procedure lost that retry. The procedure now captures the router's output in the
session, reads the pin from it, takes up that pin's net and routes again, for up to three pins, in the ECO and fix
stages alike. This path has not met a real DRT-1231.

Before and after on 1.1's data
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this change
   * - ECO, nets without wires after the repair
     - 1,804
     - 916 (replay)
   * - ECO, nets routed
     - 106,449 (every net)
     - 6,290: 916 changed and 5,374 for M2 pins
   * - ECO, nets whose wires stay
     - none
     - 101,963
   * - ECO route, pin access
     - 10 min (8 threads)
     - 32 min (3 threads)
   * - ECO route, first iteration
     - 48,368 violations, 30.6 min (8 threads)
     - 16,561 violations, 32.8 min (3 threads)
   * - ECO route, end
     - 0 violations, 6,426 s
     - not reached: the run ended 2:38 into the second iteration
   * - swap, cells swapped
     - 252 (2 clock buffers)
     - 374 (4 clock buffers), 5 taken back for hold
   * - swap, setup WNS at SS
     - +3.36 ps
     - +5.02 ps
   * - swap, hold WNS at FF
     - +5.42 ps
     - +5.46 ps
   * - swap, port registers from the mean, SS and FF
     - 57.8, 54.0 ps
     - 53.4, 52.4 ps
   * - swap, SLVT share
     - 13.9%
     - 14.0%
   * - swap, time
     - 720 s (8 threads)
     - 1,939 s (3 threads)
   * - fix, time
     - 3,418 s, two rounds after DRT-1231
     - not run to the end

Swap stage
----------

``find_timing_paths`` takes ``-slack_max`` in ps, and the swap stage gave it its margins in seconds, so its 5 ps
setup margin and its 5 ps hold floor both acted as 0 ps. That is why run9's first data round took hold at FF from
7.07 to 3.92 ps with nothing taken back, and why setup ended at +3.36 ps. With the margins in ps, the same round
swaps 343 cells, takes 5 back on their own hold paths, and leaves hold at 6.30 ps.

Every batch of data swaps, every clock-buffer trial and the slew drivers are now judged by a full hold analysis at
FF on the extracted parasitics: a change stays only if no endpoint ends under the floor with less slack than before
it, and a failing batch is tried again in halves down to single swaps. Setup and hold WNS and TNS are printed after
each batch, and the stage fails if any endpoint ends under the floor worse than at its start. On 1.1's
``9_eco.odb`` and ``9_eco.spef`` (reports/9_swap.txt of that run):

.. code-block:: none

   374 cells swapped to SLVT in place: 370 on setup paths, 4 clock buffers, 0 slew drivers
   5 swaps taken back for hold, 35 full hold analyses at FF
   start: setup at SS WNS -28.86 ps TNS -1245.1 ps, hold at FF WNS 7.07 ps TNS 0.0 ps
   end:   setup at SS WNS 5.02 ps TNS 0.0 ps, hold at FF WNS 5.46 ps TNS 0.0 ps

No batch there made an endpoint worse under the floor, so the full analysis took nothing back. ``make
swap-hold-fails`` shows it failing: the 17 LVT flops that share the capture clock net of the worst hold path at FF
(``u_tracker/gen_entry[10].vpn_q[15]``, 7.068 ps) go to SLVT, with the floor put 5 fs above that slack. Their
clock pins load the net, the capture edge comes later, and the endpoint falls to 6.87 ps. None of them lies on a hold
path, so a judgement by the swapped cells' own paths keeps them, and the full analysis rejects them (826 s). The ECO
stage's repair step prints the same comparison at SS and FF after the swaps and after the repair, on its own
parasitics, and takes nothing back there. Its judgement after extraction is described under Hold judgement.

Fix stage
---------

The fix stage routes its changed nets with the ECO stage's procedure and judges hold as the ECO stage does. Its run on
1.1's ``9_swap.odb`` first stopped on a fault of the wire digest (the decoder's patch rectangles have no Tcl access; the
digest now reads the wire's raw entries), and the second was stopped after pin access to give the ECO route the cores.
The fix stage's handling of DRT-1231 is therefore unchecked.

Hold judgement
--------------

The ECO stage judged hold at FF only, failed on any endpoint that lost 0.01 ps, and kept nothing for diagnosis. The
detailed router also changes wires of nets that the ECO left alone, and the extraction couples every net to its
neighbours, so an endpoint far from the change could stop a stage of several hours. The ECO and fix stages now judge
hold at SS and FF after their extraction against the block before the stage, with the swap stage's floor (5.0 ps). An
endpoint under the floor is judged strictly (a loss of 0.01 ps, the slack's rounding, fails it) when its data fan-in, up
to the launching registers, or the clock path of any of those registers or of its own holds a changed cell or the driver
of a net whose wires are new or changed. A changed cell also loads the nets at its inputs, so their drivers count as
changed too. Every other endpoint under the floor may lose up to 0.5 ps. The 0.5 ps is stated, not measured, and the
stage's summary prints the largest loss outside the change, so that the first complete run can confirm or replace it.
The ECO's reference (every endpoint under 5.5 ps at SS and FF) and its list of changed cells are written by the repair
step. A failed database is kept with its SPEF as ``9_eco_failed.odb`` or ``9_fix_failed.odb``. The swap stage still
judges its batches at FF, and its check of the whole stage now covers SS as well.

``make eco-hold-fails`` reads 1.1's ``8_route.odb`` and ``8_route.spef`` and passes the unchanged block. It then
sets the launch flop of the worst hold path at FF to SLVT and judges again. Next it returns that flop to LVT, sets
the other seven LVT flops on the endpoint's capture clock net to SLVT, and judges once with them named and once with
nothing named (8.4 min on three threads):

.. code-block:: none

   eco-hold-fails: endpoints under 5.5 ps before the swaps: 0 at SS, 106 at FF
   eco-hold-fails: 1 cells swapped on the path to u_tracker/rsp_ppn_q[4]$_DFFE_PP_/SI, hold at FF -14.80 -> -22.11 ps
   eco-hold-fails: with the cells named as changed, 2 endpoints fail: u_tracker/rsp_ppn_q[4]$_DFFE_PP_/SI at SS over the floor -> -14.19 ps (changed), u_tracker/rsp_ppn_q[4]$_DFFE_PP_/SI at FF -14.80 ps -> -22.11 ps (changed)
   eco-hold-fails: path cells back to LVT, 7 flops on the capture clock net swapped, hold at FF -14.800 -> -14.897 ps
   eco-hold-fails: with the clock net's loads named as changed, 4 endpoints fail: u_tracker/rsp_ppn_q[2]$_DFFE_PP_/SI at SS over the floor -> 3.51 ps (changed), u_tracker/rsp_ppn_q[4]$_DFFE_PP_/SI at FF -14.80 ps -> -14.90 ps (changed), u_tracker/rsp_ppn_q[2]$_DFFE_PP_/SI at FF -9.26 ps -> -14.50 ps (changed), u_tracker/rsp_ppn_q[4]$_DFFE_PP_/D at FF 2.26 ps -> 2.16 ps (changed)
   eco-hold-fails: with nothing named, 2 endpoints fail, largest loss inf ps against 0.50 ps

The seven flops lie on none of the worst endpoint's paths, and it loses 0.10 ps through the load on its clock net.
It fails strictly because that net's driver counts as changed. With nothing named, the two endpoints that lost
0.10 ps pass within the tolerance, and only the swapped flop ``rsp_ppn_q[2]``, whose own hold fell by 5.24 ps at
FF, fails.

Clock network
-------------

The branch now holds the clock stage's branch (s16-clock). The three stages read the wire RC through
``read_wire_rc``, which adds the values fitted to a routed run to the platform's, and they end with
``check_clock_cells``, which fails on a cell in the clock network that the clock stage did not mark or on an idle
clock buffer. A threshold-voltage swap keeps the instance and its mark. On the clock experiment database
``exp/c3/6_cts.odb``, once its 10 idle buffers were removed and its tree marked in memory, the check passed 4,342
cells after 20 clock buffers went to SLVT and failed on a BUFx2 put ahead of a register's clock pin (a scratch
check). Release 1.1's databases carry no marks, so each of these stages now stops at that check on them.

Make rules
----------

The stage and database names are unchanged. The ECO stage's inputs now include its helper scripts, and ``eco_route.txt``
keeps the stage's setting, so a changed ``ECO_REROUTE`` runs the stage again under the hash scheme. ``ECO_REROUTE=no``
(the default) routes the changed nets only and fails when that fails, ``fallback`` then routes every net again unless
the hold judgement failed, and ``always`` does so at once. The hashes of ``8_route.spef`` (read by the repair step), of
the repair step's hold reference and changed cells (read by the route step) and of ``9_eco.spef`` (read by the swap and
fix stages) are inputs of the stages that read them. A fallback prints a line and writes it to ``logs/times.txt``, and
``reports/9_eco.txt`` names the route that made the database. Route rounds read the router's violation report
(``-output_drc``) and the database's unrouted nets.

Failed or unchecked
-------------------

- The new repair step itself was not run, only replayed (see above), and its hold prints are unchecked.
- The ECO route of c5f31d9 on the replayed database ended without a message in its second iteration. No ECO route
  has reached its end, so the route rounds, the DRT-1231 retry inside them, the hold judgement on a routed result
  and the 0.5 ps tolerance are unchecked on real data. A new run could not end before this record was due.
- Since the merge, the ECO, swap and fix stages stop on 1.1's databases at ``check_clock_cells``. They can run only
  on databases from the merged clock stage, of which none exists yet.
- The fix stage was not run to the end, and its hold judgement has not run.
- The rule for M2 pins routes 5,374 untouched nets again, which is more than the changed nets.
- The detailed router runs pin access (32 minutes here) and two incremental iterations over the whole block (about
  30 minutes each here) however few nets change.
- The ECO's global route runs with ``-allow_congestion``, and its overflow is logged but not counted.
- The repair step's placement estimates for changed nets now use the fitted wire RC of ``read_wire_rc``, whose
  effect on the ECO has not been measured.
- Swap figures come from one run on three threads, before the merge; the stage's longer time is its 35 full
  analyses and the shared cores. ``swap-hold-fails`` now reads the wire RC as the stage does; run again at da6af0a
  it rejects the same 17 swaps with the same endpoint at 6.87 ps (463 s).
