========================
Threshold-Swap ECO Stage
========================

1. Runs
=======

The bank of bank-route-4 missed sign-off by a few picoseconds: setup
-2.6 ps on one endpoint, hold -5.1 ps at FF on four scan inputs of the
write buffer, and 62.4 ps of clock pin slew at TT on one register (limit
60). These misses are now repaired by an ECO stage on the routed database
(``flow/common/eco.tcl``, rules in ``flow/eco.mk``), which the Makefile runs
between route and final for the bank. The runs of this record are listed
below.

============  ========================================================  ==========================================
Run           Change                                                    Result
============  ========================================================  ==========================================
bank-eco-11   hold and clock buffers inserted, changed nets rerouted    stopped in the detailed router's 2nd pass
bank-eco-12   threshold swaps only, in the flow (commit 4c18c99)        see section 4
top-cts-8     the top's tree step with a second pass that moves late    stopped after the tree step
              port registers onto the net of the nearest port register
top-cts-9     as top-cts-8, nearest register of the same ungated tree   stopped after the tree step
top-route-8   the top rebuilt on the views of bank-eco-12               routed with 2 shorts, not signed off
top-route-9   as top-route-8, the gaps between the banks blocked        7 markers, sign-off stopped in DRC
top-eco-10    top-route-9 through the ECO stage with route repair       see section 5
============  ========================================================  ==========================================

2. Buffer insertion on the routed bank
======================================

The first version of the stage gave the register on a long branch net
(``u_write_buffer.entries[158]``) a leaf buffer of its own, put one BUFx2
in front of each of 15 hold endpoints, legalized only the 17 new cells (1.5
um of largest move) and removed the wires of the 17 nets that they cut.
Global routing then routed the 34 nets without wires, but the detailed
router worked over the whole die again, as in a first route:

.. code-block:: text

   eco: wires of 17 changed nets removed, 34 nets to route
   [INFO DRT-0199]   Number of violations = 789.
   [INFO DRT-0267] cpu time = 01:22:57, elapsed time = 00:23:57

Most markers were metal spacing on M1 and M2 (305 and 390). The second pass
still held 761 markers at 30% after 6 minutes, so bank-eco-11 was stopped.
A buffer ECO on the routed bank therefore costs about as much as its first
route (75 minutes on 8 threads), and the stage makes no new wire.

3. Swaps
========

Each LVT cell of the kit has an SLVT twin with the same layout apart from
the implant, so a swap needs no new placement or wire, and the final stage
only extracts and streams the database again. The stage makes three kinds
of swap, each chosen in an OpenROAD session of its own on sign-off's
extraction, since the timer crashes when paths are read after a cell has
been replaced:

- the driver of a register clock pin over 59 ps at typical goes to SLVT;
- the cells on the worst path to each setup endpoint within 15 ps at slow
  go to SLVT;
- the clock buffer that drives the register of a hold endpoint below 0 ps
  at fast goes to SLVT, or the first LVT buffer above it, in up to four
  rounds.

The faster clock driver of ``entries[158]`` (the branch buffer of write
buffer entry 3's gated tree) clocks that tree's registers earlier, which
took the worst hold path to -7.84 ps. The hold rounds then clock the
capturing registers earlier in turn. The stage's own timing on the extracted
bank gave:

==================================  ===========  ===========  ==========================
Step                                Setup (ps)   Hold at FF   Clock pins over 59 ps
                                                 (ps)         at TT
==================================  ===========  ===========  ==========================
before (bank-route-4)               -2.63        -5.08        1
1 clock driver, 11 setup cells      +11.65       -7.84        0
hold round 1, 4 clock leaves        +8.82 *      -1.71 *      not kept
hold round 2, 2 clock buffers       +11.68       +1.09        0
==================================  ===========  ===========  ==========================

The figures marked * were read on a scratch copy with the same swaps, since
the stage reports only its start and end. The third round found no
endpoint below 0 ps. A first setting with a 1 ps
hold margin swapped 7 and then 14 clock buffers, the second round mostly on
the port registers' leaves, for the same result, so the margin is 0 ps and
the stage swaps 18 cells in all.

4. Bank sign-off
================

The bank was finished from the ECO's database (the final stage extracts and
streams it again) and run whole through ``signoff`` as bank-eco-12, at
commit 4c18c99 on the routed database of bank-route-4. The verdict is
SIGNOFF PASS. The table compares the two whole runs.

