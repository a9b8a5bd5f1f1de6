=====================================
Decision Reset and the Empty Rebuild
=====================================

1. Runs
=======

The top's ``dec_`` output register was changed (commit 025ad6f), and every
level had to be built again, because the build folder of the earlier runs
was gone. The partitions were built by ``make`` in one empty build folder
of the main checkout, the bank at 8 threads and the frontend at 7, side by
side, with the sign-off runs of each level under one lock (``--record``).
frontend-eco-11 and the detailed route of frontend-place-8 (record
Frontend Clock Leaves and the Window Reroute) ended with the earlier
session, and their results were lost with its build folder. The top of
both revisions was then built again from synthesis on the new RTL
(top-eco-24, top-rev-24), the route stage in a later session from the
tree step's saved stage.

=================  ========  ==============================================================  ==========================================
Run                Commit    Stage and change                                                Result
=================  ========  ==============================================================  ==========================================
bank-eco-22        025ad6f   ``make bank-final`` from an empty folder, the bank's inputs     SIGNOFF PASS, setup +28.08 ps, hold
                             as at bank-eco-21                                               +0.45 ps, every figure as bank-eco-21
                                                                                             (section 3)
bank-evict-6       83f2737   ``make bank-eco-revision`` on bank-eco-22                       SIGNOFF OPEN (slack, electrical), as
                                                                                             bank-evict-5 (section 3)
frontend-route-12  83f2737   the frontend from synthesis with the settings of                18 markers after the router's 20 passes,
                             frontend-route-8 (section 4)                                    17 nets in its report, as
                                                                                             frontend-route-8
frontend-eco-12    83f2737   the ECO stage of frontend-eco-1 on frontend-route-12, 8         0 markers; setup -35.76 ps, hold
                             threads (section 4)                                             -20.15 ps, as frontend-eco-1
top-eco-24         83f2737   ``make top-final`` from synthesis on the RTL of 025ad6f, the    SIGNOFF OPEN (levels only), setup
                             views of bank-eco-22 and frontend-eco-12 (sections 5, 6)        +18.51 ps, hold +12.78 ps; flat timing
                                                                                             fails only inside the frontend
top-rev-24         83f2737   the revision top: top-eco-24 on bank-evict-6's views and GDS    SIGNOFF OPEN (levels only), frozen
                             (section 7)                                                     passes; flat timing fails only inside
                                                                                             the partitions
=================  ========  ==============================================================  ==========================================

2. Decision fields at a core reset
==================================

The east port reset ``dec_valid`` and ``dec_miss`` with the top's core
reset, but loaded ``dec_queue`` and ``dec_tag`` from the frontend at every
edge. The frontend captures its ``rst_n`` next to its pin, one edge after
the top's own logic, so it still presents decisions at edges 4 and 5 of a
core reset, and the two fields carried them while ``dec_valid`` was
already 0. The top bench now fails every cycle in which ``dec_valid`` is 0
and a field is not, from the fourth edge of the power-on reset on. On the
RTL before the change, ``reset_core`` gives:

.. code-block:: text

   BENCH FAIL reset_core phase 3 edge 833: dec_valid 0 with dec_miss 0 dec_queue 3825 dec_tag 222 at edge 4 of rst_n low
   BENCH FAIL reset_core phase 3 edge 834: dec_valid 0 with dec_miss 0 dec_queue 2459 dec_tag 223 at edge 5 of rst_n low
   BENCH FAIL reset_core phase 7 edge 1602: dec_valid 0 with dec_miss 0 dec_queue 2827 dec_tag 884 at edge 4 of rst_n low

Every core reset of the run failed at edges 4 and 5 and was clean from
edge 6, and the other twelve runs passed. The queue and tag registers are
now reset with ``dec_valid``, and all thirteen runs pass (``make bench``).
``reset_core`` gained a phase in which twenty flows are looked up back to
back and ``rst_n`` falls for its minimum of 8 cycles while a decision
leaves in every cycle (3,689 cycles in all). Scratch copies of the east
port that drop the new reset, or load the fields from the frontend during
it, failed the new check. No other top output has its valid reset ahead of
the stage that feeds its data under a promise of 0. The AXI responses are
reset with their valids, and ``exp_data`` is defined only while
``exp_valid`` is high.

``signoff run signoff/top.toml --only lock,design,bench,mutants`` on the
changed RTL passes, with 28 of 30 mutants caught and 20 of 20 in control
logic, as before.

3. The bank from an empty folder
================================

The bank's stage inputs are those of bank-eco-21, and bank-eco-22 repeats
it exactly at the same thread counts. The sign-off run wrote the same 26
figures into ``runs/signoff.csv``, which did not change:

.. code-block:: text

   SIGNOFF PASS bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.028077 hold_slack_ns=0.000447 timed_endpoints=19832 ...

The first start of the bank's build was stopped at the start of its global
route, and the second went on from the tree step's saved stage. The
route stage ended 1 h 26 min after that restart, the ECO stage and GDS
1 h 27 min after the route, and the sign-off run took 25 minutes.

