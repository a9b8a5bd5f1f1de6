===============
Batzen-FST Runs
===============

1. Runs
=======

Batzen-FST is implemented as three levels (bank, frontend and top) in
ASAP7 with OpenROAD-flow-scripts, driven by ``make``. The rows up to
top-place-3 come from synthesis, placement and the flow's own timing. The
routed runs (bank-route-2 and later) give sign-off's figures from a whole
``signoff run``.

Every run that decided something is listed below, failed runs included.
Timing is at SS in the functional mode, after the flow's setup repair, with
ideal clocks at placement and placement parasitics. Figures marked "est."
rest on typical-only SRAM timing (bank) or on partition abstracts without
Liberty views (top, own paths only) and are estimates. Hold is repaired
and judged after the clock tree, so it is not run at placement. "Met" means that the
flow's report gave 0.00, which it prints for any positive slack. Overflow
is the global-route overflow. Area is the standard cells after synthesis
for a synthesis run and the standard cells and taps for a placement.
Utilization is by the specification's formula, standard cells and taps
over the core less the macros or partitions. "Not run" marks a stage that
was not reached and "not kept" a figure that the run did not keep.

=================  ========  =======================================  ===========  ===========  ===========  ========  ========  ========  ========
Run                Level     Stage reached                            Setup WNS    Setup TNS    Hold WNS     Overflow  DRC       Area      Util.
                                                                      (ps)         (ps)         (ps)                             (um2)
