Design review
=============

The plan was reviewed before design work, against the block implementation specification, in independent passes
that saw only the requirements and the plan. Each pass worked concrete cases through the plan and reported only faults
that it could show. Thirteen faults were found. Every fix is in the plan and the Interface document as they now stand,
and each finding is covered by the test or run named beside it. The project's own work added the rows after them, and
a second reading of the plan gave the five cases of the last section.


Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A lookup of page C registers hit vector {2} at the same edge at which an install writes page A into victim
       entry 2. P2 then returns A's page number for C.
     - high
     - A register of the entries written at each edge travels beside the hit vector, and a hit on a written entry
       counts as a miss.
     - Bench case on every port with an install and a P1 hit on the victim in one cycle. Assertion that the P2 entry
       matches the request's page and ID.
   * - 2
     - A miss reads the set before a fill is written and reaches the tracker while the entry is still held. It merges,
       waits for a broadcast that has already gone, and hangs or takes the next page's number when the entry is reused.
     - high
     - An entry takes no merges from the cycle its walk response is accepted, and a matching miss is retried. The entry
       is kept until the bank write plus the read-to-tracker depth. Notices and broadcasts travel pipelines of equal
       depth.
     - Bench sweep of a second port's lookup from 4 cycles before to 6 cycles after the walk response, with a time-out
       on every slot. Pipeline model case of a response in the same and the next three cycles as a merge.
   * - 3
     - Two fills at a bank delay miss X by four cycles, so the same port's later miss Y in another bank returns first,
       or both results reach the port in one cycle and one is lost.
     - high
     - Fill and sweep priority is applied at the crossbar, announced a cycle ahead, so every granted lookup takes
       exactly P3 to P6. Every message carries its port and slot.
     - Bench case of back-to-back walk responses to one bank while a port alternates misses between two banks.
       Assertion of at most one bank result a port a cycle.
   * - 4
     - With ``eng_rsp_ready`` registered at the pin a response moves only every other cycle, and with eight slots the
       nine-cycle slot life of a shared hit keeps a port below one lookup a cycle.
     - high
     - The ready inputs of the three output channels drive their output registers' load enable directly. Ports have
       ten slots.
     - Workload run with every port sending every cycle, and a run that toggles ``eng_rsp_ready`` and checks that no
       response is dropped or repeated.
   * - 5
     - Back-to-back misses to one new page install it several times in a micro-cache and evict the other pages. Two
       sub-pages of one 2 MB page leave two 2 MB entries.
     - medium
     - An install compares page (with the 2 MB mask) and ID with the valid entries and overwrites a match.
     - Assertion that no two valid entries of a micro-cache cover one page. Directed stream of one new page, then hits
       on the other entries.
   * - 6
     - A walk for 4 KB page 0x401 is in flight when the 2 MB page at 0x400000 is invalidated by address 0x400000. The
       4 KB compare does not match, and the old 2 MB translation is installed after completion.
     - high
     - An address invalidation matches tracker entries on VA[43:21] and ID.
     - Bench case with a 2 MB mapping, a walk in flight for sub-page 1, an invalidation of sub-page 0 and a remap, then
       lookups of both sub-pages on every port. Message model with both page sizes.
   * - 7
     - ``rst_n`` clears the ``clk`` side of the register handshake during a read after the ``reg_clk`` side has seen
       the acknowledge. The request is served twice, and every later read returns the previous request's data.
     - high
     - The ``clk`` side of the handshake and the control registers are reset by ``reg_rst_n`` synchronized to ``clk``.
       An acknowledge that is high stays high until its request falls.
     - ``rst_n`` alone in each ``clk`` cycle of a register read and of a write, then reads of three registers with
       distinct values, checking each answer and one acknowledge a request.
   * - 8
     - A walk response held at the pin through a fabric reset is taken by a reallocated tracker entry and installed for
       the wrong page. The reset also clears the cluster number, which the host has no reason to rewrite.
     - high
     - Walk IDs carry a reset epoch bit that toggles at each fabric reset. A response that matches no outstanding walk
       is dropped and counted. The cluster number is reset only by ``reg_rst_n``. ``rst_n`` abandons lookups and an
       invalidation in flight, and is not asserted again before the walker has answered the previous epoch's walks.
     - Walker model with 400-cycle out-of-order latency, ``rst_n`` pulsed alone with walks outstanding, then traffic
       reusing all 16 entries, scoring every page number and the cluster field of ``walk_req_id``.
   * - 9
     - With the bus stages behind clock gates, about 1,150 of the roughly 1,900 port registers sit 75 to 140 ps later in
       the tree than the engine and walker registers, and the mean lands between them, outside 30 ps.
     - high
     - No register on a port path is gated. The bus stages are clocked every cycle and qualified by their valid. The
       port registers' target is 30 ps of the mean.
     - ``signoff run --only timing`` (clocks, port skew at SS and FF), and a report after clock tree synthesis of
       latency by port-register group.
   * - 10
     - About 14,000 registers at 0.3645 um2 leave 0.071 um2 for each other cell, less than a NAND2x1. The cell area is
       15 to 20% low, the south band starts at 53 to 62% and passes 70% after repair.
     - medium
     - Area is derived from the register count (about 9,000 um2). The macro row moves north (south band 0 to 64 um). No
       band starts above 60%.
     - Synthesis area by module against the band budgets, and the floorplan check reporting density by band after
       global placement.
   * - 11
     - With ``scan_en`` held at 1, OpenSTA passes no edge through the clock gates, so the 9,104 registers behind them
       and the scan-enable tree go untimed in shift. Their shift hold is never repaired or checked.
     - medium
     - The flow repairs with one constraint file in which ``scan_en`` is free and ``test_mode`` is held at 0, with the
       shift mode's 40% input delay on both. The sign-off func mode holds both at 0. The shift mode holds
       ``test_mode`` at 1 and leaves ``scan_en`` free, so it times the gated registers and the scan-enable tree into
       every scan flop and clock gate. Chains are stitched in gate-group order.
     - ``scripts/probes/shift_timing.tcl`` on a placed database (runs/shift_probe.rst): with ``scan_en`` held, 144 of
       the 18,208 D and SI pins of the gated scan flops have a setup check and none a hold check; with it free, all
       have both, and paths from ``scan_en`` are timed. The sign-off run of release 1.1.1 times the shift mode at SS
       and FF.
   * - 12
     - Random pages cannot show four shared lookups a cycle. A miss that loses arbitration holds the port's later
       misses, which gives about 3.4 a cycle.
     - medium
     - The peak is measured with all shared hits, no fills, and each pair of ports on its own bank. A random-page figure
       is reported beside it.
     - Workload run printing ``FIGURE shared_lookups_per_cycle`` for the stated pattern, and the random-page figure.
   * - 13
     - Sixteen balanced chains are impossible when chain 15 is reserved for the roughly 80 ``reg_clk`` registers.
     - medium
     - Chains 0 to 14 are balanced within one flop, and chain 15 holds the ``reg_clk`` registers.
     - The floorplan and scan target check, and the scan shift simulation through every chain.


