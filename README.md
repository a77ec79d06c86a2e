# Pokhara-TLB

Pokhara-TLB is the two-level address translation cache of one compute cluster of a shared-virtual-memory training
accelerator. Eight engine ports each have a fully associative micro-cache in flops. Their misses cross an 8-to-4
crossbar into a four-way shared cache of four address-interleaved banks, each built from two fakeram_256x128
macros, and misses there go to the external page-table walker through a 16-entry tracker that merges misses to one
page and gives the ports turns for its entries. Invalidation by address, by ID or for everything clears both levels
and the walks in flight. A register port on its own 100 MHz clock carries the enables, the cluster number, parity
injection and counters. The block also carries two pipeline stages of the memory controller's 576-bit read-return
bus from the west edge to the east edge. It is implemented flat on ASAP7 at 800 MHz.

![routed block of run9, each unit in a colour of its own](runs/run9_units.png)

The picture is run9's routed block (`make unit-picture` on its fix stage's database, which has release 1.0's
placement): the eight macros in the middle row with the banks' logic (cyan) in the channels between and beside them, the engine ports (green) and
the crossbars (yellow) in the south band, the tracker (magenta) and the invalidation and register units (red) in the
north band, and the two bus stages (dark green) in the west and east columns. The tracker also reaches down the
channel west of the middle macros to the crossbars.

## Sign-off

**The block is signed off.** `make signoff SIGNOFF_JOBS=8` from a clean checkout gave **SIGNOFF PASS** (28 groups
passed; frozen, antenna, rebuilt, levels, faults and record do not apply), and the project's own checks after it
passed 7 of 7. The run built every stage from synthesis to the swap stage at c713f36 and was stopped in the fix
stage. Started again at 37bbb89, whose changes since c713f36 are the pipeline model, documents and run records, it
kept those stages by the hashes of their inputs and ran the rest. Stages, sign-off command and own checks took 11.9
hours on eight threads, the sign-off command 9,978 s of them (runs/run9.rst, Sign-off from a clean checkout). Setup is met by 3.4 ps at SS, hold by 5.4 ps at
FF, the port registers lie within 57.8 ps of their clock's mean at SS against 62.5 ps, no signal pin is over the
slew limit, the static drop is 1.92% at TT, and the die is 49,419 um2 against the locked goal of 49,900 um2. Every
database that the run wrote matches, byte for byte, the one that the complete sign-off run of run9 judged, so the
figures of the two runs are the same.

This is run9 (runs/run9.rst), which closes the release database's setup and port-register misses without moving a
cell, by two stages after the ECO stage. The swap stage (flow/swap.tcl) swaps LVT cells to their SLVT twins in place,
first on the setup paths within 5 ps of failing and then, one trial at a time against setup, hold and the port
registers' offset from the mean, the clock buffers that launch those paths. It kept 250 data-path cells and two
clock buffers of the free register tree. The fix stage (flow/fix.tcl) gives the one net over the slew limit a
stronger driver (OR4x1 to OR4x2) and routes only that cell's nets again, in the same session. The chain is release
1.0's stages with the swap and fix stages after them. run7's route-stage branch moves left setup at -183 ps after
its ECO stage (runs/run7.rst), and main returned to release 1.0's route and ECO stages at 55deb1c.

Earlier sign-off runs of run9's databases did not end with a verdict of the design. The swap stage's run (cd0944b)
ended with SIGNOFF FAIL on routing markers from patches that the final stage had dropped (fixed at 39a1a77) and on a
time-out of the single-threaded timing audit at 60 minutes. The sign-off configuration now gives every tool six
times its base time-out (`patience = 6`). The audit then took 59 minutes in the func mode in the complete run on
run9's hand-built database, and 45 minutes in the clean-checkout run.

## Release 1.0

