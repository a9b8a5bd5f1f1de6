# Batzen-FST

Batzen-FST is the hardware-learned flow-steering table of a 400G SmartNIC. It
answers each lookup of a 120-bit flow key (the IPv4 5-tuple and a 16-bit
virtual port) in order with a 12-bit receive queue or a miss, learns flows
from the transmit side, moves flows between queues without reordering them,
and ages idle flows out. It holds 4,096 flows in four identical banks of 256
four-way buckets, each bank with an 8-entry stash and six SRAM macros. The
design is SystemVerilog for ASAP7 at 1.0 GHz and is built as three levels: a
bank partition placed four times, a frontend partition, and the top.

![Top level at placement: four banks along the south edge, the frontend above banks 1 and 2, the top's own logic in the side strips (run top-place-3)](runs/top_placed.png)

The design is **not signed off**. Every level has been synthesized and
placed, and the bank has a closed clock tree and a global route with no
overflow; no level has been routed to GDS yet.

## Targets and measured results

The table below holds the specification's targets against the latest
measured figures. Timing is at SS in the functional mode at placement, after
the flow's setup repair, with typical-only SRAM timing (an estimate).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS (setup WNS) | 1.0 GHz, slack >= 0 | bank +2.6 ps, frontend +0.9 ps, top +42.3 ps (own paths) at placement | bank-place-6, frontend-place-6, top-place-3 |
| Placed setup WNS | no worse than -50 ps | met at every level | as above |
| Hold at SS and FF | slack >= 0 | bank met after the clock tree in the flow's own timing (6,808 hold buffers); frontend and top not measured | bank-cts-6 |
| Lookups per 1,000 cycles | at least 950 | 1,000 | bench run `workload` |
| Inserts per 1,000 cycles | at least 250 | 250 | bench run `workload` |
| Lookup latency | at most 14 cycles | 10 cycles | bench run `workload` |
| Bank cells | about 20,000 | 23,309 after synthesis (macros included) | bank-place-6 |
| Frontend cells | about 20,000 | 23,086 after synthesis at PENDING_DEPTH 8 | frontend-place-6 |
| Top cells of its own | about 10,000 | 9,023 after synthesis (partitions included as 5 instances) | top-place-3 |
| SLVT share per level | at most 35% | bank 8.3%, frontend 5.7%, top 6.6% | placed databases |
| Utilization (plan formula) | bank 56%, frontend 62% | bank 55.2%, frontend 61.9% after the clock tree; not yet judged routed | bank-cts-6, frontend-cts-2 |
| Channels between partitions | at most 10 um | 5.9 um | top-place-3 |
| Static IR drop | 2.0% per partition, 1.0% top | not measured | |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 | `signoff run --only mutants` at the top |
| Coverage, lines and branches | 90% | met at the top | `signoff run --only coverage` at the top |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | lock, design, bench and the early constraint checks pass at every level; the full run has not been made | CI |

The figures come from commit 561278c and the runs named, recorded in
`runs/README.rst`. A whole CI run from a fresh clone took 37 minutes
(the aim is 20), most of it the bank, frontend and top flows to placement.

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
- The project's own checks (`scripts/checks.mk`): scan shift through every
  chain, four-state simulation after reset, utilization, SLVT share,
  floorplan, and the bench figures; each is shown failing on a bad input
  (`make check-bad-inputs`).

Open:

- Detailed routing, GDS, the routed hand-off views, flat timing and a whole
  `signoff run` at every level. The bank's clock tree closes and its global
  route has no overflow (`runs/bank_cts_route.rst`), but the reroute after the
  timing repair did not converge over key macro 2, where the routing has no
  margin left; the next step is a floorplan change. The
  frontend's clock tree and global route are done (`runs/frontend_cts_route.rst`); the top's clock tree has not been built.
- Utilization is judged only on routed databases, which do not exist yet;
  the outlines are fixed at RTL freeze from the routed figures.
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
| `make ci` | the test command: lock, design, bench and mutants through `signoff`, the bank through placement with its placement check, the floorplan check, the bank trace check, and the early constraint check of every level |
| `make <level>-<stage>` | one stage of one level (`bank`, `frontend`, `top`; `synth`, `floorplan`, `place`, `cts`, `route`, `final`), database under `build/<level>/` |
| `make bench` | the top-level testbench outside `signoff` |
| `make model` | the Murphi models |
| `make checks` | the project's own checks on the final databases |
