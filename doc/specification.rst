========================
Batzen-FST Specification
========================

1. Design
=========

Batzen-FST is the hardware-learned flow-steering table of a 400G SmartNIC,
built in ASAP7 for a 1.0 GHz core clock. It holds 4,096 flows in four banks of
256 four-way buckets, with an 8-entry stash beside each bank. A lookup from
the receive parser carries a 120-bit key and a 16-bit tag and is answered in
order with a 12-bit queue or a miss. Inserts and queue updates arrive from the
transmit side. A flow whose queue is updated stays on its old queue until the
queue manager reports that the last packet steered there has been consumed.

Each cycle the table takes one lookup and one write operation to another bank.
The sustained workload is 0.95 lookups per cycle with an insert every fourth
cycle.

The design is built as three levels, which are also the sign-off
configurations. The levels are listed below.

========  ======================  ==============================  =================  ============================================
Level     Module                  Instances                       Planned cells      Macros
========  ======================  ==============================  =================  ============================================
bank      ``batzen_bank``         ``u_bank0`` to ``u_bank3``      20,000 each        4 ``fakeram_256x128``, 2 ``fakeram_256x64``
frontend  ``batzen_frontend``     ``u_frontend``                  20,000             none
top       ``batzen_fst``          the block                       10,000 of its own  the five partitions
========  ======================  ==============================  =================  ============================================

The frontend parameter ``PENDING_DEPTH`` sets the depth of the pending-insert
buffer. It may lie between 8 and 24 and is set to 8. The first synthesis in
the flow gave 27,940 frontend cells at a depth of 16, about 700 cells per
entry, so the smallest accepted depth comes nearest the planned 20,000. It
moves the frontend's size more than any other choice and does not change
throughput. It is set as the
module default, because a hardened partition is instantiated with no
parameter override. The bank's write buffer depth ``WB_DEPTH`` is a local
parameter of 4.

The ports, bank bus, expiry stream and register map are specified in
Batzen-FST Interface.

2. Pipeline
===========

A lookup passes the register stages below. Edge 0 is the clock edge at which
the top accepts the lookup at its west port.

====  ========  ====================================================
Edge  Level     Register
====  ========  ====================================================
0     top       west port register (skid buffer for lookups)
1     frontend  intake register
2     frontend  hash and pending-insert search result
3     frontend  dispatch register, drives the bank request bus
4     bank      request register
5     bank      SRAM read (all six macros sample the address)
6     bank      decision register
7     bank      response register, drives the bank response bus
8     frontend  response intake
9     frontend  decision merge register
10    top       east port register, ``dec_valid`` at the pin
====  ========  ====================================================

The lookup latency without contention is therefore 10 cycles, against a limit
of 14. An insert or update follows the same path to
edge 2, where it is written into the pending-insert buffer, and is
dispatched at edge 3 at the earliest.

The bank latency is fixed. A request presented on the request bus in cycle t
gives its response on the response bus in cycle t + 4, so responses return in
dispatch order and the frontend needs no reorder buffer.

The four spare stages may be used only until the port traces of the first
full pass are fixed. After that a timing fix must stay inside its cycle
(precomputation, duplicated drivers, SLVT within its share), because an added
stage changes the cycle trace of a partition port.

3. Bank
=======

3.1 Memories
------------

A bank holds 256 buckets of four ways in six single-port macros, each behind
its wrapper. Bucket b is row b of every macro. The rows are laid out as
follows.

========================  =================  ==============================================
Macro                     Instance role      Row b
========================  =================  ==============================================
``fakeram_256x128`` (4)   key macro w        [127:120] key parity, [119:0] key of way w
``fakeram_256x64``        state macro        word w at [16w+15:16w] for way w
``fakeram_256x64``        timestamp macro    word w at [16w+15:16w], tick of way w
========================  =================  ==============================================

The state word of a way has the fields below.

======  ===============  =============================================
Bits    Field            Meaning
======  ===============  =============================================
15      valid            the way holds a flow
14      migrating        an update has moved the flow, commit pending
13      queue parity     XOR of queue[11:0]
12      zero             written 0
11:0    queue            the flow's queue
======  ===============  =============================================

Key parity bit p (p = 0 to 7) is the even parity of key[15p+14:15p]. The
timestamp word holds the tick of the last insert or of the last recorded hit.

The macros have one address, ``ce_in`` and ``we_in`` and no write mask. A
write replaces the whole row, a read returns the old row, and the read data is
unknown after a cycle without ``ce_in``. Reads and writes therefore cannot
share a cycle, and every write carries a full row. The kit's own simulation
models OR each write into the row, so the project's models of both macros,
with the same module names and ports and replacing writes, are used in every
simulation.

The stash holds 8 entries in flip-flops. Each entry has valid, migrating,
key[119:0], queue[11:0], timestamp[15:0], bucket[7:0] and a hit bit. Stash
entries carry no parity. A 1,024-bit hit map (256 buckets by 4 ways) records
the ways hit by a lookup since the sweep last visited their bucket.

A flow's place in the bank is named by a 4-bit slot. Slots 0 to 3 are ways 0
to 3 of the bucket, and slots 8 to 15 are stash entries 0 to 7 (slot[3] set).
Slots 4 to 7 never occur.

3.2 Operations
--------------

The frontend sends four operations, which are decided in the one-cycle
decision between edges 5 and 6. A key matches a way when the way is valid,
its key parity and queue parity are good, and its key equals the request key.
A key matches a stash entry when the entry is valid, holds the key and
belongs to the request's bucket. The outcomes are as follows.

==========  ==========================================================================
Operation   Outcome
==========  ==========================================================================
LOOKUP      A match answers with the stored queue and slot and sets the slot's hit
            bit. Nothing is written to the macros, and no credit is used.
INSERT      A match is a duplicate and changes nothing. Otherwise the lowest free way
            (valid 0) receives the key, its parity, the state word (valid 1,
            migrating 0, queue parity, queue) and the current tick as timestamp,
            and its hit bit is cleared. With no free way the lowest free stash entry
            is written the same way. With neither the insert is dropped (FULL).
UPDATE      A match sets the migrating bit (it stays set if already set) and answers
            with the stored queue. The queue itself is not changed. A miss writes
            nothing.
COMMIT      The slot named by the request receives the new queue and its parity and
            has its migrating bit cleared. Valid, key and timestamp are unchanged.
==========  ==========================================================================