Release 1.0 (tag `v1.0`) is **not signed off**. It is the RTL of commit 419c1b7 with the flow of branch release-1.0,
built by `make signoff` in a clean clone of that branch on 8 threads. The stages from synthesis to the hand-off views
ran at dc590d3 and the commits before it, each stage kept by the content hashes of its inputs where a later commit
left them unchanged. A bench fix (review table row 35) and the new pending list followed at 2160b18, and `make
signoff` ran again there: it kept every stage by its hashes and ran the sign-off command and the project's own checks.
Its sign-off run gave **SIGNOFF OPEN** (25 groups passed; open: slack, clocks, electrical), and `signoff run
signoff/pokhara_tlb.toml --release` on the same clone gave **SIGNOFF FAIL** (25 passed; failed: slack, clocks,
electrical, record), since every open item fails under the release bars. The record check compared the run with
runs/signoff.csv as it stood before that run; the release commits the file that the sign-off run wrote. The commits from 2160b18 to `v1.0`
change only README.md, runs/ and doc/design_review.rst (`git diff --stat 2160b18 v1.0`). runs/release.rst records the
run, and runs/handoff.rst shows the final netlist's memories and the bench's hit latencies.

| open item | release run | cause |
|---|---|---|
| setup at SS | -28.9 ps, 93 of 32,815 endpoints, 1.245 ns in all | the tracker's allocation, from a lane's miss page through the compare with all 16 entries, the no-match tree, the free-entry choice and the lane order into a new entry's page registers, in one cycle; every cell on the worst path is already SLVT, and the launch on the miss registers' branch (514.8 ps) comes 60 ps after the capture behind the entry gate (454.4 ps) |
| hand-off views read back | every view read by a tool that uses it | abstract, Liberty of three corners, netlist and GDS passed; SPEF of each corner failed: 1,579 `clkload` drivers unannotated | the check counted outputs without a net as drivers with loads; fixed after 1.0, and the release views pass (runs/views_readback.rst) |
| signal slew at SS | 3 pins over 320 ps, worst 338.9 ps at `u_tracker/_23357_/A2` | tracker nets sized on placement estimates in the ECO repair, then routed again with every other net |
| port registers against the mean clock arrival at SS | 66.9 ps against 62.5 ps, 33 of 2,266 over (`u_inval/inval_kind[1]` at 506.9 ps, mean 440 ps); met at TT and FF | the north clock branch of the walker and invalidation port registers is one level deeper than the mean |

Every other group that the sign-off command judges passed in the release run: lock, design, size, structure, equiv,
lvs, placement, bench, coverage, crossings, gate simulation (24 of 24), power, rtl, parasitics, corners, drc,
mutants, grid, ir, macros, constrained, sdc, routing and goals. The project's own checks after it passed but one: the static drop set-up, scan flush, four-state reset check, SLVT
share, floorplan check and the final netlist's memories passed, and the views' read-back failed. The SPEF of each
corner leaves 1,579 drivers with loads unannotated, all of them the clock tree's `clkload` cells, and the cause has
not been found (runs/release.rst).

## Targets and results

