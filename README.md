# Pokhara-TLB

Pokhara-TLB is the two-level address translation cache of one compute cluster of a shared-virtual-memory training
accelerator. Eight engine ports each have a fully associative micro-cache in flops. Their misses cross an 8-to-4
crossbar into a four-way shared cache of four address-interleaved banks, each built from two fakeram_256x128 macros,
and misses there go to the external page-table walker through a 16-entry tracker that merges misses to one page.
Invalidation by address, by ID or for everything clears both levels and the walks in flight. A register port on its
own 100 MHz clock carries the enables, the cluster number, parity injection and counters, and the block carries two
pipeline stages of the memory controller's 576-bit read-return bus from its west edge to its east edge. It is
implemented flat on ASAP7 at 800 MHz, 108,000 cells on a die of 262.2 by 188.5 um.

![routed block of release 1.1.1 after the closing stage, each unit in a colour of its own](runs/release111_units.png)

The eight macros sit in the middle row with the banks' logic in the channels between them, the engine ports (green)
and crossbars (yellow) in the south band, the tracker (magenta) and the invalidation and register units (red) in the
north band, and the two bus stages (dark green) in the west and east columns.

## Status

Release 1.1.1 is not signed off: its sign-off gave SIGNOFF OPEN, with setup at SS 1.40 ps short on three tracker
endpoints and every other check passed. It is release 1.1 with one RTL mend and one constraint change, laid out again
from synthesis with release 1.1's flow and three flow changes: global route and every stage after it on 14 threads
(2ac76fe), an ECO repair that removes no buffer (f1ca743), and a closing stage of threshold-voltage swaps in place
between the fix and final stages (a61957a, flow/close.tcl). The two changes:

- a reserved miss that hits in a bank ends the tracker's reservation and turn (Interface, Walks). In release 1.1 such
  a miss kept the reservation, and no other miss could take a freed entry again, so the block hung after the
  shared cache was enabled again while the tracker was full. The directed run's last case builds that hang and
  fails on release 1.1's tracker (`make bench-reservation-fails`);
- the shift mode leaves `scan_en` free, so that sign-off times the 9,104 registers behind the clock gates and the
  scan-enable tree into every scan flop and clock gate against the 40% input-delay budget (48,724 hold endpoints in
  shift against 32,807 in func). In that mode the reset pins reach the synchronous resets through the test-mode
  bypass; the sign-off configuration lists that as a crossing of scheme `other`, which the command takes on its reason
  and does not verify.