=================  ========  =======================================  ===========  ===========  ===========  ========  ========  ========  ========
bank-synth-1       bank      synthesis                                not run      not run      not run      not run   not run   3,219     not run
bank-place-1       bank      floorplan, failed in macro placement     not run      not run      not run      not run   not run   not run   not run
bank-place-2       bank      placement, failed in detailed placement  not run      not run      not run      not run   not run   not run   not run
bank-place-3       bank      placement                                -0.10 est.   -0.13 est.   not run      0         not run   3,683.8   45.5%
bank-cts-1         bank      clock tree, stopped by hand              not run      not run      not run      not run   not run   not kept  not kept
bank-cts-2         bank      clock tree, failed in hold repair        +0.30 est.   0.00 est.    -14.28 est.  not run   not run   not kept  not kept
bank-place-4       bank      placement                                -17.98 est.  -124.6 est.  not run      not run   not run   3,635.0   44.9%
bank-place-5       bank      placement                                +0.30 est.   0.00 est.    not run      not run   not run   3,757.4   46.4%
bank-place-6       bank      placement                                +2.64 est.   0.00 est.    not run      not run   not run   3,767.3   46.5%
bank-cts-3         bank      clock tree, failed in hold repair        not kept     not kept     -13.45 est.  not run   not run   not kept  not kept
bank-cts-4         bank      clock tree                               +0.18 est.   0.00 est.    +10.32 est.  not run   not run   not kept  not kept
bank-grt-1         bank      global route, stopped                    not kept     not kept     not kept     overflow  not run   not kept  not kept
bank-grt-2         bank      global route, stopped                    not kept     not kept     not kept     5,735     not run   not kept  not kept
bank-place-7       bank      placement                                +0.86 est.   0.00 est.    not run      not run   not run   not kept  46.5%
bank-cts-5         bank      clock tree                               -2.11 est.   -4.43 est.   +9.73 est.   not run   not run   not kept  55.2%
bank-grt-3         bank      global route, stopped                    not kept     not kept     not kept     overflow  not run   not kept  not kept
bank-grt-4         bank      global route, failed (GRT-0116)          not kept     not kept     not kept     8         not run   not kept  not kept
bank-place-8       bank      placement                                +0.61 est.   0.00 est.    not run      not run   not run   3,766     46.5%
bank-cts-6         bank      clock tree                               +0.26 est.   0.00 est.    +15.0 est.   not run   not run   4,477     55.2%
bank-route-1       bank      global route, stopped after repair       +0.66 est.   0.00 est.    not kept     0         not run   not kept  not kept
frontend-synth-1   frontend  synthesis                                not run      not run      not run      not run   not run   4,123     not run
frontend-place-1   frontend  placement, no setup repair               -108.04      -67,160      not run      not run   not run   not kept  not kept
frontend-place-2   frontend  placement, stopped by hand               not kept     not kept     not run      not run   not run   not kept  not kept
frontend-place-3   frontend  placement                                met          0.00         not run      not run   not run   not kept  not kept
frontend-place-4   frontend  placement                                +0.52        0.00         not run      not run   not run   4,550.4   51.6%
frontend-place-5   frontend  placement                                +16.9        0.00         not run      not run   not run   3,600.3   40.8%
frontend-place-6   frontend  placement                                +0.94        0.00         not run      not run   not run   3,626.7   41.1%
frontend-place-7   frontend  placement, outline 180.036 x 39.960      met          0.00         not run      not run   not run   not kept  53.6%
frontend-cts-1     frontend  clock tree (scratch, for sizing)         not kept     not kept     not kept     not run   not run   not kept  not kept
frontend-grt-1     frontend  global route, failed                     not kept     not kept     not kept     1,019     not run   not kept  not kept
frontend-cts-2     frontend  clock tree                               -20.6        -20.6        +15.0        not run   not run   not kept  61.9%
frontend-grt-2     frontend  global route, detailed route running     -11.7        -11.7        +8.7         0         not run   4,164     61.9%
top-synth-1        top       synthesis, failed in elaboration         not run      not run      not run      not run   not run   not run   not run
top-synth-2        top       synthesis, netlist unreadable            not run      not run      not run      not run   not run   not run   not run
top-synth-3        top       synthesis                                not run      not run      not run      not run   not run   1,226.7   not run
top-place-1        top       placement, check failed                  met est.     0.00 est.    not run      not run   not run   not kept  not kept
top-place-2        top       placement, check failed                  +42.3 est.   0.00 est.    not run      not run   not run   1,656.3   6.6%
top-place-3        top       placement, check failed                  +42.3 est.   0.00 est.    not run      not run   not run   1,656.3   6.6%
bank-route-2       bank      GDS, whole sign-off run                  -38.8        -834.3       +4.3         0         0         4,404.3   54.3%
frontend-route-2   frontend  GDS, whole sign-off run                  -18.7        -80.7        +11.6        0         0         4,129.0   61.4%
top-route-1        top       global route overflowed, stopped         met est.     0.00 est.    not kept     over      not run   not kept  not kept
top-route-4        top       clock tree, failed in hold repair        not kept     not kept     -502.3       not run   not run   not kept  not kept
top-route-5        top       GDS, whole sign-off run                  -44.3        -702.9       -121.6       91        0         not kept  5.4%
bank-route-4       bank      GDS, whole sign-off run                  -2.6         -2.6         -5.1         0         0         4,315.3   54.0%
frontend-route-4   frontend  GDS, whole sign-off run                  +4.0         0.00         +5.1         0         0         4,014.8   60.0%
top-trial-6        top       clock tree and global route (scratch)    +37.1 est.   0.00 est.    +30.0 est.   94        not run   not kept  not kept
top-route-6        top       GDS, whole sign-off run                  -237.2       -1,891       -6.2         103       0         2,037.7   6.4%
top-route-7        top       GDS, flow's report only, reverted        -418.2       -1,488.6     not kept     not kept  0         not kept  not kept
bank-eco-8         bank      ECO on a copy, timed only                +11.65       not kept     -7.84        not run   not run   not kept  not kept
bank-eco-9         bank      ECO on a copy, timed only                +11.65       not kept     -7.84        not run   not run   not kept  not kept
bank-eco-10        bank      ECO on a copy, timed only                +11.65       not kept     -5.08        not run   not run   not kept  not kept
bank-eco-11        bank      buffer ECO, stopped in detailed route    not kept     not kept     not kept     not run   789       not kept  not kept
bank-eco-12        bank      GDS, whole sign-off run (ECO stage)      +25.0        0.00         +1.1         0         0         4,315.3   54.0%
top-cts-8          top       clock tree, stopped                      not kept     not kept     not kept     not run   not run   not kept  not kept
top-cts-9          top       clock tree, stopped                      not kept     not kept     not kept     not run   not run   not kept  not kept
top-route-8        top       GDS, router left 2 markers, not judged   not kept     not kept     not kept     103       2         not kept  not kept
top-route-9        top       GDS, sign-off stopped in DRC             +5.1         0.00         -10.7        103       7         not kept  not kept
top-eco-10         top       GDS, whole sign-off run (ECO stage)      +46.0        0.00         -5.3         103       0         not kept  6.4%
top-eco-11         top       ECO stage only, not signed off           +894.9 est.  not kept     +0.21 est.   103       0         not kept  not kept
top-eco-12         top       GDS, sign-off stopped after LVS          +57.2 est.   not kept     +0.07 est.   103       0         not kept  not kept
top-eco-13         top       GDS, whole sign-off run (ECO stage)      +62.7        0.00         +0.07        103       0         2,044.2   6.4%
bank-cts-7         bank      clock tree                               not kept     not kept     not kept     not run   not run   not kept  52.2%
bank-cts-8         bank      clock tree                               not kept     not kept     not kept     not run   not run   not kept  56.7%
bank-grt-5         bank      global route, stopped                    not kept     not kept     not kept     overflow  not run   not kept  not kept
bank-cts-9         bank      clock tree                               not kept     not kept     not kept     not run   not run   not kept  59.5%
bank-cts-10        bank      clock tree                               +18.6 est.   0.00 est.    +10.0 est.   not run   not run   not kept  56.5%
bank-grt-6         bank      global route, stopped                    not kept     not kept     not kept     85        not run   not kept  not kept
bank-cts-11        bank      clock tree                               not kept     not kept     not kept     not run   not run   not kept  56.2%
bank-route-5       bank      detailed route, stopped at 48 markers    not kept     not kept     not kept     0         48        not kept  not kept
bank-route-6       bank      detailed route                           not kept     not kept     not kept     0         0         not kept  56.7%
bank-eco-13        bank      GDS, sign-off timing groups only         +18.6        not kept     -0.4         0         0         not kept  not kept
bank-route-7       bank      detailed route, 24 markers at pass 20    not kept     not kept     not kept     0         24        not kept  57.3%
bank-eco-14        bank      GDS, sign-off timing groups only         -0.94        not kept     +0.003       0         0         not kept  58.6%
bank-cts-12        bank      clock tree; its route was cut off        not kept     not kept     not kept     not run   not run   not kept  57.3%
frontend-cts-3     frontend  clock tree                               met est.     0.00 est.    not kept     not run   not run   not kept  64.4%
frontend-cts-4     frontend  clock tree                               met est.     0.00 est.    not kept     not run   not run   not kept  66.4%
frontend-cts-5     frontend  clock tree                               met est.     0.00 est.    not kept     not run   not run   not kept  63.8%
frontend-cts-6     frontend  clock tree                               met est.     0.00 est.    not kept     not run   not run   not kept  63.4%
frontend-grt-3     frontend  global route, stopped                    not kept     not kept     not kept     190       not run   not kept  not kept
frontend-route-5   frontend  global route, failed (GRT-0232)          +13.2 est.   not kept     not kept     0         not run   not kept  63.4%
frontend-route-6   frontend  global route, failed (GRT-0116)          not kept     not kept     not kept     3         not run   not kept  not kept
frontend-route-7   frontend  detailed route, cut off at 1 marker      met est.     0.00 est.    not kept     0         1         not kept  62.5%
top-trial-7        top       global route on tree-step views          not kept     not kept     not kept     201       not run   not kept  not kept
bank-route-8       bank      detailed route                           not kept     not kept     not kept     0         0         not kept  not kept
bank-eco-15        bank      ECO stage, failed (DRT-1231)             not run      not run      not run      0         not run   not kept  not kept
bank-eco-16        bank      GDS, sign-off (clock slew open)          +22.18       0.00         +1.11        0         0         4,014.3   58.7%
frontend-route-8   frontend  detailed route, 18 markers at pass 20    not kept     not kept     not kept     0         18        not kept  not kept
frontend-eco-1     frontend  GDS, sign-off (slack, slew fail)         -35.76       -431.1       -20.16       0         0         3,945.5   62.6%
top-trial-8        top       detailed route on placed views           not kept     not kept     not kept     0         0         not kept  not kept
top-route-10       top       global route, failed (GRT-0116)          not kept     not kept     not kept     2         not run   not kept  not kept
top-trial-9        top       GDS, sign-off (slack, clocks, IR fail)   -12.49       -21.65       -31.92       198       0         not kept  not kept
bank-eco-17        bank      ECO stage, stopped after its reroute     -12.03 est.  not kept     -34.29 est.  0         not kept  not kept  not kept
bank-eco-18        bank      ECO stage, swaps (GDS not kept)          +16.11 est.  not kept     -13.37 est.  0         not kept  not kept  not kept
bank-eco-19        bank      ECO stage, swaps (GDS not run)           +22.18 est.  not kept     +1.83 est.   0         not kept  not kept  not kept
frontend-eco-2     frontend  ECO stage, stopped in its reroute        not kept     not kept     not kept     0         86        not kept  not kept
frontend-eco-3     frontend  ECO stage, stopped after its reroute     -120.7 est.  not kept     -3.77 est.   0         0         not kept  not kept
top-eco-14         top       GDS, sign-off (routing fails)            +14.54       not kept     +4.52        232       8         not kept  not kept
top-eco-15         top       ECO stage, routing check alone (passes)  -23.54 est.  not kept     +6.90 est.   211       0         not kept  not kept
frontend-eco-4     frontend  ECO stage, stopped in its reroute        not kept     not kept     not kept     0         76        not kept  not kept
frontend-eco-5     frontend  ECO stage, stopped in its reroute        not kept     not kept     not kept     0         49        not kept  not kept
top-eco-16         top       ECO stage, failed in late repair         -38.18 est.  not kept     -4.67 est.   211       0         not kept  not kept
top-eco-17         top       GDS, sign-off (slack, slew, skew fail)   -76.18       -117.3       met          211       0         not kept  not kept
top-eco-18         top       GDS, sign-off (slew, port skew fail)     +18.99       0.00         +8.93        211       0         not kept  not kept
bank-evict-4       bank_eco  GDS, sign-off (slack, clocks, slew)      -443.22      -49,640      -0.51        0         0         not kept  not kept
top-eco-19         top       GDS, sign-off stopped (clocks fail)      +17.56 est.  not kept     +5.84 est.   211       0         not kept  not kept
top-eco-20         top       GDS, sign-off (one slew pin fails)       +18.97       0.00         +13.37       211       0         not kept  not kept
top-eco-21         top       GDS, sign-off (one slew pin fails)       +19.12       0.00         +13.68       211       0         not kept  not kept
frontend-eco-6     frontend  ECO stage, stopped in its reroute        -24.24 est.  not kept     -1.55 est.   0         49        not kept  not kept
bank-eco-20        bank      GDS, sign-off (data slew fails)          +28.15       0.00         +0.48        0         0         not kept  not kept
top-rev-20         top_eco   GDS, sign-off (slew pin, levels fail)    +18.97       0.00         +13.37       211       0         not kept  not kept
bank-eco-21        bank      GDS, whole sign-off run (SIGNOFF PASS)   +28.08       0.00         +0.45        0         0         not kept  58.1%
frontend-eco-7     frontend  ECO stage, stopped in its reroute        not kept     not kept     not kept     0         64        not kept  not kept
top-eco-22         top       GDS, sign-off (levels open)              +19.93       0.00         +13.48       211       0         not kept  not kept
bank-evict-5       bank_eco  GDS, sign-off (slack, slew fail)         -425.83      -45,320      -2.19        0         0         not kept  not kept
frontend-route-9   frontend  synthesis to route                       +13.43 est.  not kept     not kept     0         25        not kept  not kept
top-eco-23         top       GDS, sign-off (levels open)              +12.96       0.00         +10.46       204       0         not kept  not kept
top-rev-23         top_eco   GDS, sign-off (levels open)              +12.96       0.00         +10.46       204       0         not kept  not kept
frontend-eco-8     frontend  ECO stage, stopped by the session end    not kept     not kept     not kept     0         226       not kept  not kept
frontend-eco-9     frontend  ECO stage, stopped by the session end    not kept     not kept     not kept     0         94        not kept  not kept
frontend-route-10  frontend  synthesis to route, stopped by hand      -23.9 est.   not kept     not kept     0         628       not kept  not kept
frontend-route-11  frontend  synthesis to route                       +13.27 est.  not kept     not kept     0         3         not kept  62%
frontend-eco-10    frontend  ECO stage, stopped by hand               not kept     not kept     not kept     0         1,136     not kept  not kept
frontend-eco-11    frontend  ECO stage, stopped by the session end    not kept     not kept     not kept     0         15        not kept  not kept
frontend-grt-4     frontend  global route trial, stopped by hand      -394.1 est.  -6,639 est.  -91.1 est.   not kept  not run   not kept  63%
frontend-place-8   frontend  trial to global route, blockage 80 um    -47.2 est.   -96.4 est.   not kept     not kept  not run   not kept  not kept
bank-eco-22        bank      GDS, whole sign-off run (SIGNOFF PASS)   +28.08       0.00         +0.45        0         0         not kept  58.1%
bank-evict-6       bank_eco  GDS, sign-off (slack, slew fail)         -425.83      -45,320      -2.19        0         0         not kept  not kept
frontend-route-12  frontend  synthesis to route                       not kept     not kept     not kept     0         18        not kept  not kept
frontend-eco-12    frontend  GDS, sign-off (slack, slew open)         -35.76       -431.1       -20.16       0         0         not kept  not kept
top-eco-24         top       GDS, sign-off (levels open)              +18.51       0.00         +12.78       228       0         not kept  not kept
top-rev-24         top_eco   GDS, sign-off (levels open)              +18.51       0.00         +12.78       228       0         not kept  not kept
=================  ========  =======================================  ===========  ===========  ===========  ========  ========  ========  ========