A valid way with a key or queue parity error counts as a miss for every
operation and as occupied for an insert, and raises ``evt_parity`` for one
cycle. The aging sweep treats such a way like any other way, so that it
expires and its slot is recovered. A sweep visit that meets such a way also
raises ``evt_parity``.

A FULL insert answers with queue 0 and slot 0, and a COMMIT answers with its
new queue. The response fields by operation are given in Batzen-FST
Interface, section 11.

3.3 Decision and hazard rule
----------------------------

Every operation's decision sees the writes of every operation decided before
it. These are the two operations just ahead of it, whose writes are still in
the decision register or on their way into the write buffer, and every entry
still waiting in the write buffer. Writes to the same bucket are merged
youngest first into the row read from the macros. The aging sweep is an
operation of the same pipeline and takes part in the same merge.

The decision cycle contains the four 128-bit key compares fed straight from
the key macros, the stash compares, the valid merge and the pick (hit way,
else first free way, else first free stash entry, else FULL). Everything that
does not need the macro data is computed a cycle early in the request stage:
the bucket matches against the decision register and the buffer entries, the
merged state words of the buffered writes and the request's key parity. The
decision cycle then sees only the macro outputs, the compares and 2:1
selects.

The decision is the expected critical path. It starts at the SRAM clock pin
(218 ps from the typical-only view, plus its 10% derate) and runs through a
128-bit compare, the merge and the pick at about 60% local utilization beside
the macro pins. The estimate before routing is about 780 ps at SS, which
leaves about 220 ps of slack. The decision must keep at least 100 ps of setup
slack after routing, so that the revision in section 12 fits in the same
cycle.

3.4 Write buffer and credits
----------------------------

A write to a way posts one entry into the write buffer of ``WB_DEPTH`` = 4
entries. The entry holds the full rows of every macro that it touches (key
macro w, state macro, timestamp macro). A write to the stash updates the
flip-flops at the decision and posts nothing. Lookups never write.

The oldest buffer entry drains into its macros in every cycle in which no
operation reads the macros. A cycle reads the macros when a request or a sweep
visit is in the request register.

The frontend holds 3 credits for each bank and spends one for every INSERT,
UPDATE or COMMIT that it dispatches. The fourth buffer entry is reserved for the
bank's own sweep. The bank returns each credit on ``rsp_credit``, as the
table below shows.

=====================================================  ============  =====================
Outcome                                                Posts entry   Credit returned
=====================================================  ============  =====================
INSERT duplicate, INSERT FULL                          no            at the decision
INSERT into a way, ECO eviction                        yes           at the drain
INSERT into the stash                                  no            at the decision
UPDATE miss                                            no            at the decision
UPDATE hit on a way, migrating bit new or already set  yes           at the drain
UPDATE or COMMIT on a stash entry                      no            at the decision
COMMIT on a way                                        yes           at the drain
=====================================================  ============  =====================

A credit returned at the decision appears on ``rsp_credit`` in the cycle of
the operation's response. A credit returned at the drain appears in the cycle
after the drain. Both can fall in one cycle, so ``rsp_credit`` counts 0, 1 or
2.

3.5 Aging sweep
---------------

While ``cfg_age_enable`` is 1, the bank ages its flows by a sweep. A sweep
visit enters the request register only in a cycle in which no request is
waiting, the write buffer is empty, the expiry queue is not full and no
earlier visit is still in the pipeline. It reads the bucket
through all six macros and is merged like any other operation. Visits 0 to
255 cover the buckets in order, visit 256 covers the stash, and the sweep
then starts again at bucket 0. When aging is disabled the sweep stops and
keeps its position.

For each valid way, or valid stash entry, the visit applies the rules below in
order.

1. If its hit bit is set, the timestamp becomes the current tick and the hit
   bit is cleared.
2. Otherwise, if it is not migrating and (now_tick - timestamp) mod 2^16 is
   greater than ``cfg_timeout``, it expires. Its valid bit is cleared and an
   event is pushed into the expiry queue.

A visit expires at most as many ways as the 2-entry expiry queue has free
entries at its decision (0, 1 or 2), lowest slot first, and may push two
events in one cycle. If anything in the bucket is left to expire, the sweep
visits the same bucket again. Otherwise it moves on. A visit that changes
nothing posts nothing, and a stash visit never posts. A way that is migrating
never expires. Note that with ``exp_ready`` held low the sweep stays on one
bucket for as long as it holds an expired flow.

The bank registers ``exp_ready`` at its pin and pops the expiry queue one
cycle after a transfer, so the taken event is still shown in that cycle. The
top therefore raises ``exp_ready`` toward a bank as a one-cycle pulse while it
sees ``exp_valid``, followed by two cycles low (Batzen-FST Interface,
section 11).

With no requests and nothing left to expire, a bank must complete a sweep
round of 257 visits within 2,048 cycles.

The event carries the bucket, slot, queue, stored timestamp and key[21:0] of
the expired flow. Its format is given in Batzen-FST Interface.

3.6 Initialization
------------------

After a core reset each bank runs an init sweep of 256 cycles. It writes an
all-zero row at every address of all six macros, clears the hit map and
clears the stash valid bits. ``bank_ready`` is 0 during reset and the init
sweep, and rises 257 cycles after the bank's reset ends. The frontend
sends no request to a bank while its ``bank_ready`` is 0, and the bank drops
any request that arrives during the init sweep without a response.

4. Frontend
===========

4.1 Toeplitz hash
-----------------

Each key is hashed with the Toeplitz hash of receive-side scaling. Only the
top ten bits of the 32-bit hash are built, so only the first 129 bits of the
secret are held. Lookups and inserts each have their own hash unit.

The input stream bit i (i = 0 to 119) is key[119 - i], so the stream starts
with the most significant bit of the source address. The secret stream bit k
(k = 0 to 128) is S_k, with S_0 the first bit of the key in the usual RSS byte
order. Inside the design the secret is the vector ``cfg_secret[128:0]`` with
``cfg_secret[128 - k]`` = S_k. The ten hash bits are

    h[9 - j] = XOR over i = 0 to 119 of (in_i AND S_(i+j)),  for j = 0 to 9,

which are the top ten bits of the 32-bit RSS hash. The bank is h[9:8] and the
bucket is h[7:0]. The mapping of S onto the SECRET registers and their reset
value are given in Batzen-FST Interface.

The reset secret gives the results below. The first key is the IPv4 TCP
example of the RSS verification suite with the protocol byte left at 0, whose
32-bit hash is 0x51CCC178 (Microsoft, "Verifying the RSS Hash Calculation").

