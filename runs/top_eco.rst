==============================
Top ECO Edits and Timing Order
==============================

1. Runs
=======

top-eco-10 (record Threshold-Swap ECO Stage) left three sign-off misses at
the top: hold at SS on insert port inputs, data slew on bank 0's expiry bus
and port register skew on two east port registers. The top's ECO stage
(``flow/common/eco.tcl``, settings in ``flow/eco.mk``) now edits the routed
database before its route repair and judges timing as sign-off does. Every
run below starts from the routed database of top-route-9 and was made on
this machine at 8 threads, the stage's fixed count for the top.

============  ========================================================  ==========================================
Run           Change                                                    Result
============  ========================================================  ==========================================
top-eco-11    slew buffers and a port-register clock feed before the    stage finished, not signed off: its hold
              route repair; one corner a session (working tree before   rounds counted the port budgets from
              commit 938ba6d)                                           another register than sign-off
top-eco-12    as top-eco-11, parasitics read before the constraints     slack and slew met; the pair of port
              (commit 938ba6d)                                          registers 71.1 ps early at SS
top-eco-13    the pair fed by a copy of the tree buffer above their     SIGNOFF PASS, see section 5
              repair buffer (commit 442da9c)
============  ========================================================  ==========================================

2. Why the stage misjudged hold at the top's ports
==================================================

The top's constraints set every port budget against the clock arrival of
one register, the one nearest the mean arrival, which ``at_mean_arrival``
picks while the constraints are read. The stage read the constraints before
the parasitics, so the pick was made on a timer without wires. On the
database of top-eco-10, with sign-off's own extraction loaded and SS alone,
the stage's session took ``u_expiry.out_data[10]`` as the reference and
read hold +2.2 ps on ``ins_queue[4]`` into the insert port; sign-off took
``u_counters.count[472]``, whose early arrival lies 7.5 ps before the other,
and read -5.3 ps. Loading one corner a session alone changed nothing: the
joint and the single-corner session read the same +2.66 ps at SS on
top-eco-11.

With the parasitics read first (``ECO_CORNER_SESSIONS = 1``, commit 938ba6d),
the stage read the database of top-eco-10 as sign-off had:

.. code-block:: text

   eco: eco10 fixed order, setup 45.99 ps at slow, hold -5.34 ps at slow
   eco: eco10 fixed order, hold 0.01 ps at fast
   eco: eco10 fixed order, hold 3.58 ps at typical, ...

against sign-off's +46.0 ps, -5.3 ps, +0.0 ps and +3.6 ps. A try that set
the platform's via resistances on the cut layers before the extraction gave
a SPEF equal to the stage's own apart from its date and the cell flavours,
so the extraction was not the cause; that try is not in the flow.

The bank keeps the old order and the joint session. Its ECO stage was run
again with the script of commit 938ba6d in a scratch folder and gave its
database byte for byte (md5 a9c1e116), so its views and the top's inputs
stay as they are.

3. Edits before the route repair
================================

