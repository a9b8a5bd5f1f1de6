# Batzen-FST

Batzen-FST is the hardware-learned flow-steering table of a 400G SmartNIC. It
answers each lookup of a 120-bit flow key (the IPv4 5-tuple and a 16-bit
virtual port) in order with a 12-bit receive queue or a miss, learns flows
from the transmit side, moves flows between queues without reordering them,
and ages idle flows out. It holds 4,096 flows in four identical banks of 256
four-way buckets, each bank with an 8-entry stash and six SRAM macros. The
design is SystemVerilog for ASAP7 at 1.0 GHz and is built as three levels: a
bank partition placed four times, a frontend partition, and the top.

![Top at the new outlines, routed (run top-eco-24, not signed off): four banks along the south, the frontend above them, M2 to M7](runs/top_eco24_routed.png)

## Status

The design is not signed off at this commit: the bank gives SIGNOFF PASS
(bank-eco-21, and bank-eco-22 from an empty build folder at commit
025ad6f, identical), the frontend fails timing and slew (frontend-eco-1,
repeated by frontend-eco-12), and the top gives SIGNOFF OPEN with every
group passing but levels (top-eco-24). The top of both revisions was
built again by make from synthesis on the RTL of commit 025ad6f (the reset
of the `dec_` register's queue and tag), with the views of bank-eco-22 and
frontend-eco-12, and signed off again: the top (top-eco-24) and the
revision top (top-rev-24) pass every group but levels, and flat timing on
both fails only on the partitions' own listed misses (record
`runs/decision_reset_rebuild.rst`). Those runs were built from the files
of commit 83f2737, whose design, flow and constraints this commit keeps
unchanged. The change was taken by a new
build, not by an ECO of the routed top, so no ECO script or patch was made
for it. The frontend's flow is that of frontend-eco-1 again (commit
35afb1b). The other figures below were written
at commit 0396469, and those of frontend-route-9
and frontend-eco-8 and 9 at commits aadf2ee to 771b5cc (record
`runs/signed_bank_top.rst`), and those of frontend-route-10 and 11,
frontend-eco-10 and 11, frontend-grt-4 and frontend-place-8 at commits
62e92d2 to 2499040 (record `runs/frontend_clock_leaves.rst`). Every level
passed sign-off at commit e56fc10 (bank-eco-12, frontend-route-4,
top-eco-13), but the RTL and the floorplans have changed since, and those
results no longer describe this design:

- The insert port takes an insert in every cycle, and MIGRATION_IDLE is
  clamped to a maximum that TICK_PRESCALE sets.
- The bank keeps the nets of its free-way pick under their own names, so
  that the ECO revision's eviction can re-drive them in the routed bank.
  Its function and port trace are unchanged.
- Both partitions are re-outlined at the specification's utilization
  targets and within the locked outline goals: the bank at 156.114 x
  92.880 um and the frontend at 251.478 x 27.540 um, as wide as its four
  bank-bus groups, which lie over the path to their banks.
- Hold is cut at its causes (scan chains by clock gate, a 30 ps hold budget
  at partition ports, the register trunk trimmed to the mean, the macros
  clocked about 100 ps early, one entry buffer at the bank's clock port).
  The bank's tree step inserts 1,167 hold buffers instead of 6,808.

Every level was built again from an empty build folder at commits 22b10a8
to c57b3b7 (record `runs/clean_build.rst`), and the top was then routed and
signed off on those partitions at commit 065eb28 (record
`runs/eco_repair.rst`), at commits 1acbbe0 to b104005 (record
`runs/gaps_estimates.rst`) and, from the same routed top, at commits
6a4c530 to 8968fe8 (record `runs/session_estimates.rst`) and 36d1fdd to
a51a329 (record `runs/far_loads.rst`), and built again from synthesis on
the signed-off bank's views at commit 9ad55ff (record
`runs/signed_bank_top.rst`). The figures below come from those runs:

- The bank (bank-eco-21) gives SIGNOFF PASS: setup +28.08 ps at SS, hold
  +0.45 ps at FF, clock pin slew 48.5 ps at TT, worst data slew 275.9 ps,
  IR drop 0.85%, DRC and LVS clean, 58.1% utilization. It is bank-eco-20
  (synthesis at commit 5d44797 with the tree step's leaves limited to 20
  registers, as committed here) with its ECO stage run again at commit
  36d1fdd, where a slow net of more than four loads gets a halfway buffer
  for its loads over the limit: bank-eco-20 had failed data slew on 9 key
  compare pins (371.9 ps), the far group of two repair nets of 15 and 11
  loads. The ECO settings were then moved to one file a level (commit
  d3a5b58), which changes no bank setting but makes make run the bank's
  ECO stage again. The top (top-eco-24) and its flat timing use the
  views and netlist of bank-eco-22, the rebuild that repeats bank-eco-21.
  The revision's decision margin stays missed on the timestamp words
  (+127.2 ps against 298.9 ps, `make check-decision-margin`).
- The frontend (frontend-eco-1, commit c57b3b7) is routed without DRC
  markers at 62.6% utilization and within its outline goal, but misses
  setup by 35.76 ps (22 endpoints, from the pending buffer to bank 2's
  request registers), output setup by 2.38 ps, hold by 20.16 ps on one
  shift path at FF, data slew on 44 pins (worst 424 ps against 320) and the
  capacitance limit on one pin. Every later attempt left routed markers
  around the pending buffer and did not settle in its ECO reroute: repairs
  before the reroute (frontend-eco-3 to 7, records `runs/gaps_estimates.rst`
  and later), a partial placement blockage over the pending buffer
  (frontend-route-9, frontend-eco-8 and 9), padding at the tree step
  (frontend-route-11, 3 markers on the M5 strap column at x = 88 um, where
  the pending entries' clock trees put their leaf buffers on the same spot)
  and a window reroute around each marker (frontend-eco-10 and 11). The
  frontend's settings are therefore those of frontend-eco-1 again (commit
  35afb1b), and the frontend is listed with its figures. Built again from an
  empty folder, frontend-route-12 repeats frontend-route-8 (18 markers,
  17 nets in the router's report), and its ECO stage (frontend-eco-12)
  repeats frontend-eco-1: 0 markers, setup -35.76 ps and hold -20.15 ps
  by the stage's own timing, and its sign-off gives SIGNOFF OPEN with the
  same misses, all listed.
- The top (top-eco-24, built by make from synthesis on the RTL of commit
  025ad6f with the views of bank-eco-22 and frontend-eco-12) passes every
  group of sign-off but levels, which is open while the frontend fails:
  setup +18.51 ps at SS, hold +12.78 ps at FF, clock pin slew 46.6 ps at
  TT, port skew at every corner (clk 45.2 ps, aclk 49.5 ps at SS), data
  slew 270.2 ps, IR drop 0.60%, routing, DRC, LVS, equivalence, gate-level
  simulation, the bench and the mutants (SIGNOFF OPEN, 28 groups passing).
  Flat timing on it fails only on the frontend's own misses (-37.1 ps
  setup, -20.15 ps hold); the banks read +28.08 and +0.44 ps, the top
  +18.51 and +7.44 ps, and every path across a partition boundary holds by
  at least 7.4 ps (the frontend's `dec_tag[4]` into the east port's reset
  register, +12.78 ps at sign-off through the frontend's view). top-eco-23,
  on the RTL before the change, had given +12.96 and +10.46 ps.
- The eviction revision is a stage of its own (`make bank-eco-revision`,
  record `runs/bank_eco_revision.rst`). Its pick was reworked into compare
  trees of library cells (`flow/bank_eco/`), and the changed decision
  alone adds 278.9 ps to the timestamp words (299.6 ps before). Routed on
  bank-eco-21 (bank-evict-5) it adds 231 cells, moves none and passes
  every layout check, frozen, equivalence, the bench and the scan shift
  check (four chains of 1,130 flops), but misses setup by 425.8 ps at SS
  on `d_write` (the base's decision margin), hold by 2.19 ps on the base's
  worst hold path and data slew on 61 pins (508.4 ps), whose 19 nets are
  long wires from small base drivers to the edit's new loads. The
  revision's top (`make signoff-top-eco`, `signoff/top_eco.toml`) is the
  top of top-eco-24 on bank-evict-6's views and GDS, frozen against it (0
  cells added or moved): its sign-off passes 29 groups, frozen among them,
  and leaves only levels open (top-rev-24, SIGNOFF OPEN). Flat timing on it
  fails only on the revision bank's and the frontend's own misses; every
  path across a partition boundary holds +7.4 ps of hold at least.

## RTL freeze

The RTL is frozen again at commit 025ad6f, the last commit that changed
`rtl/`, where the queue and tag of the top's `dec_` output register are
reset with `dec_valid`; the top of both revisions was laid out from it
(top-eco-24, top-rev-24). The partitions' RTL is unchanged since commit 68201d3, after
the insert-rate and MIGRATION_IDLE changes and the kept install nets of the
bank. From here on an RTL change needs a reason from a report, a review or
a failing test. The bank's port trace
(`tests/cases/bank/decision_trace.txt`, `make bank-trace-check`) is
unchanged since commit b639eef and still matches the RTL (20,001 cycles
identical).

## Targets and measured results

The table below holds the specification's targets against the latest
measured figures. The layout figures of this design (new outlines) come
from the runs named; of these only bank-eco-21 is signed off. Timing is
sign-off's, at SS for setup and at every corner for hold, with typical-only
SRAM timing derated by 10%. The bank's rows of `runs/signoff.csv` come from
the sign-off run of bank-eco-21 (commit 36d1fdd for its ECO stage, 5d44797
for synthesis to route), the revision bank's from bank-evict-5, the
frontend's from frontend-eco-1 (commit c57b3b7; frontend-eco-12 wrote the
same), the top's from the sign-off run of top-eco-24 (the files of commit
83f2737, on the RTL of 025ad6f) and the revision top's from top-rev-24
(see Status).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup slack at SS | slack >= 0 | bank +28.08 ps; frontend -35.76 ps (fail, 22 endpoints); top +18.51 ps; revision bank -425.8 ps (fail, 211 endpoints) | bank-eco-21, frontend-eco-1, top-eco-24, bank-evict-5 (`signoff run`) |
| Hold slack, every corner | slack >= 0 | bank +0.45 ps at FF; frontend -20.16 ps at FF (fail, 2 endpoints); top +12.78 ps at FF; revision bank -2.19 ps at FF (fail, 1 endpoint) | bank-eco-21, frontend-eco-1, top-eco-24, bank-evict-5 |
| Data slew | sign-off's bar (320 ps) | bank 275.9 ps (371.9 ps on 9 pins in bank-eco-20); frontend 424 ps, 44 pins (fail); top 270.2 ps (348.7 ps on 1 pin in top-eco-20); revision bank 508.4 ps, 61 pins (fail) | bank-eco-21, frontend-eco-1, top-eco-24, bank-evict-5 |
| Clock pin slew at TT | at most 60 ps | bank 48.5 ps (63.5 ps on 9 pins in bank-eco-16); frontend: no pin over; top 46.6 ps | bank-eco-21, frontend-eco-1, top-eco-24 |
| Port skew of the top, every corner | at most 50 ps | met, clk 45.2 ps at SS (111.3 ps on one register in top-eco-18); aclk 49.5 ps against its 100 ps | top-eco-24 |
| IR drop of the top | at most 1% | 0.60% (24.0% in top-trial-9 before the rows were cut 1.35 um from the partitions) | top-eco-24 |
| Utilization (plan formula) | bank 56%, frontend 62% | bank 58.1%, frontend 62.6%, routed | bank-eco-21, frontend-eco-1 |
| Outline (locked goals) | bank at most 15,400 um2, frontend at most 6,970 um2 | bank 14,499.9 um2, frontend 6,925.7 um2 | bank-eco-21, frontend-eco-1 |
| Channels between partitions | at most 10 um | 5.92 um between banks, 9.858 um below the frontend | top-eco-18 |
| Top global route | no overflow | CUGR 228 wire overflow in its own count (fail; 204 in top-eco-23, 232 in top-eco-14); the router ends with 12 markers and the ECO stage's reroute with none; routing check passes | top-eco-24 |
| Hold buffers in the bank's tree step | (cause of area and hold risk) | 1,167 (6,808 in bank-cts-6) | bank-route-8 |
| Decision margin for the revision (specification, section 12) | the pick's rise plus 20 ps on each decision group | 8 of 9 groups met; timestamp words +127.2 ps against 298.9 ps (fail) | bank-eco-21 (`make check-decision-margin`) |
| Revision cells added plus moved | at most 250 a bank | 231 added, 0 moved (sign-off goal passes) | bank-evict-5 |
| Lookups per 1,000 cycles | at least 950 | 1,000 | bench run `workload` |
| Inserts per 1,000 cycles | at least 250 | 250 (1,000 in a burst of inserts beside a lookup every cycle) | bench runs `workload`, `insert_burst` |
| Lookup latency | at most 14 cycles | 10 cycles | bench run `workload` |
| Bank cells | about 20,000 (locked ceiling 40,000) | 23,154 after synthesis | bank-eco-16 |
| Frontend cells | about 20,000 (locked ceiling 40,000) | 23,476 after synthesis | frontend-eco-1 |
| Top cells of its own | about 10,000 (locked ceiling 20,000) | 8,190 after synthesis (7,966 in top-eco-14, before the `dec_` register's reset) | top-eco-24 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | top 28 of 30, 20 of 20; revision 29 of 30, 19 of 20; bank's own draw passes | `make ci-function` and the revision's draw at commit c22a697; bank-eco-16 |
| Coverage, lines and branches | 90% | 100% and 100% at every level | `make ci-coverage` |
| Sign-off (`signoff run`) | SIGNOFF PASS at every level | bank: SIGNOFF PASS; frontend: fails slack and electrical; top: SIGNOFF OPEN, every group but levels; revision bank: fails slack and electrical; revision top: SIGNOFF OPEN, every group but levels | bank-eco-21, frontend-eco-1, top-eco-24, bank-evict-5, top-rev-24 |

A whole CI run (`.ci/run`, with an empty home) from a fresh clone of
commit aaf3823, which holds the RTL of commit 025ad6f, the frontend's
flow of commit 35afb1b and the frontend bench's `commit-credit` run,
passed on this machine in 28 minutes (and at aae25b3, 98f65bf, fb48672
and 86720fd). The later commits change the README and two comments of
the frontend bench.

The insert figures come from `make bench` at commit e270256; the burst
figure is the run `insert_burst`, which also runs in sign-off's bench
beside `starvation`. The sustained insert rate is limited by the pending
buffer's depth when inserts go to random banks (826 per 1,000 cycles at
depth 8) and by the write credits when they all go to one bank (383); with
inserts spread over the other three banks it is one per cycle.