`make signoff` builds the database from a clean checkout to GDS and the views, then runs the sign-off command and
the own checks, in one command. The figures below come from a sign-off run on a61957a's final database, whose
stages were built by `make signoff` and kept by their input hashes, with the sign-off run and the seven own checks
started by hand with the same commands (runs/release111.rst). `make signoff` in one command on a clean
checkout of e6384f6 built the same database (every stage's figures equal) and its sign-off run gave the same
SIGNOFF OPEN and figures, in 19,487 s to the views and 7,816 s of sign-off, and its seven own checks passed (runs/release111.rst, One command from a
clean checkout).

Releases are named by commit; a clone of main carries no tags.

| release | commit | state |
|---|---|---|
| 1.0 | 99cbaec | not signed off: setup, port-register skew and slew missed (runs/history.rst) |
| 1.1 | 6d91510 | signed off: `make signoff` of 20bd36b and `--release` of 27ef4a2 passed; has the two faults above |
| 1.1.1 | a61957a | not signed off: SIGNOFF OPEN, setup at SS -1.40 ps pending |

## Targets and results

Every figure comes from release 1.1.1's sign-off run on a61957a's database (runs/release111.rst, Sign-off of the
closing stage's final database) unless the last column names another run. Paths through the macros rest on the
memory's typical-only view with a 10% derate, so those figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| fabric clock, SS with OCV and 38 ps uncertainty | 1.25 ns, setup met | **-1.40 ps at SS (open)**, +183.0 ps at TT, +269.2 ps at FF | |
| hold at every corner, both modes | met | +6.5 ps at SS, +7.3 ps at TT, +4.0 ps at FF | |
| shift mode at 10 ns, `scan_en` free | setup and hold met | met at every corner | |
| port registers against the mean clock arrival | within 62.5 ps | 46.2 ps at SS, 35.2 ps at TT, 35.2 ps at FF | |
| signal slew | at most 320 ps | worst 317.9 ps, at SS | |
| clock-pin slew at TT | at most 60 ps | 35.7 ps | |
| static IR drop at TT, bumps 50 um apart | at most 3% per rail | 2.011% on VDD, 1.799% on VSS | |
| power at TT, workload activity | reported | 70.56 mW | |
| DRC and LVS | kit deck | LVS passed, DRC passed (258 rules), 0 router violations | |
| final netlist against the RTL | equivalent | sign-off rtl and equiv passed | |
| gate simulation | every bench run on both netlists | 24 of 24 passed | |
| micro-cache and shared-cache hit latency | at most 3 and 7 cycles | 3 and 7 | |
| lookups a cycle | 8 micro, 4 shared | 8 and 4 | |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | |
| SLVT share | at most 25% of cells | 16.31% | own check `slvt-share` |
| die area (locked goal) | at most 49,900 um2 | 49,419 um2 | |
| planned size | about 47,000 placed instances | 107,815 standard cells after the closing stage (taps and fill aside) | final stage |

The synthesized netlist is about twice the planned size even with four micro-cache entries, with the function
neither cut nor padded (doc/plan.rst, First synthesis). The run table is runs/README.rst.

## Closed and open

Closed: the specification and interface (doc/), the RTL at full size with the reservation mend, the protocol models
(`make model`), the testbench with twelve runs and the reservation case, coverage and mutants, both modes'
constraints with `scan_en` free in shift, the flow from synthesis to GDS with the ECO, swap, fix and closing stages,
the hand-off views with their read-back, and the project's own checks (scan flush, four-state reset check, SLVT
share, floorplan, static drop set-up, memories), each seen to fail on a bad input.

Open, each with its figure:

- setup at SS, -1.40 ps on `gen_entry[2].replay_q` and -0.58 and -0.30 ps on two page registers of entry 14, all
  from the miss-page registers (signoff/pending). About 400 ps of these paths carries one miss-page register over the
  tracker; the closing stage's swaps are spent on them, and resizing their buffers with only their nets routed again
  left 55 router violations that taking up the neighbours' wires did not clear (runs/release111.rst). A copy of the
  miss page for each group of four entries, tried for this path in the history before e6384f6 (68f853c), is not part
  of this design: that tree's `make signoff` stopped in global route, leaving 133 congested gcells;
- the crossing of the reset pins in shift through the test-mode bypass is listed with scheme `other`, which the
  sign-off command does not verify;
- hold at FF is +4.0 ps, the closing stage's launch-clock swap having taken 1.3 ps of it;
- the clock tree parts at the clock port, with no common cell after the port (runs/release11_open_items.txt);
- the ECO stage routes every net again; the flow from synthesis to the views took 19,487 s (5.4 hours) in the
  one-command run of e6384f6, 8 threads to placement and the clock stage and 14 from global route (runs/release111.rst);
- the parity check's upper bound is loose and its micro-cache model ignores evictions (doc/design_review.rst, row 39).

## Tools

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3, Tcl and Debian's `rumur` (for `make model`).

## Test command

    bash .ci/run

This runs `make ci`: the bench, coverage and mutants through the sign-off command, the flow through global placement
on 8 threads, the floorplan and memory checks, an early sign-off run on the placed database, and the scan flush,
four-state reset check and SLVT share, each with a bad-input run, side by side on at most 15 threads. A clean clone
of e6384f6 took 549 s on 7 cores of a 15-core machine, beside a `make signoff` on the other eight (runs/history.rst). `make signoff` builds everything from a clean checkout to GDS and the
views, runs the sign-off command and the own checks, and keeps a stage whose inputs are unchanged. The history of
runs, releases and CI times is in runs/history.rst.
