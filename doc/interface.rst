====================
Batzen-FST Interface
====================

1. Interfaces
=============

Batzen-FST is seen from outside through six interfaces: lookups and inserts
on the west edge, decisions and drain reports on the east edge, and the
expiry stream and the AXI4-Lite slave on the north edge. Every interface
except AXI4-Lite runs on ``clk``. Every top output is driven by a register,
and every top input enters a register through at most the skid buffer's
ready or the expiry queue's pop.

The design, its pipeline and the rules behind the answers are given in
Batzen-FST Specification.

2. Top ports
============

The top's ports are listed below. External delays apply in both directions
of an interface and count from the mean clock arrival at the port registers.

=====================  =====  ===  =====  ========  ==============
Port                   Width  Dir  Edge   Clock     External delay
=====================  =====  ===  =====  ========  ==============
``clk``                1      in   north  clock     
``aclk``               1      in   north  clock     
``rst_n``              1      in   north  async     1.0 ns bound
``aresetn``            1      in   north  async     1.0 ns bound
``scan_en``            1      in   north  ``clk``   30%
``scan_in``            4      in   north  ``clk``   30%
``scan_out``           4      out  north  ``clk``   30%
``lkp_valid``          1      in   west   ``clk``   400 ps
``lkp_ready``          1      out  west   ``clk``   400 ps
``lkp_key``            120    in   west   ``clk``   400 ps
``lkp_tag``            16     in   west   ``clk``   400 ps
``ins_valid``          1      in   west   ``clk``   550 ps
``ins_ready``          1      out  west   ``clk``   550 ps
``ins_op``             1      in   west   ``clk``   550 ps
``ins_key``            120    in   west   ``clk``   550 ps
``ins_queue``          12     in   west   ``clk``   550 ps
``dec_valid``          1      out  east   ``clk``   500 ps
``dec_miss``           1      out  east   ``clk``   500 ps
``dec_queue``          12     out  east   ``clk``   500 ps
``dec_tag``            16     out  east   ``clk``   500 ps
``drn_valid``          1      in   east   ``clk``   450 ps
``drn_queue``          12     in   east   ``clk``   450 ps
``drn_index``          16     in   east   ``clk``   450 ps
``exp_valid``          1      out  north  ``clk``   400 ps
``exp_ready``          1      in   north  ``clk``   400 ps
``exp_data``           64     out  north  ``clk``   400 ps
``s_axil_awvalid``     1      in   north  ``aclk``  800 ps
``s_axil_awready``     1      out  north  ``aclk``  800 ps
``s_axil_awaddr``      12     in   north  ``aclk``  800 ps
``s_axil_wvalid``      1      in   north  ``aclk``  800 ps
``s_axil_wready``      1      out  north  ``aclk``  800 ps
``s_axil_wdata``       32     in   north  ``aclk``  800 ps
``s_axil_wstrb``       4      in   north  ``aclk``  800 ps
``s_axil_bvalid``      1      out  north  ``aclk``  800 ps
``s_axil_bready``      1      in   north  ``aclk``  800 ps
``s_axil_bresp``       2      out  north  ``aclk``  800 ps
``s_axil_arvalid``     1      in   north  ``aclk``  800 ps
``s_axil_arready``     1      out  north  ``aclk``  800 ps
``s_axil_araddr``      12     in   north  ``aclk``  800 ps
``s_axil_rvalid``      1      out  north  ``aclk``  800 ps
``s_axil_rready``      1      in   north  ``aclk``  800 ps
``s_axil_rdata``       32     out  north  ``aclk``  800 ps
``s_axil_rresp``       2      out  north  ``aclk``  800 ps
=====================  =====  ===  =====  ========  ==============

In ``shift`` mode every port is budgeted at 30% of the 10 ns period. The
slave has no AWPROT or ARPROT ports.

3. Lookups and decisions
========================

``lkp_`` and ``ins_`` are valid/ready interfaces. A transfer takes place at
each rising edge of ``clk`` at which valid and ready are both high. The sender
may raise valid at any time and must then hold valid and its data unchanged
until the transfer. Ready is a register output and may fall without a
transfer.

Every accepted lookup gets exactly one decision, and decisions are presented
in acceptance order. ``dec_`` has no ready. ``dec_valid`` is high for one
cycle per decision, with the fields below. While ``dec_valid`` is 0,
``dec_miss``, ``dec_queue`` and ``dec_tag`` are 0.