Findings in the project's own work
----------------------------------

These were found while the micro-architecture and the Interface document were written. The protocol models will add to
this table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 14
     - The macro receives ``ce_in`` only in cycles it is read or written, and its model drives X on ``rd_out`` in every
       other cycle. Logic that samples ``rd_out`` later than the cycle after the read takes X into a compare or a fill
       word.
     - medium
     - Read data is used only in the cycle after a read (P5 for a lookup, the way-choice cycle for a fill or an
       invalidation sweep).
     - Four-state simulation after reset with no unknown control output, and the bench's lookups scored against the
       reference model.
   * - 15
     - A walk response is checked against the current cluster number. A ``CLUSTER`` write or a ``reg_rst_n`` alone
       while walks are outstanding changes it, every outstanding response is dropped, and the lookups waiting on them
       hang until ``rst_n``.
     - high
     - Each tracker entry keeps the ID it sent, and a response is checked against that ID.
     - ``reg_rst_n`` alone in mid-traffic with ``CLUSTER`` non-zero and walks outstanding, and a ``CLUSTER`` write in
       mid-traffic, with a time-out on every lookup.
   * - 16
     - ``reg_rst_n`` alone clears the walk epoch. Shortly after an ``rst_n`` that set the epoch to 1, it sets it back to
       0, the value of the abandoned walks, and a late response of one of them is taken by a reallocated entry.
     - high
     - The epoch is cleared only when both resets are in effect together. ``reg_rst_n`` alone leaves it, and ``rst_n``
       toggles it.
     - ``rst_n`` with walks outstanding, then ``reg_rst_n`` alone, then traffic reusing all entries while the walker
       returns the old walks, scoring every page number.
   * - 17
     - ``reg_rst_n`` held for three ``reg_clk`` periods can release the ``clk`` side of the register handshake while
       the request synchronizer still shows a request from before the reset, which is then performed a second time with
       stale address and data.
     - medium
     - The minimum length of ``reg_rst_n`` is four ``reg_clk`` periods (derived in the Interface document, section
       Resets).
     - ``reg_rst_n`` at its minimum length in each ``clk`` cycle of a register access, then reads of three registers
       with distinct values.
   * - 18
     - A shared-hit install and a walk-response install reach one micro-cache in the same cycle, and the install port
       can take only one.
     - low
     - The walk-response install is made and the shared-hit install is dropped. The page is installed again by its next
       shared hit.
     - Bench case of a shared hit on one port in the cycle of a broadcast to the same port, checking the results and
       the next lookup of both pages.
   * - 19
     - The tracker's assertion that the walk-response pipeline is empty when a response is taken also included the
       broadcast register. Responses are taken three cycles apart, so the previous broadcast is still registered at
       that edge, and the assertion stopped every run with overlapping walks although nothing wrong reached the pins.
     - low
     - The assertion checks only the two stages that a new response enters. The broadcast and fill of the new response
       leave two cycles after the previous one.
     - Every bench run with overlapping walk responses (``+test=workload``, ``+test=walks``, ``+test=stress``).
   * - 20
     - The bank's assertion that the macros have one use a cycle fires from a random initial state before the
       synchronized reset has acted, because its disable condition is itself unknown then.
     - low
     - The bank's assertions are disabled until a first reset has been seen, by a flag that is not synthesized.
     - Bench runs from a random initial state with the design's assertions enabled (not part of the sign-off runs).
   * - 21
     - The interface does not state when the shared-cache and micro-cache victim pointers advance, so the bench can
       check only that evictions replace distinct ways and entries. One mutant of the bank's victim choice survives.
     - low
     - The Interface document now states each pointer's reset value and the installs and fills that advance it.
     - The bench keeps its own record of every bank's and micro-cache's contents and victim pointer, and checks each
       eviction against it in every run (``+test=latency`` sets ways, ``+test=micro`` cycles victims).
   * - 22
     - A mutant that holds at 0 the term for a merge notice and the broadcast of its entry in one cycle
       (``tlb_port.sv``, the broadcast write of a waiting slot) survives every bench run.
     - low
     - None in the design, because the term is never true and the mutant is equivalent. The ports receive the
       tracker's notice and broadcast registers through the response crossbar, which has no register, so a notice
       and a broadcast seen in one cycle were set at one tracker edge. A broadcast of entry *e* is set from a response
       accepted in the cycle before that edge, and *e* is in FILLING in that cycle (assertion
       ``filling_has_response``). The notice set at the same edge comes from the compare of that cycle. Without a
       retry it names either the one busy entry of its page in PENDING or WALKING (assertion
       ``one_entry_per_page``) or the free entry that the miss takes, and never *e*. The term reads only the
       tracker's outputs and the slot number, and a port receives at most one notice a cycle, so no stimulus at the
       pins makes it true. The latest merge, taken in the cycle in which its response is checked, is noticed one
       cycle before the broadcast.
     - ``no_notice_with_broadcast`` in the tracker checks the same condition in every bench run, and
       ``test_merge_every_port`` merges on every port from 12 cycles before a response to 2 after. The mutant
       cannot be caught at the pins. Mutants: 30 of 30 overall and 18 of 20 in control logic are caught, and the
       two survivors are this one and the one of row 29.
   * - 23
     - The bench's wait bound for a saturated tracker (192 walk completions) rests on its own reckoning, not on the
       bound of the Interface document, which counts turns and retry round trips.
     - low
     - The bench takes its bounds from the Interface document.
     - ``test_tracker_progress`` takes its bounds from the Interface document (Walks), in walk completions. The
       oldest lookup of a port must take an entry or merge within 80 turns and ten round trips of becoming the
       oldest, and any lookup within 152 turns and 19 round trips of its accept edge. The walker answers 48 cycles
       apart, so a turn spans at most two completions and a round trip one, and the walk itself adds 17. The bounds
       are 187 and 340. On commit 27ab01e the worst waits are 75 and 109 (``+test=directed``). Seen to fail on
       ``tracker_turn_pointer_stuck.patch``, where port 5 waits 188 completions as the oldest.
   * - 29
     - A mutant that holds the reset term of one tracker entry's clock-gate enable at 1 (``tlb_tracker.sv``,
       ``entry_enable``) keeps that entry's gate open in every cycle and survives every bench run.
     - low
     - None in the design, because the mutant changes only the clock activity of one entry. The tracker entry
       registers keep their own value unless a term of the enable is true. The state, the replay flag and the hold
       count change only on an allocation, a walk sent, an accepted response or a replay mark, or in FILLING and
       HOLD. Page, ID and cluster load only on an allocation or a walk sent. Each of these opens the gate, and an
       allocation needs a miss in the lanes, which opens the gate of every free entry. After reset an entry holds
       only the five states of the plan, so an open gate loads the values that a closed one keeps. The micro-cache
       entries and the queue slots differ, because some of their registers load their inputs at every gated edge,
       so an extra opening there changes what a lookup returns.
     - None. The bench sees the block only at its pins, where the mutant changes nothing. Mutants as in row 22.