## What is closed and what is open

Closed:

- Specification (`doc/specification.rst`), interface and register map
  (`doc/interface.rst`), integration notes, the review table
  (`doc/design_review.rst`, with the insert-rate and MIGRATION_IDLE
  findings and the review of the revision) and the model report.
- Python reference model (`model/`) and two Murphi models (`make model`,
  outside CI).
- RTL of every level at full size, frozen at 025ad6f (partitions at
  68201d3).
- Top-level testbench of thirteen runs (`tb/`, cases in `tests/cases/top/`;
  sign-off runs `insert_burst` beside `starvation`), the bank's own
  testbench (`tests/bank/`), and a frontend testbench (`tests/frontend/`)
  with `make stale-long` (the migration table's stale rule past 2^22 and
  2^23 lookups on the RTL, outside CI), `make steer-report` (a drain
  report from three cycles before to two cycles after a steer of its flow)
  and `make commit-credit` (in CI, with the frontend built at pending
  depths 8 and 24: a migrating flow drains while its bank returns no
  credit, and its commit must wait for one; the bank responder's credit
  count and the bench's commit count check it at the frontend's ports).
  All pass on the RTL. `make commit-credit` fails at both depths, on the
  responder's credit count and on the commit count, when the migration
  table's commit eligibility takes any bank's credit instead of its own
  bank's (`entry_bank & credit_ok_next` made `entry_bank | credit_ok_next`,
  run on a copy of the RTL).
