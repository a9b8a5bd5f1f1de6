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
migration      as specified                41,454       < 1 s    fails, counterexample 1
migration      reports checked only for    38,226,301   322 s    fails, counterexample 2
               early drains
migration      reports extended from the   14,062,952   224 s    passes
               newest tag
bank_pipeline  as in section 3             2,813,889    194 s    passes
bank_pipeline  three keys, three credits   11,540,000   300 s    not decided, cut off
               and a buffer of four        explored
=============  ==========================  ===========  =======  ==========================

Every check was also seen to fail on a deliberately broken copy of its model
(the idle drain without its residence condition, the decision register left
out of the merge, and a sweep started without its reserved entry).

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
Extended range        32     stands for 2^24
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
Report reading     A drain report drains an open entry exactly when it has
                   passed the entry's last tag (ghost order of the tags).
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
reporting, and a report in flight holds back new tags until it arrives. The
specification must state this horizon of 2^16 tags for drain reports.

An entry's last tag is kept within a quarter of the extended range of the
newest tag, so the signed compare cannot wrap through the last tag. This
stands for an idle time shorter than 2^22 tags (about 4 ms at one lookup per
nanosecond). A longer idle time only delays the drain.

An update dropped because no entry is free, or because the flow's entry is
already drained or committing, is counted and lost. The data property
therefore follows the last accepted update, and the transmit side must send
a dropped update again.

2.4 Left out
------------

A second flow in the same bucket, other banks, the pending-insert buffer and
its oldest-match rule, credits returned at the drain rather than the
response, the 16-cycle starvation rule and resets are not modelled.
Timestamps and ticks are replaced by the two conditions in section 2.3.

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

The specification extends a drain report from the entry's previous report,
and starts that chain at N - 2^16 + 1, where N is the newest decided tag when
the entry opens. A first report whose index lies beyond N is read 2^16 too
low. All later reports are extended from it and stay 2^16 low, so an active
flow is never drained by its reports and moves only after the idle time.
The run stops at the report-reading check. The trace is given below in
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

The top testbench should add this case. Update an installed flow from Q0 to
Q1 while its lookups continue, report Q0 only after the first packet steered
after the update has been removed, and keep the flow active for longer than
the idle time would allow. The entry must drain on that report, the next
lookup must be answered with Q1, and a commit must follow.

4.2 Stale chain wraps the signed compare
----------------------------------------

If no report of the old queue arrives for about 2^23 tags while the flow is
still steered there, the chain value R falls more than 2^23 behind the last
tag T. The next report is extended into the window above R, so X - T is
below -2^23 and the 24-bit signed compare reads it as positive. The entry
drains while packets of the flow are still in the old queue, and the next
packet goes to the new queue. This breaks the order property. In the model
the chain value had fallen 17 tags behind (more than half of the extended
range of 32) before the report that drained the entry.

The case needs about 8.4 million decided lookups between the update and the
report (about 9 ms at one lookup per cycle), which is too long for the top
testbench's budget, so it is covered by the model alone.

4.3 Candidate fix
-----------------

Extending every report from the newest decided tag,
X_ext = N_ext - ((N_ext[15:0] - X) mod 2^16), passes every property in the
third run of section 1. It relies on the 16-bit horizon of section 2.3 for
every report, and removes the chain value R. A report from a queue whose
consumer lags by more than 2^16 tags would then read as too new, so the
specification must bound that lag or the queue manager must hold back such
reports. The model file keeps both readings behind the constant
``EXTEND_FROM_NEWEST``, which is set to the reading of the specification.