=============  =========================================================
Field          Value
=============  =========================================================
``dec_miss``   1 when the key is neither in the table nor pending
``dec_queue``  the queue chosen for the flow, 0 on a miss
``dec_tag``    the lookup's ``lkp_tag``
=============  =========================================================

The latency is given in Batzen-FST Specification, section 2. A lookup sees
every insert, update and commit of its key that was accepted at an earlier
edge than the lookup. While CONTROL.ENABLE is 0 every lookup is answered as a
miss.

Tags must be the receive sequence of the packets. Each lookup's tag is the
previous lookup's tag plus one (mod 2^16), with no gaps, and every lookup
counts whatever its answer. The migration table compares tags with drain
reports and measures its horizons by the distance between them, so the
drain rule holds only for such a sequence.

4. Inserts and updates
======================

``ins_op`` selects the operation: 0 for an insert (install ``ins_key`` on
``ins_queue``) and 1 for an update (move the flow ``ins_key`` to
``ins_queue``). ``ins_ready`` is high in every cycle in which CONTROL.ENABLE
is 1 and the pending-insert buffer has room by the rule of Batzen-FST
Specification, section 4.2. That rule counts the inserts that may still be on
their way to the buffer, so ``ins_ready`` can fall while entries are still
free. Inserts already accepted always proceed. A stream of inserts is accepted
at one per cycle while every entry leaves the buffer in the cycle after it is
written, as when the inserts go to banks other than the lookups'. Inserts that
all go to one bank are limited by its 3 write credits to about 3 in every 8
cycles, and inserts to random banks beside a lookup in every cycle are limited
by the buffer's depth.

An insert of a key that is present when it reaches its bank changes nothing
and is counted as a duplicate. An insert into a full bucket
with a full stash is dropped and counted (base revision) or evicts the oldest
flow of the bucket that is not migrating (ECO revision). An update of a key
that is not present is counted as an update miss.

An update that finds the flow keeps it on its old queue until a drain report
for the old queue passes the last packet steered there, or until no lookup has
been steered there for MIGRATION_IDLE ticks. From then on lookups of the flow
are answered with the new queue. Once the flow has been steered there for
2^22 lookups past the old queue's last report, further reports are ignored
and only the idle time moves the flow. The drain rule, this stale rule and
their horizon are given in Batzen-FST Specification, section 4.5.

5. Drain reports
================

``drn_`` has no ready and takes one report in any cycle in which
``drn_valid`` is high. ``drn_index`` is the ``lkp_tag`` of the last packet
removed from queue ``drn_queue``. A report applies to every open migration
whose old queue is ``drn_queue``, and a report for a queue with no open
migration changes nothing.

6. Expiry events
================

``exp_`` is a valid/ready interface with the same rules as ``lkp_``, driven
from a 2-entry output queue. ``exp_data`` is defined only while
``exp_valid`` is high. An event reports a flow that the aging sweep has
removed, with the fields below.

=======  ==========  ============================================
Bits     Field       Value
=======  ==========  ============================================
63:62    bank        bank index, 0 to 3
61:54    bucket      bucket of the flow
53:50    slot        0 to 3 for a way, 8 to 15 for a stash entry
49:38    queue       the flow's queue
37:22    timestamp   the tick of its last insert or recorded hit
21:0     key         key[21:0] of the flow
=======  ==========  ============================================

Inserts report no slot, so the fields do not name a flow uniquely when two
flows of one bucket agree in key bits 21:0. Events of one bank leave in the
order the bank produced them. The order between banks is free. No event is
lost while ``exp_ready`` is low, because the sweep waits for free queue
entries.

7. AXI4-Lite slave
==================

7.1 Transactions
----------------

