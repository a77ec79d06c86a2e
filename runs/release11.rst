Release 1.1: make signoff in a clean clone
==========================================

Release 1.1 is the signed-off layout of the clean-checkout run of 6ace6c1 (run9.rst, Sign-off from a clean
checkout) with the bench's two known faults fixed: one random stream for each stimulus process (design_review.rst,
row 35) and the armed parity error decided by the reference model (row 39). RTL, constraints and flow are those of
6ace6c1, so no flow stage has new inputs.

The run
-------

``make signoff SIGNOFF_JOBS=8`` ran in a clean clone of 20bd36b. Its build folder started as a copy of the build of
the clean-checkout run of 6ace6c1, which was still on this machine, so every flow stage was kept by the content
hashes of its inputs. The clone's build/signoff/times.txt:

.. code-block:: none

   == make signoff 2026-12-27T02:25:22Z 20bd36b
   synth 1 s pass
   floorplan 1 s pass
   pdn 2 s pass
   scan 1 s pass
   global-place 2 s pass
   place 3 s pass
   cts 3 s pass
   groute 3 s pass
   route 3 s pass
   eco 8 s pass
   swap 8 s pass
   fix 10 s pass
   final 12 s pass
   views 1276 s pass
   signoff-run 11016 s pass
   ir-setup-check 226 s pass
   scan-flush 189 s pass
   xcheck 4 s pass
   slvt-share 24 s pass
   check-floorplan 55 s pass
   check-final-memories 10 s pass
   views-readback 293 s pass

The make rule ended with ``signoff: 0 of 8 judgements failed``: the sign-off command and the project's seven own
checks passed. For the kept stages make ran only the hash stamps (``sha256sum`` of each input) and no tool, and the
databases' ``md5sum`` below was the same before and after the run. The whole rule took 13,150 s, 11,016 s of it the
sign-off command.

The views are made by date, not by hash (flow/views.mk), and the clone's checkout gave the constraints and scripts
new dates, so the views stage ran again from final.odb. It wrote every view byte for byte as before except the three
SPEF files, which differ only in their ``*DATE`` line.

A clean clone of 23077a3, built on another machine and not run here, was reported to repeat the recorded figures
from synthesis through detailed route: -89.20 ps of setup after the tree before repair and +4.33 ps after it, +0.08 ps of setup and +10.00 ps of hold
at global route after repair with 107,622 cells, and -85.41 ps of setup at SS, -14.80 ps of hold at FF and 0 router
violations after detailed route and extraction.

Databases and netlists
----------------------

``md5sum`` of what the run judged and handed off, for comparison with later runs:

.. code-block:: none

   ef0f2450ca8968171caf73c1594aba74  flow/1_synth.v
   7700473fab14e3790fd7d234fa09ebe6  flow/2_floorplan.odb
   776400ff9080492e4fad0b6a6d565ae9  flow/3_pdn.odb
   71d1b3f0d65d403cc8795638cfe28f82  flow/4_scan.odb
   022b8d6d2de28c9fb14f4531441ea8bf  flow/5_1_global_place.odb
   d534d09fb7eae01e4e2e1a4f636a2152  flow/5_place.odb
   d0342da7467067ea91a87b9c1967d7fb  flow/6_cts.odb
   e37856b86a555fb53c5161c7988f6c53  flow/7_groute.odb
   0bdec8f90636292ffa39611f221bc126  flow/8_route.odb
   33e1d8c3bd68d80be033bc2cb030633a  flow/9_eco.odb
   271f0ddd3b471da124f379e2a313fea5  flow/9_swap.odb
   27cc608e8586fc5ecd9b37c3b0a65ac8  flow/9_fix.odb
   d8e709a0c513164d966e87e4f7d0e473  flow/final.odb
   5eafc480023e46667d8c493d7117ae2f  flow/final.v
   7bcc7c5e099c483ba8bafd11678f541c  flow/final.def
   a646e83f4d5c7d938c2b286fc66dd2a4  flow/final.gds
   ff7b91e5079f160209db0988ec489591  flow/final.spef
   a646e83f4d5c7d938c2b286fc66dd2a4  views/pokhara_tlb.gds
   12600d30cf8303f00b4130cc72117793  views/pokhara_tlb.lef
   5eafc480023e46667d8c493d7117ae2f  views/pokhara_tlb.v
   cbdef172d2336f6c7af8c6f03163b03d  views/pokhara_tlb_FF.lib
   6dc404ff9e7c3be43c508cc11a489395  views/pokhara_tlb_FF.sdc
   dd3b63dcebc3648e644fc4cc4b80e0da  views/pokhara_tlb_FF.spef
   2f29e4d7fb512576cbfea71e83e873d4  views/pokhara_tlb_SS.lib
   0d58792c315e328253c5ea3caabf594b  views/pokhara_tlb_SS.sdc
   19f5885d5cf8800b1b2f4f6481d425a3  views/pokhara_tlb_SS.spef
   86423c2999c84d33c13721bd5284a42f  views/pokhara_tlb_TT.lib
   88078ef94f89b29f933df62fa14c7d9f  views/pokhara_tlb_TT.sdc
   04a2858bd28b880bfddcf3a6e483af8e  views/pokhara_tlb_TT.spef
   d785925356dffcfb632fb02596bc00cf  views/pokhara_tlb_physical.v

