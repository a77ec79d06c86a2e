Late clock branches fed one level higher (experiment on run6's placement)
=========================================================================

run6's tree left the north band late: after the tree its walker and invalidation port registers were 59.5 ps off
the mean of every clk register at SS, and after detailed routing 67.7 ps (sign-off allows 62.5), with the worst
setup path launched there (runs/run6.rst). The branch ``clkbuf_4_7_0_clk_regs`` that feeds the band is driven by
``clknet_3_3_0_clk_regs`` over 90 um across the memory row, where no buffer can stand, and the same net carries the
wires to three memories' clock buffers.

The cause was read from the tree. With the tree alone (no memory buffers, no SDC) the band's leaf branch
``clkbuf_6_31__f_clk_regs`` was 24.6 ps late against the mean; once the memory buffers and the SDC were in, 52.6 ps.
A trial that put each memory's buffer beside the driver of its net, so that the trunk carries no wire to the
memories, brought the branch to +26.2 ps but made the memories' clocks 60 to 95 ps later than their target lead
(memory input hold -65.4 ps before repair, 58,379 ps of hold TNS at FF); it was stopped before repair and is not
kept.

The change tried (clock-tree stage, on a branch of its own): once the memories' buffers and the SDC are in, a clock buffer whose registers
all arrive more than 20 ps after the mean, with at least 50 registers below it, is fed from the net one level
higher up, skipping its driver, where that level is no longer than its mean lateness and 10 ps; only the topmost
such branch of a path moves, in up to two rounds, and the clock gates are then balanced again. On run6's placement
it moved four buffers:

.. code-block:: none

   cts: clkbuf_4_5_0_clk_regs (473 registers, 30.9 ps late) fed from clknet_2_1_0_clk_regs, ahead of clknet_3_2_0_clk_regs by 31.0 ps
   cts: clkbuf_4_7_0_clk_regs (366 registers, 45.0 ps late) fed from clknet_2_1_0_clk_regs, ahead of clknet_3_3_0_clk_regs by 30.7 ps
   cts: clkbuf_3_2_0_clk_regs (431 registers, 43.0 ps late) fed from clknet_1_0_0_clk_regs, ahead of clknet_2_1_0_clk_regs by 41.6 ps
   cts: clkbuf_3_3_0_clk_regs (247 registers, 37.1 ps late) fed from clknet_1_0_0_clk_regs, ahead of clknet_2_1_0_clk_regs by 41.6 ps

The second round's moves follow from the first: the two long wires added to ``clknet_2_1_0_clk_regs`` slowed its
other loads. The experiment ran the clock-tree stage of the branch on run6's ``5_place.odb`` on 4 threads (run6
used 8), into a folder of its own.

.. list-table::
   :header-rows: 1

   * - figure (placement estimate, after the tree stage)
     - run6
     - late branches moved
   * - setup WNS, TNS at SS before repair
     - -89.20 ps, -20,279.9 ps
     - -80.82 ps, -15,245.6 ps
   * - hold WNS at SS and FF before repair
     - -79.11, -71.94 ps
     - -56.42, -55.84 ps
   * - setup at SS, hold at SS and FF after repair
     - +4.33; +20.29, +3.80 ps
     - +4.68; +20.36, +3.80 ps
   * - standard cells after repair
     - 103,523
     - 102,917
   * - clk registers at SS
     - 376.1 to 453.2 ps, mean 393.7 ps
     - 376.0 to 436.3 ps, mean 393.6 ps
   * - walker and invalidation north off the mean, SS / FF
     - 59.5 / 50.3 ps
     - 42.0 / 37.9 ps
   * - bus west and east off the mean, SS / FF
     - 45.0 / 37.5 ps
     - 19.2 / 21.6 ps
   * - engine south off the mean, SS / FF
     - 17.5 / 10.4 ps
     - 15.7 / 8.9 ps

Global route
------------

The global-route stage of the same flow (route.tcl of e10be87, 4 threads) then ran on the experiment's tree. The
router took 8 min 17 s. Before repair, against run6 at the same point:

.. list-table::
   :header-rows: 1

   * - figure (global-route parasitics, before repair)
     - run6
     - late branches moved
   * - setup WNS, TNS at SS
     - -77.29 ps, -7,705.2 ps
     - -106.85 ps, -9,286.3 ps
   * - hold WNS at SS; WNS and TNS at FF
     - -5.69 ps; -21.53 ps, -9,927.2 ps
     - -49.68 ps; -69.91 ps, -123,421.4 ps
   * - clock gates more than 10 ps ahead of the free registers
     - 62
     - 0

On routed parasitics the moved branches come early and the gated tracker entries late: the worst hold path runs
from ``u_tracker/miss_q_vpn[1][17]``, clocked at 243.1 ps at FF, to ``u_tracker/gen_entry[14].vpn_q[17]``, clocked
at 367.4 ps. The placement estimate of the clock wires, on which the stage chose its moves, does not hold for the
long wires that the moves add to the upper tree. The change is therefore not taken into the flow; a move of late
branches belongs where the clock wires have global routes, in the route stage beside the clock-gate balance.

Moves chosen at global route
----------------------------