The runs from top-trial-9 on are described in ECO Repair and the Top at
New Outlines. Their "est." figures are the ECO stage's own, on its
extraction of the routed database, which equalled sign-off's in the runs
that reached both. top-eco-14's DRC column is the routing check's shorts
into the route blockages.

top-eco-11 to 13 start from the routed top of top-route-9. The figures of
top-eco-11 and 12 marked "est." are the ECO stage's own (top-eco-11's
setup figure is that of the aclk group only, and its hold rounds counted
the port budgets from another register than sign-off); top-eco-12's
sign-off run was stopped after its LVS check. The overflow column repeats
top-route-9's global route, which the ECO stage does not redo with CUGR.

bank-eco-12 is the routed bank of bank-route-4 after the flow's ECO stage,
which swaps cells between LVT and SLVT only, so its area and utilization are
those of bank-route-4. The DRC column of top-route-8 and 9 is the router's
marker count at the end of its last pass. Runs 4 of the partitions, the top trial and top-route-6 and 7 are described
in Second Pass: Clock Leaves, Margins and Grid. top-trial-6 started from the
placed database of top-route-5, and its figures are the estimates of the
tree step and the global route; the bank ECO trials are timed on the
extracted wires of bank-route-4 and were not routed or signed off. The
overflow of top-route-5 and later top runs is CUGR's wire overflow, which counts
differently from FastRoute's. The routed runs are described in First Full Pass: Routing and Sign-off,
which also gives the later runs 3 of the partitions and run 2 of the top.
DRC there is the router's violation count; sign-off's own deck passed at
both partitions. frontend-place-7 to frontend-grt-2 are described in
Frontend Clock Tree and Route.

