# Batzen-FST

Batzen-FST is the hardware-learned flow-steering table of a 400G SmartNIC. It
answers each lookup of a 120-bit flow key (the IPv4 5-tuple and a 16-bit
virtual port) in order with a 12-bit receive queue or a miss, learns flows
from the transmit side, moves flows between queues without reordering them,
and ages idle flows out. It holds 4,096 flows in four identical banks of 256
four-way buckets, each bank with an 8-entry stash and six SRAM macros. The
design is SystemVerilog for ASAP7 at 1.0 GHz and is built as three levels: a
bank partition placed four times, a frontend partition, and the top.

![Top level, routed (run top-route-6): four banks along the south edge, the frontend above banks 1 and 2, the top's own logic in the side strips, M7 straps over the partitions](runs/top_routed.png)

![Bank partition, routed (run bank-route-4): M2 to M6 over its six SRAM macros, with the pins along the middle of the north edge](runs/bank_routed.png)

The design is **not signed off**. Every level has been routed to GDS and run
whole through `signoff`. The frontend passes (SIGNOFF PASS, frontend-route-4).
The bank misses by a few picoseconds on setup, hold and one clock pin
(bank-route-4), and the top misses setup on the expiry buses from the banks,
which cross the die under the frontend (top-route-6). The misses are listed
in `signoff/pending`.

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
| Setup slack at SS | slack >= 0 | bank -2.6 ps (1 endpoint), frontend +4.0 ps, top -237.2 ps (17) | bank-route-4, frontend-route-4, top-route-6 |
| Hold slack, every corner | slack >= 0 | bank -5.1 ps at FF (4 endpoints), frontend +5.1 ps, top -6.2 ps at SS (5), met at FF | as above |
| Port register skew | sign-off's bar (50 ps) | bank 32.7 ps, frontend 20.0 ps (pass), top 80.2 ps on 2 of 608 registers (fail) | as above |
| Clock pin slew at TT | at most 60 ps | bank 62.4 ps (1 pin), frontend 28.2 ps, top 42.9 ps | as above |
| Lookups per 1,000 cycles | at least 950 | 1,000 | bench run `workload` |
| Inserts per 1,000 cycles | at least 250 | 250 | bench run `workload` |
| Lookup latency | at most 14 cycles | 10 cycles | bench run `workload` |
| Bank cells | about 20,000 | 23,303 after synthesis (macros included), 31,068 placed | bank-route-4 |
| Frontend cells | about 20,000 | 23,051 after synthesis, 28,402 placed | frontend-route-4 |
| Top cells of its own | about 10,000 | 9,023 after synthesis (partitions as 5 instances) | top-place-3 |
| SLVT share per level | at most 35% | bank 7.3%, frontend 6.8%, top 4.3% routed | `make checks` on runs 4 and top-route-6 |
| Utilization (plan formula) | bank 56%, frontend 62% | bank 54.0%, frontend 60.0% routed | `make checks` on runs 4 |
| Channels between partitions | at most 10 um | 5.9 um between banks, 9.858 um below the frontend | top-route-6 |
| Static IR drop | 2.0% per partition, 1.0% top | bank 0.56%, frontend 0.27%, top 0.79% | bank-route-4, frontend-route-4, top-route-6 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | top 28 of 30, 20 of 20; bank 27, 19; frontend 27, 18 | `signoff run` of the runs above |
| Coverage, lines and branches | 90% | 100% and 100% at every level | `make ci-coverage` |
| Scan shift, four-state, bench figures | the project's own checks | pass on the routed partitions and the RTL; top scan shift passes (24,132 flops in 4 chains through every level) | `make checks` on runs 4, top-route-6 |
| Flat timing across the levels | slack >= 0 | setup -256.4 ps (bank 0 to the top's expiry stage), hold -7.2 ps from bank 2 to the frontend (fail) | `make check-flat-timing` on top-route-6 |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | bank OPEN (slack, clocks), frontend PASS, top FAIL (see below) | bank-route-4, frontend-route-4, top-route-6 |

The figures come from the runs named (bank-route-4 and frontend-route-4
made at commit 5de871b, top-route-6 at 06d67d0 on the partitions' runs 4),
recorded in `runs/README.rst` and `runs/second_pass.rst`, with sign-off's
figures in `runs/signoff.csv`. The earlier runs are described in
`runs/first_full_pass.rst` and `runs/top_route.rst`. A whole CI run (`.ci/run`) from a fresh clone of commit
f947a5f passed in 29 minutes on this machine, without the lock comparison,
because the clone had no locked limits beside it.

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
- The bank routed to GDS with 0 router violations and run whole through
  `signoff` (bank-route-4). Every check passes but slack and clock pin slew,
  which miss by a few picoseconds (see Open). Moving the stash's leaf
  buffers to their registers cut the clock pin slew from 107.9 ps on 30
  pins to 62.4 ps on one.
- Coverage of 100% of lines and branches at every level, run in CI
  (`make ci-coverage`); a steering-order monitor in the bench catches the
  last frontend survivors (28 of 30 and 20 of 20 mutants at the top).
- RTL freeze at b639eef.
- The top routed to GDS (top-route-6) with 0 router violations and run
  whole through `signoff` (`runs/second_pass.rst`). Its global route uses
  CUGR with M2 held for pin access, the frontend stands 9.858 um above the
  bank row and the die is 155.790 um tall. LVS, DRC (on the windows that
  sign-off draws), routing, grid, IR drop (0.79%), power, gate-level bench,
  mutants and coverage pass. The register tree's leaves now stay on their
  own strip, so hold at FF is met (-121.6 ps in top-route-5) and the port
  skew is over on 2 of 608 registers (341 before). The M7 straps are the
  top's supply pins, one set over each partition.
- The hand-off views of every level (GDS, LEF, Liberty of each corner from a
  session of its own, netlist, SPEF and SDC) are built by `make handoff` and
  pass the project's view check, on runs 4 and top-route-6.
- The project's own checks (`scripts/checks.mk`): scan shift through every
  chain, four-state simulation after reset, utilization, SLVT share,
  floorplan, and the bench figures; each is shown failing on a bad input
  (`make check-bad-inputs`).

Open:

- The bank's last misses in bank-route-4: setup -2.6 ps on one endpoint,
  hold -5.1 ps at FF on four scan inputs of the write buffer, and 62.4 ps of
  clock pin slew on one register (limit 60). A threshold-swap ECO on the
  routed bank (`flow/bank/eco.tcl`) met setup on copies but cannot slow the
  hold paths' LVT buffer, and its clock-leaf swap made hold worse, so it is
  not in the flow (`runs/second_pass.rst`).
- The top's sign-off misses in top-route-6: setup -237.2 ps on 17 endpoints
  and data slew up to 1.2 ns on 45 pins, both on the expiry buses from the
  banks, whose routes detour in the channel under the frontend; hold
  -6.2 ps at SS on 5 insert port inputs; port skew 80.2 ps on 2 east port
  registers far from the register tree's branches; and the frontend's scan
  inputs, which the top's own chain segment feeds at layout, differ from the
  netlist and the RTL. Buffering wires over 100 um instead of 175 um made
  setup worse (top-route-7, reverted). The top's levels check fails with the
  bank.
- Flat timing across the levels fails (`make check-flat-timing` on
  top-route-6): setup -256.4 ps at SS on bank 0's expiry bus and -203.1 ps
  from the top's tick counter to bank 3, and hold -7.2 ps at FF from bank 2's
  response to the frontend's intake registers, which the top's own sign-off
  on the partitions' views reads as met.
- `make signoff` (every level to GDS, the command at every level and the
  own checks) has not yet been run from a clean checkout. The runs 4 and
  top-route-6 rebuilt every level from synthesis in a working build tree.
  The flow now runs one job at a time inside each stage, because under
  `make -j` the bank's GDS was streamed from the previous run's DEF.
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
| `make <level>-<stage>` | one stage of one level (`bank`, `frontend`, `top`; `synth`, `floorplan`, `place`, `cts`, `route`, `final`), database under `build/<level>/`, at a fixed thread count per level |
| `make bench` | the top-level testbench outside `signoff` |
| `make model` | the Murphi models |
| `make checks` | the project's own checks on the final databases |