=================================  =====================  =====================
Figure                             bank-route-4           bank-eco-12
=================================  =====================  =====================
Setup slack at SS (func)           -2.6 ps (1 endpoint)   +25.0 ps
Hold slack at FF                   -5.1 ps (4 endpoints)  +1.1 ps
Clock pin slew at TT (limit 60)    62.4 ps (1 pin)        57.0 ps
Port register skew at SS           32.7 ps                33.9 ps
IR drop, VDD                       0.56%                  0.56%
DRC, LVS, routing                  pass                   pass
Mutants caught (all, control)      27 of 30, 19 of 20     27 of 30, 19 of 20
Verdict                            OPEN                   PASS
=================================  =====================  =====================

The worst hold path is now ``u_write_buffer.entries[189]`` to
``entries[481]`` (scan input) with 1.1 ps to spare at FF. Flat timing reads
hold inside a block a few picoseconds worse than the block alone, so the
bank's thin hold margin is judged again there (section 5). The first whole
run of bank-eco-12 stopped on the pending rows of the repaired misses,
which were then removed and the run repeated.

5. Top
======

The bank's new views change the top's inputs, so the top was built again
from synthesis. Two changes were tried on the way.

The tree step first got a second pass for port registers that balancing
leaves beyond 35 ps of the mean: each was to join the clock net of the
nearest register within half of that. In top-cts-8 the candidates were port
registers, and the two late east port registers (``u_east_port.dec_valid``
and ``frontend_drn_valid``) joined a leaf 146.6 and 113.6 um away:

.. code-block:: text

   balance_port_registers: after, 609 port registers from -39.1 to +47.3 ps of the mean, 9 beyond 35 ps
   port registers: u_east_port.frontend_drn_valid$_SDFF_PN0_/CLK (+47.1 ps) joins clknet_leaf_109_clk_regs, 146.6 um away
   port registers: 9 joined, 609 port registers from -18.5 to +72.2 ps of the mean, 2 beyond 35 ps

top-cts-9 took any register of the same ungated tree and made the same
moves, because the east port's other registers near the pair are behind
clock gates. Both were stopped after the tree step and the pass was taken
out, so the pair is still open.

top-route-8 then routed with the tree step of top-route-6, but the router
ended its 24 passes with 2 markers, one short on M6 at bank 1's east edge:

.. code-block:: text

   violation type: Short
           srcs: inst:u_bank1 net:net5293
           bbox = (335.8610, 88.9600) - (335.9760, 88.9920) on Layer M6

net5293 joins two buffers of bank 0's expiry bus, 109 um apart in the
channel under the frontend. Its route ran down the 5.9 um gap between banks
1 and 2, along the 1 um strip below the bank row and up the gap between
banks 0 and 1. Nothing is placed there and every bank pin is on the north
edge, so the top's global-route step now blocks every signal layer in the
gaps and the strip, up to 10 um below the bank row's top (top-route-9).

top-route-9 was run through ``signoff`` and stopped during DRC, to free
the machine for top-eco-10; every other check had finished. With the bank's faster
outputs and no detour through the gaps, setup at SS is met (+5.1 ps, on
``lkp_valid`` into the lookup port), where top-route-6 missed it by
237.2 ps on bank 0's expiry bus. The misses are listed below.

