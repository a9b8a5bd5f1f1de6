==============================
The Top on the Signed-off Bank
==============================

1. Runs
=======

This pass started from the signed-off bank (bank-eco-21, commit 36d1fdd
for its ECO stage), the frontend's placement with a partial blockage over
the pending buffer (commit a51a329, record Far Loads and Late Buffers,
section 6), and the top of top-eco-22. Each run was made in a folder of its
own from a clone at the commit named, with the finished stages and views
of the other levels copied in unchanged.

=================  ========  ==============================================================  ==========================================
Run                Commit    Stage and change                                                Result
=================  ========  ==============================================================  ==========================================
frontend-route-9   a51a329   the frontend from synthesis with the partial blockage, 7        routed with 25 markers after the
                             threads (the first try was stopped by the end of a session      router's 20 passes, west of the blockage
                             in the router's 13th pass, and the route was run again)         (section 3)
top-eco-23         9ad55ff   the top from synthesis on the views of bank-eco-21 and          SIGNOFF OPEN, levels only: setup
                             frontend-eco-1 (make runs it from synthesis, which reads the    +12.96 ps, hold +10.46 ps at FF; flat
                             views)                                                          timing fails only inside the frontend
                                                                                             (section 2)
frontend-eco-8     a51a329   the frontend's ECO stage on frontend-route-9                    running when this record was written:
                                                                                             reroute passes ended at 10, 24 and
                                                                                             31 markers (section 3)
top-rev-23         d470e90   the revision top on top-eco-23 and bank-evict-5 (make           SIGNOFF OPEN, levels only; frozen
                             signoff-top-eco)                                                passes (section 4)
frontend-eco-9     aadf2ee   the ECO stage on frontend-route-9 with swaps, the halfway       running when this record was written
                             buffers for slow nets and the late repair, without the          (section 3)
                             first edits' setup repair (settings on make's command line)
=================  ========  ==============================================================  ==========================================

2. The top on bank-eco-21's views
=================================

Flat timing with bank-eco-21's netlist in the banks of top-eco-22 had
missed hold by 1.9 ps on two paths out of the banks, since the top's hold
repair had seen bank-eco-16's views. top-eco-23 is the top built by make
from synthesis on bank-eco-21's views, with the frontend's views still
those of frontend-eco-1. Its global route ends with 204 of wire overflow
(CUGR), the detailed router with 13 markers, which the ECO stage's reroute
cleared. Stage times at 8 threads: synthesis to the tree 7 minutes, route
30 minutes, the ECO stage 62 minutes, the final stage 3 minutes; its
sign-off run took 45 minutes at 4 threads.

.. code-block:: text

   eco: after, alone, setup 12.96 ps at slow, hold 13.95 ps at slow
   eco: after, alone, hold 10.46 ps at fast
   eco: after, alone, hold 12.11 ps at typical, 0 clock pins over 59 ps at typical

   SIGNOFF OPEN top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

=======================  ==============  ==============
Figure (sign-off)        top-eco-22      top-eco-23
=======================  ==============  ==============
Bank views               bank-eco-16     bank-eco-21
Frontend views           frontend-eco-1  frontend-eco-1
Setup, SS                +19.93 ps       +12.96 ps
Hold, FF                 +13.48 ps       +10.46 ps
Clock pin slew, TT       41.0 ps         43.1 ps
IR drop, VDD             0.60%           0.60%
Wire length              292,582 um      293,467 um
Routing, DRC, LVS        pass            pass
=======================  ==============  ==============