==================================  =======  ====  ======
Key                                 h[9:0]   Bank  Bucket
==================================  =======  ====  ======
0x420995BBA18E64500AEA06E6000000    0x147    1     71
0x420995BBA18E64500AEA06E6060012    0x173    1     115
==================================  =======  ====  ======

4.2 Pending-insert buffer
-------------------------

The pending-insert buffer holds ``PENDING_DEPTH`` entries of inserts and
updates in arrival order, each with its operation, key, queue, bank, bucket
and wait count. An entry is written at edge 2 and leaves the buffer when it
is dispatched or dropped.

Each cycle in which the frontend's ``ins_ready`` is high grants the top one
insert, which reaches the frontend's ``ins_valid`` two cycles later. Because
ready is registered on both sides of the boundary, up to three earlier grants
can still be on their way when the next one is decided, and each of them is
counted as a taken entry. At every edge the frontend sets ``ins_ready`` for
the next cycle when

    H + W + G + 1 <= PENDING_DEPTH,

where H is the number of entries held in the current cycle, W is 1 when an
insert is written at that edge, and G is the number of cycles, among the
current one and the two before it, in which ``ins_ready`` was high. Entries
that leave at the same edge are not subtracted. ``cfg_enable`` and every
``bank_ready`` must also be 1 (section 4.6). A stream of inserts is therefore
taken at one per cycle while the buffer holds at most PENDING_DEPTH - 5
entries (3 at the depth of 8), which holds when every entry is dispatched in
the cycle after it is written. Every insert that arrives has a free entry, so
no insert is held outside the buffer.

Every lookup searches the buffer at edge 2 by key among the INSERT entries.
The entries that match are recorded at edge 2, and the oldest of them is
chosen in the next cycle. An entry cannot be reused before that choice, so
its queue is still the one that matched. When the bank misses and the search
matched, the oldest matching insert supplies the queue, because it is the
one that the bank will install. A
later insert of the same key will be a duplicate. A queue therefore changes
only through an update followed by its drain and commit.

4.3 Dispatch rules
------------------

Each cycle the dispatch stage sends at most one lookup and at most one write
operation (INSERT, UPDATE or COMMIT), and the write must go to a different
bank than the lookup. Lookups are dispatched in acceptance order and need no
credit. A write needs a credit for its bank and that bank's ``bank_ready``.

The order of pending entries is kept per bank. An entry can be dispatched
when its bank holds a credit, its ``bank_ready`` is 1 and the lookup
dispatched in the same cycle goes to another bank. These conditions depend
only on the bank, so all entries of one bank become eligible together, and
the oldest eligible entry goes first. Entries of one bank therefore leave in
arrival order, which keeps the order of every bucket and of every key. No
entry waits on anything but its own bank, so an entry that waits for a
credit never blocks the entries of other banks.

A COMMIT from the migration table has fixed priority over every pending
entry, and among several drained entries of eligible banks the lowest entry
index commits first. A commit also needs its bank's credit and a bank other
than the lookup's. At most eight commits can wait, and each needs a drain
first, so they cannot starve the buffer.

Every pending entry counts the cycles for which it has been in the buffer,
from the cycle after it was written. Once an entry has been there for 16
cycles, lookups to its bank are held (the lookup stream stops when its head
goes to that bank) until the entry has left the buffer. This keeps a lookup
stream aimed at one bank from starving that bank's writes, and also gives
the bank idle cycles to drain its buffer. A DRAINED migration entry counts
in the same way from the cycle in which it drained, until its commit is
dispatched.

4.4 Migration table
-------------------

The migration table has 8 entries. Each entry holds its state, bank, bucket,
slot, old queue, new queue, the last tag T, the last report R, a stale bit
(section 4.5) and the tick of the last lookup steered to the old queue. The
states are listed below.

============  =====================================================================
State         Meaning
============  =====================================================================
FREE          unused
RESERVED      an update has been dispatched and its response is awaited
OPEN          the flow is steered to its old queue until the old queue drains
DRAINED       the flow is steered to its new queue and its commit waits
COMMITTING    the commit has been dispatched and its response is awaited
============  =====================================================================

An update reserves a FREE entry, recording its bank and bucket, when it is
dispatched. If no entry is FREE when the update is chosen, it is dropped
and counted in UPDATE_DROPS, leaves the buffer and sends nothing to the bank.
It is chosen by the rules of section 4.3 like any other write, so it still
waits for a credit and ``bank_ready`` of its bank, but it uses no credit.
Updates never wait in the buffer for a migration entry. The update's response
is handled as follows.

* A miss releases the reservation and is counted as an update miss.
* A hit with ``rsp_migrating`` = 0 opens the entry. Its slot comes from the
  response, the old queue is ``rsp_queue``, the new queue is the update's
  queue, T is N (the newest decided tag, section 4.5), no report has been
  seen, the stale bit is cleared and the last-steer tick is the current tick.
* A hit with ``rsp_migrating`` = 1 means the flow is already migrating. The
  reservation is released, and the entry with the same bank, bucket and slot
  is looked up. If it is OPEN, its new queue is replaced by the update's
  queue. If it is DRAINED or COMMITTING, or if no entry is found, the update
  is dropped and counted.

The lookup of an entry by a response must see an entry opened by a response
one cycle earlier, so that of two back-to-back updates of one key the second
finds the first's entry and replaces its new queue.

A lookup whose bank response hits a slot held by an OPEN entry (same bank,
bucket and slot) is answered with the entry's old queue. T becomes the
lookup's extended tag and the last-steer tick becomes the current tick. A
lookup that hits a slot held by a DRAINED or COMMITTING entry is answered
with the new queue. A lookup response one cycle after the response that
opened an entry must see that entry.

A DRAINED entry dispatches a COMMIT of its bank, bucket, slot and new queue as a
write operation and becomes COMMITTING. The commit's response frees the entry.

4.5 Drain reports and sequence numbers
--------------------------------------

The drain rule relies on the tag rule of Batzen-FST Interface, section 3.
Tags are the parser's receive sequence, which increases by one per packet
with no gaps, so the distance between two tags counts the packets between
them. The frontend extends them to 24 bits. N is the extended tag of
the newest decided lookup. At every decision, N increases by
(tag - N[15:0]) mod 2^16. N is 0 after reset. T and R are kept as 24-bit
extended values.

A drain report (queue X_q, index X) names the tag of the last packet removed
from queue X_q. It applies to every OPEN entry whose old queue is X_q. The
entry extends the index from a base B,

    X_ext = B + ((X - B[15:0]) mod 2^16),

