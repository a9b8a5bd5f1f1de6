==============================
Bank Clock Tree and Routing
==============================

1. Runs
=======

The bank clock tree now closes. bank-cts-4 to 6 built the tree, repaired
setup and hold after it and met both. Global routing then overflowed over
key macro 2 until the reserve on M5 and M6 was dropped, and bank-route-1
reached detailed routing. The runs are listed below. bank-cts-4 used the
bank-place-6 placement, and bank-cts-5 followed bank-place-7, a new
floorplan and placement with the first routing setting of section 4. Global
routes 1 to 4 ran on the clock tree database named beside them, outside the
make stages.

==============  ==================================================  ====================================
Run             Change                                              Result
==============  ==================================================  ====================================
bank-cts-3      macro clock buffers (section 3)                     hold repair stopped, RSZ-0060
bank-cts-4      hold buffer limit 40% of the instances              met, 6,492 hold buffers
bank-grt-1      bank-cts-4, stock 30 congestion iterations          overflow, stopped
bank-grt-2      bank-cts-4, 50 congestion iterations                overflow, stopped at iteration 40
bank-place-7    M5 and M6 reserve 10%                               -90.93 before, +0.86 after repair
bank-cts-5      on bank-place-7                                     met, 5,272 hold buffers
bank-grt-3      bank-cts-5                                          overflow, stopped in round 2
bank-grt-4      bank-cts-5, M5 and M6 reserve 0                     overflow 8, failed (GRT-0116)
bank-place-8    M2 to M4 reserve 20%, M5 and M6 0                   -72.32 before, +0.61 after repair
bank-cts-6      on bank-place-8                                     met, 6,808 hold buffers
bank-route-1    on bank-cts-6                                       overflow 0, detailed route running
==============  ==================================================  ====================================

Timing is at SS for setup and at SS and FF for hold, in the functional
mode with placement parasitics after the tree. The constraints are read
again after the tree, so the port budgets count from the mean clock
arrival. Paths through the SRAMs use their typical-only timing with the
10% derate, so every figure is an estimate.

2. Cause of the hold failure
============================

The earlier bank-cts-2 stopped with 3,318 hold endpoints and 5,447 buffers.
A tree built the same way on bank-place-6 was timed before any repair,
with the clock arrivals below (ps, mean of early and late).

=======================================  ===============  ===============
Clock pins                               SS               FF
=======================================  ===============  ===============
all registers, mean                      304.1            176.7
all registers, range                     203.8 to 365.5   116.3 to 211.0
key macros 0, 1, 2, 3                    231, 271, 347,   135, 156, 208,
                                         350              210
state and timestamp macros               327, 204         188, 116
``req_*`` input registers                324 to 348       194 to 208
registers that drive ``wd_in``           284 to 307       163 to 185
=======================================  ===============  ===============

Three causes add up.

The macro clock pins were hung straight onto the nearest leaf. For key
macros 0 and 1 and the timestamp macro that leaf belonged to the tree of
the 84 clock gates, which the tree builder builds apart and which arrives
up to 60 ps before the flops. The other three went onto register leaves,
and the 25 fF of a macro clock pin slowed each such leaf by about 40 ps.
``clkbuf_leaf_95_clk_regs`` drove key macro 3 and the ``req_key`` input
registers with 32.4 fF in 60.6 ps at FF, against about 20 ps for a normal
leaf. The macros therefore spread over 146 ps at SS, and the late ones
made their write inputs miss the 50 ps hold time.

The input ports have an input delay of 0 against the mean arrival. The
launch counts from the early arrival of the reference register and the
capture from the late arrival of the input register, and the two share
only the ``clk`` port, so the 5% derates act on the whole insertion delay:

.. code-block:: text

      284.5   u_decision.d_write[67]$_DFF_P_/CLK (reference pin, early)
      310.1   data arrival time, u_request.stage_key[28]$_DFF_P_/D
      370.8   u_request.stage_key[28]$_DFF_P_/CLK (clkbuf_leaf_95_clk_regs, 88.2 ps)
      -79.7   slack (VIOLATED), slow corner

The budget itself is right. The driver is a register in another
partition, whose clock may arrive at the mean or earlier, and sign-off
holds the ``-min`` value to at most 0. The input registers are therefore
buffered by the hold repair.

The gated trees branch at ``clkbuf_0_clk`` and the register tree behind
four delay buffers at the port (``delaybuf_14_clk`` to ``delaybuf_17_clk``),
so a scan path between a write-buffer entry and a request register has no
common clock path. It misses hold by 50 ps at SS (282 ps launch, 374 ps
capture), and about 520 scan inputs miss in this way.

The clock wire estimate (M5, 19 ohm/um, set at every stage) and the corner
of the constraints read after the tree were checked and are not causes.
The written ``4_cts.sdc`` carries the reference pin on all 558 port
delays.

3. Fix
======

``attach_macro_clocks`` now gives every macro clock pin a buffer of its
own, a copy of the nearest ungated register leaf buffer, fed from the net
two buffer levels above that leaf. No leaf carries a macro, and the macros
arrive with their flops or slightly before them. The hold repair after the
tree may insert buffers up to 40% of the instances, because the scan and
port paths above need about 6,000. The tool lines of the passing run are
the following.

