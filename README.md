# Pokhara-TLB

Pokhara-TLB is the two-level address translation cache of one compute cluster of a shared-virtual-memory training
accelerator. Eight engine ports each have a fully associative micro-cache in flops. Their misses cross an 8-to-4
crossbar into a four-way shared cache of four address-interleaved banks, each built from two fakeram_256x128
macros, and misses there go to the external page-table walker through a 16-entry tracker that merges misses to one
page and gives the ports turns for its entries. Invalidation by address, by ID or for everything clears both levels
and the walks in flight. A register port on its own 100 MHz clock carries the enables, the cluster number, parity
injection and counters. The block also carries two pipeline stages of the memory controller's 576-bit read-return
bus from the west edge to the east edge. It is implemented flat on ASAP7 at 800 MHz.

![placed block, each unit in a colour of its own](runs/run5_place_units.png)

The picture is run5's placed block (`make unit-picture`): the eight macros in the middle row with the banks' logic
(cyan) in the channels, the engine ports (green) and crossbars (yellow) in the south band, the tracker (magenta) and
the invalidation and register units (red) in the north band, and the bus stages (dark green) in the west and east
columns. The tracker also spreads down the two western channels, which is the cause of run5's routing overflow
(runs/run5.rst).

## Status

The block is **not signed off**, and release 1.0 has not been made. The last whole sign-off run is run4 (commit
2fe414f, SIGNOFF FAIL, 25 checks passed; failed: electrical; open: slack, clocks), on the RTL before the tracker
changes below. Its misses stand in signoff/pending with their figures, its worst paths in runs/run4_paths.txt and its
figures in runs/signoff.csv.

Since run4 two faults of the tracker's turns were found and fixed (review table rows 30 and 31). run5 (commit cf180f6)
also moved the tracker's page compare a cycle ahead of the allocation. Its placed tracker spread into the bank channels
and global route overflowed, so run5 was stopped there and reached no sign-off. The compare is back in the allocation
cycle at commit 1681feb, and that RTL placed with 18 overflows in a five-iteration global route (runs/run5.rst). The RTL
at the head of main has passed every bench run and has been taken through placement, not through routing.

## Targets and results

Figures come from the run named beside them; runs/README.rst lists the runs with their commits. Paths through the
macros rest on the memory's typical-only view with a 10% derate, so those figures are estimates. Run4's figures are of
the RTL before the tracker changes.

| target | specification | measured | run |
|---|---|---|---|
| fabric clock at SS with OCV and 38 ps uncertainty | 1.25 ns, setup met | -70.3 ps, 616 endpoints (tracker allocation) | run4, sign-off |
| | | -0.38 ps with ideal clocks after placement, at the tracker allocation (`gen_entry[8].vpn_q`) | run6, placement |
| hold at every corner | met | -12.8 ps at FF (346 endpoints), -5.3 ps at TT | run4, sign-off |
| signal slew | at most 320 ps | 316 pins over at SS (worst 513 ps), 8 at TT, 6 at FF; one pin over its capacitance limit | run4, sign-off |
| port registers against the mean clock arrival | within 30 ps (plan), 62.5 ps (sign-off) | 87.3 ps at SS, 264 of 2,260 over (bus columns late) | run4, sign-off |
| | | 65.4 ps at SS after the tree (bus columns 17.6 ps; the walker and invalidation registers late) | run5, clock tree |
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
| planned size | about 47,000 placed instances | 93,769 cells placed before the tree (run6), 107,271 after routing (run4); taps and fill aside | run4, run6 |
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

Open (details in signoff/pending, runs/run5.rst and doc/design_review.rst):

- setup at SS: the tracker's allocation path (compare, no-match tree and the ranking of free entries) is still in one
  cycle. Moving the compare a cycle ahead cost the routing and bought little (run5), so the ranking of free entries is
  the next change, judged at global route.
- the current RTL has not been routed; run6 placed it (17 overflows in a five-iteration global route) and goes on
  from its saved stages (runs/run6.rst).
- slew, hold at FF and TT, and the port registers as run4 left them; in run5 the bus columns came within 17.6 ps of
  the mean after the tree, but the walker and invalidation registers were 65.4 ps late.
- the ECO stage is in the chain to fill but has not yet run: no routed database was made this time.
- release 1.0: not made, since no run of the current design reached sign-off.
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
whole CI took 915 s (commit cdfdb30) and 1,094 s (commit 1681feb), with 13 steps passed. The critical path is
synthesis (303 to 347 s), floorplan, grid and scan (267 s), global placement (to 767 to 876 s from the start) and the
early sign-off run (148 to 218 s); the function step (580 s) and the scan flushes run beside it.

`make signoff` rebuilds everything from a clean checkout to GDS and the views, runs the sign-off command and the
project's own checks, and writes the time of each stage to build/signoff/times.txt (about five hours on 8 threads).
Other targets: `make bench`, `make model`, `make place`, `make views`, `make views-readback`, `make handoff-record`,
`make pictures`, `make unit-picture`, `make function`.
