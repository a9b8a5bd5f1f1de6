=======================================
Batzen-FST protocol and pipeline models
=======================================

1 Models
========

Two explicit-state models in Murphi check the ordering rules of the block
before and beside its RTL. The first follows the migration exchange between
the frontend, one bank way and the queue manager as messages. The second
follows one bank's pipeline cycle by cycle, from the request register to the
write buffer, with the sweep and the credits. Both were written from the
specification alone and share no code with the RTL or the testbench.

``make model`` builds each model with rumur, compiles the verifier with
``gcc -O2 -mcx16`` and runs it on two threads with a limit of five minutes.
It is not part of CI. A model passes only when the verifier prints
``No error found``; an error, a time-out or a missing verdict fails. The
files are listed below.

================================  =========================================
File                              Content
================================  =========================================
``model/murphi/migration.m``      migration exchange, messages and queues
``model/murphi/bank_pipeline.m``  bank pipeline, one rule per clock edge
``model/model.mk``                ``model`` target, results in build/model
================================  =========================================

The results of the last run are given in the next table.

=============  ==========================  ===========  =======  ==========================
Model          Setting                     States       Time     Result
=============  ==========================  ===========  =======  ==========================
migration      as specified                15,322,760   244 s    passes
migration      without the stale rule      11,292,633   157 s    fails, counterexample 2
migration      first report from           18,845       < 1 s    fails, counterexample 1
               N - 2^16 + 1
bank_pipeline  as in section 3             2,813,889    194 s    passes
bank_pipeline  three keys, three credits   11,540,000   300 s    not decided, cut off
               and a buffer of four        explored
=============  ==========================  ===========  =======  ==========================

Every check was also seen to fail on a deliberately broken copy of its model
(the idle drain without its residence condition, the decision register left
out of the merge, and a sweep started without its reserved entry). The two
failing migration runs are the model with ``STALE_RULE`` set to false and
with ``FIRST_FROM_NEWEST`` set to true, and each stops at the report-reading
check. These two runs used one thread. The passing migration run is within
a minute of the time limit, so a larger size must be cut elsewhere.

2 Migration exchange
====================

2.1 What is modelled
--------------------

One flow is installed in one bank way on queue 0. Around it the model holds
the frontend's migration table, the bank, an in-order pipe of up to three
bank operations with their responses, two receive queues and one drain
report in flight. The parser sends lookups of the flow and of other flows,
each with the next tag. The transmit side sends updates of the flow to
either queue and inserts it again after it has expired. The bank answers in
request order, sets the migrating bit on an update, and applies commits. The
sweep may expire the way when it is neither migrating nor in use. The queue
manager removes packets in order and reports the tag of the last removed
packet of a queue.

The sizes are the smallest at which the requests collide, and are listed
below.

====================  =====  ===============================================
Item                  Size   Reason
====================  =====  ===============================================
Migration entries     2      back-to-back updates take one entry each
Operations in flight  3      update, lookup and a second update or commit
Write credits         2      two writes in flight to one bank
Queues                2      old and new queue
Tag range             4      stands for 2^16, reaches the wrap every four tags
Extended range        16     stands for 2^24, signed compare wraps at 8
First-report lag      2      stands for 49,151, window from T - 2 to T + 1
Stale lag             4      stands for 2^22
Step of T             3      largest step of T at one lookup, below 2^22
====================  =====  ===============================================

Every message is checked against the state that receives it: an update
response without its reservation, a commit response for an entry that is
not committing, a lookup that reports a migrating way without an entry, an
entry open for a way that is not migrating, and a commit to a way that is
not migrating all stop the run.

2.2 Properties
--------------

The model checks the properties below in every reachable state or step.

=================  ==========================================================
Property           Check
=================  ==========================================================
Ownership          At most one entry is open, drained or committing for the
                   slot. Every reserved entry has its update in flight, and
                   a migrating way always has its entry or its opening
                   update.
Credits            Frontend credits plus writes in flight equal two.
Data               A commit carries the queue of the last update that was
                   accepted, and an idle bank with no entry holds that queue.
Order              A packet of the flow is never steered to a queue while an
                   earlier packet of the flow waits in another queue.