where B is T - 49,151 for the first report that the entry sees and the
previous report R for every later one. The entry then sets R to X_ext, and
becomes DRAINED when X_ext - T, read as a signed 24-bit number, is at least 0.
A report with X = T therefore drains the entry, because packet T has been
removed, and a report with X = T - 1 does not. Reports for entries in any
other state change nothing.

The extension is exact within the following horizon.

1. At the first report, the old queue's last removed tag is less than 49,152
   tags behind T (about 52 us at 0.95 lookups per ns) and at most 16,384 tags
   ahead of it.
2. Successive reports of the old queue advance by less than 65,536 tags.
3. The idle time is shorter than 2^22 (4,194,304) lookups, which take
   4.19 ms at one lookup per cycle.

A report more than 16,384 tags ahead of T in item 1, or outside item 2, reads
65,536 tags too low. The entry then drains late, by the idle rule or by a
later report, and never early. A first report more than 49,151 tags behind T,
or any report outside item 3, may read as passed while packets of the flow
are still queued, so the queue manager must stay within item 1.

The registers hold item 3. An OPEN entry drains by the idle rule at most
``cfg_migration_idle`` + 1 ticks after its last steer, which is
(MIGRATION_IDLE + 1) x (TICK_PRESCALE + 1) cycles and the few cycles that the
tick and the drain take to reach the frontend. A write of MIGRATION_IDLE is
clamped to a maximum that keeps this product at or below 4,128,768 cycles,
65,536 below the limit of item 3, and a TICK_PRESCALE write that lowers the
maximum lowers MIGRATION_IDLE with it (Batzen-FST Interface, section 7.2).
The maximum is 4,000 ticks at the reset tick period of 1 us. The bound
assumes that TICK_PRESCALE does not change while a migration is open, since
ticks counted at one period and limited at another can add up past item 3.

A stale bit guards the signed compare. If the flow is still steered to the
old queue while that queue sends no report (a paused queue, for instance), R
falls behind T, and once T - R passes 2^23 the compare would read the next
report as passed. After its first report, an entry therefore becomes stale
when T - R, read as a signed 24-bit number, is at least 2^22. A stale entry
ignores every later report and drains only by the idle rule, so it keeps the
flow on its old queue until the flow has been idle for
``cfg_migration_idle`` ticks. The bit is set one cycle after T - R reaches
the limit. Item 3 bounds the step of T at one lookup to less than 2^22, so
T - R stays below 2^23 until the bit is set and every report applied before
it is read exactly.

An OPEN entry also drains when (now_tick - last-steer tick) mod 2^16 is
greater than ``cfg_migration_idle``. The driver sets this longer than the
queue manager's longest residence, so that an idle flow cannot hold an entry
forever. A queue that stops reporting holds the entry only until its flow
goes idle, so a flow still steered at least once every
``cfg_migration_idle`` ticks keeps the entry for as long as that lasts.

A drain takes effect one cycle after the report or the idle test that caused
it. At most one entry drains in a cycle, the lowest index first, so every
drain gives its own ``evt_drain_report`` or ``evt_drain_idle`` pulse. A
lookup steered to the old queue in that cycle or later cancels a pending
drain, so an entry never drains behind a lookup that was still answered with
the old queue. A report taken in the cycle of such a steer is read against T
before the steer and sets R, and the steer cancels the drain that the report
would cause. The next report of T or later then drains the entry.

4.6 Decision merge
------------------

The decision merge at edge 9 combines the bank response, the migration table
and the pending search, as the table below shows.

====================  ===========================  ==================================
Bank response         Migration entry of the slot  Decision
====================  ===========================  ==================================
hit                   none, FREE or RESERVED       the bank's queue
hit                   OPEN                         the old queue
hit                   DRAINED or COMMITTING        the new queue
miss, pending match   any                          the oldest matching insert's queue
miss, no match        any                          miss, queue 0
====================  ===========================  ==================================

``evt_hit`` pulses for every decision that is not a miss, whether the
queue came from a bank hit or from a pending insert.

While ``cfg_enable`` is 0, lookups are accepted and answered in order as
misses with the same latency. They are not sent to the banks, so they set no
hit bit, but they still advance N. Each lookup is marked as disabled or not
by the value of ``cfg_enable`` at edge 2. Inserts and updates are not
accepted while ``cfg_enable`` is 0, but an insert can still be accepted in
the cycle after ``cfg_enable`` falls. Entries already in the buffer are still
dispatched.

The frontend's ``lkp_ready`` and ``ins_ready`` fall 2 cycles after its
``rst_n`` or any ``bN_bank_ready`` falls at its pin, and stay low while the
frontend is in reset or any ``bank_ready`` is 0. An insert granted before
``ins_ready`` fell for ``cfg_enable`` or a ``bank_ready`` still arrives and
is written into the buffer, because its entry was counted at the grant
(section 4.2). The frontend takes
``ins_valid`` only in a cycle two cycles after one in which its ``ins_ready``
was high, and ignores it in every other cycle.

5. Top
======

The top holds the port stages, the AXI4-Lite slave and its registers, the
48-bit event counters, the tick generator, the expiry arbiter, the reset
synchronizers and the bank buses.

The lookup port stage is a 2-entry skid buffer with registered ready. The
insert port stage is one register, which passes every accepted insert to the
frontend at the next edge, so that a lookup accepted one edge later already
searches it. Its ``ins_ready`` register takes the frontend's ``ins_ready`` of
the previous cycle while CONTROL.ENABLE is 1 and the core is out of reset and
initialized. The port can therefore take an insert at every edge, and the
insert in its register always has a buffer entry, reserved by the frontend's
grant (section 4.2). The east stages are an output register for ``dec_`` and an
input register for ``drn_``. The expiry output queue on the north edge has 2
entries.

The bank buses are wires with repeaters only. Every partition input is
captured in a register next to its pin, and every partition output is driven
by a register next to its pin, so a bank-bus path is one register-to-register
cycle across the top.

The tick generator increments the 16-bit ``now_tick`` every TICK_PRESCALE + 1
cycles of ``clk`` (1 us at the reset value). After a core reset ``now_tick``
is 0 and counts from the first ``clk`` edge after the core reset ends, during
the banks' init sweep. It compares its count with the
current register value, so a new TICK_PRESCALE takes effect within the tick
period under way. An operation records the bank's
copy of ``now_tick`` in its decision cycle, which lags the top's count by one
cycle.

