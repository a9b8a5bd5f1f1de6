# Batzen-FST

Batzen-FST is the hardware-learned flow-steering table of a 400G SmartNIC. It
answers each lookup of a 120-bit flow key (the IPv4 5-tuple and a 16-bit
virtual port) in order with a 12-bit receive queue or a miss, learns flows
from the transmit side, moves flows between queues without reordering them,
and ages idle flows out. It holds 4,096 flows in four identical banks of 256
four-way buckets, each bank with an 8-entry stash and six SRAM macros. The
design is SystemVerilog for ASAP7 at 1.0 GHz and is built as three levels: a
bank partition placed four times, a frontend partition, and the top.

![Top level, routed (run top-eco-13): four banks along the south edge, the frontend above banks 1 and 2, the top's own logic in the side strips, M7 straps over the partitions](runs/top_routed.png)

![Bank partition, routed (run bank-route-4, whose layout the ECO of bank-eco-12 keeps): M2 to M6 over its six SRAM macros, with the pins along the middle of the north edge](runs/bank_routed.png)

Every level passes `signoff` in a whole run: the bank (SIGNOFF PASS,
bank-eco-12), the frontend (frontend-route-4) and the top (SIGNOFF PASS,
top-eco-13), the top built on the partitions' views. The one pending row
is the locked planned cell count, which is twice the specification's
estimate. The project's own flat timing across the levels still misses
hold at the fast corner by 4.6 ps (see below), and `make signoff` has not
yet run whole from one clean checkout; a clean build resumed at the commit
that made top-eco-13 gave the same databases and verdicts.

## RTL freeze

The RTL is frozen at commit b639eef, the last commit that changed `rtl/`.
From here on an RTL change needs a reason from a report, a review or a
failing test. The bank's port trace (`tests/cases/bank/decision_trace.txt`,
`make bank-trace-check`) is fixed at the same commit.

## Targets and measured results

The table below holds the specification's targets against the latest
measured figures. Timing is sign-off's, at SS for setup and at every corner
for hold, on the routed layouts of the runs named, with typical-only SRAM
timing derated by 10%.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup slack at SS | slack >= 0 | bank +25.0 ps, frontend +4.0 ps, top +62.7 ps | bank-eco-12, frontend-route-4, top-eco-13 |
| Hold slack, every corner | slack >= 0 | bank +1.1 ps (FF), frontend +5.1 ps, top +0.07 ps (FF; +3.1 ps SS, +3.7 ps TT) | as above |
| Data slew | sign-off's bar (320 ps) | top 293.5 ps at SS, 0 pins over (589 ps on 40 pins in top-eco-10) | top-eco-13 |
| Port register skew | sign-off's bar (50 ps) | bank 33.9 ps, frontend 20.0 ps, top 35.3 ps | as above |
| Clock pin slew at TT | at most 60 ps | bank 57.0 ps, frontend 28.2 ps, top 29.2 ps | as above |
| Lookups per 1,000 cycles | at least 950 | 1,000 | bench run `workload` |
| Inserts per 1,000 cycles | at least 250 | 250 | bench run `workload` |
| Lookup latency | at most 14 cycles | 10 cycles | bench run `workload` |
| Bank cells | about 20,000 | 23,303 after synthesis (macros included), 31,068 placed | bank-route-4 |
| Frontend cells | about 20,000 | 23,051 after synthesis, 28,402 placed | frontend-route-4 |
| Top cells of its own | about 10,000 | 9,023 after synthesis (partitions as 5 instances) | top-place-3 |
| SLVT share per level | at most 35% | bank 7.3%, frontend 6.8%, top 4.4% routed | `make checks` on bank-eco-12, frontend-route-4, top-eco-13 |
| Utilization (plan formula) | bank 56%, frontend 62% | bank 54.0%, frontend 60.0% routed | `make checks` on the runs above |
| Channels between partitions | at most 10 um | 5.9 um between banks, 9.858 um below the frontend | top-eco-13 |
| Static IR drop | 2.0% per partition, 1.0% top | bank 0.56%, frontend 0.27%, top 0.81% | bank-eco-12, frontend-route-4, top-eco-13 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | top 28 of 30, 20 of 20; bank 27, 19; frontend 27, 18 | `signoff run` of the runs above |
| Coverage, lines and branches | 90% | 100% and 100% at every level | `make ci-coverage` |
| Scan shift, four-state, bench figures | the project's own checks | pass on the routed partitions and the RTL; top scan shift passes (24,132 flops in 4 chains through every level) | `make checks` on bank-eco-12, frontend-route-4, top-eco-13 |
| Flat timing across the levels | slack >= 0 | setup +1.3 ps; hold -4.6 ps at FF on an insert port input (`ins_key[111]`) and -1.66 ps inside bank 0 (fail); every path across a partition boundary meets hold (+9.9 ps or more) | `make check-flat-timing` on bank-eco-12, frontend-route-4, top-eco-13 |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | bank PASS, frontend PASS, top PASS | bank-eco-12, frontend-route-4, top-eco-13 |

