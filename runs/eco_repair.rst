====================================
ECO Repair and the Top at New Outlines
====================================

1. Runs
=======

This pass started from the databases of the clean build at c57b3b7
(bank-eco-16, frontend-eco-1, see Clean Build at the New Outlines). The
ECO stage gained timing and design repair on the routed extraction, and the
top was routed and signed off for the first time at the new outlines. Each
run was made in a folder of its own from a clone at the commit named, with
the earlier stages copied in unchanged (their stamps match).

=================  ========  ==============================================================  ==========================================
Run                Commit    Stage and change                                                Result
=================  ========  ==============================================================  ==========================================
top-trial-9        da53777   the top on bank-eco-16 and frontend-eco-1, CUGR, to GDS         sign-off fails slack, clocks and IR drop,
                   23f4f2f   (ECO stage of 23f4f2f), sign-off                               see section 3
bank-eco-17        23f4f2f   bank ECO stage with five clock leaves upsized                   stopped by hand after its reroute: setup
                                                                                             -12.03 ps, hold -34.29 ps, 20 clock pins
                                                                                             over 59 ps (section 2.3)
frontend-eco-2     23f4f2f   frontend ECO stage with repair before the reroute               stopped by hand: 590 nets routed again,
                                                                                             86 markers at the router's ninth pass
bank-eco-18        14e5b96   bank ECO stage, leaves upsized, reroute with constraints,       after the swaps: setup +16.11 ps, hold
                             6 threads                                                       -13.37 ps at FF, 19 clock pins over
                                                                                             59 ps; GDS not kept
bank-eco-19        be04700   bank ECO stage, swaps only, reroute with constraints            after the swaps: setup +22.18 ps, hold
                                                                                             +1.83 ps at FF, 16 clock pins over 59 ps
                                                                                             (section 4.3); GDS and sign-off not run
frontend-eco-3     065eb28   frontend ECO stage, flavour swaps not routed again              stopped after the reroute: setup -120.71
                                                                                             ps at SS, hold -3.77 ps at FF (2.1)
top-eco-14         065eb28   the top from synthesis on bank-eco-16 and frontend-eco-1,       see section 4
                             rows cut 1.35 um from the partitions, ECO repair
=================  ========  ==============================================================  ==========================================

2. ECO stage
============

2.1 Repair on the routed extraction
-----------------------------------

The stage used to swap cells between LVT and SLVT only, which moves no cell.
Swaps took the frontend from -66.0 to -35.8 ps of setup at SS and left a
shift path at -20.2 ps of hold at FF (frontend-eco-1). The stage now runs
repair_design and repair_timing on its own extraction of the routed
database, before its reroute, where a level asks for it. On frontend-route-8
the repair met setup to its 20 ps margin in the timer's view:

.. code-block:: text

   [INFO RSZ-0094] Found 145 endpoints with setup violations.
       final |       0 |     143 |        0 |      0 |    29 |    +0.0% |   20.536 | ...
   [INFO RSZ-0051] Resized 143 instances: 23 up, 0 up match, 0 down, 120 VT
   [INFO RSZ-0032] Inserted 98 hold buffers.

The repair's margins are in ps, the library's time unit, not in ns. A first
trial with 0.020 ended at +0.03 ps.

In frontend-eco-2 the nets of every resized cell were routed again, 590 in
all, and the router still had 86 markers at its ninth pass. The flavours
share one layout, so a cell that only changed flavour now keeps its place
and its wires. frontend-eco-3 routed 325 nets again, with 0 markers at the
end, but its setup came out at -120.71 ps at SS:

.. code-block:: text

      40   55.4   56.5   33.2  835.3 v load_slew6487/Y (BUFx6f_ASAP7_75t_L)
       1    0.6   29.8  252.3 1087.6 v _22830_/Y (OA33x2_ASAP7_75t_L)
   ...
                            -120.7   slack (VIOLATED)

The buffer load_slew6487 is one of repair_design's. In the edit session
the nets of new cells have no parasitics, so the repair saw this 40-load
net across the thin core without its wire, which took 252 ps once routed.
The frontend's ECO stage is back to swaps only. A repair of the partitions
needs parasitics for new nets (an estimate from placement beside the
extraction) before it is tried again.

2.2 Late repair
---------------

The reroute is a whole-die pass of the detailed router, which also moves
wires that no edit touched. In frontend-eco-1 the wire into one gated
branch of the pending buffer's clock went from 238 to 506 segments, that
branch came out 60 ps later at FF, and the shift path behind it failed hold
by 20.2 ps, which no clock swap could mend. With ECO_LATE_REPAIR the stage
runs repair_design and hold repair once more after the swaps, and routes
again only the nets that this changes.

