Tracker: group copies of the miss page
======================================

The tracker registers the four lanes' misses at the end of P6 and compares each miss page with all 16 entries in
P7. In release 1.1 one register per lane (``miss_q_vpn``, ``miss_q_asid``) fed every entry's compare and every
entry's allocation multiplexer. The probe of the release database (runs/release11_open_items.txt, section 2) found
that the 128 page registers drive 2,148 comparator inputs through up to ten repeaters, because the 16 entries are
spread out. The worst setup path through a compare has seven repeaters and spends 270.6 ps of the
1.25 ns period between the register and the first comparator input:

.. code-block:: none

   launch registers u_tracker/miss_q_vpn: 128, comparator inputs: 2148
   comparator inputs by repeaters ahead of them: 0: 13, 1: 161, 2: 378, 3: 544, 4: 505, 5: 324, 6: 124, 7: 65, 8: 20, 9: 12, 10: 2
   worst path through a comparator input: slack 3.36 ps, from u_tracker/miss_q_vpn[3][12]$_DFFE_PP_ to u_tracker/gen_entry[15].vpn_q[22]$_DFFE_PP_
   delay from QN to the comparator input 270.61 ps: buffer and inverter cells 229.69 ps, wires 40.91 ps

run8 had already shown that the faster free-entry ranking alone gains nothing measurable, since the page bit's
fan-out and the clock skew between the miss registers and the entry gates then dominate the worst paths. This
change is made after RTL freeze for the fan-out. The skew is not addressed by it.

Change
------

The branch carries two changes of ``rtl/tlb_tracker.sv``:

- The free-entry ranking of run8 (a four-level parallel prefix of saturating counts) with its checks, taken over
  unchanged from the files of the former branch tracker-rank. Main's tracker equals that branch's base, so the
  branch's file was taken as it stands.
- Four copies of the miss page, one for each group of four consecutive entries. Each group's page compares and
  allocation multiplexers read only their own copy, so that each page bit has eight loads inside one group instead
  of 32 across the tracker. Four groups were chosen because eight would add 640 more flops to save four loads a bit.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - loaded
     - read by
   * - ``miss_page_group[g].vpn_q`` (g = 0 to 3)
     - 4 x 32
     - lane k from ``miss_vpn`` when ``miss_valid[k]``, no reset
     - ``lane_match`` and ``alloc_vpn`` of entries 4g to 4g+3
   * - ``miss_page_group[g].asid_q``
     - 4 x 8
     - lane k from ``miss_asid`` when ``miss_valid[k]``, no reset
     - ``lane_match`` and ``alloc_asid`` of entries 4g to 4g+3

The copies are loaded exactly like the released register. The released register itself is removed, and group 0's
copy stands in its place. Once each group's allocation reads its own copy, nothing else read the register. The
address-space ID has the same fan-out as the page and is copied with it.

Yosys merges registers with equal inputs (opt_merge), unless the cell carries a keep attribute. Keep on a variable
reaches only its wire, and an unpacked array becomes a memory whose mapped flops lose every attribute. The copies
are therefore packed arrays written by an always_ff block with ``(* keep *)``, which yosys-slang passes to the flop
cells. The keep on the declarations makes the copies' names win over the module-level alias in the netlist.
flow/config.mk is unchanged.

Synthesis
---------

``make synth NUM_CORES=2`` (ORFS synthesis, SYNTH_HIERARCHICAL=1, slang frontend) took 278 s. The same target on
the ranking commit alone (43c306c, with ``FLOW_BUILD=build/flow_rank``) separates the two changes. Counted in each
1_synth.v, against the release 1.1 build's:

.. list-table::
   :header-rows: 1

   * - netlist
     - release 1.1
     - ranking (43c306c)
     - ranking and copies
   * - flops named ``miss_page_group[g].vpn_q`` / ``asid_q``, each of the four groups
     - -
     - -
     - 128 / 32
   * - flops named ``miss_q_vpn`` / ``miss_q_asid``
     - 128 / 32
     - 128 / 32
     - 0
   * - flops in u_tracker
     - 1,324
     - 1,324
     - 1,804
   * - standard cells in u_tracker
     - 15,332
     - 15,927
     - 17,027
   * - standard cells in the block
     - 91,221
     - 91,807
     - 92,909

The copies cost 480 flops and 1,100 cells in all. A copy flop is named like
``u_tracker/miss_page_group[2].vpn_q[37]$_DFFE_PP_``, where bit 32k+n is lane k's page bit n.

Equivalence
-----------

