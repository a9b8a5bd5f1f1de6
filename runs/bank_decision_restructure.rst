==========================
Bank Decision Restructure
==========================

1. Cause
========

The first decision RTL of the bank is lint-clean and passes its scratch
simulation, but its timing estimate before placement left the bank short of
the 100 ps of setup slack that the decision must keep after routing
(Batzen-FST Specification, section 3.3). The key compares met timing by only
17 ps. The sweep's expiry path failed by up to 179 ps. That path runs from
the timestamp macro and from the ``now`` register through the stale-stamp
compare, the pick of the two lowest expiring slots among all twelve slots
and a 12-source event select into both expiry queue registers. The estimate
reported the following.

.. code-block:: text

   Startpoint: u_memory.u_time.u_macro
   Endpoint: exp_data_DFFHQx4_ASAP7_75t_L_Q_33 (rising edge-triggered flip-flop clocked by clk)
        1  239.8  239.8 v u_memory.u_time.u_macro/rd_out[7] (fakeram_256x64)
        8  160.1  942.7 ^ clone53/Y
                1084.3   data arrival time
                -121.8   slack (VIOLATED)
   worst slack max -179.3
   tns max -14859.6

2. Change
=========

Every change stays inside its cycle, so every bank port keeps its cycle
trace. The changes are listed below.

======================  ==========================================================================
Unit                    Change
======================  ==========================================================================
aging                   One pick for the four ways and one for the eight stash entries, because
                        a visit never has candidates in both. The stale test forms
                        now_tick + ~stamp + ~timeout + 1 in a carry-save stage and one carry
                        chain instead of a subtraction in series with two compares.
decision                The key compare is an XNOR per bit and an explicit AND tree. The response
                        fields are the hit terms ORed with terms gated by the found bit, and the
                        commit mask sits on the data side. The tail event is no longer selected.
stash                   The eight key compares are made in the request stage against the request
                        register and registered. An entry that the operation ahead loads at that
                        edge takes the compare of the two request keys instead.
expiry queue            The head still takes a new event at the decision edge, because
                        ``exp_data`` is driven by a register and shows the event in the next
                        cycle. The tail records only the one-hot slot, and its event is built and
                        written one cycle later from the decision register and the stash, with a
                        bypass when the tail moves to the head in that cycle.
======================  ==========================================================================

The restructured bank adds 109 flip-flops (8 stash compare results, 88 way
key bits for the tail event, 12 tail slot bits and the tail write flag) and
has 19,287 cells in the Yosys count of the estimate, against 20,220 before.

Building the head's event a cycle later was not done. The event pushed into
an empty queue at a decision edge is visible on ``exp_data`` in the next
cycle, so it must be complete at that edge while ``exp_data`` stays driven
by a register next to its pin.

3. Port trace
=============

The testbench ``tests/bank/batzen_bank_trace_tb.sv`` drives the bank ports
from a fixed-seed generator and prints every input and output port in every
cycle as one line of hex fields. ``tests/cases/bank/decision_trace.txt`` was
generated from the first decision RTL (commit 05b0bd3) with
``make bank-trace``, and ``make bank-trace-check`` rebuilds the trace from
the current RTL and compares it with that file. The run covers the items
below.

==========================================  ===============================================
Item                                        Count in the 20,001 traced cycles
==========================================  ===============================================
requests (lookup, insert, update, commit)   10,356 (6,188, 3,198, 658, 312)
responses with status DUPLICATE, FULL       1,925, 385
expiry events taken by the top              289
longest ``exp_ready`` low with an event     3,999 cycles
core resets in mid-traffic                  1
``evt_parity``                              never set, because no port can store a bad row
==========================================  ===============================================

The restructured RTL gives a trace identical to the committed one:

.. code-block:: text

   bank trace: 20001 cycles identical to tests/cases/bank/decision_trace.txt

A copy of the first RTL with one line changed (the second expiry allowed
with one free queue entry) fails the check at line 1304 of the trace:

.. code-block:: text

   bank trace: differs from tests/cases/bank/decision_trace.txt (first line 1304)

The trace is made with unknown values at zero. The restructured RTL was also
run with random initial values and random unknowns for three seeds, and its
trace matched the committed one from cycle 3 on, with ``exp_data`` ignored
while ``exp_valid`` is 0 (the queue registers are not reset). The tail
bypass was taken 4 times and the delayed tail write 46 times in the trace.