The revision on it (bank-evict-6) also repeats bank-evict-5: 231 cells
added (196 of the pick, 32 stamp buffers, 3 restored), 0 moved, and the
same open items:

.. code-block:: text

   SIGNOFF OPEN bank_eco (not signed off): 27 passed; open: slack, electrical; ...
       fail setup/func/SS: -0.42583 ns (at least 0), u_request.s_prev_same$_SDFF_PN0_/QN to u_decision.d_write[70]$_DFF_P_/D; 211 of 9824 endpoints miss
       fail hold/func/FF: -0.002186 ns (at least 0), u_decision.d_write[83]$_DFF_P_/QN to u_write_buffer.entries[619]$_DFF_P_/D; 1 of 9824 endpoints miss
       fail slew/func/SS: 61 pins over; worst _27819_/A1 0.5084 ns (at most 0.32)

4. The frontend on frontend-eco-1's flow
========================================

No frontend run after frontend-eco-1 reached a routed database without
markers (records Far Loads and Late Buffers, The Top on the Signed-off
Bank, Frontend Clock Leaves and the Window Reroute). frontend-eco-1 did,
and the top's last sign-off (top-eco-23) was made on its views. The
frontend's settings are therefore those of commit c57b3b7 again (commits
35afb1b and 83f2737): no placement blockage, no clock buffer padding, the
flow's default slew margin, and an ECO stage of threshold swaps, hold at FF
and one reroute of the router's marker nets, at 8 threads as frontend-eco-1
ran. The shared ECO script has gained options since c57b3b7, which these
settings leave at their defaults.

frontend-route-12 repeats frontend-route-8: global route without overflow,
18 markers after the router's 20 passes and 17 nets in the router's report,
of which 15 had wires. Its detailed route took 3 h 51 min at 7 threads
beside the bank's runs. The ECO stage's reroute over the whole frontend
starts, as frontend-eco-1's did, from 1,000 markers after the router's
first pass:

.. code-block:: text

   eco: 17 nets in the router's report
   eco: wires of 15 nets removed
   [INFO DRT-0199]   Number of violations = 1000.
   [INFO DRT-0199]   Number of violations = 528.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 0.
   eco: reroute pass 1 ended with 0 markers
   eco: before, setup -66.00 ps at slow, hold -26.04 ps at fast, 0 clock pins over 59 ps at typical
   eco: 395 cells to SLVT on the setup paths
   eco: after, setup -35.76 ps at slow, hold -20.15 ps at fast, 0 clock pins over 59 ps at typical

The stage's figures before and after are frontend-eco-1's to the hundredth
of a picosecond (record Clean Build at the New Outlines, section 5). The
ECO stage took 1 h 24 min and the final stage 4 minutes.

Its sign-off run (19 min) gives the same open items as frontend-eco-1, all
on the pending list, and wrote the same figures into ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN frontend (not signed off): 25 passed; open: slack, electrical; ...
       fail setup/func/SS: -0.03576 ns (at least 0), u_pending.starved_banks[1]$_SDFF_PN0_/QN to u_issue.gen_request[2].key[25]$_DFF_P_/D; 22 of 8546 endpoints miss
       fail hold/func/FF: -0.020155 ns (at least 0), u_pending.gen_entry[5].key[24]$_DFF_P_/QN to u_pending.gen_entry[5].key[23]$_DFF_P_/SI; 2 of 8546 endpoints miss
       fail slew/func/SS: 44 pins over; worst _32798_/B 0.4241 ns (at most 0.32)

5. The top on the new RTL
=========================

top-eco-24 is the top built by ``make top-final`` from synthesis on the
RTL of commit 025ad6f, with the views of bank-eco-22 and frontend-eco-12.
Synthesis to the tree step ran at the end of the earlier session (12
minutes); the route stage went on from the tree step's saved stage in the
next, with the partitions' views unchanged in content, and took 54 minutes,
the ECO stage 1 h 16 min and the final stage 2 minutes, at 8 threads. The
top has 8,190 cells after synthesis (7,966 in top-eco-23). Its global route
ends with 228 of wire overflow in CUGR's own count (204 in top-eco-23), the
detailed router with 12 markers, and the ECO stage's first reroute with
none:

.. code-block:: text

   eco: before, setup -43.93 ps at slow, hold 1.59 ps at fast, 5.27 ps at slow, 3.16 ps at typical, 1 clock pins over 59 ps at typical
   eco: 56 cells to SLVT on the setup paths
   eco: late round 1 routed 16 nets again
   eco: late round 2 routed 2 nets again
   eco: nothing left to repair after the swaps (late round 3)
   eco: after, alone, setup 18.51 ps at slow, hold 19.10 ps at slow
   eco: after, alone, hold 12.78 ps at fast
   eco: after, alone, hold 14.92 ps at typical, 0 clock pins over 59 ps at typical

Its sign-off run (``signoff run signoff/top.toml -j 4 --record``, 60
minutes, of which the DRC deck took most) passes every group but levels,
which stays open while the frontend is not signed off:

