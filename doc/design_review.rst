========================
Batzen-FST Design Review
========================

1. Review of the plan
=====================

The plan was reviewed against the requirements alone, by working concrete
cases through it and recomputing its budgets. Every finding below was shown by
a failing case and has been fixed in Batzen-FST Specification. Severity is
high where the design would not work or would miss a requirement, medium
where it would miss a target or a check, and low otherwise.

The last column names the check that must cover each case, by its bench run
and case where the run exists. Results are kept in the run records, and no
case is claimed here to pass.

The findings on the plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Credits came back only when a buffer entry drained. Four duplicate
       inserts of one key took bank 0's credits to zero for good, its entries
       then filled the pending buffer and ``ins_ready`` stayed low.
     - high
     - The bank returns a credit at the decision for an operation that posts
       nothing, and at the drain otherwise, on the 2-bit ``rsp_credit``.
     - Run basic: four inserts of one key, then writes to the same bank. Run
       basic: full bucket and full stash, then writes to the same bank. Bank
       pipeline model: credit conservation.
   * - R2
     - The 16-bit test "at or past the last tag" accepted any index up to 2^15
       ahead. A queue whose consumer lagged by 35 to 69 us read as drained
       while it still held the flow's packets, and the flow was reordered.
     - high
     - The drain test is taken against the newest decided tag, now with
       24-bit extended tags and a stated horizon (case S3).
     - Run migration: a report lagging by more than 2^15 tags does not drain.
       Migration model: order property.
   * - R3
     - The last tag started at the newest tag of any flow, so the entry of an
       idle flow on a quiet queue never closed. Eight such updates filled the
       table, the ninth waited at the head of its bank, and within about 250
       cycles the pending buffer held only that bank's entries.
     - high
     - A programmable idle time also drains an entry, and a pending entry
       waits only on its own bank, so it never blocks the entries of other
       banks.
     - Run starvation: eight idle migrations, a ninth update and sustained
       inserts. Migration model: deadlock check.
   * - R4
     - A second update of a migrating flow opened a second entry for the same
       slot with the bank's old queue, so the flow moved twice without a
       drain or ended on the earlier queue.
     - medium
     - One entry per slot. The later form of the fix is given in cases S1 and
       S2.
     - Run migration: a second update before the drain, an update after the
       commit, two back-to-back updates of one key.
   * - R5
     - The sweep could read a bucket one cycle after an insert's read, while
       the insert's write was still in the decision register, and its
       full-row write erased the new flow or its migrating bit.
     - high
     - The sweep is an operation of the bank pipeline with the same merge.
     - Bank testbench: an insert and an update, each followed by a sweep of
       the same bucket in the next cycle. Run aging: inserts and updates while
       the sweep runs. Bank pipeline model.
   * - R6
     - The kit's SRAM models OR each write into the row and go unknown after
       a cycle without enable, so the init sweep left unknown valid bits and
       reused ways read back wrong.
     - high
     - The project's own models of both macros, with replacing writes, are
       used in every simulation.
     - Four-state simulation after reset. Run aging: expired ways and stash
       entries are reused. Run migration: committed queues are read back.
   * - R7
     - Four flows of one bucket timed out together and one visit expired all
       four into the 2-entry queue, so two events were lost.
     - high
     - A visit expires at most as many ways as the queue has free entries,
       and the sweep stays on the bucket.
     - Run aging: expiry with ``exp_ready`` held low, then released.
   * - R8
     - With ``rst_n`` low and ``aresetn`` high, a secret write completed with
       OKAY and was lost, and the table then ran on the default secret.
     - high
     - The AXI readies are low while the core is in reset or initializing, a
       sticky status bit records the reset, and the table stays disabled until
       enabled.
     - Run reset_core: ``rst_n`` alone in mid-traffic with an AXI write during
       it, and every access in the first cycle after it. Run reset_axi: the
       same for ``aresetn``.
   * - R9
     - At 125 x 95 um the bank's free area was 4,853 um2, so 56% allowed
       2,718 um2 of cells. Scan flip-flops, hold buffers and compares took
       about 1,625 um2, which left 0.072 um2 for each remaining cell, below a
       NAND2 (0.087 um2).
     - medium
     - The outlines are sized from the first synthesis with hold buffers,
       taps, the tree and growth. They are now 165.024 x 95.040 um for the
       bank, 180.036 x 39.960 um for the frontend and 680.022 x 155.790 um
       for the top.
     - First-synthesis cell counts and placed utilization of each level in
       the run records.
   * - R10
     - Above a centred frontend only about 5 um remained at the top, about
       180 horizontal tracks, while the secret alone needs 129 wires, and M7
       is vertical so nothing crosses a partition sideways.
     - medium
     - The top's logic goes in the side strips, ``cfg_`` and ``evt_`` sit at
       the north ends of the frontend's west and east edges, and banks 2 and
       3 are mirrored so that all bank pins face the middle.
     - Top placement with its congestion map and layout picture.
   * - R11
     - Two pending inserts of one key with different queues answered with the
       second one's queue, while the bank installs the first and drops the
       second as a duplicate.
     - medium
     - The oldest matching insert answers.
     - Run basic: two pending inserts of one key, looked up before
       installation.
   * - R12
     - With every lookup aimed at bank 0, no slot was left there for inserts
       or drains.
     - medium
     - A write that has been pending for 16 cycles takes its bank's next
       slots.
     - Run starvation: every lookup on bank 0 while bank 0 takes inserts.
   * - R13
     - Sign-off's ``utilisation_pct`` counts the macros and reads about 80%
       for a bank at 56% of its free area.
     - low
     - The specification states its own formula and the project's script
       measures it.
     - Floorplan check in CI.
   * - R14
     - A spare latency stage added after the port traces are fixed changes a
       partition port's cycle trace.
     - low
     - Spare stages may be used only before the first full pass fixes the
       traces. Later fixes stay inside their cycle.
     - Trace comparison of the restructured decision.

