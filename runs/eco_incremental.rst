ECO, swap and fix stages on the routed block
=============================================

The three stages after detailed route change a few hundred cells of a routed block of 108,000 cells. The ECO
stage repairs timing on the extracted parasitics of the routed block (``9_eco_placed.odb``) and then routes the nets
that the repair changed (``9_eco.odb``), the swap stage changes threshold voltages in place (``9_swap.odb``), and the
fix stage strengthens the drivers of nets over the slew limit and routes their nets again (``9_fix.odb``). In
release 1.1 the ECO stage took up every wire and routed the whole block again (6,426 s of its 8,623 s), and the fix
stage took 3,418 s for one net. This record covers the changes at commits 26b9103 to c5f31d9 of branch s16-post and
their runs on release 1.1's databases (each on three threads, pinned to three cores that the machine's other work
did not use, beside a second openroad session of this work). Release 1.1's figures are from its own build
(8 threads).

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
     - not reached when written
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
stage writes the FF hold of every endpoint under the floor before its repair (``9_eco_hold_before.txt``) and fails
after its extraction if any endpoint ends under the floor worse than that. Its repair step prints the same
comparison after the swaps and after the repair, on its own parasitics, and takes nothing back there.

Fix stage
---------

The fix stage routes its changed nets with the ECO stage's procedure and reads no log. Its run on 1.1's
``9_swap.odb`` first stopped on a fault of the wire digest (the decoder's patch rectangles have no Tcl access;
the digest now reads the wire's raw entries), and the second was stopped after pin access to give the ECO route the
cores. The fix stage's handling of DRT-1231 is therefore unchecked.

Make rules
----------

The stage and database names are unchanged. The ECO stage's inputs now include its helper scripts, and
``eco_route.txt`` keeps the stage's setting, so a changed ``ECO_REROUTE`` runs the stage again under the hash scheme.
``ECO_REROUTE=no`` (the default) routes the changed nets only and fails when that fails, ``fallback`` then routes
every net again, and ``always`` does so at once. A fallback prints a line and writes it to ``logs/times.txt``, and
``reports/9_eco.txt`` names the route that made the database. Route rounds read the router's violation report
(``-output_drc``) and the database's unrouted nets.

Failed or unchecked
-------------------

- The new repair step itself was not run, only replayed (see above), and its hold prints are unchecked.
- The ECO route with the rule for M2 pins (c5f31d9, on the replayed database) passed its first iteration without
  DRT-1231 and with 16,561 violations, and was in its second iteration when this record was written. Its end
  (violations, connectivity, untouched nets changed, time) and its timing against 1.1's 9_eco (setup -28.86 ps at
  SS, hold +7.07 ps at FF) are not known, nor whether the second and third iterations, which are incremental too
  and cut the block at other cell edges, meet DRT-1231.
- The fix stage was not run to the end.
- The rule for M2 pins routes 5,374 untouched nets again, which is more than the changed nets.
- The detailed router runs pin access (32 minutes here) and two incremental iterations over the whole block (about
  30 minutes each here) however few nets change.
- Swap figures come from one run on three threads; the stage's longer time is its 35 full analyses and the shared
  cores.