.. code-block:: text

   OPEN  levels       1 of 2 items passed, 0 s
           fail batzen_frontend: build/signoff/frontend/report.json says OPEN [open: the frontend is not signed off: its timing and slew (frontend rows above)]
   SIGNOFF OPEN top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

=======================  ==============  ==============
Figure (sign-off)        top-eco-23      top-eco-24
=======================  ==============  ==============
RTL                      before 025ad6f  025ad6f
Bank views               bank-eco-21     bank-eco-22
Frontend views           frontend-eco-1  frontend-eco-12
Setup, SS                +12.96 ps       +18.51 ps
Hold, FF                 +10.46 ps       +12.78 ps
Data slew, SS            277.8 ps        270.2 ps
Clock pin slew, TT       43.1 ps         46.6 ps
Port skew clk, SS        36.8 ps         45.2 ps
Port skew aclk, SS       74.5 ps         49.5 ps
IR drop, VDD             0.60%           0.60%
Wire length              293,467 um      294,404 um
Routing, DRC, LVS        pass            pass
=======================  ==============  ==============

The worst hold path at FF now ends on the east port's reset ``dec_tag``
register (``u_frontend/dec_tag[4]`` to ``u_east_port.dec_tag[4]``,
+12.78 ps), and the worst output hold is ``dec_queue[8]`` (+34.5 ps at FF).
The top's rows of ``runs/signoff.csv`` now come from this run.

6. Flat timing on top-eco-24
============================

``make check-flat-timing check-flat-timing-bad`` (the top's, bank-eco-22's
and frontend-eco-12's netlists and parasitics, 7 minutes for both corners)
fails only inside the frontend, on its own listed misses, and the check
still rejects its bad input:

.. code-block:: text

   Group          Setup, slow   Hold, fast
   u_bank0..3     +28.08        +0.44 to +0.45
   u_frontend     -37.06        -20.15
   clk (top)      +18.51        +7.44
   aclk           +207.65       +14.63

   Worst hold paths across a partition boundary
   From       To             Slack  Startpoint, endpoint
   u_frontend top              7.4  u_frontend/u_decision.dec_tag[4]$_SDFF_PN0_/QN, u_east_port.dec_tag[4]$_SDFF_PN0_/D
   u_frontend u_bank2         14.9  u_frontend/u_issue.gen_request[2].key[95]$_DFF_P_/QN, u_bank2/u_request.stage_key[95]$_DFF_P_/D
   u_bank1    top             17.5  u_bank1/u_response.evt_parity$_SDFF_PN0_/QN, u_counters.parity_sum_q[0]$_SDFF_PN0_/D

   bad input rejected: check-flat-timing

The frontend's worst setup path is the one of its own sign-off
(``u_pending.starved_banks[1]`` to ``u_issue.gen_request[2].key[25]``);
it reads 1.3 ps worse here (-37.06 ps against -35.76 ps) under the top's
clock arrival at the frontend's port. Every path across a partition
boundary meets, at +92.7 ps of setup (bank 0's expiry valid into the top's
expiry register) and +7.4 ps of hold at least. The least hold is on the
changed ``dec_tag`` register: the top's sign-off reads it 5.4 ps better
through the frontend's fast view (+12.78 ps) than flat timing does with
the frontend's own netlist and parasitics. top-eco-23 had held every
boundary path by 12.2 ps at least; its east port registers had no reset.

7. The revision top on top-eco-24
=================================

top-rev-24 is the revision's top (``make bank-eco-views top-eco-db
top-eco-gds top-eco-design``, 2 minutes): the routed top of top-eco-24 on
bank-evict-6's views and GDS. Its sign-off run (``make
SIGNOFF_RECORD=--record signoff-top-eco``, 60 minutes at 4 threads) passes
29 groups, frozen among them with 0 changes to the netlist, placement,
pins, outline and every layer against top-eco-24, and leaves only levels
open, since the bank revision and the frontend are not signed off:

.. code-block:: text

   OPEN  levels       0 of 2 items passed, 0 s
           fail batzen_bank: build/signoff/bank_eco/report.json says OPEN [...]
           fail batzen_frontend: build/signoff/frontend/report.json says OPEN [...]
   SIGNOFF OPEN top_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record
   figures: ... setup_slack_ns=0.018513 hold_slack_ns=0.012783 ...

Flat timing on it (``make check-flat-timing-eco``) fails only on the
revision bank's own misses (setup -425.83 ps at slow, hold -2.19 ps at
fast, as bank-evict-6 alone) and the frontend's (-37.06 ps, -20.15 ps).
Every path across a partition boundary meets, at +94.8 ps of setup and
+7.4 ps of hold at least (the same ``dec_tag[4]`` path as in section 6).

The project's checks on these databases (``make -k checks``) pass but
the decision margin, which stays listed (1 of 9 groups below its margin):
the scan shift of the bank, the frontend and the top (24,134 flops in four
chains), four-state outputs, utilization, threshold share, floorplan and
latency and throughput. ``make check-scan-shift-bank-eco`` passes on
bank-evict-6.