Flat timing across the levels on top-eco-23 (``make
check-flat-timing-slow`` and ``-fast``, with bank-eco-21's and
frontend-eco-1's netlists and parasitics) fails only inside the frontend,
on its own misses (-35.7 ps setup at slow, -20.15 ps hold at fast). The
two boundary misses of the earlier check are gone:

.. code-block:: text

   Group          Setup, slow   Hold, fast
   u_bank0..3     +28.08        +0.39 to +0.45
   u_frontend     -35.70        -20.15
   clk (top)      +12.96        +10.46
   aclk           +188.19       +17.00

   Worst hold paths across a partition boundary
   From       To             Slack  Startpoint, endpoint
   u_bank1    top             12.2  u_bank1/u_response.evt_parity$_SDFF_PN0_/QN, u_counters.parity_sum_q[2]$_SDFF_PN0_/D
   u_bank3    top             17.6  u_bank3/u_expiry_queue.exp_data[13]$_DFFE_PP_/QN, u_expiry.out_data[13]$_DFFE_PP_/D
   u_frontend top             18.8  u_frontend/u_intake.lkp_ready$_SDFF_PN0_/QN, u_lookup_port.spare_valid$_SDFF_PN0_/D
   u_bank2    u_frontend      23.5  u_bank2/u_response.rsp_slot[2]$_SDFF_PN0_/QN, u_frontend/u_inflight.intake_slot[10]$_DFF_P_/D

The worst setup path across a boundary holds +94.1 ps (bank 0's expiry
valid into the top's expiry register). The top's rows of
``runs/signoff.csv`` now come from this run.

3. The frontend with the partial blockage
=========================================

frontend-route-9 is the frontend from synthesis with the partial blockage
over the pending buffer during global placement. Global route had no
overflow (312,376 um) and setup after its repair read +13.43 ps, as in the
placement study. The detailed router took 2 hours 1 minute at 7 threads
and ended its 20 passes with 25 markers (16,053 after its first pass, 71
after its 13th, 25 from its 19th). The markers no longer lie in the study's
window (x = 95 to 125 um, y = 13 to 25 um) but just west of the blockage,
at x = 84 to 89 um, y = 14 to 16 um, on M2 to M4 (shorts, spacing and end
of line), where the blockage put more cells, as the study's counts for
x = 70 to 150 um had suggested.

The ECO stage (frontend-eco-8) started at 04:22 with the settings of
commit a51a329: its first edit session added 65 cells and resized 168,
its second added 15 hold cells, and the later sessions found nothing to
do. The setup repair in the first session ended on the output
``b0_req_bucket[1]`` at -78.7 ps against its own margin of 30 ps, after
its start at -40.0 ps: the nets that it changed are timed on the
placement estimate (wire resistance twice the extraction's, capacitance
1.5 times), which reads the long nets of bank 0's bus as slower than
their routed wires. 488 nets were then routed again. The router stopped
twice on a pin without an access point (``u_pending.gen_entry[4].key[31]``
and ``gen_entry[7].key[69]``, their ``SE`` pins), and the stage routed
each time again with that net added, about 30 minutes each. Its first
reroute pass (six passes of the router) ended with 10 markers; the second,
which routed the 8 nets of those markers again from a fresh global route,
rose to 424 markers in the router's first pass and ended with 24; the
third (16 nets) ended with 31, and the fourth was running when this record
was written, 3 hours 15 minutes into the stage. The reroute does not settle in the pending buffer's
neighbourhood: the markers move with the wires rather than going away.

Since the first edits' setup repair changed 233 cells and sent 488 nets
through that neighbourhood, a second ECO run on the same routed database
(frontend-eco-9) leaves that repair out: the slow nets get the halfway
buffer (23 cells, 46 nets to route again with the 19 nets of the router's
markers), then come the threshold swaps and the late repair, whose hold
repair mends the shift path that swaps cannot. It was started at 06:56 in
a folder of its own, with the settings given on make's command line; its
reroute met the same pin without an access point
(``u_pending.gen_entry[4].key[31]``, ``SE``) and stood at 94 markers in its
fifth router pass when this record was written.

4. The revision top on top-eco-23
=================================

top-rev-23 is the revision top made by ``make signoff-top-eco`` from
top-eco-23's final database and the revision bank of bank-evict-5 (its
views and GDS), with the frontend of frontend-eco-1 (the make variables
``TOP_ECO_BASE_STAGE`` and ``TOP_ECO_BANK_STAGE`` left empty, since those
databases were finished in other folders and copied in). Building it took
about a minute; its sign-off run passes 30 groups, frozen among them (no
change to the netlist, placement, pins, pin order, outline or any wire
layer), and leaves only levels open, since neither the revision bank nor
the frontend is signed off:

.. code-block:: text

   SIGNOFF OPEN top_eco (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults

A second run with ``--record`` wrote the revision top's rows of
``runs/signoff.csv`` and gave the same verdict (29 groups passing; its
record group writes the rows and compares nothing).

Flat timing on the revision (``make check-flat-timing-eco``) fails on the
revision bank's own setup (-425.8 ps) and hold (-2.19 to -2.25 ps) and on
the frontend's own misses. Every path across a partition boundary holds
+12.4 ps of hold at least and +96.2 ps of setup.

5. Slew of the revision bank
============================

The revision bank's 61 data pins over 320 ps at SS (bank-evict-5) lie on
19 nets. They were traced in OpenSTA on the sign-off database and SPEF:
each net's driver sees 31 to 230 ps at its input, so the slew is made on
the net itself, where the edit's new loads hang on a long wire from a small
base driver. Two examples:

.. code-block:: text

   _27819_/A1   508.4 ps   net u_decision.way_stamp[28]   driver _22508_ INVx1_ASAP7_75t_SL (input 31.1 ps), 3 loads
   cell_11/A1   501.1 ps   net u_decision.eviction.014    driver eviction cell_5 INVx1_ASAP7_75t_SL (input 229.6 ps), 4 loads

A buffer on each of the 19 nets would take the revision to 250 cells
added, the goal's limit, before any hold cell; resizing the base drivers in
place was not tried, since it was not settled how the frozen check counts
a cell whose master changes width. The revision also misses setup by the
base's decision margin, so it cannot sign off whichever way its slew is
mended; its slew and hold stay listed with these causes.

6. The length of a whole make signoff
=====================================

``make signoff`` (commit 22cc2d2) now runs three branches side by side: the
bank to GDS at 8 threads, its sign-off, the revision bank and its
sign-off; the frontend to GDS at 7 threads and its sign-off; and, once both
partitions are final, their views, the top to GDS, its sign-off, the
revision top and its sign-off, the project's checks, flat timing and the
hand-off. Sign-off runs take a lock, since each writes its rows into
``runs/signoff.csv``. A step that fails is listed in
``build/signoff/failed.txt`` and the others go on. Before, every sign-off
and the revision bank ran after the top, one after another.

The stage times of the runs in this design: bank synthesis to route
2 h 5 min (bank-route-9) and its ECO stage 1 h 22 min (bank-eco-21);
frontend synthesis to the tree 6 minutes, global route 4.5 minutes and
detailed route 2 h 1 min (frontend-route-9); top synthesis to GDS 1 h 43 min
(top-eco-23); a top sign-off 45 minutes at 4 threads. The frontend's ECO
stage is the longest and least certain step: frontend-eco-8 was still in
its second reroute pass after 2 hours. The frontend's branch and the top's
after it come to about 8 hours, as long as a working session on this
machine.

7. Open
=======

The bank is signed off (bank-eco-21). The top built on its views
(top-eco-23) and the revision top on it (top-rev-23) pass every group of
their sign-off but levels, and flat timing on both fails only inside the
frontend and the revision bank. The frontend is not signed off: its
placement with the partial blockage routes with 25 markers next to the
blockage, and its ECO stage (frontend-eco-8) had not finished its reroute
when this record was written; the top must then be built again on the
frontend's new views. The revision bank misses setup by the base's
decision margin, hold by 2.19 ps and data slew on 61 pins (section 5).
No whole ``make signoff`` from one clean checkout was made in this pass
(section 6).