2. Review of the migration changes
==================================

The fixes for R2 to R4 and the sweep were reviewed again in the same way.
Each case below was held against the plan as it then stood, and the fix is
part of the specification. Case S6 was found later by the migration model
(Batzen-FST protocol and pipeline models, section 4). The cases are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A migration entry was taken only at the update's response. With seven
       entries busy, two updates dispatched back to back both counted on the last
       free entry, and the second had no entry when its response came back,
       although the bank had already set the migrating bit.
     - high
     - An update reserves a free entry when it is
       dispatched. An update that finds no
       free entry is dropped and counted, and sends nothing to the bank.
     - Run migration: seven entries busy, then two updates race for the last
       one.
   * - S2
     - An update of a flow whose entry was still open waited in the pending
       buffer until the entry was freed. A stream of such updates filled the
       buffer and inserts stopped.
     - high
     - Updates never wait. An update of an open migration replaces its new
       queue, and one whose migration has drained is dropped and counted.
     - Run migration: all eight entries busy, updates of a migrating flow
       drop and inserts keep flowing. Run migration: a second update before
       the drain replaces the new queue.
   * - S3
     - An idle migrating flow kept its last tag T while 65,436 lookups of
       other flows were decided. A stale report of T - 100 then passed the
       16-bit test, and the flow moved while one of its packets was still
       queued.
     - high
     - Tags are extended to 24 bits. An entry extends its first report from
       T - 49,151 and every later one from its last report R, and the
       horizon is stated.
     - Run wrap: 65,436 lookups of other flows, then a stale report of
       T - 100, then X = T - 1 and X = T. Run drain: a first report at T,
       past the newest tag at the opening, drains a flow that is still
       looked up, and first reports at T + 16,384 and T + 16,385 drain and
       hold. Migration model: tag wrap.
   * - S4
     - The plan did not say whether the drain index names the last packet
       removed or the next one. Read one way, the entry drained while packet T
       was still queued.
     - high
     - The index is the tag of the last packet removed, so X = T drains and
       X = T - 1 does not.
     - Run migration: X = T - 1 holds the entry, X = T drains it.
   * - S5
     - The sweep visited only the 256 buckets, so stash entries were never
       refreshed or expired, and the stash filled with dead flows until
       inserts into full buckets were dropped.
     - medium
     - The sweep visits the stash as its visit 256.
     - Run aging: a bucket spilling into the stash, expired stash entries
       reused.
   * - S6
     - A flow stayed steered to its old queue while that queue sent no
       report for about 2^23 tags (a paused queue). R fell more than 2^23
       behind T, the signed compare of the next report wrapped, and the entry
       drained while packets of the flow were still queued.
     - high
     - After its first report, an entry whose T runs 2^22 or more ahead of R
       becomes stale. A stale entry ignores reports and drains only by the
       idle rule.
     - Migration model: early drain, which fails without the stale rule.
       A scratch simulation of the frontend, which is not kept in the
       repository: a first report, 2^23 + 10 lookups of the flow with no
       report, then a report that the old rule read as passed holds the
       entry, and the idle drain frees it. Run drain: a first report,
       33,792 lookups of the flow with no report, then a report of T - 50
       holds the entry, and the idle drain frees it after MIGRATION_IDLE
       ticks. Tags advance by one per lookup, so the stale limit takes 2^22
       lookups (about 95 s of top-level simulation) and is not reached by
       the top testbench.

