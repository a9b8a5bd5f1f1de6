==========================================
Second Pass: Clock Leaves, Margins and Grid
==========================================

1. Runs
=======

The partitions were run again from synthesis as bank-route-4 and
frontend-route-4 (commit 5de871b), and the top as top-route-6 on their
views (commit 06d67d0). A scratch run, top-trial-6, took the top's new
clock tree step from the placed database of top-route-5, on the views of
runs 3, to judge it before the partitions were done.

2. Bank clock slew
==================

In bank-route-3 the stash's field-gate trees put their leaf buffers at the
tree's branch points, 44 to 65 um from their registers, and 30 register
clock pins reached 107.9 ps of slew at TT against the limit of 60 ps. The
bank's clock step now moves every buffer that drives only registers from
over 15 um away to the centre of those registers, with its dummy loads, and
legalizes. The long wire then feeds one buffer input. From the placed bank of
run 3, the step moved 25 buffers and left 3 drivers over 15 um, none of them
on a field gate.

3. Setup margins
================

Sign-off read the routed paths worse than the global route did: 55 ps at the
bank (decision to expiry queue) and 16 ps at the frontend (issue to request
key). Setup is now repaired to 50 ps at the bank and 30 ps at the frontend.
The bank's global route then ended at +23.5 ps (+0.56 ps before) and the
frontend's at +30.1 ps (+3.3 ps before).

4. Top clock tree
=================

The top's register tree splits its sinks by count. The counters in the west
strip outnumber the rest, so branches of the east half fed 32 leaves of the
lookup and insert port stages in the west, through repair buffers under the
frontend. Sign-off of top-route-5 read those registers 120 to 170 ps late
(``u_lookup_port.out_data[111]`` at 829 ps against a mean of 688 ps), which
gave the port skew miss and most of the port-stage hold misses. The trace of
that clock pin ran::

  clkbuf_leaf_19_clk_regs  (173.2, 113.4)
  wire5568                 (314.1, 104.5)
  clkbuf_4_14__f_clk_regs  (431.8, 119.3)

After the tree, a leaf whose branch buffer lies over 100 um away now moves
to the nearest branch buffer of the same tree with room for it (16 loads),
and the repair buffers left without a load are removed. A first version
without that room put all of them on one branch buffer, which then clocked
the lookup port 55 ps late; a version without the tree check joined clk
leaves to other trees and hold repair stopped at -448 ps (RSZ-0060). The
port registers are then balanced to 35 ps by the partitions' own step.

On the placed database of top-route-5 (top-trial-6) the tree step then gave:

==================================  ===============  ===============
Tree step (placement parasitics)    top-route-5      top-trial-6
==================================  ===============  ===============
Port registers against the mean     not kept         -34.3 to +58.2 ps
Setup after repair                  +10.7 ps         +37.1 ps
Hold after repair                   -71.2 ps         +30.0 ps
Hold buffers                        161              4,491
==================================  ===============  ===============

Two registers of the east port stage (``dec_valid``, ``frontend_drn_valid``)
stay late, because their leaf lies 150 um east of the nearest branch of the
tree.

5. Top repair and wires
=======================

The buses between the partitions had no buffer at all. With the global
route's wires, ``bank_req_key[16]`` from the frontend to bank 0 carried
96.8 fF and reached 1.4 ns of slew at the bank's pin, since no pin limit
binds a net between two partitions. The tree step now repairs slew with a
20 ps margin and buffers wires over 175 um, which buffered 790 nets in
top-route-6. Setup and hold are repaired to 30 ps.

6. Top power grid
=================

Sign-off's drop analysis gives each partition's whole current to one node,
tied to the middle of every one of its M6 supply rows. The current then runs
along the 0.288 um M6 row to the nearest M6-M7 via, and in top-route-5 each
bank's drop followed the distance from its middle to the nearest VDD strap
(4.3 um and 19.2 mV at bank 0, 0.6 um and 12.0 mV at bank 2). The M7
straps now form one set over each partition, with a VDD and VSS pair over its
middle, at the old width, spacing and pitch, and the feed points stand every
5.4 um along each strap, for a chip mesh of that pitch in line with the
partitions' supply rows. Trials of ``signoff run --only ir`` on copies of
the final database of top-route-5:

=====================================  ======================  ===============
M7 straps                              Feed points             VDD / VSS
=====================================  ======================  ===============
10.8 um pitch, offset 2.0 (as built)   every 21.6 um           2.75 / 2.79%
as built                               every 5.4 um            1.97 / 2.02%
centred sets, 10.8 um                  every 21.6 um           1.80 / 1.78%
centred sets, 10.8 um                  every 10.8 um           0.76 / 0.76%
centred sets, 10.8 um                  every 5.4 um            0.56 / 0.56%
centred sets, 10.8 um                  5.4 um, shifted 2.7 um  0.90 / 0.90%
centred sets, 5.4 um                   every 5.4 um            0.50 / 0.50%
=====================================  ======================  ===============

The whole run of top-route-6 then read 0.79%, with the cells that its
repair added. The figure depends on the analysis drawing each partition's current at its
middle, and a real partition draws it over its area, so the true drop at
the top should be lower. The M7 straps are now the top's supply pins, so its
database has VDD and VSS block pins for the hand-off views.

