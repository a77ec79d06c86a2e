run10 and run11: one clock tree, the tracker's page copies and the fitted wire RC
=================================================================================

run10 is the first flow run of release 1.2's changes: the tracker with its page copies and parallel ranking
(s16-tracker at 6fb8ccd, runs/tracker_copies.rst), the wire RC fitted to release 1.1's extraction (flow/rc.tcl,
runs/calibration.rst), the outline and macro row held at release 1.1's, the tracker placed as one region in the north
band, and the new clock stage (flow at 858215c for the clock stage). It ran ``make groute`` on eight threads in its
own build folder and was stopped in the clock stage's repair, because the tree before repair was far worse than
release 1.1's. No stage after the clock stage ran, so this run gives no global-route or routed figure.

Synthesis to placement
----------------------

.. list-table::
   :header-rows: 1

   * - point
     - release 1.1 (20bd36b)
     - run10
   * - synthesized cells, tracker cells
     - 91,221, 15,332
     - 92,909, 17,027
   * - floorplan: cell area (flops as SDFHx1), starting utilization
     - 13,433 um2, 0.519
     - 13,681 um2, 0.525
   * - die
     - 262.224 x 188.460 um
     - the same (held)
   * - placement, standard cells (taps aside), SLVT
     - 93,769, 14.7%
     - 98,128, 14.6%
   * - placement, setup WNS at SS (placement estimate, ideal clocks)
     - -0.38 ps
     - +0.84 ps
   * - stage times (synthesis, floorplan, grid, scan, global placement, placement)
     - 392, 40, 168, 126, 947, 895 s
     - 336, 38, 164, 104, 926, 798 s

The tracker region spans x 6.21 to 172.15 um and y 163.89 to 186.30 um. The floorplan puts 17,043 cells of u_tracker in
its group; in a trial global placement of release 1.1's netlist the region's cells filled 44.6% of its area. Two faults of the region were met and fixed on the way. The legalizer found no site inside
the region for two tracker flops at its default reach of 500 sites and 100 rows (DPL-0036), and legalized them with a
reach of 100 um, the largest move being 46.1 um. It also fenced the repair buffers of the place stage, which join no
group, out of the region (691 failures, DPL-0036): a cell that stands inside a region now joins its group before each
legalization (2,677 joined in the place stage). The fitted placement estimate is more pessimistic than the
platform's, and repair_design inserted 11,725 buffers in the place stage against 9,071 in release 1.1.

Clock stage
-----------

The builder now makes one tree for each clock, without insertion delays, and a root cell (BUFx16f) stands at each
clock port. Each clock gate is moved to the centre of its registers and lifted up the trunk by its own delay, three
gates or more on one net through a feed buffer beside them; the memories are tapped from the trunk; leaves, gates and
feeds are then aligned to the free registers around them; idle buffers are removed and every clock cell is marked
and held from later repair. From the stage's log:

.. code-block:: none

   cts: 28 clock buffers moved to their loads across a memory
   clock gates: 3 lifted straight, 125 through 12 feed buffers
   clock leaves: round 1 at ss, 383 delayed, 130 lifted
   clock leaves: round 2 at ss, 457 delayed, 55 lifted
   clock leaves: round 3 at ss, 424 delayed, 12 lifted
   balance: round 1 at ss, 66 gates more than 10 ps ahead of the free registers around them
   cts: 30 idle clock buffers removed
   cts: 5238 clock network cells marked
   clock network: 5238 cells, each from the clock stage and each with a load

.. list-table:: after the tree, before repair (flow SDC, placement estimate)
   :header-rows: 1

   * - point
     - release 1.1
     - run10
   * - setup WNS / TNS at SS
     - -89.20 ps / -20,279.9 ps
     - -197.90 ps / -34,177.9 ps
   * - hold WNS at SS / FF
     - -79.11 ps / -71.94 ps
     - -154.27 ps / -145.29 ps
   * - standard cells
     - 97,468
     - 103,230

The worst setup path runs inside the tracker, from ``gen_entry[0].state_q[0]`` to ``gen_entry[14].replay_q``, with
the launch clock at 693.3 ps and the capture clock at 477.0 ps: 216 ps of skew between two entries of one unit. The
leaf alignment did not converge. Each round delayed more than 380 leaves, because the target of a leaf is the mean
of the free registers around it, and that mean moves up as the neighbours are delayed. The stage was stopped in its
repair.

The clock part of the stage was run again on run10's placement with the committed script, cut before the repair and
writing the database (6_cts_clock.odb), on eight threads: it gave the same counts and figures. ``make
check-clock-cells`` passed on that database (5,238 cells), and ``make check-clock-cells-fails`` put a BUFx2 ahead of
a bank register's clock pin and saw the check fail on it. The probe scripts/probes/clock_and_page.tcl read that
database on the placement estimate (runs/run10_probe.txt):

.. code-block:: none

   loads of the clk port net: clkbuf_root_clk44566 (BUFx16f_ASAP7_75t_L)
   ss  free registers 7087, mean 511.6 ps, 423.0 to 644.6 ps; gated registers 9104, mean 510.1 ps, 456.1 to 655.2 ps
   ss setup: slack -197.90 ps, from u_tracker/gen_entry[0].state_q[0]$_DFF_P_/QN to u_tracker/gen_entry[14].replay_q$_SDFF_PP0_/D
     launch clock path 9 cells, capture clock path 10 cells, 3 shared
     last common cell: clkbuf_0_clk (BUFx12_ASAP7_75t_L), 3 cells below the port
     reconvergence credit: 19.11 ps
   launch registers: 512, comparator inputs: 2410
   comparator inputs by repeaters ahead of them: 0: 961, 1: 372, 2: 790, 3: 273, 4: 11, 5: 3

