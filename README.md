# Pokhara-TLB

Pokhara-TLB is the two-level address translation cache of one compute cluster of a shared-virtual-memory training
accelerator. Eight engine ports each have a fully associative micro-cache in flops. Their misses cross an 8-to-4
crossbar into a four-way shared cache of four address-interleaved banks, each built from two fakeram_256x128
macros, and misses there go to the external page-table walker through a 16-entry tracker that merges misses to one
page and gives the ports turns for its entries. Invalidation by address, by ID or for everything clears both levels
and the walks in flight. A register port on its own 100 MHz clock carries the enables, the cluster number, parity
injection and counters. The block also carries two pipeline stages of the memory controller's 576-bit read-return
bus from the west edge to the east edge. It is implemented flat on ASAP7 at 800 MHz.

![routed block, each unit in a colour of its own](runs/run7_route_units.png)

The picture is run7's routed block (`make unit-picture` on its detailed-route database): the eight macros in the
middle row with the banks' logic (cyan) in the channels between and beside them, the engine ports (green) and the
crossbars (yellow) in the south band, the tracker (magenta) and the invalidation and register units (red) in the
north band, and the two bus stages (dark green) in the west and east columns. The tracker also reaches down the
channel west of the middle macros to the crossbars. runs/run5_place_units.png is the same view of run5's placement.

## Status

The block is **not signed off**, and release 1.0 has not been made. The last whole sign-off run is run4 (commit
2fe414f, SIGNOFF FAIL, 25 checks passed; failed: electrical; open: slack, clocks), on the RTL before the tracker
changes of review rows 30 and 31. Its misses stand in signoff/pending with their figures, its worst paths in
runs/run4_paths.txt and its figures in runs/signoff.csv.

The current design has been routed: run6 (the design of commit 419c1b7, with the flow of e10be87) reached a
detailed route with no router violations, and on extracted parasitics it misses setup by 85.41 ps at SS and hold
by 14.80 ps at FF, with the walker and invalidation port registers 67.7 ps off the clock's mean at SS against the
sign-off's 62.5 ps (runs/run6.rst).

The ECO stage's repair now runs through on that routed block (runs/run6.rst, second version): threshold-voltage
swaps, then slew, setup and hold repair with the changed nets on placement estimates over the extracted parasitics
of the rest (setup +10.06 ps on those estimates, 259 hold buffers, 455 cells changed). The installed detailed router
cannot route only the changed nets of a reloaded routed database (it routed every net again over the wires left in
place and stopped on a broken clock net), nor every signal net with the clock's wires kept, so the stage takes up
every wire and routes the block again. In the release clone the reroute ended with no router
violations, and on extracted parasitics the stage took setup from -85.41 to -28.86 ps at SS (TNS -10,067.7 to
-1,245.1 ps) and hold at FF from -14.80 to +7.07 ps, with 108,067 cells and three tracker pins over the slew limit
(runs/run6.rst, runs/release_eco_paths.txt).

The release run is a `make signoff` in a clean clone of the release branch (release-1.0, the design of 419c1b7 with
the ECO commits); its detailed route equals run6's byte for byte. It finished the ECO stage in this session and went on to final,
views and the sign-off run, which had not ended when the session closed; it resumes from its saved stages.

The late port registers and the worst setup path share one cause, a late clock branch over the north band
(runs/clock_branches.rst). The route stage now feeds late branches one level higher up the tree on global-route
parasitics and balances the clock gates after it (flow/clock_branches.tcl). run7, the first run with it, met setup
(+5.42 ps) and hold at global route with every port register within 36.1 ps of the mean at SS (run6 at the same
point: 45.2 ps) (runs/run7.rst). After its detailed route, on extracted parasitics,
setup is -55.26 ps at SS (TNS -1,686.8 ps; run6: -85.41 ps, -10,067.7 ps), hold -17.22 ps at FF behind a late
tracker entry gate, and every port register lies within 45.8 ps of the mean at SS and 32.5 ps at FF, inside the
sign-off's 62.5 ps; the sign-off command has not yet judged it, and its ECO stage has not run.

## Targets and results

Figures come from the run named beside them; runs/README.rst lists the runs with their commits. Paths through the
macros rest on the memory's typical-only view with a 10% derate, so those figures are estimates. Run4's figures are of
the RTL before the tracker changes.

