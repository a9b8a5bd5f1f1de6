======================
Bank Eviction Revision
======================

1. Stage
========

The ECO revision (Batzen-FST Specification, section 12) is made as an edit
of the base bank's routed database. The eviction pick
(``flow/bank_eco/batzen_bank_eviction.sv``, with its stamp compares in
``batzen_bank_age_order.sv``) is synthesized alone with the bank's settings
and read cell by cell from BLIF. ``flow/bank_eco/eco.tcl`` finds the kept
install nets of the base by their driving cells in the synthesized netlist,
adds the pick's cells between them, restores the wrap compares of ways 0 to
2 that the floorplan removed as dead logic, and moves the loads that must
see the victim onto the pick's outputs. Only the new cells are legalized,
with one free site on each side, and only the nets whose pins changed lose
their wires. The base's swap stage then runs on the result for setup only,
and the final stage extracts and streams it. ``make bank-eco-revision``
builds the revision from ``REVISION_BASE`` (``build/bank`` by default), and
``make signoff-bank-eco`` runs sign-off on ``signoff/bank_eco.toml``.

The sign-off configuration includes the locked bank limits, keeps the pins,
pin order, outline, placement and clock tree of the start database, and
bounds the cells added plus the cells moved by 250. Its netlist for
``equiv`` is the patched RTL synthesized whole with the bank's settings. The
edit adds no flip-flop, so the clock tree and the scan chains stay those of
the base.

The top-level cases of the runs basic and random are generated again from
the patched model, because an insert into a full bucket now evicts, and
the eviction run of ``model/batzen_eco_cases.py`` joins the wrap run. The
bench reads its cases by a fixed path from the project's root, which the
stage points at the patched copy. With the base's cases, basic and random
failed on the patched RTL (a lookup of an evicted flow expected its queue).

2. Runs
=======

The runs of this record are listed below. The release build is the base
bank of commit 22b10a8, whose RTL, bank scripts and settings are those of
this commit.

============  ==============================================  ================================================
Run           Start database                                  Result
============  ==============================================  ================================================
bank-evict-1  placed bank of commit 61dad45, edit only        213 cells added, 0 moved, largest move 19.0 um
bank-evict-2  tree-step bank of the release build, edit only  213 cells added, 0 moved, largest move 18.6 um
bank-evict-3  routed bank of the release build, whole stage   in detailed routing, see section 4
bank-evict-4  final database of bank-eco-16, whole stage,     sign-off fails slack, clocks and electrical,
              sign-off                                        see section 5
============  ==============================================  ================================================

The edit gives the same figures on every start database:

.. code-block:: text

   eco: 213 cells added (178 of the pick, 32 stamp buffers, 3 restored), 0 cells moved,
     282 nets to route, largest legalizing move 18.61 um (u_decision.eviction.cell_74)

3. Function
===========

The checks below were run by ``signoff`` on the patched sources and, with
``files.odb`` pointed at them, on the edited databases of bank-evict-1 and
bank-evict-2, which hold the final netlist of the revision without its
wires.

================================  ==================  =======================================================
Check                             Database            Result
================================  ==================  =======================================================
lock, design, bench               patched sources     PASS, 12 top-level runs
coverage                          patched sources     PASS, lines 370 of 370, branches 150 of 150
mutants                           patched sources     PASS, 26 of 30 and 19 of 20 caught
equiv                             bank-evict-1 and 2  PASS, 6 of 6
rtl                               bank-evict-1        PASS, 6 of 6
gatesim                           bank-evict-1        PASS, 24 of 24
size, structure, crossings        bank-evict-1        PASS, 23,452 cells synthesized
frozen                            bank-evict-1 and 2  PASS, 213 added, 0 removed, 0 resized, 0 moved
placement                         bank-evict-2        PASS
================================  ==================  =======================================================

The bank's own testbench on the patched sources (``evict`` and
``evict_sweep`` beside the base's five runs) ended with 0 errors in every
run.

4. Routed revision
==================

