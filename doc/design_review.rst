==============================
Moire-L1D Design Review
==============================

The architecture was reviewed before design work, against the requirements
alone, for its ordinary operation, its limits and mode changes, and its
budgets. Every finding is a concrete case that fails, worked through the plan
step by step. The fixes are part of the specification, and each finding is
covered by a testbench run, a protocol model or an implementation check.
Counterexamples of the protocol models are findings too, and are listed in
section 2. Findings made while the RTL was written are listed in section 3.

===============================
1. Findings
===============================

The findings of the architecture review are listed below. Testbench runs are
named as in the testbench (for example ``wake_burst``), and every run asserts
the load-hit latency limit.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 34 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A hit accepted in the cycle in which a fill wakes k parked loads waits
       behind them, because woken replays have priority in A0, and is
       answered at edge k+7 (up to 39). Fill beats and the empty slot after a
       partial store also displace accepted requests.
     - High
     - Acceptance means issue. ``lsu_req_ready`` is registered and high only
       when the next slot is free, and fill beats, woken replays and the
       partial-store write slot claim their slots one cycle ahead. Fill beats
       enter a two-beat buffer with a registered ``noc_fill_ready``.
     - ``wake_burst``, ``partial``, ``mixed``, ``workload``
   * - R2
     - The 17th distinct missing line (16 miss entries busy), or a fifth line
       in a set whose four ways are locked, parks with no event that would
       wake it. Such loads fill the replay queue and stop the core.
     - High
     - Each parked entry records its wake event (translation of its VPN, fill
       of a miss entry, a free miss entry, an unlocked way in its set), and
       every such event wakes its waiters. A way stays locked until the loads
       woken by its fill have replayed.
     - ``gather`` (32-line gather, 32-request column to one set), pipeline
       model
   * - R3
     - A store to an unmapped page holds ``lsu_req_ready`` low forever,
       because no faulting translation is written, and a faulting load has no
       way to be answered.
     - High
     - ``lsu_rsp_fault`` with one fault response for every faulting request,
       store included, which is then retired. No faulting translation enters
       the micro-TLB.
     - ``faults`` (faulting load, faulting store, permission fault on a mapped
       page)
   * - R4
     - After a core reset alone, a fill for miss id 3 issued before the reset
       matches the new miss that reuses id 3 after the sweep. ``l2tlb_rsp_``
       has no ready to hold a response during reset.
     - High
     - ``l2tlb_rsp_ready``, low in reset and sweep, and a generation bit in
       every NoC and L2 TLB id that flips at each core-reset release.
       Responses of the old generation are accepted and dropped.
     - ``core_reset`` (16 misses and several translations outstanding, a miss
       in the first cycle after the sweep)
   * - R5
     - Synthesis removes a constant status bit, the write decode of a
       read-only register and a foldable arbiter select, so the B0 flag and
       arbitration changes have nothing to connect to within 30 gates.
     - High
     - Named hooks kept through synthesis and layout (occupancy count,
       arbiter select, reserved status bit with its read-hold flop, status
       write-one strobe), spare flops on ungated clock leaves, and the ECO
       script tried on the first routed A0 lookup.
     - ``hook-check`` (own check) on the routed A0 lookup (lookup run 9),
       which finds all four hooks. The B0 ECO script is not yet written.
   * - R6
     - A store that misses a line with a read miss outstanding is written
       through, and the older fill then installs pre-store data as valid. A
       store that hits a sector of a parked, partly hitting load is read back
       by that load after its fill.
     - High
     - A store whose line matches a live miss entry, a parked load or a load
       in edges 1 to 3 is held until that line's fill is written and its
       woken loads have replayed.
     - ``store_order``, pipeline model
   * - R7
     - A store's translation miss is found at its edge 3, when three younger
       requests are already in flight. Stores cannot park (the payload row is
       276 bits against 1,152), and a younger load of the store's address can
       replay first and return old data.
     - High
     - A store whose VPN differs from that of the last store that translated
       holds ``lsu_req_ready`` low until its own edge 3. A missing store waits
       in a hold register and issues ahead of woken replays.
     - ``store_order`` (three stores to an untranslated page, then a load of
       the first store's address)
   * - R8
     - The tag macro is single-port and every slot reads it, so the tag write
       at allocation has no port.
     - Medium
     - The new tag word is written with the first fill beat, in that beat's
       slot, and the old line stays readable until then.
     - ``victim`` (hits to the victim line between the miss and its first
       fill beat)
   * - R9
     - With the NoC port above the lookup, about 850 wires a side must cross
       about 436 usable horizontal tracks of a 10 um north strip.
     - High
     - ``noc_req_`` data pins above each bank column in line with its ``wt_``
       pins, fill and control pins near the centre, and a north strip of
       about 20 um.
     - The top's placement runs, whose global route leaves the north strip
       free of overflow (runs 6 to 16, and the 20-round route of run 16),
       and the global route of top run 18, with no overflow anywhere
   * - R10
     - ``noc_req_ready`` closes its loop in about six cycles, so a stall needs
       about six stores of buffering (about 7,000 flops), or stores run at a
       third of the rate.
     - Medium
     - A write-through buffer in each bank, sized for that loop and counted
       in the bank's cells.
     - ``wt_stall`` (store stream against a stalling NoC, store rate printed
       as a figure)
   * - R11
     - The bank's limits bind every functional clock to 1.111 ns, so a
       10 ns ``ring_clk`` in the bank fails.
     - Medium
     - The ring passes only through the top's ring head and the lookup's
       node. The bank has no ``ring_clk``.
     - The bank's placement runs, with the early sign-off of the placed bank
   * - R12
     - The planned die comes out near 40% utilization, with the top's strips
       about 30% of it, because the outline is not derived from 56%.
     - Medium
     - Partitions at 56%, strips sized from their wiring, and the whole-die
       utilization stated beside the outline.
     - ``tests/check_floorplan.tcl`` and the placement runs of each level
       (56.1% and 56.0% at start, 42.6% for the die)

===============================
2. Protocol Model Findings
===============================

The protocol models, run by ``make model``, found the cases below. Each
counterexample is a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 34 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The generation bit wraps after two core resets. A READ of generation 0
       for miss entry A is outstanding across two resets, a new miss after
       the second sweep takes entry A with the same id, and the old beat is
       taken as its own. Translation ids alias the same way.
     - High
     - The lookup counts outstanding fill beats and translations for each
       generation value in registers that only a power-on reset clears. The
       sweep does not end until the counts of the value being taken up are
       zero. During the sweep ``noc_fill_ready`` and ``l2tlb_rsp_ready``
       keep their own flow control, so that old responses drain and are
       dropped.
     - ``core_reset`` (two resets with 16 fills held back, then a miss in the
       first cycle after ``lsu_req_ready`` rises), message model
   * - M2
     - A load that misses translation while the translation table is full,
       with no entry for its VPN, sends no request and parks with nothing to
       wake it.
     - High
     - A fifth wake event, a free translation entry. Every translation
       written frees its entry and wakes such loads, which replay and send
       their request. A held store that finds the table full sends its
       request as soon as an entry frees, ahead of woken replays.
     - ``translation`` (four pages with responses held back, then a load to
       a fifth), message model
   * - M3
     - With the store hold removed, a store written through behind a pending
       miss is overwritten in the cache by the older fill. This confirms R6.
     - High
     - The rule of R6 stands, and a store matches every busy replay-queue
       entry of its line, whatever the entry waits for.
     - ``store_order``, message model
   * - P1
     - A store on a translated page that is held at edge 3 for a line
       conflict has up to three younger requests behind it, and the hold
       register has one entry. A load misses line 0, then stores A and B of
       line 0 are accepted back to back. A is held at its edge 3, B is written
       through first, and a younger load in flight would read data without A.
     - High
     - The hold is predicted at acceptance. A store whose VPN differs from the
       last-store page, or whose line matches a live miss entry, a busy
       replay-queue entry or an older load in S0 or at edge 1 or 2, holds
       ``lsu_req_ready`` low until its edge 3. Younger loads never hold a
       store.
     - ``store_order`` (load miss, then two stores and a load of the line
       back to back, and a store on the last-store page behind a live miss
       entry with a load and a store offered behind it), pipeline model
   * - P2
     - The last-store page survives a micro-TLB eviction. A load's translation
       evicts the page of the last store, the next two stores to that page
       pass the guard, the first misses at edge 3 and the second overtakes it.
       The same happens when a store reads the TLB one cycle before a
       translation for its set is written.
     - High
     - Every micro-TLB write clears the last-store page, and a store sets it
       at edge 3 only if no translation has been written since its edge 1.
     - ``translation`` (eviction of the page by a translation of the same TLB
       set, eviction by loads of four other pages of the set followed by two
       full-line stores, and a store one cycle ahead of that translation),
       pipeline model
   * - P3
     - A translation written in the cycle it arrives can evict the page of a
       store accepted in the same cycle whose guard was computed before the
       clear, which gives P2 again.
     - High
     - An L2 TLB response enters a one-entry register (``l2tlb_rsp_ready``
       low while it is full) and claims an issue slot one cycle ahead. It
       writes the micro-TLB at edge 1 of its slot and frees its entry at
       edge 3, so every wake event happens at the edge 3 of exactly one
       pipeline item.
     - ``translation``, pipeline model
   * - P4
     - With translations written on arrival, a load that finds the
       translation table full parks at the edge at which the last translation
       frees its entry, and the wake has already passed.
     - High
     - Removed by P3. If translations are ever written outside a slot, an
       entry that parks in the cycle of its wake event must park woken.
     - ``translation`` (a load that parks for a free translation entry as
       the last translation arrives), pipeline model
   * - P5
     - Without the empty write slot after a partial store, a load of the same
       line in the next slot reads the sector before the merge is written.
       This confirms the plan.
     - High
     - The slot after every partial store, hit or miss, stays empty, and
       ``lsu_req_ready`` is low for the cycle after its acceptance.
     - ``partial``, pipeline model

===============================
3. Implementation Findings
===============================

The cases below were found while the RTL was written and implemented. Each
fix is part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 34 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - ``lsu_req_ready`` is a register, so the slot after a partial store and
       the slots behind a guarded store can be held only if the register is
       loaded at the edge that accepts the store. The lookup saw the request
       only from the top's stage register, one edge later, so the next
       request could be accepted into the slot that the store needed.
     - High
     - The top passes the LSU request straight to the lookup, which registers
       it at edge 0 and loads its ``req_ready`` register at the same edge.
       The store data and slot stay in the top's stage register.
     - ``partial``, ``store_order``
   * - I2
     - The lookup counted a READ when it created the header, but the top's
       NoC request stage drops what it holds at a core reset. A READ dropped
       there was counted and never answered, so its generation's beat count
       never returned to zero and a later sweep of that generation value
       would not end.
     - High
     - READs are counted when the NoC takes them. The top reports each READ
       taken, with its generation and number of beats, on ``miss_sent``.
     - ``core_reset``
   * - I3
     - The top derives ``wt_ready`` and ``miss_ready`` in the same cycle from
       the banks' ``wt_valid``, so the path runs from a bank's write-through
       buffer through the top to every bank and the lookup. The project's
       flat timing of the placed levels has ``wt_ready`` arrive at 1,299 to
       1,384 ps against its 810 ps budget, and ``miss_ready`` at 850 ps
       against 700 ps.
     - High
     - The NoC request stage takes a WRITE header without ``wt_valid``,
       since a header is taken no earlier than the edge after its data is
       pushed and both leave in order. ``miss_ready`` comes from the skid
       register and ``wt_ready`` from the lookup's output registers. An
       assertion in the stage checks that every bank holds the data when a
       WRITE header is taken.
     - ``flat-timing`` (own check)
   * - I4
     - Two B0 hooks did not survive the flow. The floorplan stage removed
       the buffer cell after "woken replay wins", and synthesis fed the kept
       flop of the status write strobe from a copy of the decode, leaving the
       strobe unloaded.
     - High
     - The hook buffers are kept through the floorplan's buffer removal, and
       the strobe reaches its kept flop through a buffer cell of its own.
     - ``hook-check`` (own check)
   * - I5
     - The worst setup paths of every level cross the die in one cycle. The
       lookup's edge-3 registers drive about 300 um of top wire into each
       bank, where the 4:1 store slot select on 292 bits, the byte merge and
       the fill select fan out to the write data and enables of eight macros
       over 260 um. Flat timing of the routed levels misses setup by
       149.5 ps from ``lk_store_slot`` to the macros' ``wd_in``, by 110 ps
       from ``lk_op`` to the clock-gate enables of the write-through buffer
       and by 104 ps to the macro enables. Inside the bank the merge path
       from ``held_way`` through the way select, the merge and the fill
       select to ``wd_in`` misses by 83 ps, with ``held_way`` driving 80
       loads through two buffers.
     - High
     - Each bank registers every ``lk_`` input in a command stage at edge 4
       and reads the command's store slot, or its fill slot with every byte
       enabled, into a write source register at the same edge. The macros
       are clocked at edge 5, and the merge of a partial store writes at
       edge 6 from the source register, which is held through the write
       slot. The way select of the read data is an AND-OR from one-hot way
       registers of each half. Load hits take 8 cycles, and the bank pushes
       write-through data at edge 5, one edge after the lookup pushes its
       header.
     - Every bench run (``workload`` for the latency and the line rate,
       ``partial``, ``mixed`` and ``store_order`` for the merge and the slot
       reuse, ``wt_stall`` for the write-through order, with the NoC request
       stage's assertion in every run). The timing is for the next synthesis
       and routed runs of the bank and the top, with ``flat-timing`` (own
       check). The change was reviewed against the specification by a
       reader who had no part in it, with no functional fault found: store
       ordering, slot reuse after a partial store, the write slot, fill
       beats and fill-slot reuse, the 8-cycle response alignment, the
       write-through order and a core reset in mid-traffic were worked
       cycle by cycle, and the bench (16 of 16, 56 more seeds), the probe
       build and a random bank-level probe against an in-order model
       passed. The one fault was a stale latency of 7 in the README.
   * - I6
     - After I5 the worst setup paths of the bank and the top still start at
       the lookup's edge-3 registers. Bank run 11 misses by 114.5 ps from
       ``lk_store_slot`` and ``lk_fill_slot`` through the 4:1 slot select to
       the write source register across the bank's width, and top run 22 by
       150.5 ps from ``lk_op`` (461 ps inside the lookup and 268 ps of top
       wire) against the 480 ps budget of that select.
     - High
     - The lookup sends each slot's write source a cycle ahead from its
       edge-2 registers (``lk_source_store_slot``, ``lk_source_fill_slot``,
       ``lk_source_fill``), and the bank registers it at edge 3. The slot
       read and select of edge 4 then start at bank registers, and ``lk_op``
       feeds only the command stage. ``lk_store_slot`` is no longer a port.
     - Every bench run, the probe build, and a lock-step run of the changed
       and the previous top on the bench's stimulus comparing every output
       and each bank's write source registers every cycle (12 tests, more
       seeds, no mismatch). The change was reviewed against the
       specification by a reader who had no part in it, with no functional
       fault found: slot reuse after a store leaves, the held and the
       dropped store, the partial store's write slot, fill beats of an old
       generation, kinds that give no command, and a core reset in
       mid-traffic. The timing is for the next routed runs of the bank, the
       lookup and the top.
   * - I7
     - In B0 a lone woken load under a full-rate hit stream missed a
       one-cycle gap of the LSU at one parity and waited for the next gap
       (bench run ``wake_burst`` under ``MOIRE_B0``: answered at 6410 against
       a gap at 6305). The replay queue leaves its last candidate out of the
       next choice whether it issued or not, so one woken entry is the
       candidate only every other cycle. With gaps every other cycle at that
       parity the load would wait until the queue held 18 entries.
     - High
     - B0 leaves the last candidate out only when it issued. A0 carries the
       held-candidate flag and the replay issue as two more hooks, each
       through a buffer cell, and B0 ANDs them ahead of the buffer. A0's
       behaviour is unchanged. The issue then reaches the payload macros'
       read address through the candidate choice in one cycle, and B0 ECO
       run 2 misses setup there by 184 ps, which stays open.
     - ``wake_burst`` and the B0 bench, ``hook-check`` (own check) with a
       netlist whose issue buffer is removed.

===============================
4. Second Review Findings
===============================

A second review of the plan against the RTL raised the cases below. The
design as built handles each of them, so the fix column names the mechanism
that does so. The review also raised three cases that are already listed:
P1 and P2, whose coverage was extended, and M1, which ``core_reset`` covers
as it stands. The probe build, run by
``tb/probes.sh``, is the testbench with checks inside the lookup added, which
the sign-off bench must leave out because it may not reach inside the
design.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 34 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A store misses line L while ``noc_req_ready`` is low, and its data
       waits in the write-through path. A load of L misses one cycle later. If
       its READ left ahead of the WRITE, the fill would lack the store and the
       load would return the old data.
     - High
     - WRITE headers and READs leave the park stage in acceptance order as one
       stream, the NoC request stage keeps that order, and the NoC keeps the
       order of what it has taken (Interface document, section 5.1).
     - ``wt_stall`` (a store that misses and a load of its line at gaps of 0
       to 7 cycles, with up to three stores ahead of it)
   * - S2
     - Way w of a set holds line L with only sector 0 valid, and the other
       three ways are locked. A miss of line M takes way w, and a load of
       sectors 0 and 1 of L then hits partly in w. If that load allocated a
       miss entry, two entries would own way w and the fills of L and M would
       overwrite each other.
     - High
     - A sector miss on a present line allocates only when the line's way is
       unlocked, and the park stage adds the lock of the allocation made one
       edge earlier. The load waits for the way, and sector 0 of L hits until
       the first beat of M.
     - ``victim`` (the partly valid line loaded 0 to 7 cycles after the miss,
       and just ahead of it), with the miss table and tag compare checks of
       the probe build
   * - S3
     - B0 gates the "woken replay wins" hook with the occupancy compare. With
       the queue below three quarters full, a woken load must still replay,
       and new requests then win every slot that the LSU fills.
     - Medium
     - The arbiter gives a woken replay every slot whose request stage is
       empty. Under B0 a woken load waits for as long as the LSU offers a
       request in every cycle, which the specification allows, since replays
       have no latency bound.
     - ``wake_burst`` in the probe build, which forces the hook low (woken
       loads with the port idle, partly idle and against a stream of hits)
