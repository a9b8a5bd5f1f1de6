==============
Bank Floorplan
==============

1. Outline
==========

The bank outline is 165.024 x 95.040 um, with the core inset by 1.08 um on
every side. It was sized from bank-synth-1 at the specification's 56%
utilization, counting the cells that placement, scan and the clock tree will
add. The derivation is given below.

==============================================  ==========
Quantity                                        Value
==============================================  ==========
standard cells after synthesis                  3,219 um2
scan swap, DFFHQN to SDFH (+0.073 um2 each)     322 um2
hold buffers, about 700 SRAM inputs x 5         255 um2
taps                                            100 um2
clock tree                                      50 um2
growth, 15%                                     592 um2
total at 56%                                    4,538 um2
free core, 4,538 / 0.56                         8,104 um2
macros                                          7,022 um2
core                                            15,127 um2
core height (344 rows)                          92.88 um
core width, 15,127 / 92.88                      162.9 um
==============================================  ==========

The height keeps the plan's 95 um, so the 84 um key macros leave a strip
along the north edge for the request and response registers and the pins.
The plan's first estimate of 135 x 95 um would hold these cells at 70%.

2. Macro row
============

The six macros stand in one row on the south edge in pairs of MY and R0, so
the pin edges of each pair face the channel between them and the backs of
neighbouring pairs abut. The row is placed as follows.

=========================================  ===========  ===========  ========
Macro                                      x (um)       Orientation  Channel
=========================================  ===========  ===========  ========
``u_memory.g_key[0].u_key.u_macro``        1.080        MY           1
``u_memory.g_key[1].u_key.u_macro``        38.648       R0           1
``u_memory.u_state.u_macro``               55.368       MY           2
``u_memory.u_time.u_macro``                92.936       R0           2
``u_memory.g_key[2].u_key.u_macro``        109.656      MY           3
``u_memory.g_key[3].u_key.u_macro``        147.224      R0           3
=========================================  ===========  ===========  ========

Each channel is (162.864 - 6 x 16.72) / 3 = 20.85 um wide. The state and
timestamp macros sit in the middle of the row, between the two key pairs,
so the four-way pick above the middle channel sees the four match bits at
the same distance and the state word next to it. This order differs from
the specification's first plan, which put the two 256x64 macros at the east
end. The 280 signal pins sit on M5 at every fourth track (0.192 um) at the
east end of the north edge, from x = 109.3 um.

3. Failed placements
====================

The first two placement runs failed on the floorplan and were fixed in it.

bank-place-1 stopped in macro placement:

.. code-block:: text

   [ERROR MPL-0006] Found macro that does not fit in the core.
   Error: macro_place.tcl, 6 MPL-0006

The macros are placed and fixed by ``flow/bank/floorplan.tcl`` flush with
the core edge, but the stock macro placer still runs and adds the platform's
10 um halo. The halo is now set to zero (``MACRO_PLACE_HALO = 0 0``), and
the placer reports ``[INFO MPL-0017] No unfixed macros.`` and skips.

bank-place-2 failed in detailed placement:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (121).
   [ERROR DPL-0033] detailed placement checks failed.

Half-density blockages over the channel mouths were created in the
floorplan before the tap cells, so the rows were cut around them and
endcaps were left off the rows (rows 140 to 159 at the tops of the state and
timestamp macros, 296 to 299 at the tops of the key macros). The blockages
were removed. A later global route on the bank-place-3 placement showed no
overflow, so the mouths need no keep-out at this stage (see Bank
Placement).

4. Not checked
==============

The outline is fixed at RTL freeze, and the hold-buffer and clock-tree
allowances above were not checked against a completed clock tree, because
bank-cts-2 failed (see Bank Clock Tree Hold Failure). Routing congestion in
the channels was seen only in a global route, and no detailed route or DRC
was run.