The expiry arbiter takes the four banks' expiry streams in round-robin order
into the output queue and adds the bank index in bits 63:62. It grants a bank
only when the output queue's spare entry will be free, and drives each bank's
``exp_ready`` by the pulse rule of section 3.5. A bank can therefore send at
most one event every 3 cycles, while the output can still carry one event in
every cycle from several banks.

Configuration is held in ``clk``-domain registers written through the
synchronous ``aclk`` interface, so an AXI reset alone leaves the tables and
configuration intact. Each access passes from ``aclk`` to ``clk`` and back by
registered toggle handshakes.

6. Clocking
===========

Two clocks enter the top, and the partitions see only ``clk``. The clocks are
listed below.

=========  ========  ======  ======================================
Clock      Port      Period  Use
=========  ========  ======  ======================================
``clk``    ``clk``   1.0 ns  every partition and the top's core logic
``aclk``   ``aclk``  2.0 ns  the AXI4-Lite slave, top only
=========  ========  ======  ======================================

``aclk`` is divided from ``clk`` outside the block, and its rising edges
coincide with every other rising edge of ``clk`` at the pins. The clocks are
timed together as synchronous clocks, with no false path or clock group
between them. A transfer between them needs registers on each side and no
synchronizer. A path from ``clk`` to ``aclk`` or back has 1.0 ns, and a path
within ``aclk`` has 2.0 ns.

The design has two modes. In ``func``, ``clk`` runs at 1.0 ns, ``aclk`` at
2.0 ns and ``scan_en`` is 0. In ``shift``, both clocks run at 10 ns from the
tester and ``scan_en`` is 1.

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Setup is
closed at SS (0.63 V, 100 C) and hold is checked at SS and FF. Cells and nets
carry 5% derates early and late, and the macros, which have only a typical
view, carry 10%.

Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_L`` and every
output carries 5 fF.

7. Resets
=========

7.1 Reset structure
-------------------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both
are active low and asynchronous at the pins. Each passes through its own
two-stage synchronizer in its own domain at the top. Every flip-flop then uses
a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one.
The top sends a registered core reset to each partition's ``rst_n`` port, and
each partition captures it in a register next to the pin. Only valid bits,
state and counters are reset. Data registers are not, and are gated by their
valid bits. The top's ``dec_`` output register is the exception. Its queue and
tag are reset with ``dec_valid``, because the frontend takes the core reset
one edge later and presents decisions until then.

Counting from edge 1, the first ``clk`` edge that samples ``rst_n`` low, the
synchronizer output is low after edge 2 and the core logic is reset from
edge 4. The readies of ``lkp_`` and ``ins_`` fall one edge earlier
(Batzen-FST Interface, section 8), so no transfer is taken at an edge where
a port stage is being reset.

Both resets must be applied at power-up. The ``clk`` side of the AXI4-Lite
handshake keeps copies of the request and response toggles, which have no
core reset and become known only through the AXI reset.

7.2 Minimum lengths
-------------------

A reset shorter than its minimum is outside the specification. The pipeline
from a pin to the partitions delays a reset but does not shorten it, so the
minimum is set by what must see the reset, not by the number of stages. The
items for ``rst_n`` are listed below in ``clk`` cycles.

======  ===============================================================================
Cycles  Item
======  ===============================================================================
1       assertion missed by the first synchronizer stage
1       one edge with the reset low at every ``clk`` register
1       reset visible long enough to be sampled by an ``aclk`` edge
2       an AXI request sent in the last ``aclk`` cycle before the ``aclk`` side saw the
        reset must still find the ``clk`` side of the handshake in reset
5       total
======  ===============================================================================

The minimum length of ``rst_n`` is 8 ``clk`` cycles, which leaves 3 cycles for
further register stages in the reset or handshake paths.

The items for ``aresetn`` are listed below in ``aclk`` cycles.

======  ===============================================================================
Cycles  Item
======  ===============================================================================
1       assertion missed by the first synchronizer stage
1       one edge with the reset low at every ``aclk`` register
1       the ``clk`` side samples the AXI reset and resynchronizes its handshake copies
1       a response sent by the ``clk`` side in the cycle before it saw the reset must
        still find the ``aclk`` side in reset
4       total
======  ===============================================================================

The minimum length of ``aresetn`` is 4 ``aclk`` cycles (8 ``clk`` cycles).

7.3 A reset of one domain
-------------------------

A core reset alone (``rst_n``) returns the tables, the migration table, the
pending buffer, the counters and the configuration to their reset values, and
every bank then runs its init sweep. CONTROL.ENABLE returns to 0, so the table
stays disabled until the driver enables it, and STATUS.CORE_RESET is set. An
access that the ``clk`` side has taken but not yet answered is rolled back to
pending and answered after initialization. The ``aclk`` side marks an
accepted access whose response has not yet arrived as aborted when it sees
the core in reset or initializing, and an aborted access is answered with
SLVERR and has no effect.

An AXI reset alone (``aresetn``) abandons the AXI4-Lite transaction in
progress without a response and leaves the tables, configuration, counters
and STATUS intact. While it lasts, the ``clk`` side takes no new access and
copies both of its toggles from the ``aclk`` request toggle, so no spurious
access follows. An access that the ``clk`` side had already taken completes
there.

The behaviour at the ports during and after each reset, including the first
cycle after it ends, is given in Batzen-FST Interface.

8. Floorplan
============

8.1 Utilization
---------------

Utilization is the standard-cell area, taps included and fill and decap
excluded, over the core area less the macros. It is measured on the routed
database by the project's own script, which requires the target or up to 4
points above it. The targets are 56% for the bank and 62% for the frontend.
Sign-off's ``utilisation_pct`` counts the macros too, so it reads higher for
the bank.

Each outline below is sized from the cell area after the clock tree and the
hold repair, when scan chains follow the clock gates and partition ports
carry the 30 ps hold budget of section 9. The locked outline goals are
15,400 um2 for the bank and 6,970 um2 for the frontend. Every core is inset
by 1.08 um from its die edge.

8.2 Bank
--------

The bank outline is 156.114 x 92.880 um. A ``fakeram_256x128`` is
16.72 x 84.0 um and a ``fakeram_256x64`` is 16.72 x 42.0 um, with all pins on
M4 along one long edge (the west edge in R0). The six macros stand in one row
on the south edge, in pairs of MY and R0, so that each pair's pin edges face
one channel and the backs of neighbouring pairs abut. From west to east the
row is key macros 0 and 1, the state and timestamp macros, then key macros 2
and 3. The four-way pick sits above the middle channel, where it sees the
four match bits at the same distance and the state word beside it. The
free area above the two 256x64 macros holds the stash, write buffer, hit map,
sweep and the request and response registers, under the pins.