The figures come from the runs named. frontend-route-4 was made at commit
5de871b. bank-eco-12 is bank-route-4 (5de871b) through the ECO stage of
commit 4c18c99. top-eco-13 is top-route-9 (the top rebuilt on bank-eco-12's
views, route stage of commit 8273cea) finished by the ECO stage of commit
442da9c; its sign-off run used the pending list and configuration of the
commit that records it. They are recorded in `runs/README.rst`,
`runs/second_pass.rst`, `runs/eco_stage.rst` and `runs/top_eco.rst`, with
sign-off's figures in `runs/signoff.csv`. The earlier runs are described in
`runs/first_full_pass.rst` and `runs/top_route.rst`. A whole CI run
(`.ci/run`) from a fresh clone of commit 4762b9a passed on this machine in
17.5 minutes, beside other runs, without the lock comparison,
because the clone had no locked limits beside it.

`make signoff` was run from a clean checkout of commit a86a517 (before the
ECO stage), in a build folder that started empty. The run was stopped by
mistake after the partitions were routed and was started again in the same
folder, where the content-hashed stages of the partitions were found done
and were not repeated. Its routed bank and its frontend and top final
databases are byte for byte those of bank-route-4, frontend-route-4 and
top-route-6 (the top's md5 3316297c). Its verdicts were bank OPEN (slack and clocks, as in bank-route-4),
frontend PASS and top OPEN (equiv, rtl, slack, clocks, electrical and
levels, as in top-route-6). Of the project's own checks, flat timing
failed as on top-route-6, and `check-latency-throughput` failed because
nothing in `make signoff` had run the bench that writes its log. That check
now runs the workload itself, which passed from an empty bench folder in
the same clone.

## What is closed and what is open

Closed:

- Specification (`doc/specification.rst`), interface and register map
  (`doc/interface.rst`), integration notes, the review table
  (`doc/design_review.rst`) and the model report (`doc/models.rst`).
- Python reference model (`model/`) and two Murphi models of the migration
  exchange and the bank pipeline (`make model`, outside CI); both pass, and
  their counterexamples are bench cases (the second only in part, see the
  model report).
- RTL of every level at full size, with the bank decision restructured for
  timing and its port trace kept identical to the first decision RTL
  (`make bank-trace-check`, `runs/bank_decision_restructure.rst`).
- Top-level testbench of twelve runs (`tb/`, cases in `tests/cases/top/`)
  and the bank's own testbench (`tests/bank/`); all pass on the RTL, also
  from random start states.
- Constraints by mode for every level, the flow through placement at every
  level with the scan flops swapped in and four chains stitched per level.
- The frontend signs off: SIGNOFF PASS in its whole run of
  frontend-route-4 (setup +4.0 ps, hold +5.1 ps).
- The bank signs off: SIGNOFF PASS in its whole run of bank-eco-12 (setup
  +25.0 ps, hold +1.1 ps at FF, clock pin slew 57.0 ps). The flow's ECO
  stage (`flow/common/eco.tcl`, `flow/eco.mk`) swaps cells between LVT and
  SLVT on the routed database, which needs no new wire: the driver of a
  slow clock pin, the cells of near-critical setup paths, and in rounds the
  clock buffers that capture hold misses (18 cells in the bank).
- Coverage of 100% of lines and branches at every level, run in CI
  (`make ci-coverage`); a steering-order monitor in the bench catches the
  last frontend survivors (28 of 30 and 20 of 20 mutants at the top).
- RTL freeze at b639eef.
- The top's equivalence and RTL checks pass (`signoff run --only
  equiv,rtl` on top-eco-10 with signoff 1.6d). The top's chain segment k
  ends on `u_frontend/scan_in[k]` after stitching, so `[[inserted]]` holds
  those pins at 0 beside `scan_en`: in functional mode the frontend's
  first scan flop does not select its scan input. The chains through them
  are shifted by `make check-scan-shift-top`. These were `tool:` rows until
  now, from a try that named the pins under `ports`, which takes ports
  only.
- The top signs off: SIGNOFF PASS in its whole run of top-eco-13 (setup
  +62.7 ps at SS, hold +0.07 ps at FF, +3.1 ps at SS, data slew 293.5 ps,
  port skew 35.3 ps, IR drop 0.81%). Its global route uses CUGR with M2
  held for pin access and blocks the gaps between the banks, where a bus
  net had detoured and shorted against bank 1 (top-route-8). Its ECO stage
  (`flow/common/eco.tcl`, settings in `flow/eco.mk`) first edits the
  routed database on its own extraction at SS: 134 nets over 270 ps of
  slew, which run two to three times their span around the full channel
  under the frontend, get a buffer halfway, and the two late east port
  registers get a copy of the tree buffer above their repair buffer as
  their own feed. It then routes the changed nets and the router's marker
  nets again (0 markers) and makes the threshold swaps, judging each corner
  in a session of its own with the parasitics read before the constraints,
  as sign-off does. Read the other way round, the constraints' port budgets
  had counted from another register than sign-off's, which is why earlier
  runs read hold at SS +2.2 ps where sign-off read -5.3 ps
  (`runs/top_eco.rst`). The bank keeps the old order; its stage, run again
  with the new script, gave its database byte for byte.
- The hand-off views of every level (GDS, LEF, Liberty of each corner from a
  session of its own, netlist, SPEF and SDC) are built by `make handoff` and
  pass the project's view check, on bank-eco-12, frontend-route-4 and
  top-eco-13.
- The project's own checks (`scripts/checks.mk`): scan shift through every
  chain, four-state simulation after reset, utilization, SLVT share,
  floorplan, and the bench figures; each is shown failing on a bad input
  (`make check-bad-inputs`).

Open:

- The top's hold margins are thin: +0.07 ps at FF (`s_axil_rready` into
  `u_axil.s_axil_rvalid`) and +3.1 ps at SS (insert port inputs). The
  channel under the frontend stays full; its bus nets are buffered by the
  ECO stage, not routed shorter.
- Flat timing across the levels fails on hold at FF: -4.6 ps on an insert
  port input (flat, the port budgets count from the mean arrival of every
  register, the partitions' included) and -1.66 ps inside bank 0, whose own
  sign-off reads +1.1 ps; the second was not analysed. Setup is met
  (+1.3 ps), and every path across a partition boundary meets hold
  (+9.9 ps or more).
- `make signoff` has not run whole from one clean checkout since commit
  a86a517 (verdicts above). A clean checkout of 308e740 was built in an
  empty folder through the top's route stage, stopped by hand, moved to
  442da9c and then 4762b9a in the same folder, and finished there with
  `make signoff`. Its databases are byte for byte those of the signed-off
  runs (the top's md5 32304a4e, as top-eco-13), its verdicts were bank,
  frontend and top PASS, and of the project's checks only flat timing
  failed, as above (`runs/top_eco.rst`). A rerun bank GDS differs only in
  the dates that the writer stamps on each cell, which reruns the top's GDS
  merge.
- The key-compare path of the bank keeps +59 ps at placement, short of the
  100 ps that the late change needs after routing.
- Peak insert acceptance at the port is one insert every two cycles (the
  workload's one in four is met).
- The migration table's stale rule is covered by the Murphi model only; the
  top testbench reaches 33,792 of the 2^22 lookups that it needs.
- `MIGRATION_IDLE` must be kept at or below 4,000 ticks by the driver; the
  hardware does not clamp it.
- The late functional change (eviction in the bank) has not been started.
- Items still failing in sign-off runs are listed in `signoff/pending`.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.
`make model` also needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants through `signoff`, coverage of every level, the bank through placement with its placement check, the floorplan check, the bank trace check, and the early constraint check of every level |
| `make signoff` | every level to GDS, the partitions' views, `signoff run` whole at every level (`--record`), then `make checks` and `make check-flat-timing`; fails at the end if a step failed |
| `make ci-coverage` | `signoff run --only coverage` at every level |
| `make views` | the partitions' abstract LEF and Liberty views, one corner a session, from their final databases |
| `make check-flat-timing` | flat timing across the levels in `sta`, one corner a session |
| `make power-sources` | regenerates `signoff/top.power.toml`, the top's feed points on its M7 straps |
| `make <level>-<stage>` | one stage of one level (`bank`, `frontend`, `top`; `synth`, `floorplan`, `place`, `cts`, `route`, `eco` for the bank and the top, `final`), database under `build/<level>/`, at a fixed thread count per level |
| `make bench` | the top-level testbench outside `signoff` |
| `make model` | the Murphi models |
| `make checks` | the project's own checks on the final databases |