``make tracker-equiv`` proves the tracker equal to that of commit 6d91510 (release 1.1, whose tracker is that of
475a91f). equiv_make matches registers, named signals and outputs by name. The reference's page register also gets
each copy's name, so each of the 640 copy bits is paired with the released register bit it copies. Before the proof
the script checks that all eight copy wires are paired and that no logic reads a copy except through its $equiv
cell. Every point is proven by equiv_simple on short cones, in which a node that both sides share is left free, so
a point proven there also holds on the full cones. The script runs ``opt -fast`` after reading. Without it,
equiv_simple gave no answer for more than 17 minutes on one page compare (full cones) and on the first merge flag
(short cones). equiv_struct is no longer run, since after opt it merges equal registers and drops their $equiv
cells.

equiv_simple steps each register from its D input and takes no account of its clock. A copy of group 2 clocked by
entry 8's gated clock, and one of group 1 loaded on the falling edge, were both proven 3,921 of 3,921 by the script
of 6fb8ccd. The script therefore checks the page registers before the proof. Every cell that drives a copy in the
design, or the miss page register in the reference, must be a plain flop ($dff) on the rising edge of the ``clk``
port, and neither the register nor any alias of it may carry an initial value. Aliases are followed, so a copy
written through another name is checked too. dffunmap first folds each enable and synchronous reset into the D
input, where the proof covers it, so an asynchronous reset or load is what remains to fail the check. Both sides
must pass, so a copy and the register it is paired with share clock, edge, enable and reset behaviour.

.. list-table::
   :header-rows: 1

   * - target
     - $equiv cells
     - proven
     - unproven
     - run time
   * - ``tracker-equiv``
     - 3,921 (640 copies)
     - 3,921
     - 0
     - 48 s
   * - ``tracker-equiv-fails``, tracker_rank_swapped.patch
     - 3,921
     - 3,868
     - 53 (``free_entry``, ``alloc_lane``)
     - 47 s
   * - ``tracker-equiv-fails-copy``, tracker_copy_wrong_lane.patch
     - 3,921
     - 3,793
     - 128 (``miss_page_group[2].vpn_q``)
     - 57 s
   * - ``tracker-equiv-fails-enable``, tracker_copy_wrong_enable.patch
     - 3,921
     - 3,761
     - 160 (``miss_page_group[3].vpn_q``, ``asid_q``)
     - 57 s

In tracker_copy_wrong_lane.patch the copy of entries 8 to 11 takes each lane's page from its neighbour, and in
tracker_copy_wrong_enable.patch the copy of entries 12 to 15 loads each lane on its neighbour's miss. These failing
targets require an unproven point and the patched copy among the unproven signals. The times are those of the
runs with the page register check, made on CPUs shared with a bench compile. The ranking commit alone proved
3,441 of 3,441 points with the branch's original script.

The page register check is seen to fail on four more patches. Each target requires the check to stop with the
named problem and the patched copy among the wires it lists. Each stops within 3 s, before the proof.

.. list-table::
   :header-rows: 1

   * - target, patch
     - change
     - the check stops with
   * - ``tracker-equiv-fails-clock``, tracker_copy_gated_clock.patch
     - group 2's copy clocked by ``entry_clk[8]``
     - not clocked by clk: ``miss_page_group[2].asid_q``, ``miss_page_group[2].vpn_q``
   * - ``tracker-equiv-fails-edge``, tracker_copy_falling_edge.patch
     - group 1's copy on ``negedge clk``
     - not on the rising edge: ``miss_page_group[1].asid_q``, ``miss_page_group[1].vpn_q``
   * - ``tracker-equiv-fails-reset``, tracker_copy_async_reset.patch
     - every copy reset asynchronously
     - not a plain flop: all eight copy wires
   * - ``tracker-equiv-fails-init``, tracker_copy_initial_value.patch
     - every address-space ID copy initialized to zero
     - with an initial value: the four ``asid_q`` wires

Depth
-----