- The utilization check holds a routed layout at or above its target and
  at most 4 points over it; it fails on the layouts of the second pass.
- The ECO revision's design and sources: the review cases E1 to E4 settled
  in the specification's revision section, the RTL as `eco/rtl.patch` on
  the base's kept install nets, the reference model and bench cases as
  `eco/model.patch` and `eco/bench.patch`, applied to a copy by
  `make eco-sources`. The changed decision, synthesized alone at SS
  (`make eco-measure`), adds 133 cells between the kept nets and at most
  53.1 ps on the state words from the request stage. Its margins table is
  `scripts/decision_margins.txt`.
- Flat timing counts the top's port budgets from the top's own registers,
  as the top's sign-off does (`scripts/flat_timing.tcl`).
- The top's `dec_miss`, `dec_queue` and `dec_tag` are 0 in every cycle in
  which `dec_valid` is 0, through a core reset too (commit 025ad6f). The
  top bench checks it in every cycle of every run, and `reset_core` looks
  flows up back to back while `rst_n` falls for its minimum length.
- The bank at its new outline is signed off (bank-eco-21, SIGNOFF PASS,
  repeated with the same figures by bank-eco-22 from an empty build folder):
  setup +28.08 ps, hold +0.45 ps, data slew 275.9 ps, clock pin slew
  48.5 ps at TT, IR drop 0.85%, DRC and LVS clean, 58.1% utilization, an
  SLVT share of 8.6% and every scan chain shifting. The ECO stage buffers
  the far loads of slow nets of more than four loads (`ECO_BUFFER_FAR`).
