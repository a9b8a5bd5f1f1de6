=========================================
First Full Pass: Routing and Sign-off
=========================================

1. Runs
=======

The bank and the frontend were taken from synthesis through detailed
routing, GDS and a whole ``signoff run`` twice, and the top once through
its clock tree and global route. The runs are listed below with the commit
whose flow they ran. Runs 2 of the partitions were made by ``make`` up to
the route stage and by the flow's final step by hand, because flow scripts
had changed after their stages were hashed; their inputs are those of the
commit named.

==================  ========  ==========================================================
Run                 Commit    Change and result
==================  ========  ==========================================================
bank-route-2        586ecd0   pins centred over the middle; routed, 0 router violations
frontend-route-2    586ecd0   routed, 0 router violations
bank-cts-trial      98f764b   tree only, outside make: port registers trimmed to the mean
top-route-1         4a1b0cd   partition views of runs 2; global route overflowed, stopped
bank-route-3        fd8935f   see section 6
frontend-route-3    1178ef3   see section 6
top-route-2         1178ef3   new frontend views; tree met, 601 hold buffers; route overflowed
top-route-3         12cf3b9   route and final steps by hand, congestion allowed; stopped
==================  ========  ==========================================================

2. Bank pins and routing
========================

bank-route-1 had stopped in the reroute after the repair at global route,
over key macro 2. Of the 1,164 nets that spanned that macro at placement,
most came from the pins at the east end to the request and response logic
in the middle. The 280 pins now stand over the middle area (from
x = 55.68 um), and global routing of bank-route-2 converged at once.

==========================================  ==============  ==============
Figure                                      bank-route-1    bank-route-2
==========================================  ==============  ==============
M2 to M6 used at the first global route     36.98%          31.41%
wire at the first global route              387,681 um      331,132 um
reroute after the repair at global route    over 40 min,    17 s
                                            stopped
detailed route                              not reached     55 min, 0 violations
==========================================  ==============  ==============

3. Whole sign-off runs of the partitions
========================================

The whole runs of bank-route-2 and frontend-route-2 gave the results below.
Every other check passed (24 at the bank, 23 at the frontend), among them
equiv, lvs, drc, routing, grid, ir, gatesim, coverage and mutants.

=======================  =========================================  =========================================
Check                    bank-route-2                               frontend-route-2
=======================  =========================================  =========================================
slack                    setup -38.8 ps at SS, 50 endpoints         setup -18.7 ps at SS, 9 endpoints
                         (``d_post`` to ``exp_data[2]``)            (``cfg_secret`` inputs)
hold                     +4.3 ps (FF)                               +11.6 ps (FF)
clocks                   slew 73.2 ps at TT on 19 pins (max 60)     pass, port skew 26.7 ps
electrical               slew over 320 ps on 64 pins at SS;         ``scan_out`` without a buffer
                         ``scan_out`` without a buffer
rtl                      pass                                       1 of 633 outputs, 1,766 of 4,148
                                                                    registers differ
port skew                47.8 ps                                    26.7 ps
IR drop                  0.63%                                      0.25%
utilisation (sign-off)   75.96%                                     61.75%
cells placed             32,127                                     30,020
=======================  =========================================  =========================================

The tool lines of the failures are the following.

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.038758 ns (at least 0), u_decision.d_post$_SDFF_PN0_/QN to u_expiry_queue.exp_data[2]$_DFFE_PP_/D; 50 of 9824 endpoints miss
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 73.226 ps (at most 60), u_stash.g_entry[7].stored_queue[0]$_DFFE_PP_/CLK; 19 of 4520 pins over
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   FAIL  rtl          3 of 5 items passed
         fail registers: 1766 of 4148 registers' next states differ from the RTL: u_pending.entry_wait[0], ...

4. Causes and fixes
===================

Port registers. Most of the bank's flops sit behind clock gates, and the
tree builder padded the ungated register trunk with delay buffers against
the gate tree. The 278 port registers then arrived 20 to 53 ps after the
mean arrival that the port budgets count from, and their input paths took
hold buffers. After the tree, the flow now takes delay buffers off that
trunk while the port registers' median offset is above 10 ps, and moves a
port register still beyond 25 ps onto a buffer of its own
(``flow/common/port_clock.tcl``). On the bank's placement the trial tree
gave the figures below.

==================================  ==============  ==============
Figure                              bank-route-2    bank-cts-trial
==================================  ==============  ==============
port registers against the mean     +20 to +53 ps   -19 to +30 ps
hold buffers after the tree         6,934           5,232
setup WNS after the tree            -5.06 ps        met
==================================  ==============  ==============

Scan outputs. The flow buffers every output port before the chains are
stitched, when the scan outputs are still constants, so the chain ends
reached the pins directly. The stitching now adds a buffer at each
``scan_out`` pin. Chains also begin and end on ungated flops near their
pins.