The same procedure was then run on run6's own clock-tree database after a global route, with the moves chosen on
global-route parasitics and each round's moved nets routed again (runs/clock_branches_gr.tcl holds the procedure and
the steps with the repository's paths; the run itself used a scratch copy with the same procedures, on 4 threads).
It moved three buffers:

.. code-block:: none

   cts: clkbuf_4_5_0_clk_regs (473 registers, 35.8 ps late) fed from clknet_2_1_0_clk_regs, ahead of clknet_3_2_0_clk_regs by 31.5 ps
   cts: clkbuf_4_7_0_clk_regs (366 registers, 35.9 ps late) fed from clknet_2_1_0_clk_regs, ahead of clknet_3_3_0_clk_regs by 30.9 ps
   cts: clkbuf_3_2_0_clk_regs (431 registers, 37.3 ps late) fed from clknet_1_0_0_clk_regs, ahead of clknet_2_1_0_clk_regs by 39.8 ps

.. list-table::
   :header-rows: 1

   * - figure (global-route parasitics, before repair)
     - run6's tree
     - three branches moved
   * - setup WNS, TNS at SS
     - -77.29 ps, -7,705.2 ps
     - -77.04 ps, -7,763.4 ps
   * - hold WNS at SS; WNS and TNS at FF
     - -5.69 ps; -21.53 ps, -9,927.2 ps
     - -25.40 ps; -38.91 ps, -8,032.4 ps
   * - clk registers at SS
     - 399.6 to 484.4 ps, mean 431.0 ps
     - 402.1 to 473.4 ps, mean 429.4 ps
   * - walker and invalidation north off the mean, SS / FF
     - 53.4 / 45.5 ps
     - 38.5 / 34.1 ps
   * - bus west and east off the mean, SS / FF
     - 48.3 / 39.2 ps
     - 32.4 / 24.9 ps
   * - engine south off the mean, SS / FF
     - 30.9 / 21.1 ps
     - 22.2 / 14.2 ps

Chosen on route parasitics, the moves narrow every port group by 9 to 15 ps and leave setup where it was; hold gets
worse at its worst point (the gated branches under the moved buffers are not yet balanced again) but better in
total at FF. The clock-gate balance that should follow stopped in this session with ``EST-0104 inconsistent
parasitics state`` when run inside a second incremental round, so the change has not yet been put into the route
stage, and no repair or detailed route has been run on it.

A second trial did the moves and the gate balance inside one incremental round, without routing the moved nets
between the rounds of moves. The first round chose the same two buffers; the second, on estimates that no longer
matched the moved nets, chose two buffers of the macro and gate tree (``clkbuf_leaf_2_clk`` and ``wire37291``),
and the run then stopped with ``EST-0104 inconsistent parasitics state`` in the parasitic estimate. Routing the
moved nets after each round (as in the first trial) and a gate balance that survives a second incremental round
are both needed before the change can join the route stage.

Gate balance after the moves, and the route stage
--------------------------------------------------

The cause of ``EST-0104`` was read from the parasitic estimator's source: its database callbacks put every net that
the moves (direct database edits) change into a set of invalid nets; ``estimate_parasitics -global_routing``
estimates every net again but leaves that set as it is, and the resizer's next incremental guard refuses to start
while the set is not empty. ``estimate_parasitics -placement`` empties it. A third trial on run6's clock-tree
database (6 threads) ran the same two rounds of moves, each with its moved nets routed again, then a placement
estimate, the global-route estimate, and the gate balance in a new incremental round. The balance went through:

.. code-block:: none

   balance: round 1, free registers' mean 428.9 ps at ss, 60 gates more than 10 ps ahead
   balance: round 2, free registers' mean 428.9 ps at ss, 0 gates more than 10 ps ahead

.. list-table::
   :header-rows: 1

   * - figure (global-route parasitics, before repair)
     - run6's tree
     - three branches moved
     - and 60 gates balanced
   * - setup WNS, TNS at SS
     - -77.29 ps, -7,705.2 ps
     - -77.04 ps, -7,763.4 ps
     - -77.04 ps, -7,763.4 ps
   * - hold WNS at FF, TNS at FF
     - -21.53 ps, -9,927.2 ps
     - -38.91 ps, -8,032.4 ps
     - -38.91 ps, -7,841.5 ps
   * - clk registers at SS
     - 399.6 to 484.4 ps, mean 431.0 ps
     - 402.1 to 473.4 ps, mean 429.4 ps
     - 406.7 to 473.4 ps, mean 435.9 ps
   * - port registers, worst off the mean, SS / FF
     - 53.4 / 45.5 ps
     - 38.5 / 34.1 ps
     - 32.0 / 30.4 ps
   * - by group at SS: engine, north, bus west, bus east
     - 30.9, 53.4, 48.3, 48.3 ps
     - 22.2, 38.5, 32.4, 32.4 ps
     - 28.7, 32.0, 25.8, 25.8 ps

The balance raises the mean by 6.5 ps, which brings the south engine group 6.5 ps further from it and the north and
bus groups nearer. The procedure is now in the route stage (flow/clock_branches.tcl, called from flow/route.tcl
before the repair rounds), and run7 is the first run with it.
