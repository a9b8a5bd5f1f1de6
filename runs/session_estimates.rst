=========================
Estimates Across Sessions
=========================

1. Runs
=======

This pass started from the databases of Bank Gaps and Repair Estimates: the
routed top of top-eco-15 (floorplan to route at commit 1acbbe0),
frontend-route-8 and the views of bank-eco-16 and frontend-eco-1. Each run
was made in a folder of its own from a clone at the commit named, with the
earlier stages copied in unchanged (their stamps match).

=================  ========  ==============================================================  ==========================================
Run                Commit    Stage and change                                                Result
=================  ========  ==============================================================  ==========================================
top-eco-19         6a4c530   the top's ECO stage on the same routed top: nets of earlier     after the stage: setup +17.56 ps at SS,
                             edit sessions estimated again, estimates scaled, late port      hold +5.84 ps at FF; sign-off stopped
                             register onto its neighbour's leaf                              after 24 groups (section 3)
top-eco-20         8968fe8   as top-eco-19, with far clock pins grouped on a buffer of       setup +18.97 ps, hold +13.37 ps at FF;
                             their own                                                       sign-off fails one data pin's slew
                                                                                             (section 4)
top-eco-21         483d410   as top-eco-20, with the late repair in up to three rounds       setup +19.12 ps, hold +13.68 ps at FF;
                                                                                             the same slew pin fails (section 4)
frontend-eco-6     5d44797   the frontend's ECO stage with the fixes of top-eco-19 and       stopped by hand in its third reroute
                             reroute passes                                                  pass, 49 markers (section 5)
bank-route-9       5d44797   the bank from synthesis, tree leaves of at most 20 registers    0 markers after the router's 9th pass
                             (uncommitted then, committed with this record)
bank-eco-20        5d44797   the bank's ECO stage on bank-route-9                            setup +28.15 ps, hold +0.48 ps, no
                                                                                             clock pin over 60 ps; 9 data pins over
                                                                                             320 ps (section 6)
top-rev-20         db99d53   the revision top: top-eco-20 on bank-evict-4's views and GDS,   28 groups pass; fails top-eco-20's
                             frozen against top-eco-20                                       slew pin and levels (section 7)
=================  ========  ==============================================================  ==========================================

2. Estimates across edit sessions
=================================

The ECO stage makes its edits in sessions, one corner loaded in each, and
each session reads the routed extraction and estimates the nets that it
changes from placement (``ECO_REPAIR_ESTIMATE``). The late repair of
top-eco-18 left two nets over sign-off's slew limit of 320 ps at SS, both
made by the stage itself: ``net9248``, a repair buffer's net of 126 loads,
and the 70 um net from a hold cell (``hold9260``, HB4xp67) to the input
buffer of ``lkp_key[41]``. Timing the stage's own databases again showed
two causes:

- A net that an earlier session made is not in the SPEF, and reading the
  SPEF over the estimate leaves it with no wire at all. ``net9248`` was
  made in the first session and read 0 fF of wire in each hold session
  after it, which also read every net of the first session's edits as
  faster than it is.
- Where the estimate was present, it read the routed slew low by a third:

.. code-block:: text

   pin (SS)            estimate   estimate, R x2.0 C x1.5   routed (top-eco-18)
   _09365_/B           233.0      325.2                     337.3
   hold9260/Y          242.4      360.8                     373.9
   input227/A          245.3      378.3                     375.3

Over the 602 nets of more than 3 fF that the first edits of top-eco-18
changed, the routed wire capacitance was 1.22 times the estimate at the
median and 1.47 times at the 90th percentile.

Each edit session now estimates again, after reading the SPEF, every net
that an earlier session changed, and the estimate's signal wire resistance
and capacitance are taken 2.0 and 1.5 times the platform's values
(``ECO_ESTIMATE_SCALE_R`` and ``_C``, flow/common/eco.tcl, edit part). The
extracted nets keep their extraction.

3. top-eco-19
=============

``u_east_port.frontend_drn_queue[10]`` lies at x = 450 um, beside the drain
index registers, but the tree step had hung it on a port buffer fed from a
leaf at x = 237 um. The ECO stage of top-eco-18 fed that buffer from a new
copy of the tree buffer there and the register came out 111.3 ps past the
mean at SS, with 410 ps of slew at its buffer's input. A late port register
group now joins the clock net of the nearest ungated port register within
20 um whose offset is within half the limit (``ECO_PORT_NEIGHBOUR``), and
its own buffer goes if it drives nothing else:

.. code-block:: text

   eco:   u_east_port.frontend_drn_queue[10]$_DFF_P_/CLK (1 port registers, up to 100.3 ps late):
          onto clknet_leaf_89_clk_regs of u_east_port.frontend_drn_index[9]$_DFF_P_/CLK, 3.0 um away (-11.8 ps)
          and clkbuf_port_0 removed

With the estimates of section 2 the hold sessions agreed with the routed
result, where top-eco-18's had not:

=====================================  ==============  ==============
After the first reroute                top-eco-18      top-eco-19
=====================================  ==============  ==============
setup at SS (sessions together)        -6.75 ps        -6.78 ps
hold at FF (sessions together)         -20.19 ps       -0.62 ps
hold at FF (alone)                     -15.64 ps       +0.96 ps
late repair: hold cells added          30              12
after the stage: setup at SS (alone)   +18.99 ps       +17.56 ps
after the stage: hold at FF (alone)    +8.93 ps        +5.84 ps
=====================================  ==============  ==============

The first session made more edits than before (309 cells added, 29 resized
and 306 threshold swaps, against 269 added and 2 resized), since the setup
repair now sees the nets that it changes at the scaled estimate.

Sign-off of top-eco-19 was stopped by hand after 24 groups, to give its
cores to top-eco-20. Electrical passed (no data pin over 320 ps, so the
pending row ``top:electrical:slew`` is removed) and so did slack, routing,
LVS, IR drop, equivalence, gate-level simulation and the bench. Clocks
failed:

.. code-block:: text

   fail slew/func/TT: 72.918 ps (at most 60), u_east_port.frontend_drn_index[14]$_DFF_P_/CLK; 5 of 1801 pins over
   fail port_skew/func/FF/clk: 0.050259 ns (at most 0.05), u_reset.u_core_sync.stage1$_DFF_P_/CLK at 0.4672,
        mean 0.4169; 1 of 609 port registers over

The five pins are the four drain index registers and
``frontend_drn_queue[10]`` on ``clkbuf_leaf_89_clk_regs``, 25 to 28 um
east of it; the same leaf's net also runs 84 um west to the repeater of
``u_reset.u_core_sync.stage1``. The stage upsized that leaf twice (BUFx8 to
BUFx16f before the reroute, to BUFx24 after it), and the pins stayed at 65
to 73 ps: the leaf's wire sets their slew, not its drive. DRC and the
mutants did not run.

4. top-eco-20
=============

Clock pins over the upsizing limit that lie more than 15 um from their
driver now share a buffer at their centre (``ECO_CLOCK_GROUP``). In the
first pass the five registers of section 3 went onto one:

.. code-block:: text

   eco:   5 clock pins over 15 um from clkbuf_leaf_89_clk_regs: buffer eco_clock_group_0 at (450.2, 111.6)

That buffer delays them by one stage, and after the first reroute hold
read -14.60 ps at FF alone (+0.96 ps in top-eco-19); the late repair's 13
hold cells took it back. After the stage setup is +18.97 ps at SS alone,
hold +13.37 ps at FF and +17.43 ps at TT, with no register clock pin over
59 ps at TT.

Its sign-off passed clocks whole, port skew at every corner among them, so
the pending row ``top:clocks:port_skew`` is removed, and slack, routing,
LVS, IR drop, equivalence, gate-level simulation and the bench passed
again. Electrical failed on one pin:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst place2982/A 0.3487 ns (at most 0.32)

``place2982`` is fed by ``net9195``, an 89 um net from the repair buffer
``wire9197`` that the first session made, under 320 ps in top-eco-19. The
late repair saw it under its limit after the first reroute, and the
router's passes over the die in the late reroute moved it. The late repair
now runs again on each reroute's extraction while it finds something to
mend, up to three rounds (``ECO_LATE_ROUNDS``, top-eco-21).

In top-eco-21 the first pass and the first late round repeated top-eco-20's
edits; the second round routed 2 nets again and the third found nothing.
After the stage setup is +19.12 ps at SS alone and hold +13.68 ps at FF
and +17.16 ps at TT. Its sign-off gave top-eco-20's verdicts (26 groups
pass, DRC among them, and clocks fails only on the pending row that
top-eco-20 removed) and read ``place2982/A`` at 348.7 ps again; the
revision's top on it (top-rev-21) passes 28 groups and fails the same pin
and levels. ``runs/signoff.csv`` keeps the figures of top-eco-20 and
top-rev-20, which the README cites.
Timed on the stage's own extractions, that pin was at 348.7 ps already
after the first reroute, and a late edit session on the final database
shows the cause:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   eco: 0 cells added, 0 resized, 0 removed, 0 nets to route again

``repair_design`` finds the far pin of the extracted 89 um wire over its
limit but leaves it, with or without the placement estimates, since it
judges its own buffering on the estimate. The late repair now gives nets
over 300 ps at SS the first edits' halfway buffer
(``ECO_LATE_DATA_SLEW``): one edit session on top-eco-21's database
buffers 3 nets, ``net9195`` among them. This has not run through the
whole stage.

5. frontend-eco-6
=================

frontend-eco-6 ran the frontend's ECO stage on frontend-route-8 with the
estimates of section 2. Its setup repair at SS saw the nets that it
changed at the scaled estimate and did not converge in its own view (184
endpoints under the 30 ps margin, -67.7 ps at the end on
``idle_limit[14]``, 417 cells resized of which 217 by threshold), so the
edits grew to 41 cells added and 92 resized, and the hold session at FF
added 32 hold cells for its 5 ps margin: 307 nets to route again with the
router's 17.