Verilator lint (``-Wall``, top ``batzen_bank``) gives the same ten warnings
as for the first RTL, all of them in the packages and the local cell models,
and Icarus (``-g2012``) compiles the bank. The scratch simulation of the bank
(Icarus) gives the same log as for the first RTL.

4. Timing
=========

The estimate synthesizes the bank with Yosys (LVT cells, SS libraries, ABC
delay target 1,000 ps), then runs OpenROAD on wire-load parasitics with
``repair_design`` and ``repair_timing -setup_margin 0``. The clock is
1,000 ps with 30 ps of setup uncertainty, the macros carry a 1.10 late
derate, and the ports have the partition delays of 700 ps in and 750 ps
out. The worst slack of each group after ``repair_timing`` is given below in
ps.

======================================  ===========  ============
Group                                   First        Restructured
======================================  ===========  ============
from the key macros                     +16.6        +111.2
from the state and timestamp macros     -121.8       -27.9
into the expiry tail registers          -179.3       -2.0
from the stash registers                +91.0        +213.7
into the decision register              -39.8        +64.4
into the request stage register         +4.7         -13.2
bank outputs                            +122.4       +135.4
bank inputs                             +165.9       +165.9
worst                                   -179.3       -31.4
total negative slack                    -14,859.6    -1,976.8
======================================  ===========  ============

The key compares now meet the 100 ps margin in this estimate, and the
stash no longer limits the decision. The worst path left runs from the
``now`` register through the stale test, the pick and the
head's event select into ``exp_data``:

.. code-block:: text

   Startpoint: now_DFFHQx4_ASAP7_75t_L_Q_3
   Endpoint: exp_data_DFFHQx4_ASAP7_75t_L_Q_19
                985.3   data arrival time
                -31.4   slack (VIOLATED)
   worst slack max -31.4
   tns max -1976.8

The expiry paths into the head register, the write buffer view in the
request stage and the sweep's stay bit in the decision register are still
short of 100 ps, so the margin is not met for the whole bank. ABC maps the
stamp compares as ripple chains, because it sees the macro outputs arrive at
time zero against a 1,000 ps target. Reading the hit map in the request
stage was also tried. It moved the 256-row select into the request stage,
which then failed by 162 ps, and it was taken out again.

A placement of the bank by the implementation flow was found under
``build/bank``. Its detailed placement report gives a worst slack of
-108.35 ps from ``u_request.s_request[136]`` (bucket bit 0) to
``u_expiry_queue.exp_data[40]``, which is the hit map read feeding the
sweep's pick. Its synthesis read the RTL while this restructure was in
progress (the netlist has the registered stash compares but not the delayed
tail write), so it times neither the first nor the final decision.

5. Not checked
==============

The figures are estimates before placement on wire-load parasitics with
typical-only SRAM timing, from one synthesis each, and vary by tens of
picoseconds between runs. ``repair_timing`` stops at zero slack, so a group
that needed repair shows close to zero and not its margin. No routed timing
exists for either RTL. The project's own bank testbench, the four-state check
and sign-off were not run on the restructured RTL, and no equivalence check
against the first RTL was made beyond the port trace.

6. Placed timing
================

bank-place-6 places the committed, restructured RTL in the flow (Bank
Placement). Its detailed placement report, written before the flow's setup
repair at placement, is compared below with the earlier placement
(bank-place-4), whose synthesis read a mix of the first and the
restructured RTL. Both are at SS with ideal clocks and typical-only SRAM
timing, so they are estimates (ps).

===========================  ==============  ==============
Figure before repair         bank-place-4    bank-place-6
===========================  ==============  ==============
worst setup slack            -108.35         -21.54
total negative slack         -10,277         -457.63
===========================  ==============  ==============

.. code-block:: text

   tns max -457.63
   wns max -21.54

The worst path of bank-place-6 ends at the output ``exp_data[46]``, and
the worst register path at ``u_decision.d_credit`` (-18.31 ps). After the
repair the bank meets the period with +2.64 ps, and the paths from the key
macros keep +59.4 ps, still short of the 100 ps margin. No clock tree or
routing has been run on the restructured RTL.