3. Budgets found sound
======================

The review also recomputed the budgets that it could not break. The one-cycle
decision was estimated at about 780 ps at SS before routing, about 220 ps of
slack at the planned density. The bank bus takes about 300 ps of the period,
the top's port budgets leave 420 ps or more, and five hold buffers meet the
SRAMs' 50 ps hold at FF. The write bandwidth is about 0.4 per bank-cycle
against 0.06 needed, and the IR split of 2.0% and 1.0% holds with dense M7
feeds. The revision was estimated at 200 to 280 cells against its limit of
250, which is tight but was not shown to fail. These figures are estimates
and have not been measured.

4. Review of the revision
=========================

The eviction of the ECO revision reworks the one-cycle decision, so it was
reviewed in the same way before its RTL was written. Case E5 was found later
by timing the pick that the RTL and the netlist edit had produced. The fixes
are part of Batzen-FST Specification, section 12. The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The victim path runs from the timestamp macro through the row select,
       the age compares, the four-way pick and the victim-or-free-way select
       to the written word, ``key_way``, the hit mask and the response slot.
       Counted flat it took 15 to 16 logic levels after the macro, and 20 or
       more with each age formed by subtraction, against about 14 on the key
       compare, while the routed bank kept +25 ps at SS.
     - high
     - No subtraction. A stamp above ``now_tick`` is older than every stamp
       that is not, and within each group the smaller stamp[15:8] is older.
       The compares are balanced trees and the victim select is the last 2:1
       select before the written word. The delay that the changed decision
       adds is measured at SS, and the base bank keeps that delay plus 20 ps
       of setup slack on the decision endpoints.
     - Synthesis and timing of the base and changed decision alone
       (``eco-measure``). Sign-off of the ECO revision at SS.
   * - E2
     - A flat pick (six 8-bit pairwise compares, four 8-bit wrap compares,
       the pick, the select and the status) read at 270 to 290 cells before
       any timing repair, against the 250 cells that may be added or moved in
       a bank.
     - high
     - The wrap bit of each way is the aging unit's 16-bit compare of the
       stamp with ``now_tick``, which the sweep already forms in every
       decision. The rule is stated with the one case in which it differs
       from the 8-bit age.
     - Cell count of the base and changed decision from the same script
       (``eco-measure``). Cell count of the ECO database.
   * - E3
     - With aging disabled (the reset value) no stamp is refreshed. A flow
       idle for 66 ms read as 1 or 2 units of 256 ticks old after one wrap
       of the tick (1 us at the reset TICK_PRESCALE), live flows inserted
       5 ms before read as 19 or 20, and a live flow was evicted while the
       dead one stayed. The same followed from AGE_TIMEOUT at 0xFF00 or above,
       and from ``exp_ready`` held low with the sweep on one bucket.
     - high
     - The order holds while every candidate was stamped fewer than 2^16
       ticks before. The revision must run with aging enabled, AGE_TIMEOUT
       at most 0xF000 and the expiry stream taken. Outside that the bank
       applies the same rule to the stored stamps and flags nothing.
     - Bank testbench on the ECO sources: evictions with wrapped stamps,
       with equal stamp[15:8] on both sides of ``now_tick``, with ties and
       with migrating ways, checked against the reference model.
   * - E4
     - With the expiry queue full, the sweep left a bucket whose way was
       already past the timeout. An insert then evicted that way and
       reported EVICTED, and no expiry event was ever sent for the flow.
     - medium
     - No eviction pushes an event, for a live flow or one past its timeout.
       The expiry stream does not account for evicted flows, and EVICTIONS
       counts them. Expiring the way first would drop the new flow to keep a
       dead one and would put the timeout sum into the decision's status.
     - Bank testbench on the ECO sources: ``exp_ready`` held low, a way past
       the timeout evicted, no event for it after ``exp_ready`` is released.
   * - E5
     - The balanced trees of E1 did not survive synthesis. ABC, which maps
       the bank after its techmap even with ``-noabc``, turned the pairwise
       compares into carry chains of MAJ and AO21 cells. In the pick
       synthesized alone for the netlist edit, a stamp reached
       ``install_mask`` in 262.6 ps at SS (six cells of compare), and the
       routed revision's estimate lost about 350 ps on the row words. The
       changed decision alone added 299.6 ps to the timestamp words and
       212.7 ps to ``key_way``.
     - high
     - In the netlist edit the compares are library cells, a MAJ cell for
       each bit pair and two levels of AO21. Each pair takes its wrap bits
       in its last select, and the install nets take the victim through a
       2:1 select on ``any_free``. The RTL compares form greater and
       at-least terms, with the same selects. The pick alone now reaches
       ``install_mask`` in 220.7 ps with 196 cells (178 before), so the
       edit adds 231 cells against its limit of 250. The changed decision
       alone adds 278.9 ps to the timestamp words and 200.5 ps to
       ``key_way``, and 133 cells between the kept nets (167 before). Its
       compares are still mapped partly as a chain, and the timestamp rise
       comes from the ``now_tick`` start, 169.8 ps under the group's worst
       arrival.
     - ``make bank-eco-pick`` and ``make eco-measure``, whose margins table
       is ``scripts/decision_margins.txt``. Bank testbench on the ECO
       sources (``evict``, ``evict_sweep`` and the five base runs) and the
       top-level runs of the revision, which pass. Mutants of the revision
       at 29 of 30 and 19 of 20 (28 before ``evict`` committed every stash
       entry under its own key, and 27 before the bank testbench checked
       the queue of a commit and a way stale by 5 ticks). The two
       survivors change no bank port and are listed in the README. The
       routed figures come from sign-off of the ECO revision, which has not
       run on this pick.