Second reading of the plan
--------------------------

A second reading of the plan and the requirements, in which nothing was run, gave five cases. Each now has a directed
test in ``+test=directed``, and the test was seen to fail on a patch of the design or the bench in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 24
     - A micro-cache holds 4 KB pages A and B of one 2 MB region. A lookup of page C of the region misses, and its
       walk returns a 2 MB leaf. If the install overwrote only one of the two matching entries, a lookup of B would
       hit twice and return the OR of two page numbers.
     - high
     - None needed. The install writes one matching entry and clears every other match at the same edge, and the
       cleared entries count as written for the P2 check. The bench's reference model had retired only the first 4 KB
       page of a promoted region, and now retires all of them.
     - ``test_micro_promotion``: ten rounds on all eight ports with page numbers chosen so that an OR fails the model,
       then the region and ``MICRO_ENTRIES - 1`` other pages all hitting in the micro-cache. Seen to fail on
       ``micro_promotion_keeps_small.patch``.
   * - 25
     - After a joint reset the epoch is 0 again, so a late response to a walk sent before the reset carries the
       current cluster, epoch and an entry number that a new walk may be using, and is taken for another page.
     - high
     - None needed in the design. The Interface document (Resets) requires the walker to be reset with the joint reset
       and to answer no walk sent before it. The bench's walker model obeys, and a protocol checker on the walk pins
       fails any answer to a walk sent before the last joint reset.
     - ``test_joint_reset_walks``: three joint resets with 16 walks held, then ``rst_n`` alone with 16 late responses,
       all dropped and counted. The checker was seen to fail on ``bench_walker_keeps_walks.patch``, and the epoch check
       on ``tracker_ignores_epoch.patch``.
   * - 26
     - ``reg_rst_n`` alone clears ``CLUSTER`` while lookups are in flight. Misses still queued in the ports then send
       walks as cluster 0, whose responses another cluster 0 can take.
     - high
     - Walk IDs take the cluster from a working copy in the ``clk`` domain that loads ``CLUSTER`` only at an edge at
       which no port holds a lookup and no tracker entry is busy, and that a joint reset clears. Outstanding walks keep
       the ID they were sent with, as before. After a register-port reset alone the host writes ``CLUSTER`` again
       before the block next goes idle.
     - ``test_register_reset_cluster``: cluster 3, 80 cold misses, ``reg_rst_n`` alone at a random point; every lookup
       completes and all 80 walks carry cluster 3, the first walk after idle carries 0, and 3 again after the write.
       Seen to fail on ``walk_cluster_from_register.patch``.
   * - 27
     - A reset synchronizer whose output falls asynchronously drives the synchronous reset logic, so flops that
       survive the reset could see the reset start at different edges, and output valids could change between edges.
     - medium
     - None needed. Both resets are synchronized at assertion and release by plain two-flop synchronizers in each
       domain (the test bypass acts only with ``test_mode`` high), and the minimum lengths in the Interface document
       include that delay.
     - ``test_reset_synchronizers``: pins that change between edges, with outputs held through two edges and withdrawn
       together at the third or fourth, and ready rising 258 to 262 edges after release. Seen to fail on
       ``reset_without_synchronizer.patch``.
   * - 28
     - With all 16 tracker entries busy, a port's oldest refused miss reaches the tracker every retry round trip, and
       other ports' misses take each freed entry first, for as long as they stream. The port's in-order responses then
       stop.
     - high
     - The ports take turns for entries, and the first refused miss of the port whose turn it is reserves the next
       free entry (Interface, Walks, with the bound that follows). The pipeline model checks the rule and fails without
       it.
     - ``test_tracker_progress``: a slow walker keeps the tracker full while six ports stream cold pages, and every
       lookup must be answered within the bounds of row 23. Seen to fail on ``tracker_turn_pointer_stuck.patch``.
       With the current tracker, ``tracker_without_reservation.patch`` stops the run earlier at its assertion
       ``one_alloc_under_reservation``. ``test_turn_on_hits`` builds the turn of a port whose only refused miss has
       merged into another port's walk and which then streams hits without going idle, while port 0 is refused
       against six ports on bank 0. With shared-cache hits it passes on commit 27ab01e, where a bank hit of the
       turn's port ends the turn, and fails on ``tracker_turn_ignores_hits.patch`` (port 0 waits 188 completions
       as the oldest, bound 187). With micro-cache hits it failed on 27ab01e in the same way, because those hits
       never reach the tracker and the turn ran on until the port went idle (row 31). Both pass on the current
       tracker, with worst waits of 83 and 108 completions. Since the record is now cleared on the merge, this test
       no longer reaches a turn that only a bank hit can end, and ``tracker_turn_ignores_hits.patch`` passes it
       (row 30).


