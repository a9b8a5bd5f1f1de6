=================================
Frontend Outline and Placement
=================================

1. Outline
==========

The frontend outline is 232.200 x 40.500 um, with the core inset by 1.08 um
(230.04 x 38.34 um, 8,819.7 um2). It was sized from frontend-synth-1 at the
specification's 62% utilization as follows.

==============================================  ==========
Quantity                                        Value
==============================================  ==========
standard cells after synthesis                  4,123 um2
scan swap                                       410 um2
taps                                            40 um2
clock tree                                      60 um2
hold buffers                                    36 um2
sum                                             4,669 um2
with 15% growth                                 5,370 um2
core at 62%                                     8,660 um2
==============================================  ==========

The plan's 150 x 32 um (a core of 4,500 um2) cannot hold these cells. The
height of 40.5 um is the most that the top leaves above the bank row, so
the width follows from the area. The west edge carries the lookup, insert
and configuration ports (435 pins) on M4 and M6 at 0.064 um steps.

The RTL has since shrunk, mainly because ``PENDING_DEPTH`` is now 8 (First
Synthesis). Sized by the same derivation from frontend-place-5 (3,185 um2
after synthesis), the core would be 6,716 um2, a die of about 177 x 40.5
um. The outline was not changed and is to be fixed at RTL freeze.

2. Runs
=======

Every run is timed at SS in the functional mode with ideal clocks and
placement parasitics. The frontend has no macros, so its figures rest on
the cell libraries alone. The runs are compared below (ps, um2).

================  ==================  ========  ========  ========  ========  ==========  ========  ========
Run               Change              WNS       TNS       WNS       TNS       Area        Util.     SLVT
                                      before    before    after     after
================  ==================  ========  ========  ========  ========  ==========  ========  ========
frontend-place-1  no setup repair     -108.04   -67,160   not run   not run   not kept    not kept  not kept
frontend-place-2  setup repair added  not kept  not kept  stopped   stopped   not kept    not kept  not kept
frontend-place-3  scan_en false path  -22.12    not kept  met       0.00      not kept    not kept  not kept
frontend-place-4  new scan stitch     not kept  not kept  +0.52     0.00      4,550.4     51.6%     8.0%
frontend-place-5  depth 8             -0.79     not kept  +16.9     0.00      3,600.3     40.8%     6.0%
frontend-place-6  current RTL         -19.34    -36.81    +0.94     0.00      3,626.7     41.1%     5.7%
================  ==================  ========  ========  ========  ========  ==========  ========  ========

"Met" means that the report gave 0.00, which it prints for any positive
slack. Area is standard cells and taps, and utilization is by the
specification's formula. The current placement holds 23,740 cells and 932
taps, 4,252 of them flip-flops in four chains.

.. figure:: frontend_placed.png
   :width: 100%

   frontend-place-6, with the bank buses along the south edge.

3. Cause and fix
================

frontend-place-1 had no setup repair after placement. Its worst path runs
from ``u_intake.skid_count[1]`` (fanout 27 through three buffers) through
24 levels to ``u_issue.issued_lookup_match_queue[0]``, with 1,054.6 ps of
arrival. A setup repair on the legal placement was added.

In frontend-place-2 the repair oscillated around -23 ps and was stopped by
hand. Every violation was at a scan-enable pin:

.. code-block:: text

   [INFO RSZ-0094] Found 3444 endpoints with setup violations.

The flow leaves ``scan_en`` free so that hold repair sees the shift paths,
and the constraints then timed ``scan_en`` from its port at the 700 ps
partition budget into 5,621 SE pins. Because ``scan_en`` is static in both
modes, the constraints now set a false path from it when the flow's
``FLOW_SCAN_ENABLE_FREE`` is set. Sign-off reads the constraints without
that variable and holds ``scan_en`` by case analysis. frontend-place-3 then
had a single violating endpoint (``ins_ready``), which the repair closed.

In frontend-place-6 the repair resized two instances and closed both
violations:

.. code-block:: text

   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT

The worst endpoint left is the output ``evt_drain_idle`` at +0.94 ps.

4. Not checked
==============

The CI placement check passes on frontend-place-4 with the functional
constraints. With the shift constraints it lists 3,392 unconstrained
endpoints, the flip-flops behind clock gates whose scan enable holds the
gate open, which OpenSTA does not clock. Sign-off times them. The clock
tree, hold, the fast corner, routing, congestion and DRC were not run, and
the check was not repeated on frontend-place-5 or -6.