bank-evict-3 started from the release build's routed bank, because its
swap stage was still routing when the revision had to start. The edit
removed the wires of exactly the 282 nets whose pins changed. The detailed
router nevertheless worked over the whole die, as in the base's own swap
stage, and stopped in its third pass on a pin that the edit did not touch:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2352.
   [INFO DRT-0267] cpu time = 01:11:35, elapsed time = 00:18:32, memory = 9584.57 (MB)
   [INFO DRT-0199]   Number of violations = 792.
   [ERROR DRT-1231] Pin u_hit_map.g_group\[30\].stored\[12\]$_DFFE_PP_/SE does not have access point
   eco: u_hit_map.g_group\[30\].stored\[12\]$_DFFE_PP_/SE has no access point; net net5610 is routed again

The base's swap stage stopped on the same pin. The reroute now ends with
that pin's net named, and the stage runs it again from the edited database
with the net's wires removed too, up to three times. The second route was
in its first pass at the time of this record, so the routed figures below
are those of the base only.

The stage's own timing of the routed base, on its extraction at the plain
uncertainty, is given below, beside the margins that the specification
(section 12.4) requires on the decision registers. The other fields of
``d_write`` include ``key_way``.

===============================  ==============  =============  ==============
Endpoints                        Setup at SS     Hold at FF     Required
                                 (ps)            (ps)           setup (ps)
===============================  ==============  =============  ==============
Every endpoint                   +12.2           +0.9           0
``d_write`` timestamp words      +107.1          not kept       319.6
``d_write`` state words          +121.2          not kept       62.0
``d_write`` other fields         +266.4          not kept       232.7
``d_response``                   +104.2          +8.9           20.0 to 65.9
``d_post``                       +123.9          +52.7          43.5
``d_credit``                     +120.9          +58.4          32.7
``d_hit_mask``                   +125.0          +75.5          68.8
===============================  ==============  =============  ==============

The flow keeps 100 ps more setup slack on every decision register
(``FLOW_DECISION_MARGIN``), which covers every group but the timestamp
words. If the rise of 299.6 ps that the decision alone showed on the
timestamp words holds in the routed bank, the revision misses setup there
by about 190 ps, which the swap stage's SLVT cells cannot recover.

The edited database of bank-evict-3 was timed in the same way with the
placement's parasitic estimate, beside the base timed with the same
estimate. The estimate read the base's timestamp words 46.7 ps better than
its extraction.

===============================  ==============  ==============  ==========
Endpoints                        Base, setup     Revision,       Change
                                 at SS (ps)      setup (ps)      (ps)
===============================  ==============  ==============  ==========
``d_write`` timestamp words      +153.8          -178.4          -332.2
``d_write`` state words          +170.5          -180.2          -350.7
``d_write`` other fields         +343.7          +10.8           -332.9
``d_hit_mask``                   +179.4          -58.6           -238.0
``d_response`` slot              +214.0          +12.9           -201.1
``d_credit``                     +161.2          +60.5           -100.7
``d_post``                       +160.7          +91.6           -69.1
===============================  ==============  ==============  ==========

The revision therefore misses setup on the decision's row words by about
200 ps once routed. The worst path runs from the write buffer's view of a
stamp through the row select, an INVx1 at 116 ps of slew and its stamp
buffer into the pick, where ABC mapped the stamp compare of a pair of ways
as a serial chain (AO22, AO21, two MAJ) in place of the balanced tree of the
RTL, and then through five more pick cells to ``install_mask``:

.. code-block:: text

   56.0   792.0 ^ _22416_/Y (INVx1_ASAP7_75t_L)
   52.2   844.3 ^ u_decision.eviction.stamp_buffer_20/Y (BUFx4_ASAP7_75t_SL)
   70.7   914.9 v u_decision.eviction.cell_93/Y (NOR2x1_ASAP7_75t_L)
   ...
   25.9  1268.4 v u_decision.eviction.cell_51/Y (AO21x1_ASAP7_75t_SL)
   21.1  1492.7 v _27064_/Y (AOI21x1_ASAP7_75t_L)
        -180.2   slack (VIOLATED)

The pick adds about 350 ps there, against 42 ps on the state words and
299.6 ps on the timestamp words in the decision synthesized whole, and the
flow keeps only 100 ps for it. The pick must be synthesized with the late
arrival of the stamps (or its compares mapped by hand) and sized after
placement, and the base must keep the specification's margins on the row
words.