Reading of the tracker changes for closure
------------------------------------------

The tracker's allocation path was shortened, and the turn rules were completed, after the run records showed a
1,181 ps allocation path at the slow corner. The changes were read against the plan and the Interface document, case
by case, by someone who did not write them, and the pipeline model was extended.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 30
     - With all 16 tracker entries busy, port 1's miss of page 3 is refused and the turn goes to port 1. Port 0's miss
       of page 3 takes a freed entry first, port 1's retry finds it filling and is tried again, and then hits once the
       page is written. Port 1 holds no refused lookup, goes on hitting and is never idle, and a turn ended only on an
       allocation, a merge or an idle port, so no reservation is made and the other ports' refused misses wait without
       bound.
     - high
     - Before its reservation is made, a turn also ends when a lookup of its port hits in a bank. The registered bank
       hit and its port enter the tracker beside the miss register. A port has at most one bank result a cycle, so a
       hit and a miss of the turn's port never meet (assertion ``one_turn_result``).
     - Pipeline model: a turn without a reservation must end or reserve at the first bank result of its port once
       that port holds no refused lookup. ``make -C model faults`` catches ``hit-turn`` (``HIT_ENDS_TURN`` false)
       after 31 cycles, and ``make model`` passes. ``test_turn_on_bank_hit`` in ``+test=directed`` builds the case
       from a fabric reset. With 16 held walks and no port recorded, port 3's miss of page X is refused and port 3
       takes the turn. Port 1's miss of X, accepted a cycle later, takes the entry of a held walk answered in
       between, and its walk is answered at once. Port 3's retried miss finds that entry filling and then hits in
       bank 1, while port 3 streams micro-cache hits and is never idle. The answer of the held walk is swept until
       the pins show one walk for X, in the freed entry, and port 3 answered after port 1, which rules out a merge
       and a walk of port 3's own. Port 0 on bank 3 then streams against six ports on bank 0, as in
       ``test_turn_on_hits``. On the tracker of commit dccba17 the case is built with the held walk due 5 cycles
       after port 3's accept edge, and port 0 waits at most 76 completions as the oldest (bound 187) and 111 from
       the accept edge (bound 340). The test fails on ``tracker_turn_ignores_hits.patch`` (port 0 waits 188
       completions as the oldest, bound 187), and its check of the case fails when the sweep stops before it is
       built.
   * - 31
     - A port's record outlives its refused lookup. Port 3 is refused and recorded, then its miss merges into another
       port's walk, which completes it. The turn later goes to port 3, which streams lookups that hit in its
       micro-cache, so nothing reaches the tracker and the port is never idle. The turn runs on without a reservation
       while the other ports are refused.
     - high
     - A port's record is cleared when one of its lookups takes an entry, merges or hits in a bank, and set again by
       its next refusal. A port that made such progress in the cycle of its pick gives the turn up in the turn's first
       cycle (Interface, Walks).
     - ``test_turn_on_hits`` with micro-cache hits in ``+test=directed``: port 0 waits 83 completions as the oldest
       (bound 187). It failed on commit cf180f6 and fails on ``tracker_record_outlives_progress.patch`` (port 0 waits
       188 completions, bound 187). The pipeline model reaches the case with a merge in the cycle of the pick and
       micro-cache hits, and catches it as ``stale-record`` (``PROGRESS_CLEARS_RECORD`` false).
   * - 32
     - The allocation cycle held the 40-bit compare of each lane's miss against all 16 entries, the no-match tree, the
       free-entry choice and the data multiplexers into the new entry's page registers: 1,181 ps of logic at the slow
       corner in run4.
     - medium
     - Tried and withdrawn: the compare ran a cycle ahead, on the page that each lane's miss register holds next, and
       was registered. An entry allocated in that cycle took its match bits from a compare of the lanes' pages, and the
       tracker behaved exactly as before in every cycle. The reading found no fault for back-to-back misses to one page in one lane or
       in others, an entry freed from HOLD and allocated again, miss registers that hold for several cycles, or reset.
     - Assertions ``compare_ahead_0`` to ``compare_ahead_3`` compared the registered bits with the direct compare in
       every cycle of every bench run on commits 27ab01e to 65c8ce1. A random test of the tracker alone (three seeds of 200,000 cycles, kept outside
       the repository) found no difference, and two faulty variants failed the assertions within 15 cycles. The placed
       netlist of run5 shows that the free-entry ranking still leaves a path of about 1,175 ps, and the tracker's
       2,000 more cells spread into the bank channels, where global route overflowed (runs/run5.rst). The change was
       withdrawn at commit 1681feb. Open: the allocation path, whose free-entry ranking is the next change.
   * - 33
     - A mutant of the registered compare (``entry_equal_q``) moves lane 0's match bit for entry 9 into lane 2's row in
       the cycle entry 9 is allocated. A second miss of the same page and ID one cycle behind in lane 0 then takes a new
       entry, and a second walk is sent for one page and ID. It survived the bench, because the assertions
       ``compare_ahead_0`` and ``one_entry_per_page`` are left out of mutant runs.
     - medium
     - None in the design. The walker model checks at every walk request that no walk of that page and ID is
       outstanding (Interface, Walks).
     - ``test_merge_pairs`` in ``+test=walks``: two and three ports on one page and ID in the same and the next cycle,
       over every bank and tracker entry pair, with the walk and merge counters. Failed on
       ``tracker_lane_compare_row_swapped.patch`` (a second walk while the first is outstanding), which applies to
       the tracker of commit 65c8ce1. The registered compare was withdrawn after it (row 32); the walker model's check
       stays in every run.
   * - 34
     - A mutant of the replay marking of tracker entry 0 marks every walk of that entry for an invalidation by ID, and
       only walks of the request's ID for an invalidation of everything. The bench invalidated only with walks of the
       request's own ID in flight.
     - medium
     - None in the design. The Interface document replays only matched walks (Invalidation).
     - ``test_replay_other_id`` in ``+test=invalidation``: walks of two IDs in all 16 entries under an invalidation by
       ID and one of everything, counting the walks sent again after the completion. Fails on
       ``tracker_id_mark_case_inverted.patch``.