``make tracker-depth`` (the flow's generic mapping without ABC, longest path in cells between registers):

.. list-table::
   :header-rows: 1

   * - cone
     - 6d91510
     - this branch
   * - whole tracker
     - 73
     - 34
   * - free-entry ranking
     - -
     - 13
   * - allocation
     - 66
     - 25
   * - claim into the allocation
     - 11
     - 9

The ranking cone selects ``free_pick``, which 6d91510 does not have. The copies leave the depth unchanged.

Testbench
---------

The tracker asserts that a lane's copies agree whenever they can be read. Assertion ``copy_equal`` in
``copy_check[g].lane[k]`` (g = 1 to 3, k = 0 to 3) requires group g's copy of lane k, page and address-space ID, to
equal group 0's in every cycle in which ``miss_q_valid[k]`` is set. Like the tracker's other assertions it is
disabled under reset, runs in every bench run, and is left out of synthesis and of the proof by
``--ignore-assertions``. It covers the argument that an unreset copy is read only after a load, which the proof
assumes. A copy that loads on every cycle, without its enable, still passes it, because such a copy holds the
right page in each cycle that reads it. The proof finds that case.

``make bench`` with the assertion (tb/ unchanged, a fresh build of 1,822 s on two shared CPUs) passed all twelve
runs in 34 s. Each log holds BENCH PASS, with no BENCH FAIL, assertion or error. The figures equal those of release
1.1's sign-off bench: micro hit 3 cycles, shared hit 7 cycles, 8.000 micro and 4.000 shared lookups a cycle, 3.244
on random pages.

``make tracker-assert-fails`` builds the bench with its own compile command on a copy of the RTL to which
tracker_copy_wrong_enable.patch is applied, and makes one ``+test=latency`` run. The run must fail on
``copy_check[3]``, and it did:

.. code-block:: none

   [662000] %Error: tlb_tracker.sv:690: Assertion failed in pokhara_tlb_tb.dut.u_tracker.copy_check[3].lane[0].copy_equal: 'assert' failed.

The run stopped 662 ns after its start. The target took 1,826 s, nearly all of it the bench build.

Mutants
-------

``signoff run signoff/pokhara_tlb.toml --only lock,design,bench,coverage,mutants -j 2 --out
build/signoff/function`` (the command of ``make function``) passed every check it ran: bench 12 of 12 runs,
coverage 874 of 874 lines and 315 of 316 branches, mutants 30 of 30 caught over all modules and 18 of 20 in control
logic, each with one more proved equivalent (1,384 s for the mutants on two threads). Release 1.1's full sign-off
run gave the same counts (859 lines there).

The draw placed 14 mutants in the tracker, against 17 in release 1.1, since the draw follows each expression's text
and the changed lines drew anew. One of them reads a copy (``alloc_lane[63]`` stuck at 1 in the allocation of
``group_vpn``, caught by ``+test=workload``). No mutant fell on a copy register itself. The one tracker survivor is
the one of release 1.1 (there number 103 at line 577):

.. code-block:: none

   102,control,survived,,"rtl/tlb_tracker.sv:626: gen_port[0].u_port.u_micro_cache.reset stuck at 1 in
   'reset | (state_free[i] & (|miss_q_valid))', in the logic of u_tracker.entry_enable"

It holds every entry's clock gate open, which changes no output, but its proof (ABC's pdr under the command's
28 s CPU limit, mutants/proofs/spread102.log) gave no answer.
No mutant newly survives in the changed tracker. The other survivor (``tlb_port.sv:240``) is also release 1.1's.

Not checked
-----------

No placement or routing of this change was run, so the gain at the compare is not measured. The probe
scripts/probes/open_items.tcl looks for ``u_tracker/miss_q_vpn`` and finds no launch registers in a netlist of this
change. The copies and the ranking add 1,688 cells after synthesis. Release 1.1's sign-off size check counted
82,587 cells without buffers and ties against a limit of 141,000, so this is far from the limit, but the density of
the north band after placement was not checked. The equivalence is proven on the RTL only. The netlist would be
covered by the sign-off equivalence check of a full run, which was not made.

The proof steps from matched registers, so it assumes that the released register and its copies start equal. None
of them is reset, as in release 1.1. A copy is read only where ``miss_q_valid[k]`` qualifies it, and that flag is
reset and implies a load in the cycle before. The assertion ``copy_equal`` checks this in the RTL bench runs only.
The gate simulations from random starts, which would show it on the netlists, belong to the full sign-off run and
were not made.

The page register check compares only the page registers. Every other register is paired with the reference's by
name, and its clock and edge are not compared. The branch's only new or changed clocked process is that of the
copies (its diff against 6d91510), but a later change of another register's clock would not be seen. A copy of
group 1 with a synchronous reset, tried once outside the targets, left 160 points unproven, which shows the folded
reset covered by the proof. No target keeps that case.

The bench from a random start is not clean, on assertions that release 1.1 already had. ``+test=resets`` with
``+verilator+rand+reset+2`` passed with seed 7 (the seed of the trace runs) and 3, and stopped at the first edge
with seeds 1, 2, 4 and 5, on ``one_fill``, ``turn_port_not_recorded`` and ``filling_has_response``. Those
assertions are disabled under reset only, and the synchronized reset is not yet asserted at that edge. The bank's
assertions wait for a first reset, and the tracker's do not. ``copy_equal`` is guarded the same way as the tracker's
others, so it can fire there too. Whether iverilog evaluates the assertion in ``make xcheck`` (which passed) was not
checked.