So the trunk is shared, and the worst path gets 19.11 ps of credit where release 1.1's got none, but the tree's
spread (423 to 645 ps at SS) is far too wide. On the placement estimate no comparator input has more than five
repeaters ahead of it (ten in release 1.1); the repeaters of routed runs are still to be counted. The port registers
came 87.7 ps off the mean at SS and 73.9 ps at FF. The memories' clocks came 14 to 80 ps ahead of their earliest
input register at FF, and further ahead of the mean than the stage aimed at, since the leaves were delayed after the
memories were tapped.

The clock wire estimate
-----------------------

The fitted clock value of flow/rc.tcl (47 ohm/um) averages leaf nets, about 70% of the routed clock wire on M2 to M4,
with trunks routed on M5 to M7. The builder and the alignment use it on every clock net, long trunks included. The
clock part of the stage was run once more on run10's placement with the estimate of M5 for the clock (the setting of
release 1.1), everything else as committed:

.. list-table:: after the tree, before repair (flow SDC, placement estimate)
   :header-rows: 1

   * - point
     - fitted clock estimate (run10)
     - M5 clock estimate
   * - setup WNS / TNS at SS
     - -197.90 ps / -34,177.9 ps
     - -139.46 ps / -24,770.5 ps
   * - hold WNS at SS / FF
     - -154.27 ps / -145.29 ps
     - -126.18 ps / -79.98 ps
   * - clk registers at SS: mean, range
     - 511.6 ps, 423.0 to 644.6 ps (free)
     - 439.7 ps, 387.8 to 566.2 ps
   * - port registers, worst offset from the mean at SS / FF
     - 87.7 ps / 73.9 ps
     - 28.0 ps / 25.8 ps
   * - leaves delayed / lifted in the three rounds
     - 383/130, 457/55, 424/12
     - 321/148, 54/93, 74/0

On the M5 estimate the alignment converges and the port registers meet the 30 ps aim on the estimate, so the stage
builds the tree on it again (commit b31e3dc). Setup before repair is still 50 ps worse than release 1.1's.

run11 ran the clock stage of b31e3dc, repair included, from run10's placement on eight threads (``make groute`` in
run10's build folder, whose other inputs were unchanged). The repair met its margins, with fewer hold buffers than
release 1.1's clock stage needed, but the legalization after it found no site for one hold buffer at the
legalizer's default reach, and the stage stopped (DPL-0036 on ``hold46981``, 70 minutes in):

.. list-table:: clock stage repair (flow SDC, placement estimate)
   :header-rows: 1

   * - point
     - release 1.1
     - run11
   * - setup at SS before and after repair
     - -89.20 ps, +5.02 ps
     - -139.46 ps, +5.51 ps
   * - setup repair: endpoints, resized, buffers, cloned
     - 539, 237, 130, 1
     - 532, 138, 149, 1
   * - hold endpoints, hold buffers, hold after repair
     - 3,248, 5,989, +10.00 ps
     - 2,863, 3,832, +10.01 ps

Every legalization may now reach 100 um (commit 4024f64), as global placement already did. The clock stage has not
been run again with it, so global route has still not run on release 1.2.

Experiments on release 1.1's placement
--------------------------------------

Before run10, earlier forms of the stage were tried on release 1.1's 5_place.odb with the platform's wire RC and the
clock wire estimate of M5, by scripts that are not kept in the repository. They show what the structure gives and
where it falls short:

.. list-table::
   :header-rows: 1

   * - form (placement estimate, SS)
     - setup WNS / TNS before repair
     - clock credit on the worst path
     - worst port-register offset, SS / FF
   * - release 1.1's stage
     - -89.20 ps / -20,279.9 ps
     - 0 ps (no common cell)
     - 59.5 ps (SS), 50.3 ps (FF)
   * - one tree, root at the port, gates lifted to the block mean, leaves lifted and delayed to it
     - -79.59 ps / -12,410.4 ps
     - 15.3 ps
     - 52.6 ps / 47.8 ps
   * - gates and leaves aligned to the free registers around them, port-register leaves to the block mean, late
       leaves fed through buffers from higher up
     - -166.34 ps / -31,827.2 ps
     - not read
     - 26.9 ps / 34.2 ps

In the second form the worst path ran from the miss page register ``u_tracker/miss_q_vpn[0][28]`` (launch clock
454.7 ps, in the north band) to the entry register ``gen_entry[8].vpn_q[27]`` behind its gate (capture 361.1 ps): the
gates were aligned to the block mean while the free registers of the north band came 50 to 60 ps late. That led to
the local targets of run10. The third form met the port window but added 90 ps of insertion with its feed and delay
buffers, which oscillated from round to round. The north band is reached only through the macro row, from a trunk
whose root the builder places at the centre of the sinks in the south band, so no early net lies near its leaves.

Not done
--------

- Global route, detailed route and extraction of the new design did not run, so the targets on the estimate, the
  repeaters ahead of the comparators and the port window after routing are not measured.
- The clock stage's alignment must converge: a fixed target for the whole stage, and a trunk that reaches the north
  band early, are the next attempts.
- The clock nets' slew after the tree is reshaped is neither repaired nor checked (doc/design_review.rst, row 47).