Figures come from the sign-off command's run within the clean-checkout `make signoff` ("make signoff") unless
another run is named (runs/run9.rst). Its report holds the same items as that of run9's complete sign-off run at
c713f36, check for check. runs/README.rst lists every run with its commit, and runs/run9_fix_paths.txt holds the
worst setup and hold path of each mode and corner.
Paths through the macros rest on the memory's typical-only view with a 10% derate, so those figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| fabric clock at SS with OCV and 38 ps uncertainty | 1.25 ns, setup met | +3.4 ps at SS, +201.9 ps at TT, +266.6 ps at FF | make signoff |
| | | -28.9 ps, 93 endpoints, TNS 1,245 ps (tracker allocation), before the swap stage | release, sign-off |
| hold at every corner | met | +13.0 ps at SS, +13.5 ps at TT, +5.4 ps at FF | make signoff |
| signal slew | at most 320 ps | no pin over at any corner (worst 302.6 ps at SS) | make signoff |
| | | 3 pins over at SS (worst 338.9 ps), before the fix stage | run9 swap, sign-off |
| signal capacitance | within Liberty's limits | passed (worst 10.3 fF against 23.0 fF) | make signoff |
| port registers against the mean clock arrival | within 30 ps (plan), 62.5 ps (sign-off) | 57.8 ps at SS, 55.5 ps at TT, 54.0 ps at FF, none of 2,266 over | make signoff |
| | | 66.9 ps at SS, 33 of 2,266 over (north registers late), before the swap stage | release, sign-off |
| clock-pin slew at TT | at most 60 ps | 52.2 ps | make signoff |
| static IR drop at TT, bumps 50 um apart | at most 3% per rail | 1.92% on VDD (13.4 mV), 1.64% on VSS | make signoff |
| power at TT with the workload's activity | - | 70.7 mW (42.5 mW of it the macros, 8.6 mW the clock, 1.4 mW leakage) | make signoff |
| DRC and LVS | kit deck, no class beyond a stock block's | LVS passed; DRC passed on 103 of 513 windows; 0 router violations, 0 opens and shorts | make signoff |
| final netlist against the RTL | sign-off rtl and equiv | both passed (rtl: 1,213 of 49,127 compare points rest on 20,000 random cycles) | make signoff |
| gate simulation | every bench run on both netlists | 24 of 24 passed | make signoff |
| micro-cache hit latency | at most 3 cycles | 3 | make signoff (bench) |
| shared-cache hit latency | at most 7 cycles | 7 | make signoff (bench) |
| micro lookups a cycle | 8 | 8.000 | bench `+test=workload` |
| shared lookups a cycle | 4 | 4.000 (3.355 on random pages) | bench `+test=workload` |
| SLVT share | at most 25% of cells | 13.9% | run9, swap stage |
| outline and utilization | about 1.4:1 at 52% | core 257.90 x 184.14 um (1.401:1), 51.9% at the floorplan | release, floorplan |
| die area (locked goal) | at most 49,900 um2 | 49,419 um2 (262.224 x 188.460 um) | make signoff |
| signal layers | M1 to M7 for signals, M8 and M9 for power | no signal wire on M8 or M9 | make signoff |
| planned size | about 47,000 placed instances | 93,769 cells placed before the tree, 108,067 after the ECO; taps and fill aside | release |
| coverage | 90% of lines and branches | passed (3 of 3) | make signoff |
| mutants | sign-off's bars | passed; two survivors change nothing at the pins (review table rows 22 and 29) | make signoff |

The synthesized netlist is about twice the planned size even with the smallest micro-cache (four entries), with
the function neither cut nor padded (doc/plan.rst, First synthesis). The sign-off command's size check allows 1.5
times the locked 94,000 cells.

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst with the outcome of every case in which requests meet,
doc/design_review.rst, doc/integration.rst); the RTL of every unit at full size; the protocol models (`make model`,
ten faults caught by `make -C model faults`); the testbench with twelve runs, coverage and mutants in CI, with the
tracker's wait bound taken from the Interface document; the constraints of both modes; the flow from synthesis to GDS
with the ECO, swap and fix stages on the routed block; the hand-off views with a read-back of every view (`make
views-readback`, failing demonstration `make views-readback-fails`), which now passes on the release's views and on
run9's (review table row 36); the hand-off record (`make handoff-record`); the project's own checks (scan flush
through all 16 chains, four-state reset check, SLVT share, floorplan and scan targets, the static drop set-up, no
withdrawn memory in the synthesized and the final netlist), each seen to fail on a bad input; and sign-off itself:
`make signoff` from a clean checkout gives SIGNOFF PASS, and the project's own checks after it pass 7 of 7
(runs/run9.rst, Sign-off from a clean checkout).

Open (details in runs/run9.rst, runs/run7.rst and doc/design_review.rst; signoff/pending is empty, since nothing is
known to fail):

