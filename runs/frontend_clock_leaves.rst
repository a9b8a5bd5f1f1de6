============================================
Frontend Clock Leaves and the Window Reroute
============================================

1. Runs
=======

This pass looked again at where the frontend's detailed routes leave their
markers, changed the tree step and the slew repair of the frontend, and
gave the ECO stage's reroute a window around each marker. Each run was made
in a folder of its own from a clone at the commit named.

=================  ========  ==============================================================  ==========================================
Run                Commit    Stage and change                                                Result
=================  ========  ==============================================================  ==========================================
frontend-eco-8     a51a329   the ECO stage on frontend-route-9 (record The Top on the        stopped by the end of the session in its
                             Signed-off Bank)                                                fourth reroute pass (226 markers after
                                                                                             the router's second pass there)
frontend-eco-9     aadf2ee   the ECO stage on frontend-route-9 without the first edits'      stopped by the end of the session in its
                             setup repair                                                    first reroute pass (94 markers after the
                                                                                             router's fourth pass)
frontend-route-10  62e92d2   the frontend from synthesis with clock buffers padded four      stopped by hand in the router's sixth
                             sites at the tree step and slew repaired with 30% to spare,     pass (628 markers after the fifth); setup
                             without the padding of the pending entries' cells               -23.9 ps at global route (section 3)
frontend-route-11  62e92d2   the same with the pending entries' cells padded one site        3 markers after the router's 20 passes
                                                                                             (frontend-route-9: 25); setup +13.27 ps
                                                                                             at global route (section 3)
frontend-eco-10    3773da3   the ECO stage on frontend-route-9 with a 1 um window around     stopped by hand in its second reroute
                             each marker in its reroute (section 4)                          pass: the first ended with 126 markers
frontend-eco-11    3773da3   the ECO stage on frontend-route-11 (section 5)                  reroute passes ended with 3, 8 and 15
                                                                                             markers; running when this record was
                                                                                             written
frontend-grt-4     3773da3   frontend-route-11's settings with signal wires estimated 1.5    setup -394.1 ps after the global route's
                             times as resistive and 1.45 times as capacitive (trial, 3       repair (section 6); stopped by hand in
                             threads)                                                        the incremental route after it
frontend-place-8   2499040   the placement of frontend-route-11 with the blockage's west     setup -47.2 ps at global route (section
                             edge at x = 80 um instead of 90 um (trial, 3 threads to the     7); detailed route running when this
                             tree, 7 after)                                                  record was written
=================  ========  ==============================================================  ==========================================

frontend-route-10 was made from a clone at commit 62e92d2 with
``flow/frontend/pre_cts.tcl`` cut after the clock buffers' padding, and
frontend-eco-10 from a clone at commit a51a329 with the ECO script and the
frontend's ECO settings of commit 3773da3.

2. Where the markers were
=========================

frontend-route-9 kept 25 markers at x = 84 to 89 um, y = 12 to 16 um. The
cells there were counted on its routed database in windows of 3 x 2.16 um:
the window at x = 84 to 87 um, y = 13.0 to 15.1 um held 90% cell area,
among the densest windows over the pending buffer. Its clock buffers are
the cause that stands out. Each of the eight pending entries has a gated
clock of 143 flops, for which the tree builder makes 25 buffers, 16 of them
leaves of about 9 flops (it stops dividing a region at 15 sinks). The
entries' flops lie bit by bit over the same span, and the tree builder's
log gives every entry the same sink region (x = 57 to 121 um, y = 6 to
19 um), so the eight trees put their leaves on the same spots. The eight
trees' 200 buffers (136 BUFx8, 64 BUFx12) lie between x = 84 and 156 um;
at the spot of the markers (x = 85 to 90 um, y = 11.5 to 17 um) 14 BUFx8
of the trees and their dummy loads sit among 22 of the entries' flops, and
526 of the frontend's 614 clock buffers had a neighbour closer than 0.2 um
in their row.
The tree builder's sink clustering does not change this: with
``CTS_CLUSTER_SIZE`` 30 and ``CTS_CLUSTER_DIAMETER`` 40 it still built 25
buffers a tree, since the division into leaf regions stops at 15 sinks
whatever the clustering size (a first try of frontend-route-10, stopped at
the tree step).

Its routed nets also had little slew to spare: 26 nets had a pin over
270 ps at SS before the ECO stage (frontend-eco-9's first edit session),
against the limit of 320 ps, while the frontend repaired slew at placement
to the limit itself.

3. Padding at the tree step
===========================

``flow/frontend/pre_cts.tcl`` (commit 62e92d2) gives every clock buffer
master four sites of padding on each side and the pending entries' cells
(1,152) one site, for the legalization after the tree and the hold repair
after it. ``SLEW_MARGIN`` 30 repairs slew to 70% of the limit at placement
and after global route, as in the bank.

==================================  =================  =================  =================
Figure                              frontend-route-9   frontend-route-10  frontend-route-11
==================================  =================  =================  =================
Clock buffers (tree step)           614                609                609
Neighbour closer than 0.2 um        526                0                  0
Hold buffers at the tree step       1,266              762                761
Hold buffers after global route     144                598                155
Setup after global route            +13.43 ps          -23.9 ps           +13.27 ps
Global route wire length            312,376 um         307,912 um         306,803 um
Markers, router iterations 3, 6     983, 189           1,134, 628         676, 182
Markers, iterations 10, 15, 19      125, 31, 25        stopped            39, 9, 3
Detailed route time (7 threads)     2 h 1 min          not finished       2 h 3 min
==================================  =================  =================  =================

frontend-route-10's global route repair met a hold miss of -34.7 ps on the
intake's skid registers and put 598 hold buffers in; its setup repair
ended at -23.9 ps on ``b0_req_bucket[1]``. It differs from frontend-route-11
only in the one site of padding of the pending entries' cells, so the
difference is the placement's spread after legalization rather than a
cause of its own; it was stopped in the router's sixth pass once
frontend-route-11 was ahead in every pass.

frontend-route-11's three markers (two shorts and one spacing, on M2 and
M3) lie at x = 88.0 to 88.3 um, y = 14.8 to 15.4 um, beside the M5 power
strap pair at x = 87.8 and 88.0 um, whose via stacks down to the M2 rails
stand every 0.54 um of the column. The markers of its tenth pass (39) lay
on the same column from y = 9 to 21 um. The padding took the markers from
25 to 3, but the spot is still the strap column west of the blockage.

4. The window reroute
=====================

The ECO stage routes again the nets of the markers that the router left,
from a global route of their own, between neighbours that keep their
wires (flow/common/eco.tcl, reroute). In frontend-eco-8 its passes ended at
10, 24 and 31 markers, and its fourth pass was at 226 after two router
passes when the session ended. With ``ECO_REROUTE_WINDOW`` (commit 3773da3,
1 um for the frontend), the signal nets of every cell within that distance
of a marker lose their wires too, so the router has the marker's
neighbourhood to work in: frontend-route-9's 25 markers free 305 more nets,
found in 3 seconds. A report that holds no marker box stops the stage with
an error (tried on an empty report).

frontend-eco-10 runs the committed ECO settings with the window on
frontend-route-9. Its first edit sessions made the same edits as
frontend-eco-8 (65 cells added, 168 resized; 15 hold cells), so 770 nets
lost their wires before the reroute. The router stopped twice on a pin
without an access point (``SE`` of ``u_pending.gen_entry[4].key[31]`` and
``gen_entry[7].key[69]``), as in frontend-eco-8, and the reroute began again
each time with that net added, losing the router passes made before.
Its third start went
from 12,751 markers after the router's first pass to 126 after its sixth
(frontend-eco-8's first pass, without the window, had ended at 10), and
its second pass (80 marker nets and 267 nets of the windows) stood at
1,136 after two router passes when it was stopped, so that the cores went
to the runs below. On frontend-route-9 the window did not help: the
reroute of 770 nets through the pending buffer is the larger cost, and
the window adds to it. After frontend-eco-11's second pass (section 5) the
frontend's ECO settings stopped using the window (commit 1db3888);
the option stays in the ECO stage, off for every level.

5. The ECO stage on frontend-route-11
=====================================

frontend-eco-11 is the ECO stage of commit 3773da3 on frontend-route-11.
Its first edit session (SS) added 23 cells and resized 109 (the setup
repair started at -53.7 ps on ``u_issue.gen_request[3].key[100]`` on the
routed extraction and ended on the output ``b0_req_bucket[1]``, whose
changed nets it times on the scaled placement estimate), the hold sessions
added 8 and 4 cells, and 289, 16 and 8 nets were to be routed again. With
the router's 5 marker nets and 95 nets of the windows around its 3
markers, 374 nets lost their wires. The router stopped once on a pin
without an access point (``SI`` of ``u_migration.state[9]``, whose
neighbours include resized cells), and the reroute began again with that
net, 20 minutes lost. The first reroute pass then went from 5,665 markers
after the router's first pass to 112 after its fourth and ended with 3,
again on the strap column at x = 88 um (y = 7.9 to 14.9 um). Its second
pass (5 marker nets and 153 nets of the windows) went from 3,339 markers
after the router's first pass to 581 after its third and ended with 8, at
x = 86 to 94 um, y = 7.5 to 14.4 um (shorts on M2 to M4, one of them
against the root net of a pending entry's clock). Its third pass (15
marker nets and 295 nets of the windows) ended with 15, and its fourth (9
marker nets and 196 nets of the windows) was running when this record was
written. As in frontend-eco-8 the markers move around the same
neighbourhood rather than going away. Each router pass over the whole frontend takes 5 to
20 minutes at 6 threads, however few nets lost their wires.

6. Estimates scaled to the routed wires (trial)
===============================================

The routed frontend reads its setup about 65 ps worse than the global
route did (+13.27 ps after global route, -53.7 ps on the routed
extraction, frontend-route-11), so the ECO stage has to repair setup after
routing, and every repair sends nets through the pending buffer again.
frontend-grt-4 estimated signal wires 1.5 times as resistive and 1.45 times
as capacitive on M2 to M6 (``flow/frontend/setup.tcl`` changed in a scratch
clone only), from placement to global route, so that the repairs before
routing see what the routed wires give. Placement grew from 3,701 to
3,860 um2 and the tree step's hold repair put 1,181 buffers in (761), with
setup at -67.5 ps after it. After global route the setup repair resized
1,178 cells and inserted 190 buffers and ended at -394.1 ps on the output
``b0_req_bucket[0]`` with 497 endpoints still failing, and the hold repair
after it stopped at -91.1 ps with 17 buffers. The run was stopped in the
incremental global route that follows. The bank-bus outputs run across the frontend to their groups at
its ends, and their budget leaves no room for wires that slow; the trial
was not taken.

7. The blockage's west edge (trial)
===================================

frontend-place-8 places the frontend with the partial blockage from
x = 80 um instead of 90 um, to see whether the density west of the
blockage is the blockage's own edge. Cell area and pins were counted in
4 um columns over the rows of y = 9 to 19 um of the placed database:

===============  ==========  ==========  ==========  ==========  ==========  ==========
Column (x, um)   76 to 80    80 to 84    84 to 88    88 to 92    128 to 132  132 to 140
===============  ==========  ==========  ==========  ==========  ==========  ==========
route-11         58%, 12.9   67%, 16.0   55%, 15.5   41%, 13.0   67%, 14.3   69 to 59%
place-8          31%, 6.7    51%, 11.2   48%, 11.8   45%, 11.1   64%, 14.8   77 to 73%
===============  ==========  ==========  ==========  ==========  ==========  ==========

(cell area and signal pins per um2). The west edge no longer gathers
cells, and the cells go east of the blockage instead, where x = 132 to
140 um rises to 73 to 77% with 15.5 to 17.1 pins per um2. After the tree
step (768 hold buffers) and global route (308,222 um), the global route's
repair ended at -47.2 ps of setup on the output ``b0_req_bucket[6]`` (11
endpoints) and put 307 hold buffers in, against +13.27 ps and 155 in
frontend-route-11; the bank-bus outputs to bank 0 are again the paths that
move most with the placement.

8. Open
=======

The frontend is not signed off. frontend-eco-11 was in its fourth reroute
pass when this record was written, and its markers had gone from 3 to 8
and 15; were it to end without markers, its late repair, the final stage and the
frontend's sign-off would follow (about 1.5 hours), and the top must be
built again on its views. The markers of every run since
frontend-route-9 lie at x = 84 to 94 um, west of the placement blockage
and beside the pending entries' clock leaves and the M5 strap column at
x = 88 um. The causes seen so far are the density that the blockage
pushes to its west edge, the eight clock trees' common leaf spots, and the
ECO stage's setup repair, which the routed frontend needs (-53.7 ps) and
whose changed nets run through that neighbourhood. Each reroute pass takes
40 to 50 minutes, so the ECO stage is the longest step of a whole ``make
signoff``.