=================================  ==========================================================
Check                              top-route-9
=================================  ==========================================================
Hold                               -10.7 ps at SS on 13 insert port inputs (``ins_key[83]``
                                   to ``u_insert_port.out_data[95]``), -1.6 ps at TT,
                                   -2.9 ps at FF (``s_axil_rready`` to ``u_axil``)
Data slew                          0.589 ns on 40 pins at SS (limit 0.32), bank 0's expiry bus
Port register skew                 70.3 ps at SS on ``u_east_port.dec_valid`` and
                                   ``frontend_drn_valid`` (limit 50)
Routing, LVS                       2 shorts and 5 other markers on M6 at the frontend's west
                                   edge (``fe_lkp_key[109]``, ``fe_lkp_key[111]``)
Equivalence, RTL                   the frontend's scan inputs (a tool: row in the pending list)
=================================  ==========================================================

The router's markers at the frontend's edge are the reason the ECO stage
now starts with a route repair for the top. On a copy of top-route-9 the
repair removed the wires of the two nets that crossed the pins and routed
them again, and the router ended with 0 markers after 6 passes (324, 323,
323, 2, 2 and 0).

top-eco-10 is top-route-9 through the ECO stage of commit 8273cea. The
route repair removed the wires of the 4 nets in the router's report, and
the detailed router ended with 0 markers after 6 passes (385, 323, 323, 2,
2 and 0). The swaps took 40 cells of setup paths within 15 ps to SLVT, and
four hold rounds took 9 clock buffers to SLVT, one of them a buffer of the
aclk delay chain for ``u_axil.s_axil_rvalid``. The stage's own timing then
read hold -0.01 ps at FF, +12.1 ps at SS and +3.5 ps at TT, but sign-off
read the port inputs worse at SS, as in top-route-9:

.. code-block:: text

   eco: before, setup 893.94 ps at slow, hold -3.42 ps at fast, 2.52 ps at slow, -2.36 ps at typical, ...
   eco: after, setup 893.93 ps at slow, hold -0.01 ps at fast, 12.14 ps at slow, 3.46 ps at typical, ...

(The stage's setup figure is the worst of the first path group that the
timer returns, aclk here, and not the worst of all.) The ECO stage loads
the three corners into one session, and the input delays of the top's
ports are set against the mean clock arrival, which such a session mixes
across corners. Its hold rounds are therefore not to be trusted at the
top's ports until they judge each corner in a session of its own.

The table compares sign-off's figures of the two top runs.

=================================  ============================  ============================
Figure                             top-route-9                   top-eco-10
=================================  ============================  ============================
Setup slack at SS                  +5.1 ps                       +46.0 ps
Hold slack at SS                   -10.7 ps (13 endpoints)       -5.3 ps (10 endpoints)
Hold slack at TT, FF               -1.6 ps, -2.9 ps              +3.6 ps, +0.0 ps
Data slew at SS (limit 320 ps)     589 ps on 40 pins             589 ps on 40 pins
Port register skew at SS           70.3 ps (2 of 608)            70.4 ps (2 of 608)
Routing and LVS                    2 shorts, 7 markers           pass
DRC, IR drop (limit 1%)            not reached, pass             pass, 0.81%
Verdict                            not reached                   OPEN
=================================  ============================  ============================

Flat timing across the levels (``make check-flat-timing`` on bank-eco-12,
frontend-route-4 and top-eco-10) met setup (+1.0 ps at the slow corner,
-256.4 ps on top-route-6) and missed hold by 9.2 ps at the fast corner on
``ins_key[111]`` into the insert port. Every path across a partition
boundary met hold, the worst by 6.5 ps (the top's east port into the
frontend's drain index).

6. Not done
===========

The bank was run again through the ECO stage and the final stage as
committed in 8273cea. The ECO and final databases came out byte for byte
the same (md5 a9c1e116 and 8638c83e), and the GDS differed only in the
dates stamped on its cells (996 bytes). The slew on bank 0's expiry bus, the top's port skew and its
hold at SS on the insert port are open.
