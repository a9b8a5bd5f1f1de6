==================================
Bank Gaps and Repair Estimates
==================================

1. Runs
=======

This pass started from the databases of ECO Repair and the Top at New
Outlines: the top of top-eco-14 up to its clock tree, frontend-route-8 and
the views of bank-eco-16 and frontend-eco-1. Each run was made in a folder
of its own from a clone at the commit named, with the earlier stages
copied in unchanged (their stamps match).

=================  ========  ==============================================================  ==========================================
Run                Commit    Stage and change                                                Result
=================  ========  ==============================================================  ==========================================
top-eco-15         1acbbe0   the top from its floorplan on bank-eco-16 and frontend-eco-1,   routing passes (section 2); after the
                             bank gaps under placement blockages, hold repair to 10 ps       ECO stage: setup -23.54 ps at SS, hold
                                                                                             +6.90 ps at FF (section 3)
frontend-eco-4     0d9244a   frontend ECO stage: repair on placement estimates under the     stopped by hand in its reroute: 76
                             extraction, hold repaired to 10 ps                              markers after 8 iterations (section 4)
frontend-eco-5     4dd6b95   as frontend-eco-4, hold repaired to 5 ps                        stopped by hand in its reroute: 49
                                                                                             markers after 8 iterations
top-eco-16         b36ac73   the ECO stage of top-eco-15 again, with placement estimates     stopped in its late repair (EST-0104);
                                                                                             after the reroute: setup -38.18 ps at SS
top-eco-17         84f485c   the ECO stage again: fillers removed before the estimate,       after the ECO stage: setup -76.18 ps at SS,
                             late clock upsizing                                             hold +0.93 ps at FF, no clock pin over
                                                                                             59 ps; sign-off fails slack, clocks and
                                                                                             electrical (section 3)
top-eco-18         b104005   the ECO stage again: hold repaired with the slow corner          after the ECO stage: setup +18.99 ps at
                             loaded                                                          SS, hold +8.93 ps at FF, no clock pin
                                                                                             over 59 ps (section 3.3)
=================  ========  ==============================================================  ==========================================

2. Bank gaps
============

The top's global route blocks every signal layer in the gaps between the
banks up to 10 um below the bank row's top, since every bank pin is on the
bank's north edge. In top-eco-14 the tree builder still placed four clock
buffers in the gap between banks 0 and 1 (``clkbuf_3_1_1_clk_regs``,
``clkbuf_4_2__f_clk_regs``, ``clkbuf_4_3__f_clk_regs``, ``clkload4``),
and their nets shorted against those blockages 8 times. A placement
blockage alone did not serve: a trial on the clock-tree database of
top-eco-14 showed that the detailed placer could not move
``clkbuf_4_3__f_clk_regs`` out of the gap within its displacement limit,
and that ``check_placement`` then fails on every tap cell of the gap's rows.

The floorplan (``flow/top/floorplan.tcl``) now cuts the rows as the tap
step would, puts a hard placement blockage over each gap up to the same
height as the routing blockages, and removes the rows under it:

.. code-block:: text

   floorplan: 5 bank gaps under placement blockages, 921 rows cut there