.. code-block:: text

   attach_macro_clocks: u_memory.g_key\[2\].u_key.u_macro/clk by clkbuf_macro_2 from clknet_2_3_0_clk_regs (leaf clkbuf_leaf_81_clk_regs 1.5 um away)
   [INFO RSZ-0046] Found 3208 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5272 hold buffers.
   tns max 0.00
   wns max 0.00

The figures before and after are given below (ps). Hold is the worst of SS
and FF. bank-cts-2 ran on the first decision RTL and bank-place-3, the
others on the restructured RTL.

===============================  =================  ===========  ===========  ===========
Figure                           bank-cts-2         bank-cts-4   bank-cts-5   bank-cts-6
===============================  =================  ===========  ===========  ===========
setup WNS after the tree         -43.89             -29.93       -13.34       -22.82
setup WNS after repair           +0.30              +0.18        +0.18        +0.26
hold endpoints before repair     3,318              3,244        3,208        3,295
hold WNS before repair           -80.67             -73.51       -79.20       -68.47
hold buffers                     5,447, stopped     6,492        5,272        6,808
hold WNS after repair            -14.28             +10.32       +9.73        +15.00
setup WNS, constraints re-read   not run            met          -2.11        not run
macro clock arrival, SS          203.8 to 349.9     284 to 321   289 to 318   not run
utilization                      not kept           54.8%        55.2%        55.2%
===============================  =================  ===========  ===========  ===========

The hold figures after repair of bank-cts-4 and 5 and the two rows below
them are timed with the constraints read afresh on the saved database,
which picks its own reference register, and so differ a little from the
flow's own figures. bank-cts-6 gives the flow's figure at its 15 ps margin.

4. Global routing
=================

Global routing of bank-cts-4 did not converge. The overflow stayed between
about 5,000 and 12,000 over 30 congestion iterations, and at 3,111 gcells
after 40 of 50:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk

Of the overflow 98% was horizontal, in a column from x = 100 to 130 um over
the whole height, which is key macro 2 and the east edge of the timestamp
macro. Only M6 runs east-west over a key macro, because the macros
obstruct M1 to M4, and the platform keeps 25% of every layer in reserve.
That leaves about 855 tracks over the 84 um of the macro and 370 in the
strip north of it, against 1,212 nets that span key macro 2. These nets
link the middle of the bank, which holds the stash, write buffer and hit
map, with the east channel and the pins above it. The hold buffers are not
the cause, since 1,172 nets spanned the macro already at placement.

``flow/bank/setup.tcl`` therefore lowers the reserve on M5 and M6, which
carry no cell pins. At 10% (bank-grt-3) the overflow fell to between 1,200
and 3,300 gcells and did not converge. At 0 (bank-grt-4) it fell to a few
gcells over key macro 2 and stopped there after three rounds:

.. code-block:: text

   M2    212222   94787   44.66%   1 / 0 / 2
   M4    228194   93138   40.82%   1 / 0 / 3
   M5    395652   87794   22.19%   0 / 1 / 2
   M6    373626  125099   33.48%   1 / 0 / 1
   Total 1502622 547822   36.46%   3 / 1 / 8
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 11%
   [ERROR GRT-0116] Global routing finished with congestion.

The flow now keeps 20% on M2 to M4 and none on M5 and M6. With it,
``make bank-final`` (bank-place-8, bank-cts-6 and bank-route-1) converged
in its second round after the tree's rule was taken off ``clk``:

.. code-block:: text

   M2    224927  108706   48.33%   0 / 0 / 0
   M4    230659   93540   40.55%   0 / 0 / 0
   M6    373626  124035   33.20%   0 / 0 / 0
   Total 1524932 563866   36.98%   0 / 0 / 0

Setup at global route was -75.66 ps at 155 endpoints before the repair and
+0.66 ps after it, so detailed routing went ahead. The demand over key
macro 2 is still at the capacity of M6 there, so routing settings leave no
margin. The lasting cure lies in the floorplan. The pins and the request
and response registers stand at the east end, and the stash, write buffer
and hit map in the middle, with a full-height key macro between them.
Either the 256x64 macros move to the east end under the pins, or the pins
move over the middle area, and both change the specification's floorplan
and the top's pin plan.

5. Not run or unchecked
=======================

bank-route-1 did not reach detailed routing. Its first global route had no
overflow (36.98% of M2 to M6 used, 387,681 um of wire, 9 min 15 s), and the
setup and hold repair that follows it took 328 s for 155 endpoints. The
incremental global route after that repair then stayed in its congestion
iterations, repeating the warnings below for over 40 minutes, and the run
was stopped by hand.

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_hit_map.g_group\[54\].u_gate.gated_clk

The repair buffers land in the same columns over key macro 2 that had no
margin left, which supports the floorplan change above as the next step. No
DRC count, extracted timing or routed utilization exists yet, and the final
stage, the routed picture and the sign-off run were not reached. The clock slew limit, the port skew limit and the
shift mode were not measured on the tree. Global routes 1 to 4 ran on clock
tree databases outside the make stages, and bank-grt-4 on a placement made
with the 10% setting. The comments of the two clock scripts were corrected after bank-route-1
had hashed its inputs, so make redoes the bank once more from the
floorplan.