Each reroute now stops after six router passes where markers are left and
routes their nets again on their own (``ECO_REROUTE_PASSES`` = 3,
``ECO_REROUTE_ITER`` = 6). The first pass fell from 6,396 markers to 196,
the second, on those 90 nets, from 5,613 to 49, the same count at which
frontend-eco-5 had stalled:

.. code-block:: text

   eco: reroute pass 1 ended with 196 markers
   eco: 90 nets in the router's report
   eco: reroute pass 2 ended with 49 markers

The 49 lie at x = 90 to 110 um, y = 13 to 14 um (36 of them) and at
x = 120 um, y = 24 um, on few nets: ``_01503_`` (a pending entry's key
register with 4 loads) alone has 14 and ``net3870`` (27 loads) 9. The run
was stopped by hand at the start of its third pass. Timed on the second
pass's database (flow extraction, one corner a session, before the swaps)
the frontend reads -24.24 ps of setup at SS and -1.55 ps of hold at FF,
against -35.76 ps and -20.16 ps in the sign-off of frontend-eco-1.

The cell area in the region of the markers (x = 75 to 111 um, y = 11 to
18 um) is 54% of the window on frontend-eco-1, no more than elsewhere
(53% to 68%, and 75% at the west end), so the markers come from the
wiring demand of the pending buffer's key compares there, not from cell
density; a lower placement density alone is not shown to remove them.
This is the third ECO attempt at the frontend's timing (frontend-eco-3
without estimates, frontend-eco-4 and 5 with them, frontend-eco-6 with the
corrected estimates and reroute passes), and none reached a routed
database without markers.

6. Bank tree leaves
===================

bank-eco-16 missed sign-off's clock pin slew at TT on 9 registers of one
leaf, ``clknet_leaf_32_clk_regs``, a BUFx8 for 30 registers over 14.5 x
11.6 um. The tree builder's own cluster limit gave 126 leaves, 33 of them
with 30 or 31 sinks. With ``CTS_CLUSTER_SIZE`` = 20 beside the 20 um
diameter (flow/bank/config.mk) the bank was built again from synthesis:

=====================================  ==============  ==============
Bank                                   bank-eco-16     bank-eco-20
=====================================  ==============  ==============
leaf buffers                           126             158
most sinks on one leaf                 31              21
hold buffers of the tree step          1,167           1,069
router markers after its last pass     0               0
setup at SS (sign-off)                 +22.18 ps       +28.15 ps
hold at FF (sign-off)                  +1.11 ps        +0.48 ps
clock pins over 60 ps at TT            9               0
data pins over 320 ps at SS            0               9
=====================================  ==============  ==============

Its sign-off passes every group but electrical (and clocks, only because
the pending row for the clock slew has nothing left to hold):

.. code-block:: text

   fail slew/func/SS: 9 pins over; worst _28111_/A 0.3719 ns (at most 0.32), _38970_/B 0.3713 ns (at most 0.32)

The ECO stage buffers slow nets of up to four loads (``ECO_BUFFER_LOADS``)
and left three nets of 11 to 15 loads (``net4986``, ``net4967``,
``net4941``) as they were. The 9 pins are the loads of two of them:
six on ``net4986`` (15 loads, driven by ``place4987``, BUFx5) and three on
``net4967`` (11 loads, ``place4968``, BUFx3). The next step is to let the
bank's ECO stage buffer or upsize the drivers of such nets; it has not run.

``make check-decision-margin`` on bank-eco-20 reads the timestamp words of
``d_write`` at +127.2 ps against 298.9 ps (+125.7 ps on bank-eco-16); the
other eight groups meet their margins. The top, the flat timing and the
revision still use bank-eco-16's views and database.

7. The revision's top
=====================

The revision's top is the base top's final layout read again on the bank
revision's abstract (the LEF is byte-identical to the base bank's), with
its GDS merged from the revision bank's and the frontend's by the flow's
own merge step, and its design file pointed at the patched sources
(``flow/top_eco/eco.mk``, ``signoff/top_eco.toml``). Its frozen table
starts from the base top's final database and keeps the netlist,
placement, pins, pin order, outline and the wires of M1 to M7. On
top-eco-20 (top-rev-20) frozen passes with 0 cells added or moved, and 28
groups pass, slack among them (setup +18.97 ps, hold +13.37 ps); it fails
the base top's slew pin (``place2982/A``, 348.7 ps) and levels, since the
revision bank and the frontend are not signed off. Flat timing on the
revision (run on top-eco-18's top) fails on the revision bank's own
``d_write`` setup (-443.2 ps) and shift hold (-0.51 ps) and the
frontend's own misses; every path across a partition boundary meets (hold
+7.1 ps at least).