The sizes are derived below.

=============================================================  ===================
Quantity                                                       Value
=============================================================  ===================
cells and taps after the tree and hold repair                  about 3,930 um2
free core at 56% to 58%                                        6,780 to 7,020 um2
macro area, 4 x 1,404.5 + 2 x 702.2 um2                        7,022 um2
core height, 336 rows of 0.27 um                               90.72 um
band north of the key macros, 90.72 - 84 um                    6.72 um
core width, 100.32 um of macros and three channels             153.954 um
width of each channel, (153.954 - 100.32) / 3                  17.88 um
outline, core plus 1.08 um on every side                       156.114 x 92.880 um
die area                                                       14,500 um2
=============================================================  ===================

The height keeps a 6.7 um band north of the key macros, where the pins'
nets spread out. A core 2.4 um taller than the key macros overflowed the
global route over key macro 2, so the width was narrowed instead.

The bank has 280 signal pins, all on the north edge, on M5 at every fourth
track (0.192 um), centred over the area between key macros 1 and 2. The bank
bus takes the middle of the row (59.72 to 92.36 um), with scan, reset,
configuration and tick to the west and the expiry stream to the east.

The macros take their clock from the register tree's trunk through buffers
of their own, about 100 ps at SS ahead of the registers' mean arrival, so
the decision, which starts at the SRAM outputs, gains that time and the
SRAM inputs meet their 50 ps hold time without buffers.

8.3 Frontend
------------

The frontend outline is 251.478 x 27.540 um (4,617 sites by 94 rows). It is
as wide as its four bank-bus groups need, and as tall as the utilization
target then allows, with two rows added for routing.

=============================================================  ===================
Quantity                                                       Value
=============================================================  ===================
group of bank 0 at the west end, 171 pins at 0.144 um          24.6 um
group of bank 1, 171 pins at the bank's 0.192 um               32.8 um
start of bank 2's group past bank 1's                          166.062 um
group of bank 3 at the east end, 171 pins at 0.144 um          24.6 um
width with 0.6 um at the ends, on the site grid                251.478 um
cells and taps after the tree and hold repair                  about 3,930 um2
core at 63%, 3,930 / 0.63                                      6,240 um2
core height, 6,240 / 249.3 um, in whole pairs of rows          24.84 um
two rows more for routing                                      25.38 um
outline                                                        251.478 x 27.540 um
die area                                                       6,926 um2
=============================================================  ===================

Bank 2's group starts 2 x 156.114 + 5.922 - 59.724 - 92.364 = 166.062 um
east of bank 1's, from the bank's width, the channel between banks and the
bank's bus pins. The groups of banks 1 and 2 then lie straight above those
banks' bus pins at the top, in each bank's pin order and at its pitch, so
their nets drop through the channel below without a jog. The groups of banks
0 and 3 stand at the west and east ends, so their buses leave the frontend
toward their banks and never run sideways under it.

The west edge carries ``lkp_`` and ``ins_`` (273 pins) on M4 and M6
together. The configuration and tick (``cfg_``, ``now_tick``) enter on the
north edge at its west end, near the top's registers, and clocks, reset
and scan in the middle of that edge. The east edge carries ``dec_`` and
``drn_``, with ``evt_`` at its north end.

8.4 Top
-------

The top outline is 644.382 x 141.480 um. ``u_bank0`` to ``u_bank3`` stand
west to east along the south edge in the orientations R0, R0, MY and MY.
``u_frontend`` stands 9.858 um above the bank row, placed so that its group
of bank 1 lies straight above bank 1's bus pins, which puts it within a site
of the middle. The sizes are derived below.

=============================================================  ===================
Quantity                                                       Value
=============================================================  ===================
bank row, 4 x 156.114 + 3 x 5.922 um                           642.222 um
width with the core insets                                     644.382 um
channels between banks                                         5.92 um
gap between the bank row and the frontend                      9.858 um
height, 1.08 + 92.88 + 9.858 + 27.54 + 9.042 + 1.08 um         141.48 um
band between the frontend and the core's north edge            9.042 um
frontend position (x)                                          196.56 to 448.04 um
=============================================================  ===================

The channels are within the 10 um limit. The top's own logic fills the two
side strips beside the frontend. The west strip holds the lookup and insert
port stages and the AXI4-Lite slave and registers. The east strip holds the
decision and drain port stages, the counters and the expiry arbiter. The
AXI and expiry pins are on the north edge above them.

The bus layers follow the pins. Every bus pin, on the banks' north edges and
the frontend's south edge, is on M5, so the drops of banks 1 and 2 run on M5
straight through the gap, and the buses of banks 0 and 3 turn onto M4 and M6
in the side strips. M2 is left mostly to the top's cells. Partitions route
on M1 to M6 and the top on M1 to M7, which is vertical and crosses the
partitions only from north to south. The top's utilization is not fixed.

9. Port budgets
===============

9.1 Partition ports
-------------------

Every partition port is registered next to its pin, so a path between
partitions is one cycle of 1,000 ps from a register in the driving partition
to a register in the receiving one. The cycle is split as follows.

==========================================  ======
Part of the path                            Budget
==========================================  ======
inside the driving partition                250 ps
across the top (wire and repeaters)         450 ps
inside the receiving partition              300 ps
==========================================  ======

A partition output therefore gets an output delay of 450 + 300 = 750 ps, and
a partition input an input delay of 250 + 450 = 700 ps. The same values apply
to every ``clk`` port of both partitions, bank buses, ``lkp_``, ``ins_``,
``dec_``, ``drn_``, ``cfg_`` and ``evt_`` alike, and count from the mean
clock arrival at the port registers. Each partition's constraints also apply
the 30 ps setup uncertainty inside its own share, so the split holds with
margin when the path is timed flat.

The bank bus is estimated at about 300 ps, within the 450 ps given to the
top.

Hold is budgeted in the same way. Each port is driven by a register of the
top or of the other partition, and the driving side keeps its output at
least 30 ps past its mean clock arrival, about a fast-corner clock-to-output
and a port buffer. A partition input therefore gets a minimum input delay of
30 ps and a partition output a minimum output delay of -30 ps, in both
modes. Without it, every input register clocked later than the mean needed
hold buffers against a budget of 0, and the bank's hold repair took about
6,800 buffers. The project's flat timing check times both halves of each
boundary path together.

