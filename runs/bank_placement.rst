==============
Bank Placement
==============

1. Runs
=======

The bank is placed in the 165.024 x 95.040 um outline of Bank Floorplan,
with timing-driven global placement at a target density of 0.62. The stock
place stage repairs only slew and capacitance, so from bank-place-3 on a
setup repair runs on the legal placement with ideal clocks
(``flow/common/post_detail_place.tcl``), followed by legalization.

All timing below is at SS in the functional mode, with ideal clocks and
placement parasitics. Paths through the SRAMs use their typical-only
timing with the 10% derate, so every figure is an estimate. The four
placements that completed are compared below, with the setup figures before
and after the repair (ps) and the standard-cell area including taps.

============  ================  =======  ========  =======  ======  ===========  =====  =====
Run           RTL               WNS      TNS       WNS      TNS     Area (um2)   Util.  SLVT
                                before   before    after    after
============  ================  =======  ========  =======  ======  ===========  =====  =====
bank-place-3  first decision    -105.04  -9,193.9  -0.10    -0.13   3,683.8      45.5%  7.0%
bank-place-4  mixed revisions   -108.35  -10,277   -17.98   -124.6  3,635.0      44.9%  8.0%
bank-place-5  see section 3     -39.01   -1,148.3  +0.30    0.00    3,757.4      46.4%  8.0%
bank-place-6  restructured      -21.54   -457.63   +2.64    0.00    3,767.3      46.5%  8.3%
============  ================  =======  ========  =======  ======  ===========  =====  =====

Utilization is by the specification's formula (standard cells and taps over
the core less the macros, 8,104 um2). It stays below the 56% target, which
is judged on the routed database after hold buffers and the clock tree.

.. figure:: bank_placed.png
   :width: 100%

   bank-place-6, with the key macro pairs at the sides, the state and
   timestamp macros in the middle and the pins along the north edge.

2. Setup repair at placement
============================

bank-place-3 was the first legal placement. Without a setup repair it
missed the period at 141 endpoints, worst on a path from
``u_request.s_request[137]`` (fanouts of 44 and 32 through three buffers) through 24
levels of sweep and expiry logic to ``u_expiry_queue.tail[1]``. The repair
closed it to within a fraction of a picosecond:

.. code-block:: text

   [INFO RSZ-0094] Found 141 endpoints with setup violations.
   [INFO RSZ-0051] Resized 155 instances: 48 up, 0 up match, 0 down, 107 VT
   [INFO RSZ-0045] Inserted 11 buffers, 1 to split loads.
   tns max -0.13
   wns max -0.10

A global route on this placement, on M2 to M6, used 36.6% of the resources
and left no overflow on any layer:

.. code-block:: text

   Total          1273462        466539           36.64%             0 /  0 /  0

The CI placement check first flagged 4,495 unconstrained endpoints, all of
them scan-enable pins. It had read the constraints with the flow's false path
from ``scan_en``, which the flow sets only so that hold repair can see the
shift paths. The check now reads ``constraints/bank/func.sdc`` as the
functional mode has it and passes on bank-place-3. With the request ports
renamed in a copy of the constraints, it fails as it should:

.. code-block:: text

   [WARNING STA-0366] port 'request_*' not found.
   Warning: There are 146 unconstrained endpoints.
   check_placed: FAIL (sdc warnings, check_setup)

3. Revised RTL
==============

bank-place-4 was synthesized while the decision restructure was in
progress, from a mix of the two revisions. Its worst path after repair runs
from the timestamp macro through 18 levels, all already SLVT, of the
sweep's age compare and event select into ``u_expiry_queue.exp_data[18]``
(959.6 ps of arrival against 941.6 ps required). The timestamp read and the
expiry data register share one cycle in that RTL, so placement could not
recover it. The fix went into the RTL (Bank Decision Restructure).

bank-place-5 passed the CI check. By the file times, its synthesis started
before the last edit of the bank's top module and hit map was saved, so it
is not taken as a placement of the committed RTL.

bank-place-6 is the placement of the committed, restructured RTL (23,309
cells after synthesis with the 6 macros, 4,520 flip-flops). Its detailed
placement report, written before the setup repair, gives the following:

.. code-block:: text

   tns max -457.63
   wns max -21.54
   Endpoint: exp_data[46] (output port clocked by clk)
                                 -21.54   slack (VIOLATED)

The worst path before repair runs from the register through an
``INVx1_ASAP7_75t_L`` with 106 ps of output slew to the pin, against the
750 ps output budget.
The worst register path ends at ``u_decision.d_credit`` at -18.31 ps. The
repair resized 15 instances and closed every endpoint:

.. code-block:: text

   [INFO RSZ-0094] Found 50 endpoints with setup violations.
   [INFO RSZ-0051] Resized 15 instances: 7 up, 0 up match, 0 down, 8 VT

The repaired database, read again with OpenSTA, gives the worst slack of
each macro group below (ps).

===============================  ============  ==========================================
Startpoint                       Worst slack   Endpoint
===============================  ============  ==========================================
key macros                       +59.4         ``u_decision.d_response[8]``
state macro                      +80.0         ``u_decision.d_response[17]``
timestamp macro                  +24.4         ``u_expiry_queue.exp_data[35]``
whole bank                       +2.64         ``u_expiry_queue.exp_data[50]``
===============================  ============  ==========================================

4. Not checked
==============

The specification's 100 ps of setup margin after routing for the decision
is not shown. The key compares keep +59.4 ps at placement, and the repair
stops at zero, so other groups show close to zero and not their margin.
Hold, the fast corner, the shift mode, routing and DRC were not run on any
bank placement, and the clock tree was run only on bank-place-3 (Bank Clock
Tree Hold Failure). The CI check was not run on bank-place-6. On the shift
constraints the check lists 3,360 unconstrained endpoints on bank-place-3,
3,103 of them behind clock gates whose scan enable holds the gate open,
which OpenSTA does not clock. Sign-off times them, and they are not judged
here.