2.3 Clock nets in the reroute
-----------------------------

bank-eco-17 upsized the five clock leaves that drive the 15 clock pins over
59 ps at TT (BUFx8 to BUFx16f), and routed their nets again. The reroute loaded no constraints,
so the global router knew no clock (``Found 0 clock nets``) and routed the
leaves as signals from M2. After that route the bank read 20 clock pins
over 59 ps and hold at -34.29 ps at FF, against 15 pins and +1.92 ps before
the stage in bank-eco-16. The reroute now reads the constraints and the
clock layers (M4 and up) before it routes. With that, bank-eco-18 still came
out with 23 clock pins over 59 ps and hold at -20.19 ps at FF after its
reroute (19 pins and -13.37 ps after the swaps), so the upsizing itself
hurts here. The larger leaves are legalized to new places and their nets
are routed anew; which of the two cost the time was not traced. The bank's
ECO stage is back to swaps only (bank-eco-19).

2.4 Corner sessions and the top
-------------------------------

The top judges every path with one corner loaded, because its port budgets
count from the mean clock arrival. Its edits now run as a chain of
sessions: data slew, port skew, design and setup repair at slow, clock
upsizing at typical, and hold repair at each hold corner, each on the
database of the one before. A register clock pin over the upsizing limit
and further than 40 um from its leaf gets a repeater halfway, and a group
of port registers more than 40 ps before the mean arrival gets a buffer
ahead of its leaf.

3. Top on the new outlines (top-trial-9)
========================================

The top was routed on the views of bank-eco-16 and frontend-eco-1 with
CUGR (198 wire overflow in CUGR's count; the flow's incremental route then
reported 2 gcells over by one track at the frontend's south-east corner, on
bank 3's request bus). The router ended with 6 markers, which the ECO stage
routed again. Sign-off read:

.. code-block:: text

   FAIL  slack        25 of 30 items passed
         fail setup/func/SS: -0.012488 ns, ins_key[82] to u_insert_port.out_data[94]$_DFF_P_/D; 3 of 4928 endpoints miss
         fail hold/func/FF: -0.031919 ns, u_frontend/lkp_ready to u_lookup_port.spare_valid$_SDFF_PN0_/D; 41 of 4926 endpoints miss
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.058304 ns (at most 0.05), u_east_port.dec_queue[5]$_DFF_P_/CLK at 0.6507, mean 0.709
         fail slew/func/TT: 138.55 ps (at most 60), u_reset.u_axi_sync.stage1$_DFF_P_/CLK; 3 of 1801 pins over
   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 24.033 % (at most 1), 168 mV at delaybuf_18_clk (269.46, 102.87)
   PASS  drc          3 of 3 items passed, 2554 s

DRC, LVS, equivalence, the gate-level simulation and the bench passed. The
levels check failed because neither partition signs off.

The 333 supply terminals below 0.69 V all lie at y = 102.87 um, the top rail
of the last row under the frontend. Rows are cut in whole rows, to the
halo rounded down (0.81 um for 1.0), while the core grid's M5 stripes stop
1.0 um from a partition, so that rail met no stripe between x = 192 and
442 um. Rows are now cut to 1.35 um (MACRO_ROWS_HALO_Y = 1.4).

The synchroniser u_reset.u_axi_sync.stage1 lay 139 um from the other sinks
of its aclk leaf, beside the reset port. The east port registers sat on
leaves about 50 ps before the mean arrival. Both are now mended by the ECO
stage (section 2.4), as are the hold misses through the repair.

4. Results
==========

4.1 Top (top-eco-14)
--------------------

The top was built from synthesis at 065eb28 on the views of bank-eco-16
and frontend-eco-1, with its rows cut 1.35 um from the partitions. CUGR
counted 232 of wire overflow; the flow's incremental FastRoute after it
reported none, and the router ended with 41 markers at pass 24. The ECO
stage then ran five edit sessions:

.. code-block:: text

   eco: 6 port register groups over 40 ps early at slow
   eco: 257 cells added, 120 resized, 0 removed, 699 nets to route again
   eco:   clock pin u_reset.u_axi_sync.stage1$_DFF_P_/CLK, 147.8 um from wire3485: repeater eco_clock_repeat_4
   eco: 133 cells added, 0 resized, 0 removed, 262 nets to route again
   eco: before, setup -37.39 ps at slow, hold -22.58 ps at fast, -31.16 ps at slow, -25.10 ps at typical
   eco: after, alone, setup 14.54 ps at slow, hold 8.98 ps at slow
   eco: after, alone, hold 4.52 ps at fast
   eco: after, alone, hold 8.16 ps at typical, 0 clock pins over 59 ps at typical

The "before" line is the state after the reroute, ahead of the swaps and
the late repair, which added 12 hold buffers at FF. Sign-off of top-eco-14:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2025 s
   FAIL  routing      5 of 7 items passed
         fail rules/Short/M2: 7 ... clknet_3_1_0_clk_regs and obstruction ... at 162.159 78.525 um
         fail rules/Short/M3: 1 ... clknet_4_2__leaf_clk_regs and obstruction ... at 161.829 62.154 um

   FAIL  levels       0 of 2 items passed
   SIGNOFF FAIL top (not signed off): 27 passed; failed: routing, levels

Setup is +14.54 ps at SS and hold +4.52 ps (FF), sign-off's figures
(``runs/signoff.csv``). The layout is in ``runs/top_outline_routed.png``
(``make top-routed-image``).

The routing check counts 8 shorts between clock nets and the route
blockages over the channel between banks 0 and 1 (x = 157.6 to 163.5 um).
The tree builder placed four clock buffers in that channel
(clkbuf_3_1_1_clk_regs, clkbuf_4_2__f_clk_regs, clkbuf_4_3__f_clk_regs and
clkload4), whose pins the router can reach only through the blockage. The
channels need a placement blockage as well, which is not yet made or run.

The ECO stage's repeater pass also took the clock pins of banks 0 and 1
(133.6 and 140.1 um from their drivers), which it treats as register clock
pins. Sign-off's clock checks pass with them, and flat timing below reads
the banks' paths as the banks alone do.

4.2 Flat timing on top-eco-14
-----------------------------

``make check-flat-timing`` on the final netlists and the flow's SPEF of
top-eco-14, bank-eco-16 and frontend-eco-1:

.. code-block:: text

   slow  u_bank0..3  22.18   u_frontend  -34.16   clk  14.54   aclk 273.93
   fast  u_bank0..3   1.11   u_frontend  -20.15   clk  -2.84   aclk   8.99
   FLAT TIMING FAIL: worst setup slack -34.2 ps at the slow corner
   FLAT TIMING FAIL: worst hold slack -20.2 ps at the fast corner

Setup and hold inside the banks and setup of the top equal their own
sign-off. The frontend's figures are its own misses. The top's hold reads
-2.84 ps at FF flat, on u_frontend/u_decision.dec_tag[14] to
u_east_port.dec_tag[14], where the top's sign-off on the frontend's timing
view reads the path as met; the top's hold margin of 5 ps at FF does not
cover the difference between the view and flat timing.

4.3 Bank (bank-eco-19)
----------------------

bank-eco-19 took the bank's ECO stage of be04700 (swaps only, the reroute
reading the constraints) from bank-route-8. The stage's own figures, beside
those of bank-eco-16, whose reroute read no constraints:

.. code-block:: text

   bank-eco-16  before, setup 4.09 ps at slow, hold 1.92 ps at fast, 15 clock pins over 59 ps at typical
                after,  setup 22.18 ps at slow, hold 1.89 ps at fast,  9 clock pins over 59 ps at typical
   bank-eco-19  before, setup 3.93 ps at slow, hold 1.86 ps at fast, 21 clock pins over 59 ps at typical
                after,  setup 22.18 ps at slow, hold 1.83 ps at fast, 16 clock pins over 59 ps at typical

With the constraints read, the reroute left more clock pins over the
limit, so the reroute now reads them only where the edits make clock nets
(ECO_REROUTE_CLOCKS, the top's setting, commit e401b00). Its GDS and
sign-off were not run.

4.4 Wire length of the top
--------------------------

A wire length report of top-eco-14 (report_wire_length on the routed
database, against each net's bounding box) finds 2,112 signal nets with a
span of 20 um or more, of which 111 run over 1.5 times their span and 41
over twice, all 41 between top cells. The worst runs 84.2 um for a span of
24.9 um.

5. Not run or not met
=====================

- The top fails the routing check (section 4.1) and the levels check.
- Flat timing fails in the frontend (its own misses) and by 2.84 ps of
  hold at FF on one path from the frontend to the top.
- The frontend was not improved in this pass: frontend-eco-2 and 3 were
  stopped, and frontend-eco-1 remains its latest routed database.
- The repair before the reroute was tried on the frontend only once, with
  repair_design's new nets unestimated; it is off for both partitions.
- The partitions' sign-off was not run again in this pass: their figures
  are those of bank-eco-16 and frontend-eco-1.
- The eviction revision was not routed on a new base in this pass.
- One clean ``make signoff`` from an empty build folder was not run.