9.2 Top ports
-------------

The external delays of the top's interfaces apply in both directions, and
count from the mean clock arrival at the port registers. They leave the top
the budgets below, after the 30 ps setup uncertainty.

===============  ========  ==========  ==============
Interface        Clock     External    Inside the top
===============  ========  ==========  ==============
lookup           ``clk``   400 ps      570 ps
insert           ``clk``   550 ps      420 ps
drain            ``clk``   450 ps      520 ps
decision         ``clk``   500 ps      470 ps
expiry           ``clk``   400 ps      570 ps
AXI4-Lite        ``aclk``  800 ps      1,170 ps
scan             ``clk``   30%         670 ps
every port       shift     30%         6,970 ps
===============  ========  ==========  ==============

``rst_n`` and ``aresetn`` are asynchronous. They are bounded to 1.0 ns from
the pin to the first synchronizer stage, with no hold check.

10. Power
=========

Each partition has M1 rails, M5 and M6 straps and a macro grid onto the
SRAMs' M4 pins, with its supply pins on M6. The top adds M7 straps over the
partitions, joined to their M6 pins, and is fed at points on M7 that stand
for the chip grid above it. The M7 straps over each partition form one set
with a VDD and VSS pair over its middle, at a pitch of 10.8 um, and they are
the top's supply pins. The feed points stand every 5.4 um along each strap.

The drops of a partition and the top add, so the 3% static IR limit of every
rail is divided as 2.0% for each partition and 1.0% for the top. The SRAMs
are taken at 4 mW for each ``fakeram_256x128`` and 2.5 mW for each
``fakeram_256x64``, which gives 21 mW of macro power in each bank and 84 mW
in the block.

11. Scan and Vt
===============