The tree builder merges hard placement blockages with the placed macros
when it legalizes its buffers. In top-eco-15 no cell stands in a gap below
that height, the router ended with 19 markers (41 in top-eco-14) and the
ECO stage's reroute with none. The global route still ends with 211
overflows (CUGR; 232 in top-eco-14). Sign-off's routing group, run alone on
top-eco-15:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 472 s
           fail pending/rules/*: nothing fails under the pending row top:routing:rules/*: remove the row

The row is removed from signoff/pending.

3. Top ECO stage
================

3.1 top-eco-15
--------------

The stage's edits before the reroute (data slew buffers on 255 nets, port
skew feeds, clock repeaters, repair at SS, hold repair at FF, SS and TT)
added 342 cells and listed 694 nets for the reroute. The setup repair read +15.8 ps at SS
with its 15 ps margin. After the reroute the same timer read:

.. code-block:: text

   eco: before, alone, setup -131.90 ps at slow, hold -8.34 ps at slow
   eco: before, alone, hold -15.35 ps at fast
   eco: before, alone, hold -11.53 ps at typical, 4 clock pins over 59 ps at typical
   eco: after, alone, setup -23.54 ps at slow, hold 12.34 ps at slow
   eco: after, alone, hold 6.90 ps at fast
   eco: after, alone, hold 13.25 ps at typical, 4 clock pins over 59 ps at typical

The worst path after the swaps runs from ``lkp_valid`` (400 ps of input
budget) into the enables of the lookup port's spare data registers, through
two buffers of the repair with 53 and 74 loads (``wire9185``,
``load_slew9264``): the repair's nets had no parasitics in its session, as
in frontend-eco-3. The four clock pins are east port registers
(``u_east_port.frontend_drn_index[9,10,14,15]``) on ``clkbuf_leaf_89_clk_regs``,
at 62.0 to 63.6 ps at TT against sign-off's 60. The same leaf also feeds the
repeater that the stage put halfway to a reset synchroniser 138 um away,
whose wire it now drives.

3.2 top-eco-16 and top-eco-17
-----------------------------

top-eco-16 ran the stage again on the routed database of top-eco-15 with
``ECO_REPAIR_ESTIMATE`` (commit b36ac73). Its repair_design changed 5 nets
(28 in top-eco-15) and repair_timing removed 13 buffers. After the reroute:

.. code-block:: text

   eco: before, alone, setup -38.18 ps at slow, hold 2.31 ps at slow
   eco: before, alone, hold -4.67 ps at fast
   eco: before, alone, hold -1.02 ps at typical, 4 clock pins over 59 ps at typical

Its late repair stopped on ``[ERROR EST-0104] inconsistent parasitics
state``: the edit session removed the fillers after the estimate, and the
fillers' supply pins, which the reroute's ``global_connect`` had joined to
VDD and VSS, left those nets' parasitics invalid. A session run alone on
its swapped database with the fillers removed first repaired 14 slew
violations without the error. The fillers now go first (commit 84f485c),
and the late repair also upsizes clock drivers whose pins went over the
limit in the reroute, without repeaters (commit ffcf818). top-eco-17 is the
stage at 84f485c on the same routed database.

top-eco-17 read the same before its swaps (its first part is the same as
top-eco-16's). Its late repair upsized ``clkbuf_leaf_89_clk_regs`` from
BUFx8 to BUFx16f (SLVT) for the four east port registers, repaired 14 slew
violations at SS and added 28 hold buffers at FF, and routed 90 nets again:

.. code-block:: text

   eco:   clock driver clkbuf_leaf_89_clk_regs: BUFx8_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL for 4 pins
   eco: after, alone, setup -76.18 ps at slow, hold 10.78 ps at slow
   eco: after, alone, hold 0.93 ps at fast
   eco: after, alone, hold 11.67 ps at typical, 0 clock pins over 59 ps at typical

The clock pins are mended, but setup fell from -38.2 to -76.2 ps. The hold
session at FF had loaded the fast corner alone, so its repair could not see
setup at SS, and it put two delay cells on ``lkp_tag[12]`` at the west
edge, the second of which drives 19.6 fF:

.. code-block:: text

      400.0 1131.3 ^ input external delay
       12.0 1143.3 ^ lkp_tag[12] (in)
      112.3 1255.5 ^ hold9275/Y (HB4xp67_ASAP7_75t_L)
      236.8 1497.2 ^ hold9246/Y (HB4xp67_ASAP7_75t_L)      slew 378.3 ps
       58.1 1583.4 ^ input295/Y (BUFx2_ASAP7_75t_L)
      ...
      -76.2   slack (VIOLATED)   u_lookup_port.out_data[12]$_DFFE_PP_/D

``signoff run signoff/top.toml -j 4 --record`` on top-eco-17:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 55 pins over; worst input295/A 0.3843 ns (at most 0.32), input227/A 0.3795 ns (at most 0.32)
   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.076179 ns (at least 0), lkp_tag[12] to u_lookup_port.out_data[12]$_DFFE_PP_/D; 3 of 4928 endpoints miss, by 0.1173 ns in all
   PASS  routing      6 of 6 items passed
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.087642 ns (at most 0.05), u_east_port.frontend_drn_queue[10]$_DFF_P_/CLK at 0.777, mean 0.6893; 1 of 609 port registers over
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 3206 s
   OPEN  levels       0 of 2 items passed
   SIGNOFF FAIL top (not signed off): 25 passed; failed: slack, clocks, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Hold is met at every corner (+0.94 ps at FF, +10.8 ps at SS, +11.7 ps at
TT). The port register ``u_east_port.frontend_drn_queue[10]`` passed in
top-eco-14; no edit after the reroute looks at port skew. Its top rows of
``runs/signoff.csv`` come from this run.

Hold sessions now load the slow corner beside their own (commit b104005);
top-eco-18 is the stage at that commit on the same routed database.

Flat timing on top-eco-17 with bank-eco-16 and frontend-eco-1
(``make check-flat-timing-slow`` and ``-fast``):

.. code-block:: text

   setup at slow: u_bank0 to 3 +22.18 ps, u_frontend -36.38 ps, top -76.2 ps
   hold at fast:  u_bank0 to 3 +1.11 ps,  u_frontend -20.15 ps, clk +0.93 ps, aclk +15.09 ps
   worst hold across a boundary: u_bank1 to top +6.3 ps (evt_parity into parity_sum_q[0]);
                                 u_frontend to top dec_tag[13] +30.0 ps

The frontend's dec_tag outputs into the east port, 2.84 ps short in
top-eco-14, now hold with 30 ps to spare: the top repairs hold to 12 ps.

3.3 top-eco-18
--------------

top-eco-18 ran the stage at commit b104005 on the same routed database, with
every hold session loading the slow corner beside its own. After its reroute
the stage read setup -6.91 ps at SS (-38.18 ps in top-eco-16 and 17), and
after its swaps and late repair (the leaf ``clkbuf_leaf_89_clk_regs`` again
upsized to BUFx16f, 36 hold buffers):

.. code-block:: text

   eco: before, alone, setup -6.91 ps at slow, hold -4.11 ps at slow
   eco: before, alone, hold -15.64 ps at fast
   eco: before, alone, hold -6.91 ps at typical, 4 clock pins over 59 ps at typical
   eco: after, alone, setup 18.99 ps at slow, hold 20.97 ps at slow
   eco: after, alone, hold 8.93 ps at fast
   eco: after, alone, hold 19.38 ps at typical, 0 clock pins over 59 ps at typical

Flat timing on top-eco-18 with bank-eco-16 and frontend-eco-1
(``make check-flat-timing-fast`` and ``-slow``):

.. code-block:: text

   setup at slow: u_bank0 to 3 +22.18 ps, u_frontend -36.38 ps, clk +18.99 ps, aclk +278.74 ps
   hold at fast:  u_bank0 to 3 +1.11 ps,  u_frontend -20.15 ps, clk +7.02 ps, aclk +14.88 ps
   worst across a boundary: hold u_bank1 to top +7.0 ps, setup top to u_bank0 +71.5 ps

Only the frontend's own misses fail it. The top's own hold reads 1.9 ps
worse flat than in the stage's own timing on the views.

``signoff run signoff/top.toml -j 8 --record`` on top-eco-18:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 33 pins over; worst clkbuf_port_0/A 0.4102 ns (at most 0.32), input227/A 0.3753 ns (at most 0.32)
   PASS  slack        30 of 30 items passed
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.11125 ns (at most 0.05), u_east_port.frontend_drn_queue[10]$_DFF_P_/CLK at 0.8005, mean 0.6893; 1 of 609 port registers over
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 1715 s
   SIGNOFF FAIL top (not signed off): 26 passed; failed: clocks, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Setup +18.99 ps at SS, hold +8.93 ps at FF, +20.97 ps at SS and +19.38 ps
at TT. ``clkbuf_port_0`` is the clock buffer of one port register that lay
100.3 ps late, which the stage feeds from a copy of the tree buffer beside
``clkbuf_leaf_107_clk_regs`` (``eco_clock_0``); its input reads 410.2 ps of
slew after the reroute. The east port register ``frontend_drn_queue[10]``
lies 111.3 ps past the mean (87.6 ps in top-eco-17, met in top-eco-14). No
edit after the reroute looks at port skew or at the slew of that feed; the
next step is to judge both again in the late repair. The top rows of
``runs/signoff.csv`` come from this run.

4. Frontend ECO stage with estimates
====================================

4.1 Where the routed frontend loses its setup
---------------------------------------------

The worst path of frontend-eco-1 was timed at SS twice on its final
database with the same constraints: once on sign-off's extraction and once
on the placement estimate of OpenROAD (``estimate_parasitics -placement``
with the platform's layer values). The estimate meets setup everywhere
(WNS 0.00), the extraction reads -35.76 ps. The path runs from the pending
buffer's starved flag through the issue logic into bank 2's request key
registers; its loss is on one branch of a 52-load net and on the two small
cells after it:

.. code-block:: text

                                        estimate           extraction
                                        slew   delay       slew   delay
   place3900/Y (BUFx6f, 52 loads)       72.8    55.7       66.0    51.9
   _23518_/A2 (wire)                    86.9    17.4      317.9   104.9
   _23521_/Y (AND4x1)                  125.8    62.8      146.7    72.3
   _24111_/Y (AOI21x1, 57.8 um span)   134.8    69.9      196.7    96.0
   net3898: wire capacitance 20.4 fF (estimate), 29.6 fF (extraction),
            141.3 um routed over a 26.4 x 13.2 um box

Of the frontend's 2,759 signal nets that span 20 um or more, 436 are routed
over 1.5 times their span and 122 over twice (frontend-eco-1). The thin
core's east-west tracks are full in the middle third, and the detours of
the routed wires on M2 and M3 cost what the estimate does not see.

4.2 Repair with estimates for the changed nets
-----------------------------------------------

The ECO stage's repair before the reroute had no parasitics for the nets
that it made or changed (frontend-eco-3). With ``ECO_REPAIR_ESTIMATE`` each
edit session now estimates every net from placement and then reads the
extraction over it, so untouched nets keep their extraction and changed
nets are estimated again. A trial on the final database of frontend-eco-1
showed the mechanism: a buffer put ahead of ``_23518_/A2`` got a new net of
4.3 fF of wire, net3898 was estimated again at 21.2 fF (29.6 fF extracted
before), and the path read +39.9 ps. The estimate of a changed net is still
the placement's, which the extraction read about 45% higher in wire
capacitance on net3898; the setup repair therefore keeps the flow's own
30 ps margin.

In frontend-eco-4 the first edit session (SS) repaired 11 slew and 1
capacitance violations with 9 buffers and 1 resize, and setup to +21.48 ps
in the timer's view with 72 threshold swaps, 4 upsizes and 4 pin swaps
(222 endpoints under the 30 ps margin before). The hold session at FF then
added 190 hold buffers for a 10 ps margin, although the routed frontend held
+3.42 ps at FF before the stage, with 31 endpoints under 5 ps and 191 under
10 ps. Its reroute (379 nets and the router's 17) fell to 83 markers after
the router's iteration 5 (counting from 0) and stood at 77 and 76 after
iterations 6 and 7, at about 20 minutes an iteration at 6 threads, and was
stopped by hand. frontend-eco-5 repairs hold
to 5 ps before the reroute (31 buffers), and again after the swaps, where
the reroute has moved the clock wires.

frontend-eco-5 (commit 4dd6b95) made the same setup and slew edits and 31
hold buffers, and routed 79 nets again with the router's 17. Its reroute
fell from 2,058 markers after iteration 0 to 80 after iteration 5 and 49
after iterations 6 and 7, and was stopped by hand in iteration 8 so that
the top and the revision could have the cores. Iterations 6 and 7 took 23
minutes each with a CPU time equal to their elapsed time (in frontend-eco-4
as well): the router worked on one region with one thread. The 18 markers that frontend-route-8 kept
after its 20th pass lie in the same part of the core, x = 75 to 111 um and
y = 11 to 18 um, among the pending buffer's entries:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:net4203 net:clknet_0_u_pending.gen_entry\[5\].gated_clk
       bbox = (97.2920, 13.9440) - (97.3790, 13.9680) on Layer M4
   violation type: Short
       srcs: net:_12282_ net:VDD
       bbox = (109.5270, 11.0530) - (109.5300, 11.0870) on Layer M3

The reroute of frontend-eco-1 (17 nets, 8 threads) and of frontend-eco-3
(325 nets, 4 threads) ended with no marker. Neither run of this pass reached
its timing after the reroute, so whether the estimates close the frontend's
setup on the routed extraction is not known. The next attempt belongs in
the frontend's placement: less cell density in that region, so that its
route and every later reroute converge.

5. Not run or not ended
=======================

- bank-evict-4, ``make signoff-bank-eco`` on the final database of
  bank-eco-16 (commit 84f485c), is described in Bank Eviction Revision,
  section 5.
- Neither partition was built again, so the partitions' views are those of
  bank-eco-16 and frontend-eco-1 in every top run of this record, and no
  top run of this record is on partitions that pass their own sign-off.