Report reading     A drain report never drains an open entry before it has
                   passed the entry's last tag. Within the specification's
                   limits on the first and on later reports, it drains the
                   entry exactly when it has passed (ghost order of the
                   tags).
Freedom            From every state a state with all entries free, and a
                   state where an update can be sent, are reachable.
Deadlock           No state without an enabled rule.
=================  ==========================================================

2.3 Decisions and assumptions
-----------------------------

The idle drain may fire only when no packet of the flow is left in the old
queue. This stands for the rule that the idle time is set longer than the
queue manager's longest residence. The sweep likewise expires the way only
when no packet of the flow is queued or in flight with a hit.

Every tag that can still be read is kept within the tag range of the newest
tag. A queue that has not removed a packet for a whole range stops
reporting, and a report in flight holds back new tags until it arrives. A
first report further behind the entry's last tag than the first-report lag is
not applied to that entry, because the specification makes that limit the
queue manager's.

No new tag arrives once three tags have arrived after an open entry's last
tag, so one lookup moves T by at most three. This stands for the
specification's idle time of less than 2^22 lookups, which the idle drain
enforces in the hardware.

The stale bit is a register in the hardware and follows T - R by one cycle.
The model sets it at the next decided lookup at the latest, and may set it
at any step before that. Reports applied in between are read from R.

An update dropped because no entry is free, or because the flow's entry is
already drained or committing, is counted and lost. The data property
therefore follows the last accepted update, and the transmit side must send
a dropped update again.

2.4 Left out
------------

A second flow in the same bucket, other banks, the pending-insert buffer and
its oldest-match rule, credits returned at the drain rather than the
response, the 16-cycle starvation rule and resets are not modelled.
Timestamps and ticks are replaced by the conditions in section 2.3, so the
model does not show how long a stale entry holds its flow. The scaled
margins are narrower than the hardware's. The stale lag is one tag range
and the wrap two, against 64 and 128 in the hardware, so the model checks the
order of the limits but not their values. The extended range was cut from 32
to 16 to keep the run within five minutes.

3 Bank pipeline
===============

3.1 What is modelled
--------------------

Each rule firing is one clock edge. The frontend presents at most one
request (lookup, insert, update or commit) and sets ``exp_ready``. The bank
then moves its registers in the order of the hardware: the decision of the
operation in the read stage, the drain of the oldest buffer entry in a cycle
with an empty request register, the post of the decision register into the
write buffer, the response stage with its credit, and the request register,
which takes the frontend's request or else starts a sweep visit.

The decision reads the row that the macros sampled one edge earlier and
merges, oldest first, every buffer entry of the bucket and then the decision
register, macro by macro. No other bypass is modelled. Every posted write
carries whole rows (the key macro of one way, the state row, the timestamp
row), so a stale merge would erase a neighbour's word. Stash entries, the hit
map and the expiry queue are flip-flops written at the decision. The sweep
starts only when no sweep operation is in the pipeline or the buffer, visits
the bucket and then the stash, expires at most as many ways as the expiry
queue has free entries at its decision, and stays on the bucket while any
expirable way is left.

A reference table receives each decided operation in order. The sizes used
by ``make model`` are listed below.

=====================  =====  ================================================
Item                   Size   Note
=====================  =====  ================================================
Buckets                1
Ways                   2      a row write covers both ways
Stash entries          1      unreachable at two keys
Keys                   2
Frontend credits       2      the hardware has 3
Write buffer entries   3      frontend credits plus the sweep's entry
Expiry queue           2      as in the hardware
=====================  =====  ================================================

3.2 Properties
--------------

The model checks the properties below.

=================  ==========================================================
Property           Check
=================  ==========================================================
Decision           The merged row seen by every decision equals the reference
                   table, which has every earlier operation applied.
Table              At every edge the macros, the buffer and the decision
                   register together hold the reference table.
Credits            Frontend credits, writes in the request, read and
                   decision stages, frontend entries in the buffer and
                   credits on their way back equal the credit count.
                   A write either posts or returns its credit at its
                   decision, never both.
Buffer             A post never finds the buffer full, and the sweep has at
                   most one operation or entry in flight.
Expiry             An expiry never finds the queue full.
Freedom            From every state all credits can return with an empty
                   buffer, and the sweep can reach the stash visit.