| target | specification | measured | run |
|---|---|---|---|
| fabric clock at SS with OCV and 38 ps uncertainty | 1.25 ns, setup met | -70.3 ps, 616 endpoints (tracker allocation) | run4, sign-off |
| | | -0.38 ps with ideal clocks after placement, at the tracker allocation (`gen_entry[8].vpn_q`) | run6, placement |
| | | +0.08 ps at global route; -85.41 ps (TNS -10,067.7 ps) extracted after detailed route, before the ECO | run6, route stage |
| | | -41.40 ps (TNS -1,015.0 ps) extracted, after the ECO's threshold-voltage swaps; the ECO then stopped | run6, ECO stage |
| | | -32.96 ps after the swaps with the swapped nets on placement estimates, +10.06 ps after the repair on those estimates; -28.86 ps (TNS -1,245.1 ps) extracted after the whole reroute | release clone, ECO stage |
| | | +5.42 ps at global route after repair, with the late branches moved and the gates balanced | run7, route stage |
| | | -55.26 ps (TNS -1,686.8 ps) extracted after detailed route, before any ECO | run7, route stage |
| hold at every corner | met | -12.8 ps at FF (346 endpoints), -5.3 ps at TT | run4, sign-off |
| | | -14.80 ps at FF extracted after detailed route (flow SDC, before the ECO) | run6, route stage |
| | | -17.22 ps at FF (TNS -2,948.4 ps) extracted after detailed route, before any ECO | run7, route stage |
| | | +7.07 ps at FF, +18.82 ps at SS extracted after the ECO stage | release clone, ECO stage |
| signal slew | at most 320 ps | 316 pins over at SS (worst 513 ps), 8 at TT, 6 at FF; one pin over its capacitance limit | run4, sign-off |
| port registers against the mean clock arrival | within 30 ps (plan), 62.5 ps (sign-off) | 87.3 ps at SS, 264 of 2,260 over (bus columns late) | run4, sign-off |
| | | 65.4 ps at SS after the tree (bus columns 17.6 ps; the walker and invalidation registers late) | run5, clock tree |
| | | 67.7 ps at SS, 57.7 ps at FF extracted after detailed route (north registers late) | run6, route stage |
| | | late branches moved in the tree stage: 42.0 ps after the tree, but hold at global route -69.91 ps at FF; not kept | clock_branches.rst |
| | | late branches moved at global route: 38.5 ps at SS at global route (run6's tree there: 53.4 ps), before repair | clock_branches.rst |
| | | the same moves and the gates balanced in the route stage: 36.1 ps at SS, 31.8 ps at FF at global route after repair (run6: 45.2 and 40.2 ps) | run7, route stage |
| | | 45.8 ps at SS, 32.5 ps at FF extracted after detailed route (north 24.8 ps) | run7, route stage |
| clock-pin slew at TT | at most 60 ps | passed | run4, sign-off |
| static IR drop at TT, bumps 50 um apart | at most 3% per rail | sign-off ir passed; the flow's own analysis at SS read 1.9% on VDD and 2.1% on VSS | run4, sign-off |
| power at TT with the workload's activity | - | 70.5 mW (42.5 mW of it the macros at 3 mW) | run4, sign-off |
| DRC and LVS | kit deck, no class beyond a stock block's | LVS passed; DRC passed (0 judged violations on 103 of 513 windows) | run4, sign-off |
| final netlist against the RTL | sign-off rtl and equiv | both passed; four bank-number bits that synthesis ties off are listed as recoded | run4, sign-off |
| micro-cache hit latency | at most 3 cycles | 3 | bench `+test=latency`, HEAD |
| shared-cache hit latency | at most 7 cycles | 7 | bench `+test=latency`, HEAD |
| micro lookups a cycle | 8 | 8.000 | bench `+test=workload`, HEAD |
| shared lookups a cycle | 4 | 4.000 (3.355 on random pages) | bench `+test=workload`, HEAD |
| SLVT share | at most 25% of cells | 13.95% (run5 after the tree: 14.9%) | run4, `make slvt-share` |
| outline and utilization | about 1.4:1 at 52% | core 257.90 x 184.14 um (1.401:1), 51.9% at the floorplan | run6, floorplan |
| die area (locked goal) | at most 49,900 um2 | 49,419 um2 (262.224 x 188.460 um) | run6, floorplan |
| signal layers | M1 to M7 for signals, M8 and M9 for power | 0 signal nets above M7 | run4, `make check-floorplan` |
| planned size | about 47,000 placed instances | 93,769 cells placed before the tree, 107,622 after detailed routing; taps and fill aside | run6 |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | CI trial on 1681feb |
| mutants | sign-off's bars (26 of 30, 14 of 20 in control logic) | 30 of 30, 18 of 20 in control logic; both survivors change nothing at the pins (review table rows 22 and 29) | CI trial on 1681feb |

The synthesized netlist is about twice the planned size even with the smallest micro-cache (four entries), with
the function neither cut nor padded (doc/plan.rst, First synthesis). The sign-off command's size check allows 1.5
times the locked 94,000 cells.

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst with the outcome of every case in which requests meet,
doc/design_review.rst, doc/integration.rst); the RTL of every unit at full size; the protocol models (`make model`,
nine faults caught by `make -C model faults`); the testbench with twelve runs, coverage and mutants in CI, with the
tracker's wait bound taken from the Interface document; the constraints of both modes; the flow from synthesis to GDS
and the hand-off views with a read-back of every view (`make views-readback`, failing demonstration
`make views-readback-fails`); the hand-off record generator (`make handoff-record`); the project's own checks (scan
flush through all 16 chains, four-state reset check, SLVT share, floorplan and scan targets, the static drop set-up,
no withdrawn memory in the synthesized and the final netlist), each seen to fail on a bad input.