RTL compare at the frontend. The slang reader took three register arrays
of eight entries (the migration table's state and wait counts and the
pending table's wait counts) as memories, and synthesis folded each into
two wide words under the names ``[0]`` and ``[1]``. Sign-off's compare then
paired them with the wrong RTL entries, and the mismatches spread through
their fan-out. With ``--no-implicit-memories`` a trial synthesis proves
633 of 633 outputs and 4,151 of 4,253 registers equal, with no difference
over random runs for the rest. The equivalence of the final netlist with
the synthesized one and the gate-level bench had passed, so no layout was
wrong.

Clock and data slew at the bank. The 19 slow clock pins hang on a leaf of
seven gated stash registers spread over 52 um. Leaf clusters are now
limited to 20 um across, and the slew is repaired with 20% to spare.

Top routing. The top's tree met setup with 411 hold buffers, but its global
route kept overflowing under the frontend over 23 extra iterations, and the
run was stopped. The frontend's four bank-bus groups were spread evenly
along its south edge, so the buses of banks 1 and 2 had to jog about 54 um
sideways in the 5 um gap above the bank row, where the groups of banks 0
and 3 also run. The groups of banks 1 and 2 now stand straight above their
banks' pins at the two ends of the frontend. The top's port registers
spread from -95 to +72 ps around the mean after the trunk trim, which the
port skew check will not pass.

5. Areas for the outlines
=========================

The measured areas of runs 2 are given below. Utilization by the plan's
formula is the cell area over the core area less the macros.

==========================  ==============  ==============
Area (um2)                  bank-route-2    frontend-route-2
==========================  ==============  ==============
cell area                   4,404.3         4,129.0
macro area                  7,022.4         0
core area                   15,126.8        6,723.7
utilization, plan formula   54.3%           61.4%
core for the target         14,887 (56%)    6,660 (62%)
==========================  ==============  ==============

Both outlines are within 2% of what the targets give, so they stand.

6. Runs 3 of the partitions
===========================

bank-route-3 and frontend-route-3 carry the fixes of section 4, and
frontend-route-3 also the bank-bus groups of banks 1 and 2 at the ends of
the south edge. Both routed with 0 router violations and were run whole
through sign-off with ``--record``.

=======================  ==================  ==================  ==================  ==================
Figure                   bank-route-2        bank-route-3        frontend-route-2    frontend-route-3
=======================  ==================  ==================  ==================  ==================
setup slack at SS        -38.8 ps (50)       -54.5 ps (93)       -18.7 ps (9)        -12.9 ps (7)
hold slack (worst)       +4.3 ps             +3.7 ps             +11.6 ps            +4.8 ps
port skew                47.8 ps             34.2 ps             26.7 ps             20.7 ps
clock pin slew at TT     73.2 ps             107.9 ps            27.7 ps             27.7 ps
hold buffers, tree       6,934               5,837               5,370               3,751
cells placed             32,127              31,352              30,020              28,402
cell area                4,404.3 um2         4,331.4 um2         4,129.0 um2         4,014.8 um2
IR drop                  0.63%               0.57%               0.25%               0.28%
failed checks            slack, clocks,      slack, clocks       rtl, slack,         slack
                         electrical                              electrical, record
=======================  ==================  ==================  ==================  ==================

The counts in brackets are the failing endpoints. The RTL compare, the
port buffers and the data slew now pass at both partitions.

.. code-block:: text

   bank      fail setup/func/SS: -0.054465 ns (at least 0), u_decision.d_write[13]$_DFF_P_/QN to u_expiry_queue.tail_slots[8]$_DFFE_PP_/D; 93 of 9824 endpoints miss, by 2.336 ns in all
   bank      fail slew/func/TT: 107.94 ps (at most 60), u_stash.g_entry[3].stored_stamp[10]$_DFFE_PP_/CLK; 30 of 4520 pins over
   frontend  fail setup/func/SS: -0.012855 ns (at least 0), u_issue.head_target[0]$_SDFFE_PN0P_/QN to u_issue.gen_request[2].key[90]$_DFF_P_/D; 7 of 8542 endpoints miss, by 0.04135 ns in all

The bank's clock slew grew with the 20 um cluster limit instead of
falling, again on the stash's gated registers, so that limit did not cure
it, and the cause is still open. The bank's setup lost 16 ps against run
2. Its flow timing after the tree and after global routing had met setup
(+0.03 ps), and detailed routing lost the rest, so the bank needs margin at
global route. Neither was diagnosed further in this pass. The trunk trim
found no delay buffers on the bank's new tree, and its port registers lie
within 34 ps of the mean, inside sign-off's bar.

7. Not run or unchecked
=======================

The top was not routed. top-route-2 took the frontend of run 3, whose
bank-bus groups for banks 1 and 2 stand above their banks' pins. Its tree
met setup with 601 hold buffers and its port registers spread from -25 to
+95 ps around the mean. Its global route again overflowed, in 12,178
gcells of capacity 0 out of 12,794 reported, all within x = 240 to 440 um
and y = 80 to 140 um, so inside the footprints of the frontend and of banks
1 and 2, next to their bank-bus pins. top-route-3 ran the route step by
hand (14 threads, outside make) with congestion allowed and 10
iterations. The global router of top-route-2 had not ended with its make
and ran beside it, both writing the same log, which ends with a total
overflow of 109,953 gcells and GRT-0116. Which of the two wrote those
lines was not established, and both were stopped. Allowing congestion
gave no sign of a routable top, so the setting was taken back. The
pins of both partitions lie on M5 at the block edge, and the global router
places their short jogs in the pin gcells inside the blocks, where only M7
is free. Moving the pins' access into the gap (pins set back from the
edge, or the jogs forced into the gap) is the next step. Flat timing
across the levels, the top's IR drop and the top's whole sign-off run
therefore have not run. The bank's key-compare path was not measured against the 100 ps
that the late change needs. Runs 2 of the partitions were finished by the
flow's final step outside ``make``, so their stamps do not match their
inputs.