Findings of the sign-off runs
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 35
     - The gate simulation of the final netlist failed ``+test=resets`` from every start (walk ID b0 for page 199,
       epoch 1, expected 0), while the synthesized netlist passed. The bench flipped its expected epoch and marked
       the outstanding walks as old in the time step of the clock edge that releases the fabric reset. The walker
       model samples requests on that same edge, and the language leaves the order of the two processes free. When
       the bench ran first, a request of the old epoch loaded before the reset was taken as a request of the new
       one, and its dropped response was counted as answered. Every flip-flop of the two netlists has the same
       name and clock, and the epoch and reset registers change at the same times in both, so the netlists were
       not at fault. The runs differ because all bench processes draw from one random state, so the order in
       which the simulator runs them sets the stimulus.
     - medium (bench)
     - The bench raises ``rst_n`` first, between clock edges, and only then marks the walks and flips the epoch.
       Each bench process that draws random numbers now has its own stream, seeded from ``+seed`` and a fixed
       index: the test sequence, the fabric reset release, the walker model, the invalidation host, the bus agent
       and each engine port. A word is drawn even for an empty range, so a process draws the same number of words
       whatever limits another sets.
     - The final netlist with the corrected bench passed ``+test=resets`` from two seeds and from all ones in a
       separate copy of the gate simulation. ``make bench-trace`` records every pin change of ``+test=resets``,
       ``+test=workload`` and ``+test=stress +seed=1`` on the RTL and on both netlists, and of ``+test=resets`` on
       both netlists from random register values. With the bench of 20bd36b all seven comparisons found the same
       stimulus and the same responses from the power-up release (44 min, mostly compiling). ``make
       bench-trace-fails`` runs the same comparison with the single-state bench of 37bbb89, where the two netlists'
       stimulus differs from cycle 1 on the through-bus and on 13 pin groups in all.
   * - 36
     - The views' read-back failed the SPEF of every corner of release 1.0 on 1,579 drivers "with loads", all of them
       the clock tree's ``clkload`` dummy loads. Their outputs have no net, and the check counted a driver as
       loadless only when its net had one end.
     - low (check)
     - The read-back counts an output without a net as a driver without a load and prints the count.
     - runs/views_readback.rst: the release views pass all six steps, and ``make views-readback-fails`` still fails
       on its bad inputs.
   * - 37
     - The first swap stage took a path's pins for its data cells. A path's pins include its launch clock path, so
       its data rounds swapped 16 clock buffers without the clock trials' checks on hold and port registers; hold
       at FF ended at +0.21 ps.
     - medium (flow)
     - Data rounds leave every cell that drives a clock net to the clock trials (cd0944b).
     - runs/run9.rst: 2 clock buffers swapped, hold at FF +5.42 ps. Open: the hold floor guards only the swapped
       cells' own hold paths; hold at FF fell to 3.92 ps in the first data round with nothing taken back.
   * - 38
     - A detailed route of a few changed nets on the routed block stopped with DRT-1231 on a micro-cache flop's scan
       enable, a net that the stage had not touched. The error that the router returns to Tcl names only the
       message ID; the pin is named only in the log. The ECO stage's optional route rounds (``ECO_ROUTE_ROUNDS``)
       look for the pin in the error and so never find it.
     - medium (flow)
     - The fix stage reads the pin from its own log, takes up that net's wires and routes again in the same session.
     - runs/run9.rst: two rounds, 0 router violations. Open: the ECO stage's route rounds are unchanged and off by
       default.
   * - 39
     - ``+test=workload +seed=6`` and ``+seed=8`` failed with "workload mix: armed parity error never counted" on the
       bench of 37bbb89. The bench armed ``INJECT`` before its random mix and asked ``PARITY_ERRORS`` for at least
       one count, but in both runs an invalidation by ID cleared the corrupted way before any lookup read it (seed 6:
       bank 3, set 0x1b, cycle 13,856; seed 8: bank 0, set 0x22, cycle 13,610). The design followed the Interface
       document, which counts an error only when a lookup reads its way. Commit 394adb6, which gave each process its
       own stream, also dropped the ``INJECT`` write by mistake while keeping the check, so its workload run failed
       at every seed.
     - low (bench)
     - The error is armed at a random point 100 to 1,000 cycles into the mix, with walk responses paused so that the
       write meets no fill. Responses then go one at a time with ``INJECT`` read after each, so the fill that took the
       error is known from the pins. A parity model in the reference model replays each bank's fills, victim
       pointer and invalidation sweeps, and gives the count as a range from the lookups that must and that may read
       the corrupted way, with its outcome: read first, cleared first, overwritten first, never touched (read by a
       lookup of the bench's own after the traffic), or undecided where the document leaves the order free. The
       Interface document (Parity injection, Requests that meet) now states that every bank lookup of the set counts,
       that a covering invalidation clears the way and a fill that takes it overwrites it, and that an error cleared
       or overwritten before any read is never counted. ``+test=parity`` starts with one directed case for each of
       the three orders, each with an exact count.
     - ``+test=workload`` passes with seeds 1 to 10: read first with seeds 1 to 3, 5, 6 and 8 to 10 (counts 1 to
       18), cleared first with seed 7 (0), undecided between read first and overwritten first with seed 4 (count 14,
       range 0 to 119). Over seeds 1 to 100 (a build without optimization of the same source), 81 were read first,
       16 cleared first, 1 never touched and 2 undecided (seeds 4 and 37), and all passed. Each directed case fails
       on its patch in tests/cases, built with the bench's own compile command: read first on
       ``bank_parity_counted_on_hit_only.patch`` (moved by 0, expected 1), cleared first on
       ``bank_sweep_keeps_bad_parity.patch`` (moved by 1, expected 0) and overwritten first on
       ``bank_fill_skips_bad_parity.patch`` (moved by 2, expected 0). The check of ``INJECT`` after each walk
       response fails on ``regs_inject_taken_by_bank0_only.patch``, in which the register unit clears the armed
       injection only when bank 0 takes it (the bench's own compile command, on 27ef4a2 with the patch):
       ``+test=parity`` stops in the cleared-first case with "INJECT reads 1 after the walk response for vpn
       400008c5 taken at 3758, expected 0, as it is written", and ``+test=workload +seed=2`` fails the same way for
       vpn 000008c5; with ``+seed=1`` the corrupting fill went to bank 0 and the run passed. Open: the upper bound of
       a read-first range is loose (about 2,000 retries in the mix, each of which may read the set again), and the
       micro-cache part of the model does not reason about evictions.