Sign-off
--------

The sign-off command (``signoff run signoff/pokhara_tlb.toml -j 8 --record``, within the make rule) ended after
11,016 s with **SIGNOFF PASS**: 28 groups passed, and frozen, antenna, rebuilt, levels, faults and record do not
apply. Its timing audit took about 50 minutes in the shift mode and then about 55 in the func mode, which came last.
It wrote runs/signoff.csv, which this release commits.

Every figure of the report equals that of the run of 6ace6c1 except those of the bench's workload, which the two
fixes change. The checks hold the same items, with these texts changed:

.. list-table::
   :header-rows: 1

   * - figure
     - 6ace6c1
     - release 1.1
   * - power at TT, ``+test=workload``
     - 70.67 mW
     - 70.43 mW
   * - static drop at TT, ``VDD``
     - 1.9154% (13.4 mV)
     - 1.914% (13.4 mV)
   * - static drop at TT, ``VSS``
     - 1.6416% (11.5 mV)
     - 1.641% (11.5 mV)
   * - workload run length
     - 28,530.6 ns
     - 30,440.6 ns
   * - shared lookups a cycle on random pages
     - 3.355
     - 3.244
   * - share of the runs under ``rst_n``
     - 0.00674 to 0.449%
     - 0.00662 to 0.449%

The worst drop lies at the same cells (``clkbuf_6_27__f_clk_regs`` on ``VDD``, ``wire33053`` on ``VSS``). Setup is
met by 3.4 ps at SS, 201.9 ps at TT and 266.6 ps at FF, hold by 13.0, 13.5 and 5.4 ps, and gate simulation passed 24
of 24, as before.

Release run
-----------

runs/signoff.csv from the run above was committed (34c269b, and 27ef4a2 added the CI record). In the same clone,
checked out at 27ef4a2, ``signoff run signoff/pokhara_tlb.toml -j 8 --release --out build/signoff/release`` then ran
on the same build, from 2026-12-27 06:41:34 to 09:50:59 UTC (about 11,370 s), and ended with **SIGNOFF PASS**: 29
groups passed, the record check among them (20 of 20 items against runs/signoff.csv), and frozen, antenna, rebuilt,
levels and faults do not apply. Its output is runs/release11_release.txt.

Every figure of its report (103) equals that of the ``make signoff`` run's report but the simulator's wall time
(28.9 s against 27.5 s). The 31 input files that the report hashes (the RTL, the bench, both modes' constraints,
design.json, 1_synth.v, final.odb and final.gds) are the same in both reports, and the ``md5sum`` of every database,
netlist and view listed above was the same after the run.

The tree that is tagged ``v1.1`` differs from 20bd36b and 27ef4a2 in no input of a flow stage or of the sign-off
run: ``git diff --stat 20bd36b v1.1`` lists the README, doc/design_review.rst, doc/integration.rst, runs/, the
Makefile's include of tb/trace.mk, tb/trace/ (the pin traces), scripts/probes/open_items.tcl, the hand-off record's
script and make rule, and tests/cases/regs_inject_taken_by_bank0_only.patch. The 31 hashes of the release run's report
were compared with the files of the tagged tree and are equal.

Views and read-back
-------------------

The views are those that the ``make signoff`` run built from final.odb (build/views), and its ``views-readback`` step
read them back. Lines from build/views/readback/record.txt of that run:

.. code-block:: none

   LEF: 2113 signal pins, 262224 x 188460 dbu, 0 of 2113 ports missing
   Liberty SS: 0 of 2113 ports missing
   Liberty TT: 0 of 2113 ports missing
   Liberty FF: 0 of 2113 ports missing
   linked block: 0 of 2113 ports missing
   views-readback abstract: PASS
   physical netlist: 108083 cells with a function, 6757 taps, 584850 fill; pokhara_tlb.v has 108083 cells
   views-readback netlist: PASS
   views-readback gds: PASS
   SPEF SS: 108707 nets, 2033 drivers unannotated (2033 without a load, 1579 of them outputs without a net), 0 partially
   views-readback SS: PASS
   SPEF TT: 108707 nets, 2033 drivers unannotated (2033 without a load, 1579 of them outputs without a net), 0 partially
   views-readback TT: PASS
   SPEF FF: 108707 nets, 2033 drivers unannotated (2033 without a load, 1579 of them outputs without a net), 0 partially
   views-readback FF: PASS

The read-back's slack lines come from the views' own SDC (constraints/views.sdc, no driving cell), so they are not
sign-off figures.

Hand-off record
---------------

``make handoff-record HANDOFF_RUN=release`` in the clone, at ab56302, wrote runs/handoff.rst from this build: both
netlists instantiate no withdrawn macro (8 fakeram_256x128 each), and the release run's own ``+test=latency`` run
measured 3 cycles for a micro-cache hit and 7 for a shared-cache hit.