7. Bank ECO trials
==================

A threshold-swap ECO (a trial script, since replaced by the ECO stage of
Threshold-Swap ECO Stage) was tried on copies of the
routed bank of bank-route-4. It swaps cells between LVT and SLVT only, so no
cell moves and no wire changes. Its own timing on the extracted wires read
the bank's misses exactly as sign-off did (setup -2.63 ps, hold -5.08 ps).
The timer crashed (signal 11 and 6) whenever the paths of one search were read
after a later search or after a cell was replaced, so the script chooses
every swap first, makes them in the database, and times the result in a
session of its own.

===========  ==========================================  ===========  ==========  ================
Trial        Swaps                                       Setup (ps)   Hold (ps)   Clock pins over
                                                                                  58 ps at TT
===========  ==========================================  ===========  ==========  ================
before       none                                        -2.63        -5.08       1
bank-eco-8   11 setup cells and 1 clock leaf to SLVT,    +11.65       -7.84       0
             3 hold cells to LVT
bank-eco-9   bank-eco-8 again                            +11.65       -7.84       0
bank-eco-10  11 setup cells to SLVT, 3 hold cells to     +11.65       -5.08       not judged
             LVT, no clock leaf
===========  ==========================================  ===========  ==========  ================

The hold misses end at scan inputs of the write buffer through one LVT hold
buffer, which no swap can slow, and the faster clock leaf of bank-eco-8
launched the chain 4 ps earlier. The ECO is therefore not part of the flow
yet: the hold misses need an inserted buffer, with its placement and its
nets routed on the routed database. The earlier ECO script of Partition
Timing ECO is not used either.

8. Results
==========

Sign-off's figures, from whole runs (``signoff run ... --record``):

=======================  ===================  ======================  ===============================
Check                    bank-route-4         frontend-route-4        top-route-6
=======================  ===================  ======================  ===============================
Verdict                  OPEN                 PASS                    FAIL (see below)
Setup at SS              -2.6 ps (1)          +4.0 ps                 -237.2 ps (17)
Hold                     -5.1 ps at FF (4)    +5.1 ps                 -6.2 ps at SS (5), met at FF
Clock pin slew at TT     62.4 ps (1 pin)      pass                    pass
Port register skew       pass                 pass                    80.2 ps (2 of 608)
Data slew                pass                 pass                    1.219 ns (45 pins)
IR drop                  pass                 pass                    0.79% (limit 1.0%)
LVS, routing             pass                 pass                    pass
DRC (windows drawn)      pass (36 of 170)     pass                    pass (221 of 1104)
=======================  ===================  ======================  ===============================

The top's run failed only because its pending row for the drop matched
no miss. The row is removed; every other miss is pending. Its levels check read the bank's first run of bank-route-4, whose GDS
was stale (FAIL). In top-route-5 the top had setup -44.3 ps, hold -121.6 ps on 237 endpoints,
port skew 141.5 ps on 341 registers and 2.79% of drop. The hold and skew
gains of the clock step held after routing, and the drop now passes. Setup
is worse: the expiry buses from the banks to the east strip cross the whole
die under the frontend, and their routes in the 9.9 um channel detour far
beyond the placement estimate. In top-route-6 bank 0's bus reached 1.2 ns
of slew. With wires over 100 um buffered instead of 175 um (top-route-7,
commit 5fa233f), the step added 1,856 long-wire buffers against 790, the
flow's own final report read setup -418 ps against -237 ps, and bank 1's bus
left its pin unbuffered into 109 fF. That setting was reverted and the top
rebuilt to top-route-6's. The buses need a route of their own through the
channel (or a register stage at each end), which is open.

Closing the bank's last misses (setup, 4 hold endpoints, 1 clock pin)
is open, see section 7.

The top was then rebuilt from its clock tree step at commit efe755e, and its
final database came out byte for byte equal to the one that sign-off had
read for top-route-6 (md5 3316297c), so the recorded figures stand for the
build.

9. Own checks
=============

``make checks`` on runs 4 and top-route-6:

==========================  ======================  ======================  ==========================
Check                       bank-route-4            frontend-route-4        top-route-6
==========================  ======================  ======================  ==========================
Scan shift                  pass, 4 x 1,130 flops   pass, 4,252 flops       pass, 24,132 flops
Utilization (plan formula)  54.0%                   60.0%                   6.4% (no target)
SLVT share                  7.3%                    6.8%                    4.3%
==========================  ======================  ======================  ==========================

The four-state simulation after reset (one run, ``make check-four-state``)
passed. Flat timing across the levels (``make check-flat-timing``) fails:
setup -256.4 ps at the slow corner on bank 0's expiry bus (-203.1 ps from
the top's tick counter to bank 3), and hold -7.2 ps at the fast corner from
bank 2's response to the frontend's intake registers, where the top's own
sign-off on the partitions' views reads hold as met. The top's hand-off views now pass the project's view check (519 ports,
VDD and VSS among them, in each corner's Liberty view).
