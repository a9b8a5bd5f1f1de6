#!/usr/bin/env python3
# =============================================================================
# batzen_cases.py: generates the top-level bench runs
# =============================================================================
import copy
import os
import sys

from batzen_model import (COUNTER, IDLE_MAXIMUM, MIGRATION_ENTRIES, MISS,
                          REG_AGE_TIMEOUT, REG_CONTROL, REG_ID,
                          REG_MIGRATION_IDLE, REG_NOW_TICK, REG_SECRET0,
                          REG_STATUS, REG_TICK_PRESCALE, STASH_ENTRIES, WAYS)
from batzen_script import (FLAG_LATENCY, FLAG_MEASURE, FLAG_TRAIL,
                           RATE_BURST, RATE_MIXED, RATE_ONE_BANK,
                           RATE_SUSTAINED, RESET_AXI, RESET_BOTH, RESET_CORE,
                           RESP_EITHER, RESP_OKAY, RESP_SLVERR, STAMP_ANY,
                           STAMP_MARKS, Lookup, Run,
                           axi_read, axi_write, axi_write_read, drain,
                           exp_ready, field, insert, reset, update, wait,
                           wait_decided, wait_streams)

GENERATOR = "model/batzen_cases.py"
RUNS = ["workload", "basic", "starvation", "migration", "wrap", "aging",
        "reset_core", "reset_axi", "axi", "random", "drain", "refresh",
        "insert_burst"]


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
class Placer:
    """Picks keys that keep every bucket within its ways and stash."""

    def __init__(self, run, stash_limit=STASH_ENTRIES):
        self.run = run
        self.load = {}
        self.stash = [0] * 4
        self.stash_limit = stash_limit
        for bank_index, bank in enumerate(run.model.banks):
            self.stash[bank_index] = bank.stash_used()
            for bucket in range(256):
                self.load[(bank_index, bucket)] = bank.occupancy(bucket)

    def key(self, bank=None):
        while True:
            bucket = None if bank is None else self.run.rng.randrange(256)
            key = self.run.key(bank, bucket)
            place = self.run.model.hasher.place(key)
            if self.load[place] < WAYS:
                self.load[place] += 1
                return key
            if self.stash[place[0]] < self.stash_limit:
                self.stash[place[0]] += 1
                return key


# Queues 0xFF0 and up are left to reports that name no migration
def queue(run):
    return run.rng.randrange(1, 0xFF0)


def distinct_queues(run, count):
    return run.rng.sample(range(16, 0xFF0), count)


def last_tag(run, key):
    hasher = run.model.hasher
    bank_index, bucket = hasher.place(key)
    slot, _ = run.model.banks[bank_index].find(bucket, key)
    for migration in run.model.migrations:
        if (migration.state != "free" and migration.bank == bank_index
                and migration.bucket == bucket and migration.slot == slot):
            return migration.last_tag
    raise AssertionError("no migration for key")


def report_during_lookups(run, key, others, ctl_after=(), count=80,
                          report_at=40):
    """Drain key by a report while its lookups run on both sides of it."""
    model = run.model
    bank_index, bucket = model.hasher.place(key)
    slot, _ = model.banks[bank_index].find(bucket, key)
    migration = [m for m in model.migrations if m.state == "open"
                 and (m.bank, m.bucket, m.slot) == (bank_index, bucket, slot)][0]
    stream = []
    for index in range(count):
        quiet = report_at - 4 <= index < report_at + 6
        if index % 5 == 0 and not quiet:
            stream.append(Lookup(key))
        else:
            stream.append(Lookup(run.rng.choice(others)))
    index_tag = (run.tag + report_at) & 0xFFFF
    old_queue = migration.old_queue
    new_queue = migration.new_queue

    def hook():
        assert model.drain_report(old_queue, index_tag)

    run.phase(lookups=stream,
              ctl=[wait_decided(report_at),
                   drain(old_queue, index_tag, slot=0)] + list(ctl_after),
              after_lookup=(report_at - 1, hook),
              extra_dependencies={key: [(0, [new_queue])]})


def install(run, keys, queues, lookups=True):
    run.phase(writes=[insert(k, q) for k, q in zip(keys, queues)])
    if lookups:
        run.phase(lookups=[Lookup(k) for k in keys])


def events_of(expired):
    """Expected events, stamped within their marks unless hit since."""
    events = []
    for data, entry in expired:
        if entry.hit or entry.stamp is None:
            events.append((data, STAMP_ANY, 0, 0))
        else:
            events.append((data, STAMP_MARKS, entry.stamp[0],
                           entry.stamp[1]))
    return events


def answers_with_reports(run, stream, reports):
    """Answers on a copy of the model, each report after its lookup."""
    model = copy.deepcopy(run.model)
    tag = run.tag
    answers = []
    for number, lookup in enumerate(stream):
        tag = (tag + 1) & 0xFFFF
        answers.append(model.lookup(lookup.key, tag))
        for queue_value, index in reports.get(number, []):
            model.drain_report(queue_value, index)
    return answers


def watch(run, position):
    """Mark a lookup record for the bench's check of steering order."""
    run.records[position] |= field(1, 7, 7)


def report_beside_steer(run, background, offsets):
    """Report of T while the flow's next lookup is steered, at each offset.

    The report names the flow's last steered tag, so it drains the entry only
    if it is applied before the next lookup is steered. Which side it falls
    on is timing, so the next lookup may take either queue, but every later
    lookup must take the same one until a report passes it. Each migration
    entry holds one of the flows, so every entry meets every offset."""
    model = run.model
    rng = run.rng
    placer = Placer(run)
    block = 30
    before, steered, after = 2, 14, 18
    for offset in offsets:
        flows = [placer.key() for _ in range(MIGRATION_ENTRIES)]
        queues = distinct_queues(run, 2 * len(flows))
        old, new = queues[:len(flows)], queues[len(flows):]
        install(run, flows, old)
        run.phase(writes=[update(f, q) for f, q in zip(flows, new)])
        assert all(m.state == "open" for m in model.migrations)

        stream = [Lookup(rng.choice(background))
                  for _ in range(len(flows) * block)]
        ctl = []
        early = {}
        late = {}
        tags = []
        for number, flow in enumerate(flows):
            base = number * block
            for position in (before, steered, after):
                stream[base + position] = Lookup(flow)
            tag = (run.tag + base + before + 1) & 0xFFFF
            tags.append(tag)
            early[base + before] = [(old[number], tag)]
            late[base + steered] = [(old[number], tag)]
            ctl += [wait_decided(base + steered - offset),
                    drain(old[number], tag, slot=number)]
        early = answers_with_reports(run, stream, early)
        late = answers_with_reports(run, stream, late)
        start = len(run.records)
        run.phase(lookups=stream, ctl=ctl,
                  extra_dependencies={flow: [(number, [new[number]])]
                                      for number, flow in enumerate(flows)})
        for number, flow in enumerate(flows):
            base = number * block
            assert early[base + steered] == early[base + after] == new[number]
            assert late[base + steered] == late[base + after] == old[number]
            last = (tags[number] + after - before) & 0xFFFF
            run.records[start + 1 + base + after] = Run.lookup_word(
                stream[base + after], last, old[number],
                [(number, [old[number], new[number]])])
            for position in (before, steered, after):
                watch(run, start + 1 + base + position)

            # The model takes the report after the steered lookup
            assert not model.drain_report(old[number], tags[number])

        # A report of the last lookup drains the entry on either side
        ctl = []
        for number in range(len(flows)):
            last = (tags[number] + after - before) & 0xFFFF
            assert model.drain_report(old[number], last)
            ctl.append(drain(old[number], last))
        run.phase(ctl=ctl + [wait(100)], settle=32)
        start = len(run.records)
        run.phase(lookups=[Lookup(f) for f in flows for _ in range(2)])
        for position in range(2 * len(flows)):
            watch(run, start + 1 + position)