2. Records
==========

Each run is described in one of the records below.

==============================================  ===============================================
Record                                          Runs
==============================================  ===============================================
First Synthesis                                 bank-synth-1, frontend-synth-1, top-synth-1 to 3
Bank Floorplan                                  bank-place-1, bank-place-2
Bank Placement                                  bank-place-3 to 6
Bank Clock Tree Hold Failure                    bank-cts-1, bank-cts-2
Bank Clock Tree and Route                       bank-cts-3 to 6, bank-grt-1 to 4, bank-place-7 and 8, bank-route-1
Bank Decision Restructure                       estimate before placement, bank-place-6
Frontend Outline and Placement                  frontend-place-1 to 6
Top Outline and Placement                       top-place-1 to 3
First Full Pass                                 bank-route-2 and 3, frontend-route-2 and 3, top-route-1 and 2
Top Global Route and aclk Balance               top global route trials T1 to T9, top-route-4 and 5
Partition Timing ECO                            bank-eco-1 to 7 (scratch copies of bank-route-3)
Second Pass                                     bank-route-4, frontend-route-4, top-trial-6, top-route-6 and 7, bank-eco-8 to 10
Threshold-Swap ECO Stage                        bank-eco-11 and 12, top-cts-8 and 9, top-route-8 and 9, top-eco-10
Top ECO Edits and Timing Order                  top-eco-11 to 13
Re-outline and Hold at Its Causes               bank-cts-7 to bank-cts-12, frontend-cts-3 to frontend-route-7, top-trial-7
Bank Eviction Revision                          bank-evict-1 to 4
Clean Build at the New Outlines                 bank-route-8, bank-eco-15 and 16, frontend-route-8, frontend-eco-1, top-trial-8, top-route-10
ECO Repair and the Top                          top-trial-9, bank-eco-17 to 19, frontend-eco-2 and 3, top-eco-14
Bank Gaps and Repair Estimates                  top-eco-15 to 18, frontend-eco-4 and 5
Estimates Across Sessions                       top-eco-19 to 21, frontend-eco-6, bank-route-9, bank-eco-20, top-rev-20
Far Loads and Late Buffers                      bank-eco-21, frontend-eco-7, top-eco-22, bank-evict-5, 
The Top on the Signed-off Bank                  frontend-route-9, top-eco-23, top-rev-23, frontend-eco-8 and 9
Frontend Clock Leaves and the Window Reroute    frontend-eco-8 and 9 (their ends), frontend-route-10 and 11, frontend-eco-10 and 11, frontend-grt-4, frontend-place-8
Decision Reset and the Empty Rebuild            bank-eco-22, bank-evict-6, frontend-route-12, frontend-eco-12, top-eco-24, top-rev-24
==============================================  ===============================================