5. Review of the insert rate and idle limit
===========================================

Two changes to the signed-off design were reviewed in the same way before
their RTL was written, and the fixes are part of Batzen-FST Specification,
sections 4.2, 4.5 and 5. The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Inserts presented in every cycle were taken at one in two. The insert
       port cleared its ready while it held an insert, because the frontend
       kept its ready up only for the one insert that could still be on its
       way. A transmit burst therefore reached half of the one insert per
       cycle beside each lookup that the requirements set.
     - high
     - The frontend's ready is a grant, and the frontend counts every grant
       of the current and the two previous cycles as a taken entry. The
       port's ready follows the frontend's without waiting for its register
       to empty, and an insert is taken in every cycle while the buffer holds
       at most three entries. No logic is added to the frontend's issue path.
     - Run insert_burst: inserts in every cycle, each accepted in its cycle
       and found by a lookup accepted one edge later.
   * - C2
     - MIGRATION_IDLE took any 16-bit value. At 9,000 ticks of 1 us, an OPEN
       entry whose old queue was paused saw no lookup of its flow for 8.9 ms
       and did not drain. The next lookup moved T about 8.5 million tags past
       R at 0.95 lookups per cycle, beyond 2^23, so T - R read as negative
       and the stale bit stayed clear. The first report after the queue
       resumed then read as passed while that lookup's packet was still
       queued, and the flow was reordered.
     - high
     - A write is clamped to a maximum that keeps (MIGRATION_IDLE + 1) x
       (TICK_PRESCALE + 1) at or below 4,128,768 cycles, 4,000 ticks at the
       reset tick, and a TICK_PRESCALE write lowers a stored value above its
       maximum. TICK_PRESCALE must not change while a migration is open,
       which the hardware does not check.
     - Run axi: MIGRATION_IDLE write above the maximum.