Every flip-flop is a scan flip-flop (SDFH). SDFH has only a QN output, so every
chain inverts once per flip-flop. Clock gates are ``ICGx1_ASAP7_75t_L`` behind
``batzen_clock_gate``, with the test enable on ``scan_en``, so gated registers
shift in ``shift`` mode. Clock gates are used on wide and rarely written
register groups (hit-map rows, stash entries, pending-buffer entries,
migration entries, the lookup skid buffer, the frontend's per-bank request
data registers, configuration registers, the counters' hold register).

Each partition has four chains, and the top four of its own. Top chain k runs
from ``scan_in[k]`` through the top's own flip-flops, then ``u_frontend``,
``u_bank0``, ``u_bank1``, ``u_bank2`` and ``u_bank3``, and out at
``scan_out[k]``. A chain that mixes ``clk`` and ``aclk`` flip-flops has a
lockup latch between them, and no chain ends on a synchronizer's first
stage. The scan ports are declared in the RTL of every level. In the
partitions' RTL ``scan_out`` is tied to 0, and the chains are stitched after
synthesis.

SLVT cells are at most 35% of the cells at each level. LVT is the main
flavour and gives the flip-flops and clock buffers.

12. Revisions
=============

Two revisions are delivered. The base revision drops and counts an insert
when its bucket and the stash are both full. The ECO revision is a
functional change to the bank, taken after netlist freeze, in which such an
insert evicts a flow of its bucket instead. Every operation that does not
evict gives the same response, writes and port trace in both revisions.

12.1 Eviction
-------------

An insert that finds no matching key, no free way and no free stash entry
evicts one way of its bucket. The candidates are the ways whose merged state
word has the migrating bit at 0. A parity error does not change the
candidates. If all four ways are migrating, the insert is FULL as in the
base revision. The stash is never evicted from.

The victim is the oldest candidate by the rule below, which uses the merged
timestamps and ``now_tick`` of the decision.

1. A way is wrapped when its timestamp is greater than ``now_tick``, both
   taken as 16-bit unsigned numbers.
2. A wrapped way is older than a way that is not wrapped.
3. Between two ways that are both wrapped or both not, the way with the
   smaller timestamp[15:8] is older.
4. Between ways of equal age the lowest way is taken.

As a number, the age of way w is 256 x wrapped_w + now_tick[15:8] -
timestamp_w[15:8], which lies between 0 and 256, and the largest age wins.
The rule above gives exactly this order. A wrapped way is at least
now_tick[15:8] + 1 old and any other way at most now_tick[15:8], and within
each group the age falls as timestamp[15:8] rises. The age equals
(now_tick[15:8] - timestamp_w[15:8]) mod 256 in every case but one. A
wrapped way whose timestamp[15:8] equals now_tick[15:8] was stamped at
least 65,281 ticks before, and its age is 256 instead of 0. A wrapped bit
taken from timestamp[15:8] > now_tick[15:8] alone would give the mod 256
age, and would differ from the rule in that case only.

The victim way is written exactly as an insert into a free way. It receives
the key and its parity, the state word (valid 1, migrating 0, queue parity,
queue) and the current tick as timestamp, and its hit bit is cleared. The
response has ``rsp_hit`` 0, the installed queue, the victim's slot,
``rsp_migrating`` 0 and status EVICTED. The write posts a buffer entry and
returns its credit at the drain (section 3.4). The key of the evicted flow
is not reported.

12.2 Age order
--------------

A timestamp is written by the insert and by a sweep visit that finds the
hit bit set. The rule of section 12.1 therefore orders the candidates by
their last recorded activity, to within 256 ticks, as long as every
candidate was stamped fewer than 2^16 ticks before the decision. With aging
enabled, a way that is not refreshed either expires at the first visit after
it passes ``cfg_timeout`` or is kept, so its stamp is never older than
``cfg_timeout`` plus the time V between two visits of its bucket. The order
holds when ``cfg_timeout`` + V is below 65,536 ticks.

The condition fails in the cases below.

* Aging is disabled, which is the reset value. No stamp is refreshed, so the
  candidates are ordered by insert time, and a flow inserted 2^16 ticks or
  more before reads as young again.
* ``cfg_timeout`` is too large for V (0xFF00 or above leaves V fewer than
  256 ticks, and the reset value 0xFFFF never expires a flow).
* ``exp_ready`` is held low. The sweep then stops with the expiry queue
  full or stays on one bucket (section 3.5), and V grows for every other
  bucket.
* A request is waiting in every cycle, so the sweep never starts.

Outside the condition the bank still applies the rule of section 12.1 to the
stored 16-bit stamps and flags nothing. A stamp older than 2^16 ticks reads
younger by a multiple of 2^16 ticks, so a flow idle for 66 ms can be kept
while a flow last hit 5 ms before is evicted. The choice remains exactly
defined by the rule, and verification checks the rule, not the true age.

Ways stamped in the same unit of 256 ticks tie, and the lowest of them is
taken. While the other ways of a full bucket were stamped in the current
unit, each further insert therefore evicts the way that received the flow
installed just before.

The ECO revision must run with aging enabled, ``cfg_timeout`` at most
0xF000 and the expiry stream taken, which leaves 4,096 ticks (4.1 ms at the
reset TICK_PRESCALE) for V. Without requests a sweep round takes at most
2,048 cycles (section 3.5).

12.3 Expired flows
------------------

A candidate that is already past ``cfg_timeout`` but has not been expired
by the sweep, for example because the expiry queue was full at its last
visit, is evicted like any other candidate and is never reported. No
eviction pushes an expiry event, whether the evicted flow is live or past
its timeout. In the ECO revision the expiry stream therefore does not
account for every flow that leaves the table, and EVICTIONS counts the
flows removed by inserts.

The way is not expired first, because that would drop the new flow as FULL
to keep a dead one, and would bring the 18-bit timeout sum of the aging unit
into the status, post and credit of the one-cycle decision.

12.4 Implementation
-------------------

The change replaces the free-way pick inside the one-cycle decision. It adds
no pipeline stage and no flip-flop, and the port and cycle trace of every
operation that does not evict is that of the base revision. The victim is
formed from the merged timestamp and state rows and ``now_tick`` alone, in
parallel with the key compares, as follows.

* The wrapped bit of each way is the aging unit's own 16-bit compare of the
  stamp with ``now_tick`` (``no_wrap``), which every decision already forms.
  No age is formed by subtraction.
* Each of the six pairs of ways compares timestamp[15:8] in a balanced
  tree. Each bit gives a greater and an at-least term, and three levels of
  AND-OR join them over the 8 bits.
* Each pair meets its two wrapped bits in its last select. If the lower
  way has wrapped, the upper way is older when it has wrapped too and its
  stamp is smaller. Otherwise the upper way is older when it has wrapped or
  its stamp is smaller.
* A way wins when it is a candidate and is older than every other
  candidate, ties taken by the lower way.
* The install nets carry the first free way if there is one, else the
  victim, through a 2:1 select on ``any_free``, which is the last step of
  the pick before ``install_mask`` and ``install_index``. The one-hot
  ``install_mask``
  selects the written state and timestamp words and gives the hit mask, and
  ``install_index`` gives ``key_way`` and the response slot. The key
  compares gate only the post, the hit mask, the status and the credit, as
  in the base revision.

The base revision keeps by name through synthesis every net that the
eviction reads or drives again: ``install_mask``, ``install_index``,
``install_way``, ``insert_room``, ``stash_room``, ``any_free``, ``found``,
``insert_op``, ``way_migrating``, ``way_stamp`` and the aging unit's
``no_wrap``. The change is therefore an edit of the routed bank that adds the
pick between these nets and drives the install nets and the status from it.

In the netlist edit the six stamp compares are library cells
(``batzen_bank_age_order``), one MAJ cell for each bit pair and two levels
of AO21 cells, because ABC maps the written tree of the pick synthesized
alone as a carry chain. Synthesized alone with the bank's settings
(``make bank-eco-pick``), the pick has 196 cells, and with every input at
0 ps its longest path from a stamp to ``install_mask`` is 220.7 ps at SS
(11 cells). The edit adds these cells, one buffer on each of the 32 stamp
bits and the 3 restored wrap compares, 231 cells in all.

The decision was synthesized alone with the bank's synthesis settings, base
and changed, and both netlists were timed at SS with an ideal clock, no
wires, the SRAM outputs at 240 ps and the other inputs at 60 ps
(``make eco-measure``). These figures are estimates. The changed decision
has 208 more cells than the base decision (7,383 against 7,175) and the
same 387 flip-flops. Of these, 133 cells lie between the kept nets, which is
the logic that the edit adds. The rest is the spread of resynthesizing the
unchanged logic. The worst arrival at any decision register is 688.8 ps in
the changed decision (state and timestamp macros to the credit) and
700.9 ps in the base (state and timestamp macros to the response queue), so
the pick does not lengthen the worst decision path. The arrival at single
groups of decision registers does rise. The largest rise over all start
points is given for each group below, and the base revision must keep that
rise plus 20 ps of setup slack on the group for the change to fit without
new repair. The rise of the timestamp words comes from ``now_tick``, whose
path now runs through the wrap compares and the pick and arrives at
517.9 ps, 169.8 ps before the group's worst path from the macros (687.7 ps,
a rise of 194.7 ps). Paths from the key compares, the stash, the hit bits
and the other flip-flops, which do not pass through the pick, moved by
-36.8 to +25.0 ps between the two netlists, which is the spread of the
synthesis itself.

=======================================  ===========  ==============
Decision registers                       Added (ps)   Margin (ps)
=======================================  ===========  ==============
``d_write`` state words                  53.1         73.1
``d_write`` timestamp words              278.9        298.9
``d_write.key_way``                      200.5        220.5
``d_hit_mask``                           25.0         45.0
``d_response`` slot                      57.5         77.5
``d_response`` status                    4.5          24.5
``d_response`` queue                     0.6          20.6
``d_post``                               0.0          20.0
``d_credit``                             34.7         54.7
=======================================  ===========  ==============

The change adds or moves at most 250 cells in each bank, and new flip-flops
join existing clock leaves and scan chains. Macros, pins, outline, clock
tree and top stay frozen, and all four bank instances take the same change.
The RTL and testbench changes are kept as patches that are applied to a copy
of the frozen sources, so the base revision still rebuilds unchanged.

13. Changes to the first plan
=============================

The plan was changed in the following points after its reviews.

* ``req_op`` is 2 bits instead of 3, because only four operations exist and an
  unread input bit would leave an unread port.
* The bank's ``exp_data`` is 62 bits, because a bank does not know its own
  index. The top adds the bank field.
* An update reserves its migration entry when it is dispatched and never
  waits. A
  second update of a migrating flow replaces the new queue of an OPEN entry,
  or is dropped and counted.
* The drain test uses 24-bit extended tags and a per-entry last report, with
  the horizon of section 4.5.
* A drain report names the tag of the last packet removed from its queue.
* The sweep ages the stash as its visit 256.
* Pending writes keep their order per bank instead of per bucket, which
  also keeps the order of every bucket and key.
* A sweep decision that meets a parity error raises ``evt_parity``.