Slew. The nets through the channel under the frontend and along the bank
row run two to three times their span where that channel is full: the
worst of top-eco-10, ``net5171`` from ``place5173`` to ``_10282_``, spans
110 um and is routed over 300 um (185 um on M4, 75 um on M7), with 51.8 fF
on a BUFx2. On its own extraction at SS the stage found 135 nets with a pin
over 270 ps (sign-off's limit is 320 ps), and gave 134 of them a BUFx4
halfway between the driver and the centre of the loads. It left
``s_axil_rvalid``, which drives a port.

Port clock. ``u_east_port.dec_valid`` and ``frontend_drn_valid`` hang on
``clkbuf_port_0`` at (583, 102), which the repair buffer ``wire5516`` at
(444, 113) feeds over a 192 um net; they were 70.3 ps past the mean at SS.
top-eco-11 and top-eco-12 gave ``clkbuf_port_0`` a feed of its own beside a
tree buffer two to four levels up, the one that the placement estimate
rated best (beside ``clkbuf_2_2_0_clk_regs``). Routed, the new 163 um feed
took 17.1 ps where the estimate had put it near twice that, and the pair
came 71.1 ps early at SS and 50.1 ps early at TT (limit 50). top-eco-13
feeds the group instead by a copy of the tree buffer above the repair
buffer (``clkbuf_4_11__f_clk_regs``), so that it keeps the tree's depth
and loses only the repair stage.

The 136 changed nets and the 4 nets of the router's report lost their
wires, and the detailed router ended with 0 markers after 6 passes (5644,
418, 353, 2, 2 and 0) in top-eco-12.

4. top-eco-12
=============

The stage's own figures, one corner a session:

.. code-block:: text

   eco: before, alone, setup 8.28 ps at slow, hold -13.32 ps at slow
   eco: before, alone, hold -2.75 ps at fast
   eco: before, alone, hold -1.53 ps at typical, ...
   eco: 2 setup endpoints within 15 ps at slow
   eco: 12 cells to SLVT on the setup paths
   eco: hold round 1, 10 clock buffers to SLVT
   eco: hold round 2, 3 clock buffers to SLVT
   eco: hold round 3, 1 clock buffers to SLVT
   eco: hold round 4, 1 clock buffers to SLVT
   eco: after, alone, setup 57.15 ps at slow, hold 3.07 ps at slow
   eco: after, alone, hold 0.07 ps at fast
   eco: after, alone, hold 3.65 ps at typical, ...

``signoff run`` on top-eco-12 was stopped after its LVS check, to free the
machine for top-eco-13, so it has no verdict, no DRC and no mutant figure.
Its slack and electrical checks found nothing under their pending rows
(setup, hold and data slew met at every corner), and its clocks check
failed on the pair above only:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.071139 ns (at most 0.05), u_east_port.frontend_drn_valid$_SDFF_PN0_/CLK at 0.5965, mean 0.6676; 2 of 608 port registers over
   fail port_skew/func/TT/clk: 0.050081 ns (at most 0.05), u_east_port.frontend_drn_valid$_SDFF_PN0_/CLK at 0.4448, mean 0.4949; 1 of 608 port registers over

Equivalence, RTL, routing, LVS, IR drop and the other checks that ran
passed.

5. top-eco-13
=============

top-eco-13 is top-route-9 through the ECO stage of commit 442da9c, then the
final stage. The stage made the same 134 slew buffers and fed
``clkbuf_port_0`` by ``eco_clock_0``, a copy of ``clkbuf_4_11__f_clk_regs``
beside it, past the repair buffer ``wire5516``. The detailed router ended
with 0 markers after 6 passes (5672, 422, 357, 2, 2 and 0). The stage's own
figures, one corner a session:

.. code-block:: text

   eco: before, alone, setup 8.27 ps at slow, hold -13.33 ps at slow
   eco: before, alone, hold -2.75 ps at fast
   eco: before, alone, hold -1.53 ps at typical, ...
   eco: 12 cells to SLVT on the setup paths
   eco: hold round 1, 10 clock buffers to SLVT
   eco: hold round 2, 3 clock buffers to SLVT
   eco: hold round 3, 1 clock buffers to SLVT
   eco: hold round 4, 1 clock buffers to SLVT
   eco: after, alone, setup 62.74 ps at slow, hold 3.07 ps at slow
   eco: after, alone, hold 0.07 ps at fast
   eco: after, alone, hold 3.65 ps at typical, ...

``signoff run signoff/top.toml --record`` on top-eco-13 (signoff 1.6d, -j 6)
ended in SIGNOFF PASS: 29 checks passed and frozen, antenna, rebuilt,
faults and record were not applicable. The pending list holds no top row
any more; the rows for slack, electrical and clocks were removed after a
run of those checks alone found nothing under them.

=================================  ============================  ============================
Figure                             top-eco-10                    top-eco-13
=================================  ============================  ============================
Setup slack at SS                  +46.0 ps                      +62.7 ps
Hold slack at SS, TT, FF           -5.3, +3.6, +0.0 ps           +3.1, +3.7, +0.07 ps
Data slew (limit 320 ps)           589 ps at SS on 40 pins       293.5 ps at SS, 0 pins over
Port register skew at SS           70.4 ps (2 of 608 over)       35.3 ps (0 over)
Clock pin slew at TT               29.5 ps                       29.2 ps
Routing, LVS, DRC                  pass                          pass (0 router violations)
IR drop (limit 1%)                 0.81%                         0.81% (VSS), 0.56% (VDD)
Mutants, all and control           28 of 30, 20 of 20            28 of 30, 20 of 20
Placed cells, wire length          --                            15,090, 372,640 um
Verdict                            OPEN                          PASS
=================================  ============================  ============================

The hold margin at FF is 0.07 ps, on ``s_axil_rready`` into
``u_axil.s_axil_rvalid`` (aclk), and at SS 3.1 ps on ``ins_key[42]`` into
the insert port. Both meet sign-off's bar of 0, with nothing to spare.

The project's own checks on bank-eco-12, frontend-route-4 and top-eco-13:
``make checks`` passed (scan shift of 24,132 flops in four chains through
every level, four-state after reset, utilization, SLVT share 4.4% at the
top with 662 of 15,090 cells, floorplan and the bench figures), and
``make handoff`` built and checked every level's views. ``make
check-flat-timing`` met setup (+1.3 ps, inside the frontend) and failed
hold at the fast corner:

.. code-block:: text

   Group                                  Slack
   u_bank0                                -1.66
   u_bank1                                 1.09
   u_bank2                                 1.09
   u_bank3                                 0.47
   u_frontend                              4.55
   aclk                                    0.07
   clk                                    -4.60

The -4.6 ps is ``ins_key[111]`` into the insert port. Flat, the top's port
budgets count from the register nearest the mean arrival of every register
of the design, the partitions' 24,000 among them: here
``u_counters.count[497]``, clocked at 362.2 ps at FF, against 409.6 ps at
the capturing register. The -1.66 ps lies inside bank 0, whose own
sign-off reads +1.1 ps at FF; its cause was not analysed. Every path across
a partition boundary meets hold, the worst by 9.9 ps (the top's east port
into the frontend's drain index).

6. Not done
===========

``make signoff`` has not run whole from one clean checkout at commit
442da9c. A clean checkout of 308e740 was built with ``make signoff`` in an
empty folder through the top's route stage; its frontend, routed bank,
bank ECO, bank final and routed top databases are byte for byte those of
frontend-route-4, bank-route-4, bank-eco-12 and top-route-9. That run was
stopped there by hand and the checkout moved to 442da9c, where ``make
-j 2 bank-final frontend-final``, ``make views`` and ``make top-final``
redid the bank's ECO and final stages (same database) and the top's ECO and
final stages; the top's database came out byte for byte that of top-eco-13
(md5 32304a4e). The checkout was then moved to 4762b9a (records only) and
``make signoff`` run again in the same folder: its verdicts were bank PASS,
frontend PASS and top PASS, and of the project's checks only flat timing
failed (hold -4.6 ps at the fast corner, as above). The flat hold misses
are not repaired.