3. Open
=======

The runs up to top-eco-13 signed off every level at commit e56fc10. At the
new outlines, bank-eco-16 passes every check of the bank's sign-off but the
clock pin slew at TT (63.5 ps on 9 pins against 60), and misses the
decision margin on the timestamp words. The frontend (frontend-eco-1)
misses setup by 35.8 ps, hold by 20.2 ps and data slew on 44 pins. The top
(top-eco-14) met timing, clocks and IR drop on those views and failed the
routing check on 8 shorts into the route blockages over a bank channel. With
the bank gaps under placement blockages the top's routing check passes
(top-eco-15, 17 and 18), and top-eco-18 meets setup and hold again, but
fails data slew and the port skew of one register after its ECO stage
(Bank Gaps and Repair Estimates). With the edit sessions' estimates
corrected, a late port register on its neighbours' leaf and far clock pins
grouped, top-eco-20 passes every group of the top's sign-off but one data
pin's slew and levels. bank-eco-20, with tree leaves of at most 20
registers, meets the clock pin slew and fails data slew on 9 pins. The
frontend's ECO stage has not got through its reroute in three attempts
(frontend-eco-4 to 6), which end at 49 markers among the pending buffer's
key compares (Estimates Across Sessions). With the far loads of its slow
nets buffered, the bank signs off (bank-eco-21, SIGNOFF PASS), and with the
late repair's halfway buffer the top passes every group of its sign-off but
levels (top-eco-22). A fourth frontend attempt, frontend-eco-7, ended its
next reroute pass with more markers in the same region, and the frontend is
being placed again with a partial blockage over the pending buffer during
global placement, chosen at global route (Far Loads and Late Buffers).
That placement routes with 25 markers just west of the blockage
(frontend-route-9). The top built on the signed-off bank's views
(top-eco-23) passes every group of its sign-off but levels, and flat
timing on it fails only inside the frontend (The Top on the Signed-off
Bank).
No frontend run after frontend-eco-1 reached a routed database without
markers, so the frontend is built with its flow again, and its rebuild
repeats it (frontend-eco-12). The top of both revisions, built again on
the RTL with the reset ``dec_`` register (top-eco-24, top-rev-24), passes
every group of its sign-off but levels, and flat timing on it fails only
inside the partitions (Decision Reset and the Empty Rebuild).