Open (details in signoff/pending, runs/run6.rst, runs/run7.rst and doc/design_review.rst):

- setup at SS: run6 misses by 85.41 ps after extraction, on a path launched 141.5 ps after its capture by the late
  north clock branch (runs/run6_paths.txt). The tracker's allocation path (compare, no-match tree and the ranking of
  free entries) is still in one cycle; moving the compare a cycle ahead cost the routing and bought little (run5).
- the current RTL has been routed (run6, run7) and not signed off; signoff/pending still holds run4's figures, the
  last sign-off's.
- port registers: 67.7 ps off the mean at SS after run6's detailed route. The route stage's late-branch moves and
  gate balance brought run7 to 36.1 ps at global route; after run7's detailed route every port register is within 45.8 ps at SS
  on the flow's extraction, which the sign-off command has not yet judged.
- hold and slew: after the ECO stage on run6's route, hold is met on the flow's extraction (+7.07 ps at FF) and
  three tracker pins are over the 320 ps slew limit (worst 338.95 ps); run7 before any ECO has -17.22 ps at FF. The
  sign-off command has not judged the current design; run4's figures stand in signoff/pending.
- the ECO stage: its repair runs on extracted parasitics with the changed nets on placement estimates; the routing
  of only the changed nets, which the stage was built for, does not work with the installed detailed router on a
  reloaded database, so every net, the clock's too, is routed again (7,017 s in the release clone, no router
  violations), and the clock's arrivals change with it.
- release 1.0: not made. A full `make signoff` takes more than one session here (run6: clock tree 48 min, global
  route 83 to 95 min, detailed route 103 to 135 min, ECO repair 28 min and a whole reroute), so the release clone
  resumes from its saved stages.
- the record rule of review row 31 is not in the pipeline model, which has no micro-caches.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top `pokhara_tlb` |
| tb/ | reference model, top-level testbench `pokhara_tlb_tb` and its agents; tb/cells holds simulation models of the clock-gate cell and the memory |
| tests/cases/ | inputs that the project's checks use, and the patches on which each directed test was seen to fail |
| model/ | Murphi models of the message protocol and of the bank and tracker pipeline |
| constraints/ | SDC of the `func` and `shift` modes and the flow's repair SDC, by clock and interface |
| flow/ | technology set-up, ORFS synthesis settings, the Tcl stages with their make fragments, views and sign-off |
| scripts/ | the project's own checks: scan flush, four-state reset check, SLVT share, static drop set-up |
| signoff/ | sign-off configuration, the locked limits, the bump sites and the pending list |
| doc/ | specification, interface, review table and integration notes |
| runs/ | run table, run records, pictures and the sign-off record |

## Tools

The project needs the installed `signoff` command (the project's sign-off: only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 and Tcl. `make model` also needs Debian's `rumur`.

## Test command

    bash .ci/run

This runs `make ci`, whose steps run side by side at pinned thread counts (at most 15 threads at a time): the
bench, coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants` (6 jobs); the flow through
global placement on 8 threads (which fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), placed without timing-driven weights to save about 600 s; the floorplan and
memory checks with their failing demonstrations; `signoff run --early` on the placed database; the scan flush, the
four-state reset check and the SLVT share, each with a bad-input run. One synthesis serves every step that reads it.
Each step's time, with its start and end, goes to build/ci/times.txt. In clean clones on this 15-core machine the
whole CI took 915 s (commit cdfdb30), 1,094 s (commit 1681feb) and 864 s (commit d30241c), with 13 steps
passed; a clean clone of ddb038c took 1,252 s (13 passed) on six cores while two flow runs held the other nine. The critical path is
synthesis (303 to 347 s), floorplan, grid and scan (267 s), global placement (to 767 to 876 s from the start) and the
early sign-off run (148 to 218 s); the function step (580 s) and the scan flushes run beside it.

`make signoff` rebuilds everything from a clean checkout to GDS and the views, runs the sign-off command and the
project's own checks, and writes the time of each stage to build/signoff/times.txt (about eight to nine hours on 8
threads, summed from run6's and the release clone's stage times, with the ECO stage's whole reroute).
Other targets: `make bench`, `make model`, `make place`, `make views`, `make views-readback`, `make handoff-record`,
`make pictures`, `make unit-picture`, `make function`.