5. Routed revision on bank-eco-16 (bank-evict-4)
================================================

bank-evict-4 ran ``make signoff-bank-eco`` at commit 84f485c with
``REVISION_BASE`` set to the build that holds bank-eco-16 and
``REVISION_INPUT`` to bank-eco-16's final database (its ECO stage's
database had since been overwritten by bank-eco-17 in that build). The
edit gave:

.. code-block:: text

   eco: 231 cells added (196 of the pick, 32 stamp buffers, 3 restored), 0 cells moved,
     300 nets to route

The reroute ended with no marker after the router stopped once on the
known pin without an access point, and the swap stage then read:

.. code-block:: text

   eco: before, setup -588.61 ps at slow, hold -0.44 ps at fast
   eco: after, setup -443.22 ps at slow, hold -0.44 ps at fast
   eco: swapped  d_write          setup   -443.2 ps at slow, hold      3.8 ps at fast
   eco: swapped  d_hit_mask       setup   -373.2 ps at slow, hold     75.7 ps at fast
   eco: swapped  d_response       setup   -249.6 ps at slow, hold      7.2 ps at fast
   eco: swapped  d_post           setup    -63.9 ps at slow, hold     76.7 ps at fast
   eco: swapped  d_credit         setup    -55.5 ps at slow, hold     79.3 ps at fast

``signoff run signoff/bank_eco.toml`` (by ``make signoff-bank-eco``, without
``--record``) on its final database:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 44 pins over; worst _25635_/B 0.5378 ns (at most 0.32), place4363/A 0.5374 ns (at most 0.32)
   FAIL  slack        32 of 36 items passed
           fail setup/func/SS: -0.44322 ns (at least 0), u_request.s_view[224]$_SDFF_PP1_/QN to u_decision.d_write[70]$_DFF_P_/D; 215 of 9824 endpoints miss, by 49.64 ns in all
           fail setup/func/TT: -0.080235 ns (at least 0), u_request.s_view[224]$_SDFF_PP1_/QN to u_decision.d_write[32]$_DFF_P_/D; 63 of 9824 endpoints miss, by 3.277 ns in all
           fail hold/func/FF: -0.000505 ns (at least 0), u_decision.d_write[176]$_DFF_P_/QN to u_decision.d_write[239]$_DFF_P_/SI; 2 of 9824 endpoints miss, by 0.000949 ns in all
   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 63.623 ps (at most 60), u_request.s_request[111]$_DFF_P_/CLK; 10 of 4520 pins over
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        2 of 2 items passed
           error run: runs/signoff.csv has no row for bank_eco: run once with --record, and commit it
   SIGNOFF FAIL bank_eco (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: antenna, rebuilt, levels, faults

Its figures: 231 cells added, 0 removed, 0 moved, 321 resized (threshold
swaps of the swap stage, which keep each cell's place); setup -443.2 ps at
SS and -80.2 ps at TT, hold -0.5 ps at FF on a shift path between two
``d_write`` registers. The revision is proved equal to the patched RTL
(equiv, rtl), keeps the base's pins, outline, macros, placement and clock
tree (frozen), routes without DRC markers and passes the bench and
gate-level simulation on the patched sources. The setup miss is the
decision margin that the base lacks (its routed timestamp words keep
+125.7 ps against the 298.9 ps that the changed decision adds when
synthesized alone); the routed pick takes about 570 ps more on
``d_write``, against the estimate of about 330 ps in section 4. The clock
slew miss is the base's own (bank-eco-16, 9 pins at 63.5 ps). The base
had no data pin over 320 ps, so the data slew misses come with the edit;
which nets carry them was not traced.

The run was repeated with ``--record`` (``signoff run
signoff/bank_eco.toml -j 4 --record``) on the same database, which wrote
the revision's rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL bank_eco (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

6. Open
=======

SIGNOFF PASS is not reached: slack, clocks and electrical fail on
bank-evict-4 (section 5). The scan shift check of the revision (``make
check-scan-shift-bank-eco``) was not run on it.