# -----------------------------------------------------------------------------
# workload
# -----------------------------------------------------------------------------
def build_workload():
    run = Run("workload", seed=11)
    run.start()
    placer = Placer(run)
    rng = run.rng

    # Warm-up
    warm = [placer.key() for _ in range(1024)]
    warm_queues = [queue(run) for _ in warm]
    lookups = []
    for index in range(1024):
        if rng.random() < 0.1:
            lookups.append(Lookup(run.key()))
        else:
            lookups.append(Lookup(warm[max(0, index - rng.randrange(40))]))
    run.phase(lookups=lookups,
              writes=[insert(k, q) for k, q in zip(warm, warm_queues)])

    # Measured window
    window = 4000
    fresh = [placer.key() for _ in range(window // 4 + 100)]
    lookups = []
    for index in range(window + 400):
        draw = rng.random()
        if draw < 0.70:
            lookups.append(Lookup(rng.choice(warm)))
        elif draw < 0.85:
            lookups.append(Lookup(run.key()))
        else:
            near = index // 4 + rng.randrange(-8, 9)
            lookups.append(Lookup(fresh[min(max(near, 0), len(fresh) - 1)]))
    run.phase(lookups=lookups,
              writes=[insert(k, queue(run)) for k in fresh], write_gap=3,
              flags=FLAG_MEASURE, window=window)

    # Latency into an empty pipeline
    run.phase(lookups=[Lookup(warm[0])], flags=FLAG_LATENCY, settle=32)

    # Default tick of 1,000 cycles
    mark = run.new_mark()
    run.phase(ctl=[run.ctl_mark(mark), wait(5000),
                   axi_read(REG_NOW_TICK, since=mark, bounds=(4, 6))])
    run.finish()
    return run


# -----------------------------------------------------------------------------
# basic
# -----------------------------------------------------------------------------
def build_basic():
    run = Run("basic", seed=21)
    rng = run.rng
    model = run.model

    # Programmed secret, table still disabled
    secret = [rng.getrandbits(32) for _ in range(4)] + [0xFFFFFFFF]
    extra = [run.write_register(REG_SECRET0 + 4 * n, secret[n])
             for n in range(5)]
    extra += [run.read_register(REG_SECRET0 + 4 * n) for n in range(5)]
    run.start(control=0, extra=extra)
    placer = Placer(run)

    # Lookups while disabled answer misses
    early = [placer.key() for _ in range(8)]
    run.phase(lookups=[Lookup(k) for k in early], lookup_gap=2)
    run.phase(ctl=[run.write_register(REG_CONTROL, 1)])

    # Plain installation with lookups racing the inserts
    flows = [placer.key() for _ in range(64)]
    queues = [queue(run) for _ in flows]
    racing = [Lookup(flows[min(63, n // 2 + rng.randrange(-4, 5))])
              for n in range(128)]
    run.phase(lookups=racing,
              writes=[insert(k, q) for k, q in zip(flows, queues)])
    unknown = [run.key() for _ in range(32)]
    mixed = [Lookup(k) for k in flows + unknown]
    rng.shuffle(mixed)
    run.phase(lookups=mixed, lookup_gap=1)

    # Two pending inserts of one key, looked up before installation
    bank_index, _ = model.hasher.place(flows[0])
    twin = run.key(bank_index, rng.randrange(256))
    first_queue, second_queue = distinct_queues(run, 2)
    run.phase(lookups=[Lookup(twin) for _ in range(24)],
              writes=[insert(twin, first_queue), insert(twin, second_queue)],
              lookup_start=1)
    run.phase(lookups=[Lookup(twin)])

    # Four inserts of one key, then writes to the same bank
    quad = run.key(1, 17)
    quad_queues = distinct_queues(run, 4)
    after = [run.key(1, rng.randrange(256)) for _ in range(20)]
    run.phase(writes=[insert(quad, q) for q in quad_queues]
              + [insert(k, queue(run)) for k in after], write_deadline=400)
    run.phase(lookups=[Lookup(k) for k in [quad] + after])

    # Full bucket and full stash, then writes to the same bank
    crowd = [run.key(2, 0x5A) for _ in range(WAYS + STASH_ENTRIES)]
    run.phase(writes=[insert(k, queue(run)) for k in crowd])
    dropped = [run.key(2, 0x5A) for _ in range(3)]
    others = [run.key(2, rng.randrange(256)) for _ in range(20)]
    others = [k for k in others if model.hasher.place(k)[1] != 0x5A]
    run.phase(writes=[insert(k, queue(run)) for k in dropped + others],
              write_deadline=400)
    run.phase(lookups=[Lookup(k) for k in crowd + dropped + others])

    # Update misses post nothing, then writes to the same bank
    ghosts = [run.key(2, rng.randrange(256)) for _ in range(4)]
    more = [run.key(2, rng.randrange(256)) for _ in range(20)]
    more = [k for k in more if model.hasher.place(k)[1] != 0x5A]
    run.phase(writes=[update(k, queue(run)) for k in ghosts]
              + [insert(k, queue(run)) for k in more], write_deadline=400)
    run.phase(lookups=[Lookup(k) for k in ghosts + more])

    # A lookup meeting a pending insert that the bank drops
    late = run.key(2, 0x5A)
    run.phase(lookups=[Lookup(late) for _ in range(16)],
              writes=[insert(late, queue(run))], lookup_start=1)
    run.phase(lookups=[Lookup(late)])

    # Duplicate with another queue keeps the stored one
    run.phase(writes=[insert(flows[5], queue(run)),
                      insert(flows[6], queue(run))])
    run.phase(lookups=[Lookup(flows[5]), Lookup(flows[6])])

    # Table disabled under traffic, then enabled again
    sample = flows[:12]
    stream = [Lookup(rng.choice(sample)) for _ in range(300)]
    depends = {k: [(0, [model.peek(k), MISS]), (1, [MISS])] for k in sample}
    run.phase(lookups=stream,
              ctl=[wait(40), axi_write(REG_CONTROL, 0, slot=0)],
              extra_dependencies=depends)
    model.write_register(REG_CONTROL, 0)
    run.phase(lookups=[Lookup(k) for k in sample])
    run.phase(ctl=[run.write_register(REG_CONTROL, 1)])
    run.phase(lookups=[Lookup(k) for k in sample])

    # Lookups issued before their insert
    ahead = [placer.key() for _ in range(8)]
    run.phase(lookups=[Lookup(k) for k in ahead for _ in range(3)],
              writes=[insert(k, queue(run)) for k in ahead], write_start=6)
    run.phase(lookups=[Lookup(k) for k in ahead])
    run.finish()
    return run


# -----------------------------------------------------------------------------
# starvation
# -----------------------------------------------------------------------------
def build_starvation():
    run = Run("starvation", seed=31)
    rng = run.rng
    extra = [run.write_register(REG_TICK_PRESCALE, 9),
             run.write_register(REG_MIGRATION_IDLE, 30)]
    run.start(extra=extra)
    placer = Placer(run)

    # Flows of bank 0 and a few elsewhere
    home = [placer.key(0) for _ in range(128)]
    away = [placer.key() for _ in range(64)]
    idle = [placer.key(n % 4) for n in range(9)]
    install(run, home + away + idle, [queue(run) for _ in range(201)])

    # Every lookup on bank 0 while bank 0 takes inserts
    newcomers = [placer.key(0) for _ in range(40)]
    stream = []
    for index in range(2000):
        if index % 50 == 49:
            stream.append(Lookup(newcomers[index // 50]))
        else:
            stream.append(Lookup(rng.choice(home)))
    run.phase(lookups=stream,
              writes=[insert(k, queue(run)) for k in newcomers],
              write_start=20, write_deadline=1200)
    run.phase(lookups=[Lookup(k) for k in newcomers])

    # Eight idle migrations, a ninth update and sustained inserts
    targets = distinct_queues(run, 9)
    sustained = [placer.key(n % 4) for n in range(64)]
    run.phase(writes=[update(k, q) for k, q in zip(idle, targets)]
              + [insert(k, queue(run)) for k in sustained],
              write_deadline=250)
    run.phase(ctl=[wait(900)])
    for migration in run.model.open_migrations():
        run.model.drain_idle(migration)
    run.phase(lookups=[Lookup(k) for k in idle + sustained])

    # A commit to bank 0 while every lookup goes to bank 0
    mover = placer.key(0)
    install(run, [mover], [queue(run)])
    run.phase(writes=[update(mover, queue(run))])
    commits = run.model.counters[COUNTER["COMMITS"]] + 1
    report_during_lookups(run, mover, home, count=400, report_at=200,
                          ctl_after=[wait(80),
                                     axi_read(0x100 + 8 * COUNTER["COMMITS"],
                                              commits)])

    # Each pending slot in turn holds the youngest insert of a starved bank
    # The lookups keep its bank busy past the counter read, so only that
    # slot's own wait count can get the insert out in time.
    resident = {0: home}
    for bank in range(1, 4):
        resident[bank] = [placer.key(bank) for _ in range(24)]
        install(run, resident[bank], [queue(run) for _ in resident[bank]])
    installed = 0x100 + 8 * COUNTER["INSTALLED"]
    for slot in range(8):
        bank = slot % 4
        burst = [placer.key(bank) for _ in range(slot + 1)]
        expected = run.model.counters[COUNTER["INSTALLED"]] + len(burst)
        run.phase(lookups=[Lookup(rng.choice(resident[bank]))
                           for _ in range(400)],
                  writes=[insert(k, queue(run)) for k in burst],
                  write_start=20,
                  ctl=[wait(250), axi_read(installed, expected)])
        run.phase(lookups=[Lookup(k) for k in burst])

    # Each migration entry in turn commits alone under the bank 0 stream
    run.phase(ctl=[run.write_register(REG_MIGRATION_IDLE, 0xFFFF)])
    movers = [placer.key(0) for _ in range(MIGRATION_ENTRIES)]
    queues = distinct_queues(run, 2 * len(movers))
    install(run, movers, queues[:len(movers)])
    run.phase(writes=[update(k, q)
                      for k, q in zip(movers, queues[len(movers):])])
    assert all(m.state == "open" for m in run.model.migrations)
    commit_count = 0x100 + 8 * COUNTER["COMMITS"]
    for mover in movers:
        commits = run.model.counters[COUNTER["COMMITS"]] + 1
        report_during_lookups(run, mover, home, count=400, report_at=200,
                              ctl_after=[wait(80),
                                         axi_read(commit_count, commits)])
    run.finish()
    return run


# -----------------------------------------------------------------------------
# migration
# -----------------------------------------------------------------------------
def build_migration():
    run = Run("migration", seed=41)
    rng = run.rng
    run.start(extra=[run.write_register(REG_MIGRATION_IDLE, 0xFFFF)])
    placer = Placer(run)

    names = ["a", "b", "c", "d", "e1", "e2", "z"]
    names += ["m%d" % n for n in range(7)]
    flow = {name: placer.key(1 if name == "z" else None) for name in names}
    old = dict(zip(names, distinct_queues(run, len(names))))
    background = [placer.key() for _ in range(48)]
    install(run, list(flow.values()) + background,
            [old[n] for n in names] + [queue(run) for _ in background])
    spare = iter(q for q in distinct_queues(run, 64) if q not in old.values())

    def look(*keys, count=2):
        mixed = [Lookup(flow[k]) for k in keys for _ in range(count)]
        mixed += [Lookup(rng.choice(background)) for _ in range(8)]
        rng.shuffle(mixed)
        run.phase(lookups=mixed)

    def report(name, offset, queue_value=None):
        target = last_tag(run, flow[name]) + offset
        queue_value = old[name] if queue_value is None else queue_value
        drained = run.model.drain_report(queue_value, target & 0xFFFF)
        assert bool(drained) == (offset == 0)
        run.phase(ctl=[drain(queue_value, target & 0xFFFF)], settle=32)

    # X = T - 1 holds the entry, X = T drains it
    new_a = next(spare)
    run.phase(writes=[update(flow["a"], new_a)])
    look("a")
    report("a", -1)
    look("a")
    stray = rng.getrandbits(16)
    assert not run.model.drain_report(0xFFF, stray)
    run.phase(ctl=[drain(0xFFF, stray)], settle=32)
    report("a", 0)
    look("a")

    # A report lagging by more than 2^15 tags does not drain
    new_b = next(spare)
    run.phase(writes=[update(flow["b"], new_b)])
    look("b")
    report("b", -35000)
    look("b")
    report("b", 0)
    look("b")

    # A second update before the drain replaces the new queue
    sustained = [placer.key(run.model.hasher.place(flow["c"])[0])
                 for _ in range(48)]
    run.phase(writes=[update(flow["c"], next(spare))])
    second = next(spare)
    run.phase(writes=[update(flow["c"], second)]
              + [insert(k, queue(run)) for k in sustained],
              write_deadline=400)
    look("c")
    report("c", 0)
    look("c")
    old["c"] = second

    # An update after the commit opens a new migration
    run.phase(writes=[update(flow["c"], next(spare))])
    look("c")
    report("c", 0)
    look("c")

    # Two back-to-back updates of one key
    run.phase(writes=[update(flow["d"], next(spare)),
                      update(flow["d"], next(spare))])
    look("d")
    report("d", 0)
    look("d")

    # Seven entries busy, then two updates race for the last one
    run.phase(writes=[update(flow["m%d" % n], next(spare))
                      for n in range(7)])
    run.phase(writes=[update(flow["e1"], next(spare)),
                      update(flow["e2"], next(spare))])

    # All eight busy: updates of a migrating flow drop, inserts flow
    crowd = [placer.key() for _ in range(32)]
    run.phase(writes=[update(flow["m0"], next(spare))]
              + [insert(k, queue(run)) for k in crowd], write_deadline=300)
    busy = ["e1", "e2"] + ["m%d" % n for n in range(7)]
    look(*busy, count=1)
    for name in ["e1"] + ["m%d" % n for n in range(7)]:
        report(name, 0)
    look(*busy, count=1)

    # Lookups on both sides of a report, with the commit in flight
    run.phase(writes=[update(flow["z"], next(spare))])
    report_during_lookups(run, flow["z"], background)

    # Committed queues are read back from the bank
    run.phase(ctl=[wait(200)])
    run.phase(lookups=[Lookup(k) for k in list(flow.values()) + crowd])
    run.finish()
    return run


# -----------------------------------------------------------------------------
# wrap
# -----------------------------------------------------------------------------
def build_wrap():
    run = Run("wrap", seed=51)
    rng = run.rng
    run.start(extra=[run.write_register(REG_MIGRATION_IDLE, 0xFFFF)])
    placer = Placer(run)
    flow = placer.key()
    old_queue, new_queue = distinct_queues(run, 2)
    background = [placer.key() for _ in range(64)]
    install(run, [flow] + background,
            [old_queue] + [queue(run) for _ in background])

    def report(offset):
        target = (last_tag(run, flow) + offset) & 0xFFFF
        drained = run.model.drain_report(old_queue, target)
        assert bool(drained) == (offset == 0)
        run.phase(ctl=[drain(old_queue, target)], settle=32)

    run.phase(writes=[update(flow, new_queue)])
    run.phase(lookups=[Lookup(flow), Lookup(flow)])

    # 65,436 lookups of other flows, then a stale report of T - 100
    total = 65436
    chunk = 1023
    stream = []
    while total > 0:
        count = min(chunk, total)
        stream.append(Lookup(rng.choice(background), repeat=count - 1))
        total -= count
    run.phase(lookups=stream, settle=32)
    report(-100)
    run.phase(lookups=[Lookup(flow)])

    # Reports within the horizon, then X = T - 1 and X = T
    report(-35000)
    run.phase(lookups=[Lookup(flow)])
    report(-1)
    run.phase(lookups=[Lookup(flow)])
    report(0)
    run.phase(lookups=[Lookup(flow), Lookup(background[0])])

    # Every migration entry past 2^16 tags: a report of T - 1, then of T
    run.phase(lookups=[Lookup(rng.choice(background), repeat=255)],
              settle=32)
    assert run.model.newest_tag >= 1 << 16
    movers = [placer.key() for _ in range(MIGRATION_ENTRIES)]
    queues = distinct_queues(run, 2 * len(movers))
    old_queues, new_queues = queues[:len(movers)], queues[len(movers):]
    install(run, movers, old_queues)

    # The report input then holds an index below every first report, so an
    # entry that took the first report as a later one would read it a wrap
    # low.
    assert not run.model.drain_report(0xFFF, 0)
    run.phase(ctl=[drain(0xFFF, 0)], settle=32)
    run.phase(writes=[update(k, q) for k, q in zip(movers, new_queues)])
    run.phase(lookups=[Lookup(k) for k in movers])
    for offset in (-1, 0):
        ctl = []
        for mover, old_value in zip(movers, old_queues):
            target = (last_tag(run, mover) + offset) & 0xFFFF
            drained = run.model.drain_report(old_value, target)
            assert bool(drained) == (offset == 0)
            ctl.append(drain(old_value, target))
        run.phase(ctl=ctl, settle=32)
        run.phase(lookups=[Lookup(k) for k in movers])
    run.finish()
    return run


# -----------------------------------------------------------------------------
# aging
# -----------------------------------------------------------------------------
def build_aging():
    run = Run("aging", seed=61)
    rng = run.rng
    model = run.model
    extra = [run.write_register(REG_TICK_PRESCALE, 31),
             run.write_register(REG_AGE_TIMEOUT, 6),
             run.write_register(REG_MIGRATION_IDLE, 0xFFFF)]
    run.start(extra=extra)

    # Tick rate: 3,200 cycles at 32 cycles a tick
    first = run.new_mark()
    second = run.new_mark()
    run.phase(ctl=[run.ctl_mark(first), wait(3200),
                   axi_read(REG_NOW_TICK, since=first, bounds=(99, 102))])

    # Four ways of one bucket expire together with exp_ready low
    together = [run.key(1, 0x23) for _ in range(4)]
    run.phase(ctl=[run.ctl_mark(first)])
    run.phase(writes=[insert(k, queue(run)) for k in together],
              stamp=(first, second))
    run.phase(ctl=[run.ctl_mark(second)])
    run.phase(ctl=[exp_ready(0), run.write_register(REG_CONTROL, 3),
                   wait(2000)])
    expired = model.expire_idle()
    run.phase(ctl=[exp_ready(1), wait(100),
                   run.write_register(REG_CONTROL, 1)],
              events=events_of(expired))
    run.phase(lookups=[Lookup(k) for k in together])

    # With exp_ready high the sweep stays on the bucket for the last two
    group = [run.key(3, 0x9C) for _ in range(4)]
    run.phase(ctl=[run.ctl_mark(first)])
    run.phase(writes=[insert(k, queue(run)) for k in group],
              stamp=(first, second))
    run.phase(ctl=[run.ctl_mark(second)])
    expired = model.expire_idle()
    run.phase(ctl=[run.write_register(REG_CONTROL, 3), wait(2000),
                   run.write_register(REG_CONTROL, 1)],
              events=events_of(expired), event_deadline=100)

    # A bucket spilling into the stash, a migrating flow and an idle one
    third = run.new_mark()
    fourth = run.new_mark()
    spill = [run.key(2, 0x40) for _ in range(6)]
    migrating = run.key(3, 0x11)
    updated = run.key(0, 0x77)
    flows = together + spill + [migrating, updated]
    run.phase(ctl=[run.ctl_mark(third)])
    run.phase(writes=[insert(k, queue(run)) for k in flows[4:]],
              stamp=(third, fourth))
    run.phase(ctl=[run.ctl_mark(fourth)])
    run.phase(writes=[update(migrating, queue(run)),
                      update(spill[5], queue(run))])
    expired = model.expire_idle()
    run.phase(ctl=[run.write_register(REG_CONTROL, 3), wait(4000),
                   run.write_register(REG_CONTROL, 1)],
              events=events_of(expired), settle=64)
    run.phase(lookups=[Lookup(k) for k in flows])
    run.phase(writes=[update(updated, queue(run))])

    # Expired ways and stash entries are reused
    third = run.new_mark()
    fourth = run.new_mark()
    reuse = [run.key(1, 0x23) for _ in range(4)]
    reuse += [run.key(2, 0x40) for _ in range(6)]
    live = run.key(1, 0x23)
    quiet = run.key(3, 0x31)
    run.phase(ctl=[run.ctl_mark(third)])
    run.phase(writes=[insert(k, queue(run)) for k in reuse + [live, quiet]],
              stamp=(third, fourth))
    run.phase(ctl=[run.ctl_mark(fourth)])
    run.phase(lookups=[Lookup(k) for k in reuse[:4]])

    # A flow hit every 64 cycles outlives the idle ones
    keep = {live, migrating, spill[5]}
    expired = model.expire_idle(keep=keep)
    run.phase(lookups=[Lookup(live) for _ in range(70)], lookup_gap=63,
              ctl=[run.write_register(REG_CONTROL, 3), wait_streams(),
                   run.write_register(REG_CONTROL, 1)],
              events=events_of(expired), settle=400)
    run.phase(lookups=[Lookup(k)
                       for k in reuse + [live, quiet, migrating, spill[5]]])
    expired = model.expire_idle(keep={migrating, spill[5]})
    run.phase(ctl=[run.write_register(REG_CONTROL, 3), wait(2500),
                   run.write_register(REG_CONTROL, 1)],
              events=events_of(expired), settle=200)
    run.phase(lookups=[Lookup(live)])

    # Inserts and updates while the sweep runs
    placer = Placer(run)
    crowd = [placer.key() for _ in range(300)]
    run.phase(ctl=[run.write_register(REG_AGE_TIMEOUT, 0xFFFF),
                   run.write_register(REG_CONTROL, 3)])
    racing = [Lookup(crowd[min(299, n // 2 + rng.randrange(-3, 4))])
              for n in range(600)]
    run.phase(lookups=racing, lookup_gap=3,
              writes=[insert(k, queue(run)) for k in crowd], write_gap=2)
    movers = crowd[:6]
    run.phase(writes=[update(k, queue(run)) for k in movers], write_gap=3)
    run.phase(lookups=[Lookup(k) for k in crowd], lookup_gap=1)
    for key in movers + [spill[5], migrating]:
        target = last_tag(run, key)
        bank_index, bucket = model.hasher.place(key)
        old_queue = model.banks[bank_index].find(bucket, key)[1].queue
        assert model.drain_report(old_queue, target & 0xFFFF)
        run.phase(ctl=[drain(old_queue, target & 0xFFFF)], settle=16)
    run.phase(lookups=[Lookup(k) for k in crowd + [spill[5], migrating]],
              lookup_gap=1,
              ctl=[wait_streams(), run.write_register(REG_CONTROL, 1)])

    # Every way of every bucket expires once while idle
    # A hit bit that is never written keeps its power-up value, so each way
    # needs an idle flow of its own. Full buckets need no other flows.
    run.phase(ctl=[reset(RESET_CORE)])
    model.core_reset()
    run.start(extra=[run.write_register(REG_TICK_PRESCALE, 31),
                     run.write_register(REG_AGE_TIMEOUT, 2)])
    for part in range(16):
        buckets = range(part, 256, 16)
        flows = [run.key(bank, bucket) for bucket in buckets
                 for bank in range(4) for _ in range(WAYS)]
        run.phase(ctl=[run.ctl_mark(first)])
        run.phase(writes=[insert(k, queue(run)) for k in flows],
                  stamp=(first, second))
        run.phase(ctl=[run.ctl_mark(second), wait(200)])
        expired = model.expire_idle()
        assert len(expired) == len(flows)
        run.phase(ctl=[run.write_register(REG_CONTROL, 3), wait(2500),
                       run.write_register(REG_CONTROL, 1)],
                  events=events_of(expired))
    run.finish()
    return run


# -----------------------------------------------------------------------------
# reset_core
# -----------------------------------------------------------------------------
def build_reset_core():
    run = Run("reset_core", seed=71)
    rng = run.rng
    model = run.model
    run.start()
    placer = Placer(run)
    flows = [placer.key() for _ in range(128)]
    install(run, flows, [queue(run) for _ in flows])

    def traffic(count_lookups, count_writes):
        fresh = [placer.key() for _ in range(count_writes)]
        lookups = [Lookup(rng.choice(flows)) for _ in range(count_lookups)]
        writes = [insert(k, queue(run)) for k in fresh]
        return lookups, writes

    def after_reset(*writes):
        def hook():
            model.core_reset()
            for address, data in writes:
                model.write_register(address, data)
        return hook

    # rst_n alone in mid-traffic, AXI write presented during it
    lookups, writes = traffic(600, 100)
    survivor = run.key()
    late_queue = queue(run)
    lookups.append(Lookup(run.key(), post_reset=True))
    writes.append(insert(survivor, late_queue, post_reset=True))
    ctl = [wait(100), reset(RESET_CORE, blocking=False), wait(4),
           axi_write(REG_AGE_TIMEOUT, 0x1234),
           axi_read(REG_AGE_TIMEOUT, 0x1234), axi_read(REG_STATUS, 0x3),
           axi_read(REG_NOW_TICK, 0),
           axi_write(REG_CONTROL, 1)]
    run.phase(lookups=lookups, writes=writes, ctl=ctl, write_gap=1,
              reset_hook=after_reset((REG_AGE_TIMEOUT, 0x1234),
                                     (REG_CONTROL, 1)))
    run.phase(lookups=[Lookup(survivor)] + [Lookup(k) for k in flows[:16]],
              ctl=[run.write_register(REG_STATUS, 1),
                   run.read_register(REG_STATUS)])

    # rst_n alone, then every access in the first cycle after it
    flows = [placer.key() for _ in range(64)]
    install(run, flows, [queue(run) for _ in flows])
    lookups, writes = traffic(400, 60)
    survivor = run.key()
    lookups.append(Lookup(run.key(), post_reset=True))
    writes.append(insert(survivor, queue(run), post_reset=True))
    ctl = [wait(80), reset(RESET_CORE, blocking=True),
           axi_write_read(REG_CONTROL, 1, REG_CONTROL, 1)]
    run.phase(lookups=lookups, writes=writes, ctl=ctl,
              reset_hook=after_reset((REG_CONTROL, 1)))
    run.phase(lookups=[Lookup(survivor)] + [Lookup(k) for k in flows[:16]],
              ctl=[run.read_register(REG_STATUS),
                   run.write_register(REG_STATUS, 1)])

    # Both resets together at their minimum length in mid-traffic
    flows = [placer.key() for _ in range(64)]
    install(run, flows, [queue(run) for _ in flows])
    lookups, writes = traffic(300, 40)
    survivor = run.key()
    lookups.append(Lookup(run.key(), post_reset=True))
    writes.append(insert(survivor, queue(run), post_reset=True))
    ctl = [wait(60), reset(RESET_BOTH, blocking=True),
           axi_write_read(REG_CONTROL, 1, REG_STATUS, 0x3)]
    run.phase(lookups=lookups, writes=writes, ctl=ctl,
              reset_hook=after_reset((REG_CONTROL, 1)))
    run.phase(lookups=[Lookup(survivor)] + [Lookup(k) for k in flows[:16]],
              ctl=[run.write_register(REG_STATUS, 1)])

    # rst_n at its minimum length while a decision leaves in every cycle
    # The flows are looked up five times over and the reset falls after
    # the second pass, so the pipeline is still full when it does.
    flows = [placer.key() for _ in range(20)]
    install(run, flows, [queue(run) for _ in flows])
    lookups = [Lookup(flows[n % len(flows)]) for n in range(5 * len(flows))]
    survivor = run.key()
    lookups.append(Lookup(run.key(), post_reset=True))
    writes = [insert(survivor, queue(run), post_reset=True)]
    ctl = [wait_decided(2 * len(flows)), reset(RESET_CORE, blocking=True),
           axi_write(REG_CONTROL, 1)]
    run.phase(lookups=lookups, writes=writes, ctl=ctl,
              reset_hook=after_reset((REG_CONTROL, 1)))
    run.phase(lookups=[Lookup(survivor)] + [Lookup(k) for k in flows],
              ctl=[run.write_register(REG_STATUS, 1)])
    run.finish()
    return run


# -----------------------------------------------------------------------------
# reset_axi
# -----------------------------------------------------------------------------
def build_reset_axi():
    run = Run("reset_axi", seed=81)
    rng = run.rng
    model = run.model
    extra = [run.write_register(REG_AGE_TIMEOUT, 0x2222),
             run.write_register(REG_MIGRATION_IDLE, 0x3333)]
    run.start(extra=extra)
    placer = Placer(run)
    flows = [placer.key() for _ in range(128)]
    install(run, flows, [queue(run) for _ in flows])

    def traffic(count_lookups, count_writes):
        fresh = [placer.key() for _ in range(count_writes)]
        flows.extend(fresh)
        lookups = [Lookup(rng.choice(flows[:128])) for _ in range(count_lookups)]
        return lookups, [insert(k, queue(run)) for k in fresh]

    # aresetn alone in mid-traffic during a write
    lookups, writes = traffic(400, 60)
    ctl = [wait(40),
           axi_write(REG_AGE_TIMEOUT, 0x4444, reset_kind=RESET_AXI,
                     reset_offset=3, reset_length=8),
           axi_read(REG_AGE_TIMEOUT, 0x2222, 0x4444),
           run.read_register(REG_MIGRATION_IDLE),
           axi_read(REG_STATUS, 0x2), axi_read(REG_CONTROL, 1)]
    run.phase(lookups=lookups, writes=writes, ctl=ctl, write_gap=1)
    run.phase(ctl=[run.write_register(REG_AGE_TIMEOUT, 0x5555),
                   run.read_register(REG_AGE_TIMEOUT)])

    # aresetn alone, then a write and a read in its first cycle after
    lookups, writes = traffic(300, 40)
    model.write_register(REG_MIGRATION_IDLE, 0x0777)
    ctl = [wait(20), reset(RESET_AXI, blocking=True),
           axi_write_read(REG_MIGRATION_IDLE, 0x0777, REG_MIGRATION_IDLE,
                          0x0777),
           axi_read(REG_AGE_TIMEOUT, 0x5555)]
    run.phase(lookups=lookups, writes=writes, ctl=ctl)

    # aresetn during a read
    lookups, writes = traffic(200, 20)
    ctl = [wait(10),
           axi_read(REG_ID, 0x42465354, reset_kind=RESET_AXI,
                    reset_offset=5, reset_length=8),
           axi_read(REG_ID, 0x42465354), axi_read(REG_STATUS, 0x2)]
    run.phase(lookups=lookups, writes=writes, ctl=ctl)
    run.phase(lookups=[Lookup(k) for k in flows], lookup_gap=1)
    run.finish()
    return run


# -----------------------------------------------------------------------------
# axi
# -----------------------------------------------------------------------------
def build_axi():
    run = Run("axi", seed=91)
    rng = run.rng
    model = run.model

    # Reset values and the register map
    addresses = [REG_ID, REG_CONTROL, REG_STATUS, REG_TICK_PRESCALE,
                 REG_AGE_TIMEOUT, REG_MIGRATION_IDLE]
    addresses += [REG_SECRET0 + 4 * n for n in range(5)]
    ctl = [run.read_register(a) for a in addresses]
    ctl += [run.read_register(0x100 + 4 * n) for n in range(30)]
    ctl += [run.read_register(a) for a in (0x001, 0x002, 0x003, 0x0FF)]
    unmapped = [0x01C, 0x034, 0x038, 0x0FC, 0x178, 0x17C, 0x200, 0x804,
                0xFFC, 0x01F]
    ctl += [run.read_register(a) for a in unmapped]
    ctl += [axi_write(a, rng.getrandbits(32), resp=RESP_SLVERR)
            for a in unmapped]
    run.phase(ctl=ctl)

    # Writes with byte strobes, read-only and write-one-to-clear fields
    ctl = []
    for address in [REG_TICK_PRESCALE, REG_AGE_TIMEOUT, REG_MIGRATION_IDLE,
                    REG_SECRET0, REG_SECRET0 + 4, REG_SECRET0 + 8,
                    REG_SECRET0 + 12, REG_SECRET0 + 16]:
        for strobe in [0xF, 0x1, 0x2, 0x4, 0x8, 0x5, 0xA]:
            ctl.append(run.write_register(address, rng.getrandbits(32),
                                          strobe))
            ctl.append(run.read_register(address))
    for address in [REG_ID, REG_NOW_TICK]:
        ctl.append(run.write_register(address, rng.getrandbits(32)))
    ctl.append(run.read_register(REG_ID))
    ctl.append(run.write_register(REG_STATUS, 0x2))
    ctl.append(run.read_register(REG_STATUS))
    ctl.append(run.write_register(REG_STATUS, 0x1, strobe=0x2))
    ctl.append(run.read_register(REG_STATUS))
    ctl.append(run.write_register(REG_STATUS, 0xFFFFFFFF))
    ctl.append(run.read_register(REG_STATUS))
    ctl.append(run.write_register(REG_CONTROL, 0xFFFFFFFF))
    ctl.append(run.read_register(REG_CONTROL))
    ctl.append(run.write_register(REG_CONTROL + 2, 0x1))
    ctl.append(run.read_register(REG_CONTROL + 1))
    for skew in (1, 3, 7):
        for late in (False, True):
            value = rng.getrandbits(16)
            model.write_register(REG_AGE_TIMEOUT, value)
            ctl.append(axi_write(REG_AGE_TIMEOUT, value, address_late=late,
                                 skew=skew))
            ctl.append(run.read_register(REG_AGE_TIMEOUT))
    model.write_register(REG_TICK_PRESCALE, 0x1F)
    ctl.append(axi_write_read(REG_TICK_PRESCALE, 0x1F, REG_TICK_PRESCALE,
                              0x1F))
    run.phase(ctl=ctl)
    run.phase(writes=[insert(run.key(), queue(run)) for _ in range(16)])
    run.phase(ctl=run.counters())

    # Core reset in every cycle of a write and of a read
    for offset in range(16):
        value = 0x1000 + offset
        run.phase(ctl=[axi_write(REG_AGE_TIMEOUT, value, resp=RESP_EITHER,
                                 reset_kind=RESET_CORE, reset_offset=offset,
                                 reset_length=8),
                       axi_read(REG_AGE_TIMEOUT, 0xFFFF, value),
                       axi_read(REG_STATUS, 0x3),
                       axi_write(REG_STATUS, 0x1)])
    for offset in range(16):
        run.phase(ctl=[axi_read(REG_ID, 0x42465354, resp=RESP_EITHER,
                                reset_kind=RESET_CORE, reset_offset=offset,
                                reset_length=8),
                       axi_read(REG_ID, 0x42465354),
                       axi_write(REG_STATUS, 0x1)])
    model.core_reset()
    model.write_register(REG_STATUS, 1)

    # AXI reset in every cycle of a write and of a read
    for offset in range(16):
        value = 0x0200 + offset
        run.phase(ctl=[axi_write(REG_MIGRATION_IDLE, 0x0100),
                       axi_write(REG_MIGRATION_IDLE, value, resp=RESP_OKAY,
                                 reset_kind=RESET_AXI, reset_offset=offset,
                                 reset_length=8),
                       axi_read(REG_MIGRATION_IDLE, 0x0100, value),
                       axi_read(REG_STATUS, 0x2)])
    for offset in range(16):
        run.phase(ctl=[axi_read(REG_ID, 0x42465354, reset_kind=RESET_AXI,
                                reset_offset=offset, reset_length=8),
                       axi_read(REG_ID, 0x42465354)])

    # Both resets together in every cycle of a write
    for offset in range(0, 16, 3):
        value = 0x3000 + offset
        run.phase(ctl=[axi_write(REG_AGE_TIMEOUT, value, resp=RESP_EITHER,
                                 reset_kind=RESET_BOTH, reset_offset=offset,
                                 reset_length=8),
                       axi_read(REG_AGE_TIMEOUT, 0xFFFF, value),
                       axi_read(REG_STATUS, 0x3),
                       axi_write(REG_STATUS, 0x1)])
    model.core_reset()
    model.write_register(REG_STATUS, 1)
    model.write_register(REG_MIGRATION_IDLE, 0x0100)
    run.phase(ctl=[axi_write(REG_MIGRATION_IDLE, 0x0100),
                   run.write_register(REG_AGE_TIMEOUT, 0xFFFF),
                   run.write_register(REG_CONTROL, 1)])
    flows = [run.key() for _ in range(8)]
    install(run, flows, [queue(run) for _ in flows])

    # MIGRATION_IDLE write above the maximum
    # Every TICK_PRESCALE range is taken at both ends, and each write that
    # would store more than the range's maximum reads back the maximum.
    ctl = []
    lowest = 0
    for highest, maximum in IDLE_MAXIMUM:
        for prescale in (lowest, highest):
            ctl.append(run.write_register(REG_TICK_PRESCALE, prescale))
            for value in (maximum, maximum + 1, 0xFFFF, 0xFFFFFFFF,
                          maximum - 1, 0x7FFF0000 | (maximum + 1)):
                ctl.append(run.write_register(REG_MIGRATION_IDLE, value))
                ctl.append(run.read_register(REG_MIGRATION_IDLE))
                assert model.read_value(REG_MIGRATION_IDLE) == min(
                    value & 0xFFFF, maximum)
        lowest = highest + 1
    run.phase(ctl=ctl)

    # Byte lanes merge with the stored value before the compare
    ctl = [run.write_register(REG_TICK_PRESCALE, 999),
           run.write_register(REG_MIGRATION_IDLE, 4000)]
    for data, strobe, stored in ((0xA1, 0x1, 4000), (0x1000, 0x2, 4000),
                                 (0x0E00, 0x2, 0x0EA0), (0xFF0000, 0x4, 0x0EA0),
                                 (0x0F00, 0x2, 4000), (0x9F, 0x1, 0x0F9F)):
        ctl.append(run.write_register(REG_MIGRATION_IDLE, data, strobe))
        ctl.append(run.read_register(REG_MIGRATION_IDLE))
        assert model.read_value(REG_MIGRATION_IDLE) == stored
    run.phase(ctl=ctl)

    # A TICK_PRESCALE write lowers the stored value to its maximum, and a
    # later write that raises the maximum leaves it there
    ctl = [run.write_register(REG_TICK_PRESCALE, 999),
           run.write_register(REG_MIGRATION_IDLE, 0xFFFF)]
    for prescale, stored in ((1024, 2000), (1023, 2000), (0x20000, 2000),
                             (40000, 62), (999, 62)):
        ctl.append(run.write_register(REG_TICK_PRESCALE, prescale))
        ctl.append(run.read_register(REG_MIGRATION_IDLE))
        assert model.read_value(REG_MIGRATION_IDLE) == stored
    ctl.append(run.write_register(REG_MIGRATION_IDLE, 0x07D1))
    ctl.append(run.write_register(REG_TICK_PRESCALE, 0x0400, strobe=0x2))
    ctl.append(run.read_register(REG_MIGRATION_IDLE))
    assert model.read_value(REG_MIGRATION_IDLE) == 2000
    run.phase(ctl=ctl)

    # The clamped value drains an idle migration
    # At one cycle a tick, 0xFFFF stores 4,000 ticks, so an entry opened by
    # the update drains by the idle rule about 4,000 cycles later, while the
    # written value would never drain it. The flow is not looked up in the
    # wait, because a steer would restart its idle time.
    run.phase(ctl=[run.write_register(REG_TICK_PRESCALE, 0),
                   run.write_register(REG_MIGRATION_IDLE, 0xFFFF),
                   run.read_register(REG_MIGRATION_IDLE)])
    assert model.read_value(REG_MIGRATION_IDLE) == 4000
    mover = flows[0]
    new_queue = queue(run)
    while new_queue == model.peek(mover):
        new_queue = queue(run)
    run.phase(writes=[update(mover, new_queue)], settle=16)
    idle_drains = 0x100 + 8 * COUNTER["DRAINS_BY_IDLE"]
    before = model.counters[COUNTER["DRAINS_BY_IDLE"]]
    run.phase(ctl=[wait(3600), axi_read(idle_drains, before), wait(900),
                   axi_read(idle_drains, before + 1)])
    for migration in model.open_migrations():
        model.drain_idle(migration)
    run.phase(lookups=[Lookup(k) for k in flows])
    assert model.peek(mover) == new_queue
    run.phase(ctl=[run.write_register(REG_TICK_PRESCALE, 999)])
    run.finish()
    return run


# -----------------------------------------------------------------------------
# random
# -----------------------------------------------------------------------------
def build_random():
    run = Run("random", seed=101)
    rng = run.rng
    model = run.model
    run.start(extra=[run.write_register(REG_MIGRATION_IDLE, 0xFFFF)])
    placer = Placer(run, stash_limit=6)
    installed = []
    hot_bucket = (3, 0xC3)

    for round_index in range(12):
        # Inserts, duplicates and lookups of every kind
        writes = []
        written = {}
        for _ in range(40):
            draw = rng.random()
            if draw < 0.6 or not installed:
                key = placer.key()
            elif draw < 0.75:
                key = rng.choice(installed)
            elif draw < 0.85:
                key = run.key(*hot_bucket)
            elif writes:
                key = rng.choice(writes).key
            else:
                key = placer.key()
            if written.get(key, 0) >= 2:
                key = placer.key()
            hot = model.hasher.place(key) == hot_bucket
            if hot and key in written:
                key = placer.key()
            written[key] = written.get(key, 0) + 1
            writes.append(insert(key, queue(run)))
        lookups = []
        for _ in range(200):
            draw = rng.random()
            if draw < 0.5 and installed:
                lookups.append(Lookup(rng.choice(installed)))
            elif draw < 0.7:
                lookups.append(Lookup(run.key()))
            else:
                lookups.append(Lookup(rng.choice(writes).key))
        run.phase(lookups=lookups, writes=writes,
                  lookup_gap=rng.choice([0, 0, 1, 2]),
                  write_gap=rng.choice([0, 1, 3]),
                  lookup_start=rng.randrange(8), write_start=rng.randrange(8))
        for write in writes:
            if model.peek(write.key) is not MISS:
                installed.append(write.key)
        installed = list(dict.fromkeys(installed))

        # Updates in a phase of their own
        free = sum(1 for m in model.migrations if m.state == "free")
        if round_index % 2 == 0 and free >= 4:
            movers = rng.sample(installed, 2) + [run.key()]
            run.phase(writes=[update(k, queue(run)) for k in movers])

        # Reports that drain, that hold and that name no entry
        ctl = []
        for migration in model.open_migrations():
            choice = rng.random()
            if choice < 0.4:
                offset = 0
            elif choice < 0.7:
                offset = -1
            else:
                oldest = migration.last_tag - 30000
                if migration.last_report is not None:
                    oldest = max(oldest, migration.last_report + 1)
                offset = rng.randrange(oldest, migration.last_tag) \
                    - migration.last_tag if oldest < migration.last_tag else -1
            index = (migration.last_tag + offset) & 0xFFFF
            model.drain_report(migration.old_queue, index)
            ctl.append(drain(migration.old_queue, index))
            ctl.append(wait(rng.randrange(1, 4)))
        stray = rng.getrandbits(16)
        assert not model.drain_report(0xFFE, stray)
        ctl.append(drain(0xFFE, stray))
        run.phase(ctl=ctl, settle=32)

    run.phase(lookups=[Lookup(k) for k in installed])
    run.finish()
    return run


# -----------------------------------------------------------------------------
# drain
# -----------------------------------------------------------------------------
def build_drain():
    run = Run("drain", seed=111)
    rng = run.rng
    model = run.model
    run.start(extra=[run.write_register(REG_TICK_PRESCALE, 15),
                     run.write_register(REG_MIGRATION_IDLE, 4000)])
    placer = Placer(run)

    names = ["first", "edge", "beyond", "silent"]
    flow = {name: placer.key() for name in names}
    queues = distinct_queues(run, 2 * len(names))
    old = dict(zip(names, queues[:len(names)]))
    new = dict(zip(names, queues[len(names):]))
    background = [placer.key() for _ in range(64)]
    install(run, list(flow.values()) + background,
            [old[n] for n in names] + [queue(run) for _ in background])

    def others(count):
        return [Lookup(rng.choice(background)) for _ in range(count)]

    def report(name, index, drains):
        drained = model.drain_report(old[name], index & 0xFFFF)
        assert bool(drained) == drains
        return drain(old[name], index & 0xFFFF)

    def counter(name):
        index = COUNTER[name]
        return axi_read(0x100 + 8 * index, model.counters[index])

    # First report past the opening tag, flow still active
    # The flow stays off the stream around the report, because a lookup
    # steered while the report is applied would move T past it.
    run.phase(writes=[update(flow["first"], new["first"])])
    opened = last_tag(run, flow["first"])
    report_at = 40
    stream = []
    for index in range(90):
        quiet = report_at - 4 <= index < report_at + 20
        if index % 3 == 0 and not quiet:
            stream.append(Lookup(flow["first"]))
        else:
            stream.append(Lookup(rng.choice(background)))
    steered = max(n for n in range(report_at - 4) if n % 3 == 0)
    index_tag = run.tag + steered + 1
    assert index_tag > opened

    def first_report():
        assert last_tag(run, flow["first"]) == index_tag
        report("first", index_tag, True)

    run.phase(lookups=stream,
              ctl=[wait_decided(report_at),
                   drain(old["first"], index_tag & 0xFFFF, slot=0)],
              after_lookup=(report_at - 1, first_report),
              extra_dependencies={flow["first"]: [(0, [new["first"]])]})
    run.phase(ctl=[wait(60), counter("COMMITS"),
                   counter("DRAINS_BY_REPORT")])

    # Report of T beside the next steered lookup, over a range of offsets
    report_beside_steer(run, background, range(10))
    run.phase(ctl=[counter("COMMITS"), counter("DRAINS_BY_REPORT")])

    # First reports at T + 16,384 and T + 16,385
    run.phase(writes=[update(flow["edge"], new["edge"]),
                      update(flow["beyond"], new["beyond"])])
    run.phase(lookups=[Lookup(flow["edge"]), Lookup(flow["beyond"])]
              + others(8))
    # A report names a decided tag, so other flows first carry N past it
    run.phase(lookups=[Lookup(rng.choice(background), repeat=1023)
                       for _ in range(17)], settle=32)
    run.phase(ctl=[report("edge", last_tag(run, flow["edge"]) + 16384, True),
                   wait(4),
                   report("beyond", last_tag(run, flow["beyond"]) + 16385,
                          False)],
              settle=32)
    run.phase(lookups=[Lookup(flow["edge"]), Lookup(flow["beyond"])]
              + others(8))

    # Paused old queue: one report, then its flow runs on without one
    # T runs 33,792 tags past R. The stale limit of 2^22 is left out, since
    # tags advance by one per lookup and it would take about 95 s here.
    run.phase(writes=[update(flow["silent"], new["silent"])])
    run.phase(lookups=[Lookup(flow["silent"])] + others(8))
    run.phase(ctl=[report("silent", last_tag(run, flow["silent"]) - 100,
                          False)], settle=32)
    run.phase(lookups=[Lookup(flow["silent"], repeat=1023)
                       for _ in range(33)], settle=32)
    run.phase(ctl=[report("silent", last_tag(run, flow["silent"]) - 50,
                          False)], settle=32)
    run.phase(lookups=[Lookup(flow["silent"]), Lookup(flow["beyond"])]
              + others(8))

    # Idle drain after MIGRATION_IDLE ticks of 16 cycles
    run.phase(ctl=[run.write_register(REG_MIGRATION_IDLE, 50), wait(200)])
    run.phase(lookups=[Lookup(flow["silent"])])
    for migration in model.open_migrations():
        if migration.old_queue == old["beyond"]:
            model.drain_idle(migration)
    run.phase(ctl=[wait(1000)])
    for migration in model.open_migrations():
        model.drain_idle(migration)
    run.phase(lookups=[Lookup(flow[n]) for n in names] + others(8))
    run.phase(ctl=[wait(60), counter("COMMITS"), counter("DRAINS_BY_REPORT"),
                   counter("DRAINS_BY_IDLE")])
    run.finish()
    return run


# -----------------------------------------------------------------------------
# refresh
# -----------------------------------------------------------------------------
def build_refresh():
    run = Run("refresh", seed=121)
    rng = run.rng
    model = run.model

    # A window of aging shorter than AGE_TIMEOUT expires every old flow that
    # was not hit and only refreshes the rest, so the outcome does not depend
    # on where the sweep stands. The wait before each window makes every
    # flow older than AGE_TIMEOUT.
    window = 4000
    settle_age = 2500
    extra = [run.write_register(REG_TICK_PRESCALE, 31),
             run.write_register(REG_AGE_TIMEOUT, 160),
             run.write_register(REG_MIGRATION_IDLE, 0xFFFF)]
    run.start(extra=extra)

    def aging_window(keys, expired, low, high):
        stream = [Lookup(rng.choice(keys)) for _ in range(window // 4)]
        run.phase(ctl=[run.ctl_mark(low)])
        run.phase(lookups=stream, lookup_gap=3,
                  ctl=[run.write_register(REG_CONTROL, 3), wait(window),
                       run.write_register(REG_CONTROL, 1), wait(64),
                       run.ctl_mark(high)],
                  events=events_of(expired), settle=64)

    # Every way of every bucket and the whole stash of every bank
    first = run.new_mark()
    second = run.new_mark()
    ways = {}
    for bucket in range(256):
        for way in range(WAYS):
            for bank in range(4):
                ways[(bank, bucket, way)] = run.key(bank, bucket)
    stash = {}
    for bank in range(4):
        for index, bucket in enumerate(rng.sample(range(256), STASH_ENTRIES)):
            stash[(bank, index)] = run.key(bank, bucket)
    order = list(ways.values())
    run.phase(ctl=[run.ctl_mark(first)])
    run.phase(writes=[insert(k, queue(run)) for k in order[:2048]],
              stamp=(first, second))
    run.phase(writes=[insert(k, queue(run))
                      for k in order[2048:] + list(stash.values())],
              stamp=(first, second))
    run.phase(ctl=[run.ctl_mark(second), wait(settle_age)])
    for (bank, bucket, way), key in ways.items():
        assert model.banks[bank].find(bucket, key)[0] == way
    for (bank, index), key in stash.items():
        assert model.banks[bank].find(0, key)[0] == 8 + index

    # First window, one idle way in the first bucket of each hit-map group
    idle = [ways[(bank, 4 * group, group % 4)]
            for bank in range(4) for group in range(64)]
    later = [ways[(bank, 4 * group, (group + 2) % 4)]
             for bank in range(4) for group in range(64) if group % 32 != 31]
    later += [stash[(bank, (2 * bank + offset) % STASH_ENTRIES)]
              for bank in range(4) for offset in (0, 5)]
    busy = [k for k in list(ways.values()) + list(stash.values())
            if k not in set(idle)]
    rng.shuffle(busy)
    run.phase(lookups=[Lookup(k) for k in busy])
    third = run.new_mark()
    fourth = run.new_mark()
    expired = model.sweep_round((third, fourth))
    assert len(expired) == len(idle)
    kept = [k for k in busy if k not in set(later)]
    aging_window(kept, expired, third, fourth)
    run.phase(lookups=[Lookup(k) for k in rng.sample(idle, 64)])

    # Second window, idle ways refilled and another way of each group idle
    refill = [run.key(bank, 4 * group)
              for bank in range(4) for group in range(64)]
    run.phase(writes=[insert(k, queue(run)) for k in refill])
    run.phase(ctl=[wait(settle_age)])
    busy = kept + refill
    rng.shuffle(busy)
    run.phase(lookups=[Lookup(k) for k in busy])
    fifth = run.new_mark()
    sixth = run.new_mark()
    expired = model.sweep_round((fifth, sixth))
    assert len(expired) == len(later)
    aging_window(busy, expired, fifth, sixth)
    run.phase(lookups=[Lookup(k) for k in rng.sample(later, 64)]
              + [Lookup(k) for k in rng.sample(busy, 64)])
    run.finish()
    return run


# -----------------------------------------------------------------------------
# insert_burst
# -----------------------------------------------------------------------------
def build_insert_burst():
    run = Run("insert_burst", seed=131)
    rng = run.rng
    home = 0
    away = [1, 2, 3]
    run.start()

    # Inserts go to ways only, so every one of them posts a write and holds
    # its credit until the drain, the slowest case for the credit loop.
    placer = Placer(run, stash_limit=0)
    resident = [placer.key(home) for _ in range(96)]
    install(run, resident, [queue(run) for _ in resident])

    def home_lookups(count):
        stream = []
        for _ in range(count):
            if rng.random() < 0.8:
                stream.append(Lookup(rng.choice(resident)))
            else:
                stream.append(Lookup(run.key(home, rng.randrange(256))))
        return stream

    def spread(count):
        return [placer.key(away[n % len(away)]) for n in range(count)]

    # Burst beside a lookup in every cycle
    # An insert is taken at every edge while the buffer holds at most
    # PENDING_DEPTH - 5 entries, which holds when each entry is dispatched
    # in the cycle after it is written. The lookups stay on bank 0 and the
    # inserts take banks 1 to 3 in turn, so each bank sees an insert every
    # third cycle and its 3 credits cover a return of up to 9 cycles. No
    # entry waits, and the bar is an insert and a lookup at every edge.
    length = 32
    burst = spread(length)
    run.phase(lookups=home_lookups(2 * length + 32),
              writes=[insert(k, queue(run)) for k in burst],
              burst=length, rate=RATE_BURST)
    run.phase(lookups=[Lookup(k) for k in burst])

    # Each insert looked up at the edge after its own, which must find it
    trailing = spread(length)
    run.phase(lookups=home_lookups(1) + [Lookup(k) for k in trailing],
              writes=[insert(k, queue(run)) for k in trailing],
              burst=length, flags=FLAG_TRAIL)
    run.phase(lookups=[Lookup(k) for k in trailing])

    # Long round-robin burst, held to the same bar
    count = 600
    sustained = spread(count)
    run.phase(lookups=home_lookups(2 * count + 100),
              writes=[insert(k, queue(run)) for k in sustained],
              burst=count, rate=RATE_SUSTAINED)

    # Random bank order and a single bank, measured only
    # A bank that takes more inserts than its credits cover holds entries
    # in the buffer, so these rates fall below one per cycle.
    mixed = [placer.key(rng.choice(away)) for _ in range(count)]
    run.phase(lookups=home_lookups(4 * count),
              writes=[insert(k, queue(run)) for k in mixed],
              rate=RATE_MIXED)
    single = [placer.key(away[0]) for _ in range(count // 2)]
    run.phase(lookups=home_lookups(6 * len(single)),
              writes=[insert(k, queue(run)) for k in single],
              rate=RATE_ONE_BANK)
    run.phase(lookups=[Lookup(k) for k in burst + trailing + sustained
                       + mixed + single])
    run.finish()
    return run


BUILDERS = {
    "workload": build_workload,
    "basic": build_basic,
    "starvation": build_starvation,
    "migration": build_migration,
    "wrap": build_wrap,
    "aging": build_aging,
    "reset_core": build_reset_core,
    "reset_axi": build_reset_axi,
    "axi": build_axi,
    "random": build_random,
    "drain": build_drain,
    "refresh": build_refresh,
    "insert_burst": build_insert_burst,
}


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "tests/cases/top"
    names = sys.argv[2:] or RUNS
    os.makedirs(folder, exist_ok=True)
    for name in names:
        run = BUILDERS[name]()
        run.write_file(os.path.join(folder, name + ".hex"), GENERATOR)
        print("%-12s %7d records" % (name, len(run.records)))


if __name__ == "__main__":
    main()