- The top's own checks pass at sign-off (top-eco-24, built from synthesis
  on the RTL of commit 025ad6f and the views of bank-eco-22 and
  frontend-eco-12): every group but levels, with the late repair's halfway
  buffer for nets over 300 ps (`ECO_LATE_DATA_SLEW`). Flat timing on it
  holds every path across a partition boundary (hold +7.4 ps at least).
  The revision top on it (top-rev-24) passes every group but levels,
  frozen among them.
- The frontend at its new outline meets its outline goal (6,925.7 um2) and
  utilization (62.6% routed), with 0 DRC markers and every scan chain
  shifting (frontend-eco-1).
- The ECO stage routes again when its router stops on a pin without an
  access point (DRT-1231), which stopped bank-eco-15. It can also repair
  the routed extraction before its reroute (design and setup at SS, hold at
  each hold corner with SS loaded beside it), give far registers a clock
  repeater, delay
  early port registers, and repair slew and hold once more after its swaps.
  Where its edits make clock nets (the top), its reroute reads the
  constraints, so that those nets route as clocks.
- The top at the new outlines (top-eco-14, on the views of bank-eco-16 and
  frontend-eco-1) met setup, hold at every corner, clock slew, port skew
  and IR drop at sign-off, and passed LVS, equivalence, gate-level
  simulation and the bench. Its rows now stop 1.35 um from the partitions,
  which took the drop on VDD from 24.0% (top-trial-9) to within 1%.