- the workload run's last check, that the parity error armed before its mixed traffic is counted, fails with
  `+seed=6` and `+seed=8` ("workload mix: armed parity error never counted"), while seeds 1 to 5 and 7 pass (the
  sign-off command's bench build of 37bbb89). The run list uses the default seed, which passes. The bench is at
  fault, not the design. In both failing runs an invalidation by ID clears the corrupted way before any lookup reads
  it (seed 6: bank 3, set 0x1b, at cycle 13,856; seed 8: bank 0, set 0x22, at cycle 13,610), and the Interface
  document (Parity injection) counts an error only when a lookup reads the way. Branch bench-streams replaces the
  check with an exact count on a set that the traffic cannot reach, and passes `+test=workload` with seeds 1 to 10.
  It also states the outcome for a cleared or overwritten corrupted entry in the Interface document.
- the bench draws every process's stimulus from one random state, so the synthesized and the final netlist get
  different stimulus in gate simulation (review table row 35). Branch bench-streams gives every process its own
  stream. There the stimulus at the block's pins is the same on the RTL and on both netlists, gate simulation passed
  24 of 24 at ed538fe, and the bench, coverage and mutants groups passed at 7a1646b. The branch changes the
  workload's activity and with it the power and drop figures, so it is not merged into the signed-off tree. It waits
  for the next complete run.
- the swap stage's hold floor guards only the swapped cells' own hold paths (review table row 37); hold at FF is
  +5.4 ps.
- the ECO stage routes every net again, the clock's too; its optional route rounds for the changed nets alone look
  for the unreachable pin in the router's error, which names only DRT-1231 (review table row 38).
- the tracker's allocation path is still one cycle, and run9 meets it by 3.4 ps at SS with SLVT cells and two faster
  clock buffers; the parallel-prefix ranking of branch tracker-rank (runs/run8.rst) is not merged or routed.
- the pipeline model presents micro-cache hits only at a port that holds a turn without a reservation
  (doc/plan.rst, Protocol models). `pipeline-passes` now includes them and has ten minutes, since it took 300 s in
  the last `make model`.
- `signoff run --release` has not been run on the signed-off database.

## After 1.0

- Views read-back: an output without a net (the clock tree's `clkload` cells) counts as a driver without a load
  (runs/views_readback.rst).
- The swap and fix stages follow the ECO stage (flow/swap.tcl, flow/fix.tcl; runs/run9.rst). The final stage writes
  its database last, and a stage's target is removed before the stage runs, so a stage stopped part way is run again.
- run7 (route-stage branch moves, ECO without buffer removal) came out of its ECO stage at -183.17 ps of setup, with
  hold buffers on the allocation path (runs/run7.rst). main's route and ECO stages are release 1.0's again (55deb1c);
  flow/clock_branches.tcl stays in the repository outside the chain.
- Branch tracker-rank holds the tracker with a parallel-prefix ranking of free entries, proven equal to main's
  (runs/run8.rst). It is not merged.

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
passed; a clean clone of ddb038c took 1,252 s (13 passed) on six cores while two flow runs held the other nine, and
one of main at 0f1dc0a took 1,184 s (13 passed) on seven cores beside a global route, and one of e1c6735 took
1,391 s (13 passed) on four cores beside two sign-off runs and the fix stage, and one of 9052e41 took 1,070 s
(13 passed) on seven cores beside the route stage of a clean-checkout `make signoff`, and one of 11f7104
took 901 s (13 passed) on eleven cores beside that run's timing audit, and one of 6ace6c1 took 1,115 s (13
passed) on the whole machine. The critical path is
synthesis (303 to 347 s), floorplan, grid and scan (267 s), global placement (to 767 to 876 s from the start) and the
early sign-off run (148 to 218 s); the function step (580 s) and the scan flushes run beside it.

`make signoff` rebuilds everything from a clean checkout to GDS and the views, runs the sign-off command and the
project's own checks, and writes the time of each stage to build/signoff/times.txt. With `SIGNOFF_JOBS=8` it took
42,954 s (11.9 hours) in a clean clone, 9,978 s of it the sign-off command (runs/run9.rst, Sign-off from a clean
checkout). A stage whose inputs' content is unchanged is kept, so a stopped run goes on from the stage it was in.
Other targets: `make bench`, `make model`, `make place`, `make views`, `make views-readback`, `make handoff-record`,
`make pictures`, `make unit-picture`, `make function`.