=================  ==========================================================

3.3 Decisions and assumptions
-----------------------------

The sweep starts only if its previous operation has left the pipeline and
its entry has drained. The free entries of the expiry queue are counted at
the sweep's decision, before a pop at the same edge. A commit is presented
only for a migrating slot with no other commit of it in flight, as the
migration table ensures. Every way is taken as older than the timeout, so a
way survives a visit only through its hit bit or its migrating bit. Inserts
install queue 0 and commits move a flow to queue 1.

3.4 Left out
------------

The model runs with two keys, two frontend credits and a buffer of three,
because the run with three keys (the least that reaches the stash), three
credits and a buffer of four explored more than 11.5 million states in five
minutes without finishing. The stash path, the stash visit with entries in
it and the third credit are therefore not checked by this model; the bank
testbench covers them. Bucket matches computed one cycle early, parity,
the init sweep and reset are not modelled.

4 Counterexamples
=================

4.1 First report ahead of the opening tag
-----------------------------------------

An earlier rule extended a drain report from the entry's previous report and
started that chain at N - 2^16 + 1, where N is the newest decided tag when the
entry opens. A first report whose index lies beyond N was read 2^16 too low.
All later reports were extended from it and stayed 2^16 low, so an active
flow was never drained by its reports and moved only after the idle time.
The run stopped at the report-reading check. The trace is given below in
hardware values.

====  ===========================================  ===============================
Step  Event                                        Entry after it
====  ===========================================  ===============================
1     Flow F on queue Q0, newest tag N = 0x1000
2     Update F to Q1 is sent and reserves E0       E0 reserved
3     Lookup of F with tag 0x1001 is sent behind
      it, and the bank sets the migrating bit
4     Update response (hit, not migrating)         E0 open, T = 0x001000,
                                                   R = 0xFF1001
5     Lookup response, steered to Q0               T = 0x001001
6     Queue manager removes 0x1001 and reports
      (Q0, 0x1001)
7     Report extended from R                       X = 0xFF1001 below T,
                                                   not drained
====  ===========================================  ===============================

The first report is now extended from T - 49,151 (Batzen-FST Specification,
section 4.5), which reads any first report from 49,151 tags behind T to
16,384 ahead of it exactly. The model passes with this rule and fails again
with ``FIRST_FROM_NEWEST`` set to true. The counterexample is a case of the
top testbench's drain run in full. An update opens an entry, the flow keeps
being looked up, and a first report past the tag at the opening drains it.
First reports at T + 16,384 and T + 16,385 then drain one entry and hold
the other, which is read one wrap lower.

4.2 Chain value left behind by a silent queue
---------------------------------------------

If no report of the old queue arrives for about 2^23 tags while the flow is
still steered there, R falls more than 2^23 behind T. The next report is
extended into the window above R, so X - T is below -2^23 and the 24-bit
signed compare reads it as positive. The entry drains while packets of the
flow are still in the old queue, and the next packet goes to the new queue.
The specification had asked the queue manager to keep T and R less than 2^23
apart, which it cannot do for a paused queue. In the model, R had fallen 9
tags behind T (more than half of the extended range of 16) before the report
that drained the entry.

An entry now becomes stale once T - R, read as a signed number, reaches 2^22
after its first report. A stale entry ignores reports and drains only by the
idle rule (Batzen-FST Specification, section 4.5). The model passes with this
rule and fails again with ``STALE_RULE`` set to false.

The top testbench's drain run holds only the part of this counterexample
that fits its time budget. It gives a first report at T - 100, 33,792
lookups of the flow with no report and then a report of T - 50, which must
not drain the entry, and the idle drain then frees it. The stale limit of
2^22 lookups would take about 95 s of top-level simulation and is not
reached, so this case does not exercise the stale rule itself. The stale
rule is checked only by the model, at its reduced tag ranges, and by a
scratch simulation of the frontend, which is not kept in the repository. That simulation gives a first report
at T - 100, 2^23 + 10 lookups of the flow with no report and then a report
of T - 50, which the earlier rule read as passed. The entry must not drain
on it, and must drain by the idle rule once the ticks move on. The RTL
without the stale bit failed this case with an early drain and a lookup
answered with the new queue. No record of that simulation is kept in the
repository.