- The top's routing check passes (top-eco-15 alone, top-eco-17 and 18 in
  whole sign-off runs): the gaps between the banks carry a hard placement
  blockage up to the routing blockages' height and no rows under it, so the
  tree builder and the placer keep every cell out (`flow/top/floorplan.tcl`).
- The ECO stage's repairs see placement estimates for the nets that they
  change, under the extraction of the rest (`ECO_REPAIR_ESTIMATE`, top and
  frontend): at the top the setup after the reroute went from -131.9 ps
  (top-eco-15) to -38.2 ps (top-eco-16) on the same routed database. Its
  late repair also upsizes clock drivers whose pins went over the limit in
  the reroute (the four east port registers of top-eco-15, mended in
  top-eco-17), and the fillers are removed before the estimate (EST-0104
  in top-eco-16).
- Flat timing across the levels holds every path across a partition
  boundary at FF by at least 6.3 ps (top-eco-17) and 7.0 ps (top-eco-18);
  the frontend's dec_tag outputs into the east port, 2.84 ps short in
  top-eco-14, hold by 30.0 ps since the top repairs hold to 12 ps.
- The top meets setup (+18.99 ps) and hold (+8.93 ps at FF) at sign-off
  again after its ECO stage (top-eco-18), whose hold sessions now load the
  slow corner beside their own.
- The eviction revision as a stage of its own (`flow/bank_eco/`,
  `signoff/bank_eco.toml`): 213 cells added and none moved, proved equal
  to the patched RTL on the edited placed and tree-step banks.
- The ECO stage's edit sessions estimate again the nets that earlier
  sessions changed (they had read them with no wire), with the estimate
  scaled to the routed slew (wire R x2.0, C x1.5, from top-eco-18's
  nets); the late repair's hold cells at the top went from 30 to 12 or 13.
  A late port register joins a near neighbour's leaf, and register clock
  pins far from their driver share a buffer near them: the top meets port
  skew and clock pin slew at every corner (top-eco-20).
- The revision's top as make targets and a configuration of its own
  (`flow/top_eco/eco.mk`, `signoff/top_eco.toml`): the base top frozen on
  the revision bank's views and GDS, 0 cells added or moved.
