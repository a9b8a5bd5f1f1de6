=================================
Frontend Clock Tree and Routing
=================================

1. Outline
==========

The frontend outline is now 180.036 x 39.960 um, a core of 3,294 sites by
140 rows (177.876 x 37.80 um, 6,723.7 um2) inside the 1.08 um inset. It
was sized for the specification's 62% after the clock tree and the hold
repair, from the ``PENDING_DEPTH`` 8 placement and a clock tree built on it
as a measure (frontend-cts-0). The sizes are derived below.

==============================================  ==========
Quantity                                        Value
==============================================  ==========
standard cells and taps placed                  3,627 um2
clock tree                                      150 um2
hold buffers                                    390 um2
cells after the tree                            4,167 um2
core at 62%, 4,167 / 0.62                       6,721 um2
core height, 140 rows                           37.80 um
core width, 3,294 sites                         177.876 um
outline, core plus 1.08 um on every side        180.036 x 39.960 um
==============================================  ==========

The height is within the plan's 32 to 40 um and close to the old 40.5 um,
so every pin group keeps its edge and order. The four bus groups take
131.3 um of the south edge, starting 10 um from each end. The west edge
holds the lookup and insert streams from y = 1.0 um at 0.096 um steps
and the configuration from y = 28.59 um at 0.064 um steps, both on M4 and
M6.

The top's floorplan script places ``u_frontend`` at the core middle less
half its width (x = 249.993 um) and 5.0 um above the bank row
(y = 101.12 um). It therefore stays centred over ``u_bank1`` and
``u_bank2``, whose span is 172.03 to 508.00 um, and its north edge is at
141.08 um of the 144.72 um core. The script needs only the new abstract
(``make frontend-abstract``). The top's table in the specification
(223.92 to 456.12 um, a 5.06 um gap) matches neither the script nor the new
outline.

2. Runs
=======

The runs are listed below. Timing is at SS for setup and at SS and FF for
hold in the functional mode, with the constraints read again after the
tree, placement parasitics up to the tree and global-route parasitics at
global route. The frontend has no macros, so its figures rest on the cell
libraries alone. Utilization is by the specification's formula.

==================  ============================  ===========  ===========  ===========  ========  =======  ========  ========
Run                 Change                        Setup WNS    Setup TNS    Hold WNS     Overflow  DRC      Area      Util.
                                                  (ps)         (ps)         (ps)                            (um2)
==================  ============================  ===========  ===========  ===========  ========  =======  ========  ========
frontend-cts-0      old outline, 20% buffers      -11.8        -11.8        stopped      not run   not run  not kept  not kept
frontend-cts-1      new outline, 40% buffers      met          0.00         +15.0        not run   not run  4,142     61.6%
frontend-grt-1      on frontend-cts-1             not run      not run      not run      1,019     not run  not kept  not kept
frontend-cts-2      pins spread, M5 and M6 10%    -20.6        -20.6        +15.0        not run   not run  4,162     61.9%
frontend-grt-2      on frontend-cts-2             -11.7        -11.7        +8.7         0         not run  4,164     61.9%
frontend-route-1    on frontend-grt-2             not run      not run      not run      0         11,436   not kept  not kept
==================  ============================  ===========  ===========  ===========  ========  =======  ========  ========

frontend-cts-0 stopped in the hold repair at the buffer limit
(``RSZ-0060``, 5,116 buffers, 14.2 of the 15 ps margin reached).
frontend-cts-2 missed setup only at ``scan_out[0]``, and frontend-grt-2
only at ``b0_req_slot[1]``. The DRC count of frontend-route-1 is the
router's own after its first iteration (13 minutes), most of it on M2
(eolKeepOut 2,541, Recheck 1,589, Short 1,207). The second iteration
brought it to 2,883, and the route had not finished when this record was
written.

3. Hold at the inputs
=====================

Every run needs more than 5,000 hold buffers. On frontend-cts-1, 2,664 of
them sit on scan inputs and about 2,650 on the input ports. The input
registers hang on the ungated tree, which has three delay buffers at the
port to balance it against the clock-gate trees, and arrive after the
mean (ps, mean of early and late).

=====================================  ===============  ===============
Clock pins                             SS               FF
=====================================  ===============  ===============
all registers, mean                    252.5            145.9
all registers, range                   237.7 to 272.1   135.1 to 160.4
lookup and insert input registers      257.6 to 263.4   151.1 to 156.5
configuration input registers          254.8 to 265.2   149.2 to 158.1
bank response input registers          256.0 to 269.5   148.9 to 158.2
=====================================  ===============  ===============

The reference pin of the port budgets
(``u_migration.gen_entry[4].new_queue[6]/CLK``) is on a clock-gate tree
and shares only the ``clk`` port with the input registers. The 5% derates
then act on the whole insertion, with no reconvergence credit, and an input
at ``-min 0`` needs 42 ps at FF:

.. code-block:: text

   135.4   u_migration.gen_entry[4].new_queue[6]/CLK  (reference, early, fast)
   164.7   u_intake.pin_lookup_key[99]/CLK            (capture, late, fast)
     8.0   clock uncertainty
     5.1   library hold time

Each lookup input then carries six or seven ``BUFx2`` (10 ps each at FF,
20 to 40 ps at SS), which use up most of the 270 ps that the input budget
leaves inside the partition. The global-route repair met both sides
except at ``b0_req_slot[1]``.

The minimum input delay was checked against its drivers. Each is a
register in another partition or the top, with a clock-to-QN of 27.4 ps
at FF (``SDFHx1_ASAP7_75t_L`` at 5 ps slew and 0.72 fF, with the early
derate) and an output buffer of 9 to 15 ps, and sign-off lets a port
register lead its own mean by up to 30 ps. A minimum of 27.4 + 9 - 30 =
6 ps can be defended, or 13 ps with the buffer measured on
``b2_req_key[43]``. That is less than one buffer per input, so ``-min 0``
stays. The lever is the tree, which could clock the port registers one
buffer level earlier.

4. Congestion
=============

frontend-grt-1 failed with 1,019 overflow on every layer, all of it in
the south-west corner (x = 0 to 20 um, y = 0 to 15 um):

.. code-block:: text

   Total           909151        371479           40.86%            13 / 12 / 1019
   [ERROR GRT-0116] Global routing finished with congestion.

The lookup and insert pins stood there at 0.064 um steps from y = 1.0 to
18.5 um, and bank 0's responses left the south edge at x = 2 um. Their hold
chains raised the cell area of the corner's 10 x 10 um tiles from 49 to
67% placed to 80 to 88%, with up to 454 hold buffers in one tile. The
streams were spread to 0.096 um steps up to the configuration, the bus
groups moved 10 um in from each end, and the reserve on M5 and M6, which
carry no cell pins, was cut from 25% to 10%. frontend-grt-2 then routed
with no overflow at 35.5% of the resources.

5. Not checked
==============

The make stages were not used for routing. A second ``make
frontend-route`` began the floorplan again, because files of the common
flow that the frontend does not source had changed, and it was stopped.
Global and detailed routing ran as the flow's own steps on the saved
frontend-cts-2 database, so the stage stamps do not cover them.

Detailed routing had not finished, so no routed or final database, GDS,
sign-off run or layout picture exists for this outline. Utilization is
judged on the routed database, and the 61.9% above comes from the tree and
global route. Hold at FF comes from the flow's session with both corners
loaded, not from extracted parasitics. The shift mode was not timed, and
the floorplan check was not repeated on the frontend-cts-2 placement,
whose pin rows were read from the floorplan log instead.
