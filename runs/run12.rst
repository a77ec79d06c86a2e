run12: the reservation mend on the 1.2 flow, stopped in global route
=====================================================================

run12 is ``make place`` and then ``make groute`` on main at d3e6cff (the tracker's reservation mend, the shift mode
with ``scan_en`` free, the flow's constraints giving ``scan_en`` the shift mode's 40% input delay) and, for the clock
stage, d339911, on eight threads (CPUs 0 to 7) in build/flow. It reached the clock stage's database. Global route did
not converge and was stopped, so the run gives no routed figure.

Synthesis to the clock stage
----------------------------

.. list-table::
   :header-rows: 1

   * - point
     - run10 (1.2 flow, before the mend)
     - run12
   * - floorplan: cell area (flops as SDFHx1), starting utilization
     - 13,681 um2, 0.525
     - 13,779 um2, 0.527
   * - tracker region cells
     - 17,043
     - 17,900
   * - placement: standard cells (taps aside), SLVT, setup WNS (placement estimate, ideal clocks)
     - 98,128, 14.6%, +0.84 ps
     - 98,668, 14.9%, -2.62 ps
   * - clock stage, before repair: setup WNS / TNS at SS, hold WNS at SS / FF
     - -139.46 / -24,770.5 ps, -126.18 / -79.98 ps (run11)
     - -105.06 / -8,384.9 ps, -89.12 / -52.36 ps
   * - clock stage, after repair: setup at SS, hold at SS / FF, hold buffers
     - +5.51 ps, +10.01 ps (run11, stopped before the stage ended), 3,832
     - +2.95 ps, +9.81 / +6.93 ps, 4,284
   * - port registers off the block mean at SS (placement estimate)
     - 28.0 ps (run11)
     - 30.7 ps (engine south), 29.0, 27.9, 27.8 ps
   * - stage times (synthesis, floorplan, grid, scan, global placement, placement, clock stage)
     - 336, 38, 164, 104, 926, 798 s, -
     - 143, 17, 78, 50, 573, 419, 5,983 s

The clock stage first stopped in its second round of leaf alignment with ``EST-0104 inconsistent parasitics
state``: a lift is a database edit, which leaves its nets in the estimator's set of invalid nets, and the next
``insert_buffer`` of the same round refused to start. Each round now chooses every move first and makes the lifts
last (d339911), and the stage then ran to its end. Its setup repair spent most of its 100 minutes on 214 endpoints,
with the worst one, a micro-cache entry gate's enable (``gen_port[0].u_port/u_micro_cache/gen_entry[1].u_entry_gate``),
held at -9.1 ps for some 80 iterations while the rest of the total was repaired.

Global route
------------

The route stage's global route ran its extra iterations for an hour without ending (32 of 50). A separate global
route of the clock stage's database with the stage's settings (``scripts/probes/groute_congestion.tcl``, four threads)
left 2,932 gcells of overflow after five extra iterations, 1,250 of them on M6 and 1,069 on M4, with M7 9% used.
Lowering the adjustment of M6 and M7 from 0.25 to 0.15 left 741 after five iterations and 773 after twenty, so more
iterations did not help and the route stage was stopped.

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              970602        430335           44.34%             3 /  0 / 290
   M3             1318600        563074           42.70%             1 /  2 / 132
   M4             1015449        401598           39.55%             4 /  0 / 1069
   M5             1099742        307624           27.97%             1 /  2 / 138
   M6              804522        348011           43.26%             4 /  1 / 1250
   M7              812650         72891            8.97%             1 /  2 / 53
   Total          6021565       2123533           35.27%            14 /  7 / 2932

The overflow is horizontal (2,226 of 2,533 in the report) and lies at the macro edges beside the channels (x 145 to
150 um on bank 2's first macro, x 95 and 110 um around bank 1's channel) and at the tracker region's east end above
bank 2 (run12_congestion.txt). In the macro row only M6 runs horizontally over the memories, whose blockage covers
M1 to M4. The channel tiles beside the memories' pins are packed to 0.93 to 0.95 of their area (10 um tiles), and
the nets in the overflowed gcells of the macro row are mostly repair-buffer nets (``netN``), tracker nets and
bank 1 and 2 nets. Release 1.1, with the same outline and macro row, routed without overflow. What differs before the
route is the fitted wire RC at placement (20% more resistance and capacitance than the platform's, and more repair
buffers), the tracker region, and the clock tree. Which of them fills the channels was not separated.

Shift mode
----------

``scripts/probes/shift_timing.tcl`` counts the shift mode's checks on the D and SI pins of the 9,104 scan flops behind
a clock gate. On the placed database, with ideal clocks, a copy of the shift constraints that holds ``scan_en`` at 1
as before gives 144 of the 18,208 pins a setup check and none a hold check, and no path from ``scan_en``
(run12_shift_held_place.txt). With ``scan_en`` free every pin has both, and paths from ``scan_en`` read +4,108.6 ps
setup and +74.2 ps hold at SS and +39.1 ps hold at FF (run12_shift_free_place.txt). On the clock stage's database,
with propagated clocks on the placement estimate of the fitted clock wire, the hold from ``scan_en`` reads -2.2 ps at
FF into a late tracker flop (run12_shift_free_cts.txt). That estimate differs from the stage's own clock wire
setting (M5), and the figure is not a routed one.

Not done
--------

No detailed route, extraction or sign-off run. The cause of the channel congestion is not separated, and the 1.2
flow is not run further here. The mend is laid out with release 1.1's flow instead (branch release-1.1,
runs/README.rst).