- Hand-off (`make handoff`) for each level and both revisions: GDS,
  abstract LEF, Liberty of each corner (one corner a session), netlist,
  SPEF, the SDC of each mode, a pin order table written by
  `scripts/pin_order.tcl` and a manifest of sha256 sums, under
  `build/handoff/`. It ran once on the databases of bank-eco-16,
  frontend-eco-1, top-eco-21, bank-evict-4 and top-rev-21 (not on this
  commit's bank-eco-21 and top-eco-22), and a script outside the project
  held each folder's files, Liberty corners, LEF pins against the pin
  order table and netlist module names (it failed on a folder with a file
  removed, as it should). The integration notes cover clocks, resets,
  port budgets, power feed points, scan chains, the revisions and the
  hand-off folders.
- `make signoff` also builds and signs off the eviction revision of the
  bank and its top, with their scan shift and flat timing checks. The ECO
  stage's settings are in one file a level (`flow/LEVEL/eco_settings.mk`),
  so that one level's change leaves the others' stage current.

Open:

- Sign-off of the frontend at the new outline. frontend-eco-1 misses
  setup, output setup, hold, data slew and capacitance (`signoff/pending`),
  and it is listed with those figures. No later attempt reached a routed
  database without markers (frontend-eco-3 to 11, records
  `runs/gaps_estimates.rst` to `runs/frontend_clock_leaves.rst`), so the
  frontend's flow is that of frontend-eco-1 again (commit 35afb1b). Its
  rebuild (frontend-route-12, frontend-eco-12) gives the same figures at
  sign-off (SIGNOFF OPEN, `runs/decision_reset_rebuild.rst`). The top's levels check stays open
  while the frontend fails.
- The decision margin, missed by three attempts and listed with its best
  figure: the base bank keeps +125.7 ps of routed setup slack on the
  timestamp words of `d_write` against the 298.9 ps that the specification's
  table asks (`make check-decision-margin`, pending). The macros are
  clocked about 100 ps early, the decision was restructured (record
  `runs/bank_decision_restructure.rst`), and the revision's pick was
  reworked into compare trees (278.9 ps added, 299.6 ps before). The rise
  comes from the macros' paths through the pick (194.7 ps) and the
  `now_tick` path through the wrap test.
- The top's global route: CUGR counts 228 of wire overflow on top-eco-24
  (204 on top-eco-23, 232 on top-eco-14); the router ends with 12 markers,
  all routed clean by the ECO stage's reroute.
- Flat timing across the levels (`make check-flat-timing-slow` and
  `-fast` on top-eco-24 with bank-eco-22 and frontend-eco-12) fails on the
  frontend's own setup (-37.1 ps) and hold (-20.15 ps) misses only. The
  banks read +28.08 ps and +0.44 ps as they do alone, the top +18.51 ps and
  +7.44 ps, and every path across a partition boundary at least +7.4 ps
  of hold.
- The eviction revision is not signed off. bank-evict-5 (on the signed-off
  bank-eco-21) added 231 cells and moved none, routed without markers and
  passes frozen, equiv, rtl, routing, DRC, LVS, bench, gate-level
  simulation, mutants, IR drop and the cell goal (its clock group failed
  only on the pending row of bank-evict-4's clock slew, which had nothing
  left under it and was removed), but fails setup
  (-425.8 ps at SS on `d_write`, the base's missing decision margin), hold
  by 2.19 ps at FF on the base's worst hold path, and data slew on 61 pins
  (508.4 ps; record `runs/far_loads.rst`, section 5; bank-evict-4 on
  bank-eco-16 in `runs/bank_eco_revision.rst`). Its scan shift check
  passes (`make check-scan-shift-bank-eco`, four chains of 1,130 flops).
  The pick
  synthesized alone reaches `install_mask` from a stamp in 220.7 ps at SS
  with 196 cells (`make bank-eco-pick`), and the changed decision alone
  adds 278.9 ps to the timestamp words, against which the routed base of
  bank-evict-3 keeps only 107.1 ps. Its mutant draw passes at 29 of 30 and
  19 of 20. The run `evict` commits every stash entry with its own flow's
  key in the key field, which catches a commit response that takes in a
  matching stash entry's queue. Two survivors change no port of the bank.
  `queue_error[0]` stuck at 0 in the hit of way 0 needs a state row with a
  bad queue parity, but every write sets the parity of the queue that it
  writes, and no bench can corrupt a macro row. A stash load on an operation
  other than an insert only fills a free entry, and the insert that makes
  the entry valid loads all its fields again at the same edge. A free entry
  is read only in the cycle after its expiry, before any load can change it.
  Simulated beside the revision over the seven bank runs, the stash-load
  mutant changed no bank output in any cycle while it loaded entries in up
  to 284 cycles a run, and `queue_error[0]` was never raised. The
  revision's top on top-eco-24 and bank-evict-6 (top-rev-24, `make
  signoff-top-eco`) passes every group of its sign-off but levels, frozen
  among them; flat timing on the revision fails on the revision bank's own
  setup and hold and the frontend's. The revision bank's slew and hold
  were not repaired: a buffer on each of the 19 slow nets would use the
  last 19 cells under the goal of 250 before any hold cell, and the
  revision misses setup by the base's margin whichever way they are
  mended (`runs/signed_bank_top.rst`, section 5). Release 1.0 is not made,
  since nothing may be open for it.
- `make signoff` has not run whole from one clean checkout: in its last
  such pass the bank's ECO stage stopped on DRT-1231, and the bank's and
  frontend's last stages were run again by hand after the fix
  (`runs/clean_build.rst`). It now runs its steps in three branches side by
  side (commit 22cc2d2). From the stage times of this design's runs (bank
  synthesis to route 2 h 5 min and its ECO stage 1 h 22 min at 8 threads;
  frontend synthesis to route 4 h 8 min at 7 threads beside the bank's
  runs (frontend-route-12) and its ECO stage 1 h 24 min at 8 threads; top synthesis to GDS 1 h 43 min; a
  sign-off run 25 to 45 min),
  the whole run takes more than 8 hours on this machine, longer than a
  working session here.
- Two mutants survive the top's bench (28 of 30 caught, 20 of 20 in control
  logic, `make ci-function` at commit c22a697). Neither changes a top
  port, so no top-level case can catch them, and both stay in the draw.
  `insert_op & insert_room` inverted in bit 2 of the bank's miss queue
  changes `rsp_queue` only in responses with `rsp_hit` at 0 (an insert
  that installs or is FULL, a lookup or update miss). The frontend reads
  `rsp_queue` only with `rsp_hit` set, as a lookup's answer or an update's
  old queue. Batzen-FST Interface, section 11, defines the field at the
  bank port, and all five runs of the bank testbench fail on this mutant,
  but the top's draw runs the top bench alone. `init_active` stuck at 0 in
  the key write data makes the init sweep write the write buffer's head
  key into every key row instead of zero (Batzen-FST Specification,
  section 3.6). The state rows are still cleared, a way becomes valid only
  with a write of its own key, and hits, parity errors and expiry events
  are all gated by the valid bit, so the stale keys are never read.
  Simulated beside the real design over the thirteen runs, neither mutant
  changed a top output in any cycle, while bank 0's `rsp_queue` differed
  in 3 to 566 cycles a run and up to 256 of its key rows differed.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.
`make model` also needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants through `signoff`, coverage of every level, the frontend bench's `commit-credit` run at pending depths 8 and 24, the bank through placement with its placement check, the floorplan check, the bank trace check, and the early constraint check of every level |
| `make signoff` | every level to GDS, the partitions' views, `signoff run` whole at every level (`--record`, one run at a time), `make checks`, `make check-flat-timing` and `make handoff`, and the eviction revision of the bank and its top with their sign-off, scan shift and flat timing checks, in three branches side by side (bank, frontend, then top); fails at the end if a step failed, listing the steps in `build/signoff/failed.txt` |
| `make ci-coverage` | `signoff run --only coverage` at every level |
| `make commit-credit`, `make steer-report`, `make stale-long` | runs of the frontend testbench (`tests/frontend/`), the first at pending depths 8 and 24, the others at 8 |
| `make views` | the partitions' abstract LEF and Liberty views, one corner a session, from their final databases |
| `make check-flat-timing` | flat timing across the levels in `sta`, one corner a session |
| `make power-sources` | regenerates `signoff/top.power.toml`, the top's feed points on its M7 straps |
| `make <level>-<stage>` | one stage of one level (`bank`, `frontend`, `top`; `synth`, `floorplan`, `place`, `cts`, `route`, `eco` for the bank, the frontend and the top, `final`), database under `build/<level>/`, at a fixed thread count per level |
| `make bench` | the top-level testbench outside `signoff` |
| `make model` | the Murphi models |
| `make checks` | the project's own checks on the final databases |
| `make check-decision-margin` | routed setup slack of each decision register group against the revision's margin table (`scripts/decision_margins.txt`) |
| `make bank-eco-revision`, `make signoff-bank-eco` | the eviction revision as an edit of the routed base bank, and its sign-off on `signoff/bank_eco.toml` |
| `DEMAND_DB=<database> openroad -exit scripts/route_demand.tcl` | the global router's usage against capacity, per layer, in a region of the core (`DEMAND_REGION`, x1 y1 x2 y2 in um) and in the rest, with full gcells, cell area and pin density |