The slave has 12-bit addresses and 32-bit data and handles one transaction at
a time. It raises ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` only in answer to a presented request, as AXI4-Lite
allows. A new address is accepted only after the previous response has been
taken. A write accepts its address and data in the same cycle, once
``s_axil_awvalid`` and ``s_axil_wvalid`` are both high. When a write and a
read are presented together, the write goes first. Address bits 1:0 are
ignored. ``s_axil_wstrb`` is honoured per byte, and a byte without its strobe
is left unchanged.

A read of an unmapped address returns SLVERR (2'b10) with read data 0, and a
write to one returns SLVERR with no effect. A write to a read-only register
returns OKAY with no effect. ``s_axil_bresp`` and ``s_axil_rresp`` are 0
while their valid is low.

A configuration write takes effect for every lookup and insert accepted
after its write response has been presented. For those accepted between the
write's address handshake and its response, the handshake edge included, the
order is free. A lookup accepted earlier that is still held when the write
acts, in the lookup port's skid buffer or by the dispatch hold rule of
Batzen-FST Specification, section 4.3, can also be answered under the new
CONTROL.ENABLE (order free).

7.2 Register map
----------------

The registers are listed below. Every unlisted bit reads 0 and ignores
writes.

============  ==============  ======  ============  ==================================================
Offset        Name            Access  Reset         Fields
============  ==============  ======  ============  ==================================================
0x000         ID              RO      0x42465354    [31:0] "BFST"
0x004         CONTROL         RW      0x00000000    [0] ENABLE, [1] AGE_ENABLE
0x008         STATUS          mixed   0x00000001    [0] CORE_RESET (W1C), [1] READY (RO)
0x00C         TICK_PRESCALE   RW      0x000003E7    [15:0] clk cycles per tick, less one
0x010         AGE_TIMEOUT     RW      0x0000FFFF    [15:0] ticks
0x014         MIGRATION_IDLE  RW      0x000003E8    [15:0] ticks, at most the maximum below
0x018         NOW_TICK        RO      0x00000000    [15:0] current tick
0x020         SECRET0         RW      0x6D5A56DA    [31:0] S_0 to S_31
0x024         SECRET1         RW      0x255B0EC2    [31:0] S_32 to S_63
0x028         SECRET2         RW      0x4167253D    [31:0] S_64 to S_95
0x02C         SECRET3         RW      0x43A38FB0    [31:0] S_96 to S_127
0x030         SECRET4         RW      0x80000000    [31] S_128
0x100 + 8n    COUNTn_LO       RO      0x00000000    [31:0] bits 31:0 of counter n
0x104 + 8n    COUNTn_HI       RO      0x00000000    [15:0] held bits 47:32
============  ==============  ======  ============  ==================================================

Bit b of SECRETn holds S_(32n + 31 - b), so SECRET0[31] is S_0, the most
significant bit of the first byte of the RSS key. The reset value is the
first 129 bits of the usual default RSS key.

ENABLE turns the table on. AGE_ENABLE runs the aging sweep. A way expires
when it is not migrating, was not hit since the last visit and
(NOW_TICK - timestamp) mod 2^16 is greater than AGE_TIMEOUT, so the reset
value of AGE_TIMEOUT never expires a flow. CORE_RESET is set by every core
reset and cleared by writing 1. READY is 1 when no bank is initializing, so
STATUS reads 0x3 at the first access after a core reset. The secret must be
written only while the table is empty, because flows installed under an
earlier secret are no longer found.

MIGRATION_IDLE never holds more than a maximum set by TICK_PRESCALE, which
keeps (MIGRATION_IDLE + 1) x (TICK_PRESCALE + 1) at or below 4,128,768
cycles, within the drain horizon of Batzen-FST Specification, section 4.5.
A write that would store a larger value stores the maximum instead, and a
read then returns the maximum. The value is formed from the bytes written
and the bytes kept before it is compared. A TICK_PRESCALE write that lowers
the maximum below the stored value lowers MIGRATION_IDLE to the new maximum,
so a read after that write's response returns it. The maximum is listed
below.

==================  =================  ===============
TICK_PRESCALE       Tick at 1.0 GHz    Maximum (ticks)
==================  =================  ===============
0 to 1,023          1 ns to 1.024 us   4,000 (0x0FA0)
1,024 to 2,047      up to 2.048 us     2,000 (0x07D0)
2,048 to 4,095      up to 4.096 us     1,000 (0x03E8)
4,096 to 8,191      up to 8.192 us     500 (0x01F4)
8,192 to 16,383     up to 16.384 us    250 (0x00FA)
16,384 to 32,767    up to 32.768 us    125 (0x007D)
32,768 to 65,535    up to 65.536 us    62 (0x003E)
==================  =================  ===============

7.3 Counters
------------

The counters are 48 bits wide, count from 0 after a core reset and wrap.
Reading COUNTn_LO returns bits 31:0 of counter n and copies its bits 47:32
into one hold register common to all counters. Reading any COUNTn_HI returns
that hold register, so a LO read followed by a HI read gives one consistent
48-bit value. The hold register is 0 after a core reset. A read returns every
event that took place at least 16 ``clk`` cycles before its address was
accepted. The counters are listed below.

==  ================  ==========================================================
n   Name              Counts
==  ================  ==========================================================
0   LOOKUPS           decisions presented on ``dec_``
1   HITS              decisions with ``dec_miss`` = 0
2   INSERTS           inserts accepted on ``ins_``
3   INSTALLED         inserts written into a way or the stash
4   DUPLICATES        inserts that found their key present
5   FULL_DROPS        inserts dropped with bucket and stash full
6   EVICTIONS         inserts that evicted a flow (ECO revision only)
7   UPDATES           updates accepted on ``ins_``
8   UPDATE_MISSES     updates whose key was not present
9   UPDATE_DROPS      updates dropped (no free migration entry, or the flow's
                      migration already drained)
10  COMMITS           migrations completed by their commit
11  DRAINS_BY_REPORT  migrations drained by a drain report
12  DRAINS_BY_IDLE    migrations drained by the idle rule
13  EXPIRIES          events taken on ``exp_``
14  PARITY_ERRORS     bank decisions, sweep visits included, that met a parity
                      error, up to 4 a cycle
==  ================  ==========================================================

Every accepted insert is eventually counted once as INSTALLED, DUPLICATES,
FULL_DROPS or EVICTIONS. Every accepted update is counted once as
UPDATE_MISSES or UPDATE_DROPS, or opens or changes a migration.

8. Resets at the ports
======================

The behaviour of each port group during and after each reset is given below.
Edge 1 is the first edge of the reset's own clock that samples it low at the
pin. A port whose ready falls at edge n can still transfer at edge n.

====================  ====================================  ====================================
Ports                 ``rst_n`` low                         ``aresetn`` low
====================  ====================================  ====================================
``lkp_``, ``ins_``    ready low from the 3rd ``clk`` edge,  unaffected
                      until every bank has initialized
``dec_``              ``dec_valid`` low from the 4th edge   unaffected
``drn_``              ignored                               unaffected
``exp_``              ``exp_valid`` low from the 4th edge,  unaffected
                      queued events lost
AXI4-Lite             ``awready``, ``wready``, ``arready``  every output low from the 3rd
                      low from the 6th ``clk`` edge, until  ``aclk`` edge, transaction in
                      every bank has initialized            progress abandoned
====================  ====================================  ====================================

Lookups and inserts accepted before the readies fall may be lost. The
decisions presented after ``rst_n`` falls are an in-order prefix of the
lookups still outstanding, and each of them is correct.

After ``rst_n`` rises, ``lkp_ready`` and the AXI readies stay low until every
bank has finished its init sweep. ``lkp_ready`` rises no later than 300
``clk`` cycles after the rise at the pin. The AXI readies rise only in answer
to a presented request (section 7.1), which is accepted no later than 300
``clk`` cycles after the rise. ``ins_ready`` rises only after that and once
CONTROL.ENABLE has been set. A lookup, insert or AXI request presented in the
first cycle after ``rst_n`` rises is held by its valid, accepted at the first
edge with ready high and then handled normally.

After ``aresetn`` rises, the AXI readies stay low for 2 ``aclk`` edges, or 3
when the first is missed by the synchronizer. A request presented in the
first cycle after the rise is accepted when they rise and completes normally.
An AXI request never meets a table or register in reset, because the readies
are low while the core is in reset or initializing.

An AXI4-Lite access that is under way when ``rst_n`` falls ends as listed
below, by the stage that it has reached. The stage is not visible at the
ports, so for an access near the boundary between two stages either outcome
is correct.

=============================================  ==========================================
Stage when the core reset starts               Outcome
=============================================  ==========================================
presented, not yet accepted                    accepted after initialization, completes
                                               normally
accepted, not yet taken by the ``clk`` side    taken after initialization, SLVERR, no
                                               effect, read data 0
taken by the ``clk`` side, not yet answered    rolled back and answered after
                                               initialization with SLVERR, no effect and
                                               read data 0 (a write that it made is
                                               cleared by the reset)
answer returned to the ``aclk`` side           answered as without the reset, and the
                                               reset then clears a written value
answer waiting for ``bready`` or ``rready``    unaffected
=============================================  ==========================================

An AXI reset alone ends the access under way without a response. An access
that the ``clk`` side has already taken completes there, and one that it has
not yet taken is dropped. A write under way may therefore take effect or
not, and a COUNTn_LO read under way may update the counters' hold register.

9. Frontend ports
=================

The frontend's ports are listed below. Every port is registered next to its
pin. Every ``clk`` input has an input delay of 700 ps and every ``clk`` output
an output delay of 750 ps, counted from the mean clock arrival. The scan
ports are budgeted at 30% of the period.

===========================  =====  ===  =========================
Port                         Width  Dir  Edge
===========================  =====  ===  =========================
``clk``                      1      in   north
``rst_n``                    1      in   north
``scan_en``                  1      in   north
``scan_in``                  4      in   north
``scan_out``                 4      out  north
``lkp_valid``                1      in   west
``lkp_ready``                1      out  west
``lkp_key``                  120    in   west
``lkp_tag``                  16     in   west
``ins_valid``                1      in   west
``ins_ready``                1      out  west
``ins_op``                   1      in   west
``ins_key``                  120    in   west
``ins_queue``                12     in   west
``cfg_enable``               1      in   west, north end
``cfg_secret``               129    in   west, north end
``cfg_migration_idle``       16     in   west, north end
``now_tick``                 16     in   west, north end
``dec_valid``                1      out  east
``dec_miss``                 1      out  east
``dec_queue``                12     out  east
``dec_tag``                  16     out  east
``drn_valid``                1      in   east
``drn_queue``                12     in   east
``drn_index``                16     in   east
``evt_*`` (13 pulses)        1      out  east, north end
``bN_req_valid``             1      out  south, group N
``bN_req_op``                2      out  south, group N
``bN_req_bucket``            8      out  south, group N
``bN_req_slot``              4      out  south, group N
``bN_req_key``               120    out  south, group N
``bN_req_queue``             12     out  south, group N
``bN_rsp_valid``             1      in   south, group N
``bN_rsp_hit``               1      in   south, group N
``bN_rsp_queue``             12     in   south, group N
``bN_rsp_slot``              4      in   south, group N
``bN_rsp_migrating``         1      in   south, group N
``bN_rsp_status``            2      in   south, group N
``bN_rsp_credit``            2      in   south, group N
``bN_bank_ready``            1      in   south, group N
===========================  =====  ===  =========================

The bank-bus ports exist for N = 0 to 3, and the four groups are ordered
west to east. The event pulses are ``evt_lookup``, ``evt_hit``,
``evt_insert``, ``evt_installed``, ``evt_duplicate``, ``evt_full``,
``evt_evicted``, ``evt_update``, ``evt_update_miss``, ``evt_update_drop``,
``evt_commit``, ``evt_drain_report`` and ``evt_drain_idle``. Each is high for
one cycle per event of counters 0 to 12 in section 7.3.

At the frontend's ``lkp_`` and ``ins_`` ports, ready is a register output on
both sides of the boundary. At ``lkp_`` the frontend raises ready only when it
can take a transfer in that cycle, and the top's 2-entry skid buffer covers
the registered ``lkp_ready``. At ``ins_`` ready is a grant. An ``ins_ready``
high in cycle t lets the top accept one insert at its own port at the end of
cycle t + 1 and present it on ``ins_valid`` in cycle t + 2, where the
frontend takes it whatever its ready is then. An ``ins_valid`` in a cycle
without such a grant is ignored. The rule by which the frontend grants, and
the timing of both readies around reset, ``bank_ready`` and ``cfg_enable``,
are given in Batzen-FST Specification, sections 4.2 and 4.6.

10. Bank ports
==============

The bank's ports are listed below. All of them are on the north edge,
centred over the middle of the bank, and are registered next to their pins
with the same 700 ps and 750 ps budgets as the frontend.

====================  =====  ===  =============================================
Port                  Width  Dir  Meaning
====================  =====  ===  =============================================
``clk``               1      in   core clock
``rst_n``             1      in   core reset from a top register
``scan_en``           1      in   scan enable
``scan_in``           4      in   scan chain inputs
``scan_out``          4      out  scan chain outputs
``req_valid``         1      in   request in this cycle
``req_op``            2      in   0 LOOKUP, 1 INSERT, 2 UPDATE, 3 COMMIT
``req_bucket``        8      in   bucket
``req_slot``          4      in   slot (COMMIT)
``req_key``           120    in   key (LOOKUP, INSERT, UPDATE)
``req_queue``         12     in   queue (INSERT, COMMIT)
``rsp_valid``         1      out  response in this cycle
``rsp_hit``           1      out  see section 11
``rsp_queue``         12     out  see section 11
``rsp_slot``          4      out  see section 11
``rsp_migrating``     1      out  the slot's migrating bit before the operation
``rsp_status``        2      out  0 OK, 1 DUPLICATE, 2 FULL, 3 EVICTED
``rsp_credit``        2      out  write credits returned in this cycle, 0 to 2
``bank_ready``        1      out  0 during reset and the init sweep
``cfg_age_enable``    1      in   CONTROL.AGE_ENABLE
``cfg_timeout``       16     in   AGE_TIMEOUT
``now_tick``          16     in   current tick
``exp_valid``         1      out  expiry event valid
``exp_ready``         1      in   event taken
``exp_data``          62     out  event bits 61:0 of section 6
``evt_parity``        1      out  a decision met a valid way with a parity error
====================  =====  ===  =============================================

The bank does not know its own index. The top adds bits 63:62 of the event.

11. Bank bus protocol
=====================

The bank bus has no handshake. A request presented on ``req_`` in cycle t is
captured at the end of cycle t, and its response is presented on ``rsp_`` in
cycle t + 4, for every operation. The frontend sends a request only while
``bank_ready`` is 1, and a write operation only while it holds a credit for
the bank. A request field that the operation does not use is ignored.
Response fields other than ``rsp_credit`` and ``bank_ready`` are 0 while
``rsp_valid`` is 0. The response fields by operation are listed below.

==========  =========  ====================  =====================  ==================
Operation   rsp_hit    rsp_queue             rsp_slot               rsp_status
==========  =========  ====================  =====================  ==================
LOOKUP      key found  stored queue, 0 on    slot hit, 0 on miss    OK
                       a miss
INSERT      duplicate  queue installed, the  slot written or found  OK, DUPLICATE,
                       existing queue of a   (evicted way for       FULL or EVICTED
                       duplicate, 0 if FULL  EVICTED), 0 if FULL
UPDATE      key found  stored (old) queue,   slot hit, 0 on miss    OK
                       0 on a miss
COMMIT      1          the new queue         the committed slot     OK
==========  =========  ====================  =====================  ==================

``rsp_migrating`` is the slot's migrating bit before the operation, and 0 on
a miss or FULL. ``rsp_credit`` is independent of ``rsp_valid``, and its
timing is given in Batzen-FST Specification, section 3.4.

The bank's ``exp_`` port transfers an event at each edge where ``exp_valid``
and ``exp_ready`` are both high. The bank captures ``exp_ready`` in a register
next to its pin and pops its expiry queue one cycle later, so ``exp_valid``
and ``exp_data`` still show the taken event in the cycle after the transfer.
The top drives ``exp_ready`` toward each bank by the rules below.

1. ``exp_ready`` is raised only in a cycle after one in which ``exp_valid``
   was seen high. An event is never withdrawn, so ``exp_valid`` is still high
   when ``exp_ready`` is.
2. ``exp_ready`` is high for one cycle at a time, and then low for two
   cycles.

A ready in the cycle after a transfer would take the same event twice, and a
ready while ``exp_valid`` is low could pop an event that was pushed at that
edge and never taken. The top's expiry arbiter follows these rules, and the
bank testbench drives ``exp_ready`` by them alone.

12. Requests that meet
======================

The outcome of every case in which requests can meet on one address or
resource is given below. Where the outcome depends on timing that the ports do
not show, the order is free and either listed outcome is correct.

Lookup against a pending insert
    A lookup whose key misses in the bank but matches a pending insert is
    answered with the queue of the oldest matching insert.

Two inserts of one key
    The first installs and the second is counted as a duplicate. A lookup
    accepted between them, or after both, is answered with the first insert's
    queue. If the first is dropped as FULL, the second is decided on its own.
    If the first insert's flow leaves the table (it expires or, in the ECO
    revision, is evicted) while the second is still pending, a lookup decided
    by its bank after that is answered with the second insert's queue, which
    the bank then installs. Since the departure is not visible at the ports,
    the order is free between the two queues.

Lookup against an insert accepted at the same edge or later
    The lookup may be answered with the insert's queue or as a miss (order
    free), because a write that has waited 16 cycles passes held lookups.
    This holds for inserts accepted from the lookup's own edge until its
    decision.

Pending insert that the bank later drops
    A lookup that met the pending insert is answered with the insert's queue,
    even if the bank then drops the insert as FULL.

Lookup against a pending update
    Lookups do not search pending updates. The flow stays on its current
    queue until the update has reached its bank, and then on the old queue
    until the migration drains.

Insert and update of one key
    They reach the bank in acceptance order. An update accepted after an
    insert of its key finds the flow installed, unless the insert was dropped
    as FULL.

Drain report against a lookup of the same flow
    A report and a steer of the migrating flow to its old queue meet in the
    migration table when the report enters at the top's ``drn_`` pins four
    cycles before that lookup's decision leaves. The report is read against
    the last tag before the steer, and the steer cancels the drain, so the
    lookup is answered with the old queue. A report that enters one cycle
    earlier is cancelled in the same way, because its drain would take
    effect in the steer's cycle. A report that enters two or more cycles
    earlier drains the entry first, and the lookup gets the new queue. A
    report that enters later is read against the steer's tag.

Update against an open migration
    An update of a flow whose migration is open replaces the migration's new
    queue and keeps its last tag and last report. If the migration has
    already drained (its commit waits or is in flight), the update is dropped
    and counted. Two updates of one key accepted back to back behave the same
    way, and the second replaces the first's new queue.

Update when all eight migration entries are in use
    The update is dropped and counted in UPDATE_DROPS, the flow stays on its
    queue, and inserts keep flowing. This holds also for an update of a flow
    whose migration is open, because every update reserves a FREE entry at
    dispatch (Batzen-FST Specification, section 4.4). An entry counts as in
    use from the dispatch of its update until the response of its commit.

Update against a commit of the same flow
    If the commit reaches the bank first, the update opens a new migration
    from the committed queue. If the update reaches the bank first, it is
    dropped and counted (order free).

Sweep against a write to the same bucket
    Both are operations of the bank pipeline, ordered by their entry into it,
    and the later one sees the earlier.

Expiry against a lookup or insert
    A lookup decided before the expiry hits, and one decided after it misses.
    An insert of the expired key decided after the expiry installs it anew.
    Since the sweep's timing is not visible at the ports, the order is free
    for a flow whose age exceeds AGE_TIMEOUT.

Expiry against an update
    Ordered in the bank pipeline. An update after the expiry misses. An
    update before it sets the migrating bit, and a migrating flow never
    expires.

Commit against a lookup
    From the drain on, every lookup of the flow is answered with the new
    queue, both while the commit is in flight and after it.

Drain report against a commit
    A report that arrives after its migration has drained changes nothing.

Drain report against the opening of a migration
    A report presented before the update is accepted never applies to the new
    migration. A report presented after the first lookup that the open
    migration steers to the old queue applies. Between the two the order is
    free. A lookup decided before the update has reached its bank is also
    answered with the flow's current queue, by the bank, but the migration is
    not open yet, so for a report presented after such a lookup the order is
    free.

Drain report and idle drain together
    The migration drains once, counted by whichever rule acted first.

Drain report for a queue with no open migration
    It changes nothing and is not counted.

Simultaneous expiries from several banks
    Each event leaves exactly once. Events of one bank keep their order, and
    the order between banks is free.

Four expiries in one bucket with the expiry stream stalled
    The sweep stays on the bucket and pushes events as queue entries free,
    so no event is lost.

AXI write and read presented together
    The write is performed first, and the read returns the written value.

AXI access during a reset and in the first cycle after it
    Given in section 8.

Lookup or insert in the first cycle after a reset ends
    Given in section 8.

Configuration write against traffic
    Given in section 7.1.

MIGRATION_IDLE write against a TICK_PRESCALE write
    A MIGRATION_IDLE write is clamped to the maximum of the TICK_PRESCALE in
    force when it takes effect, and a later TICK_PRESCALE write can only
    lower the stored value (section 7.2). From the reset TICK_PRESCALE both
    orders leave the smaller of the value written and the maximum of the
    final TICK_PRESCALE.

Counter read against an increment
    A LO read and the copy of the upper bits into the hold register are one
    snapshot. Which events a read includes is given in section 7.3.
