#!/usr/bin/env python3
# =============================================================================
# frontend_cases.py: migration table scripts for the frontend testbench
# =============================================================================
"""Write the frontend testbench scripts with results from the reference model.

Usage: frontend_cases.py OUTPUT_DIR [stale_long] [steer_report] [commit_credit]
"""

import copy
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import batzen_model as bm  # noqa: E402

MASK24 = bm.SEQUENCE_MASK
MISS = -1
FILL_BLOCK = 60000
SETTLE = 40


# -----------------------------------------------------------------------------
# Script writer
# -----------------------------------------------------------------------------
class Script:
    """Commands for the bench, with the model kept in step with them."""

    def __init__(self, seed):
        self.model = bm.Model()
        self.model.write_register(bm.REG_CONTROL, 1)
        self.random = random.Random(seed)
        self.lines = []
        self.next_tag = 1
        self.tick = 0
        self.marked = list(self.model.counters)
        self.used_keys = set()

    # Keys ------------------------------------------------------------------
    def new_key(self, bank=None):
        """A key not used before, in the given bank if one is named."""
        while True:
            key = self.random.getrandbits(bm.KEY_BITS)
            if key in self.used_keys:
                continue
            if bank is not None and self.model.hasher.place(key)[0] != bank:
                continue
            self.used_keys.add(key)
            return key

    @property
    def newest(self):
        return self.model.newest_tag

    def next_extended(self):
        """Extended value of the next lookup's tag."""
        return self.newest + ((self.next_tag - self.newest) & bm.MASK16)

    def migration_of(self, key):
        bank_index, bucket = self.model.hasher.place(key)
        slot, _ = self.model.banks[bank_index].find(bucket, key)
        for migration in self.model.migrations:
            if (migration.state != bm.FREE and migration.bank == bank_index
                    and migration.bucket == bucket and migration.slot == slot):
                return migration
        return None

    # Commands --------------------------------------------------------------
    def emit(self, *words):
        self.lines.append(" ".join(str(word) for word in words))

    def say(self, label):
        self.emit("say", label)

    def config(self, idle, tick_period):
        """A tick period of 0 stops the tick, which then moves by set_tick."""
        self.emit("config", idle, tick_period)

    def set_tick(self, tick):
        self.tick = tick
        self.emit("tick", tick)

    def wait_ticks(self, ticks):
        self.emit("ticks", ticks)

    def settle(self, cycles=SETTLE):
        self.emit("settle", cycles)

    def insert(self, key, queue):
        status, _ = self.model.insert(key, queue)
        assert status == bm.STATUS_OK
        self.emit("insert", f"{key:030x}", queue)

    def update(self, key, queue):
        result = self.model.update(key, queue)
        self.emit("update", f"{key:030x}", queue)
        self.settle()
        return result

    @staticmethod
    def answer(value):
        return MISS if value is bm.MISS else value

    def lookup(self, key):
        """One lookup of key, decided by the model."""
        value = self.model.lookup(key, self.next_tag & bm.MASK16)
        self.emit("lookup", f"{key:030x}", 1, self.answer(value))
        self.next_tag += 1
        return self.newest

    def fill(self, key, number):
        """Lookups of a key that is in no table, each a miss.

        Tags advance by one per lookup, so extending the last tag of a block
        of fewer than 2^16 lookups gives the same newest tag as extending
        every one of them."""
        assert self.model.peek(key) is bm.MISS
        while number > 0:
            block = min(number, FILL_BLOCK)
            self.model.extend_tag((self.next_tag + block - 1) & bm.MASK16)
            self.model.count("LOOKUPS", block)
            self.emit("lookup", f"{key:030x}", block, MISS)
            self.next_tag += block
            number -= block

    def fill_to(self, key, extended):
        """Fill until the next lookup's extended tag is extended."""
        number = extended - self.next_extended()
        assert number >= 0
        self.fill(key, number)

    def report(self, queue, index):
        drained = self.model.drain_report(queue, index & bm.MASK16)
        self.emit("report", queue, index & bm.MASK16)
        return drained

    def mark(self):
        self.marked = list(self.model.counters)
        self.emit("mark")

    def delta(self, name):
        index = bm.COUNTER[name]
        return self.model.counters[index] - self.marked[index]

    def check(self):
        self.emit("check", *(self.delta(name) for name in (
            "LOOKUPS", "HITS", "INSERTS", "UPDATES", "UPDATE_MISSES",
            "UPDATE_DROPS", "COMMITS",
            "DRAINS_BY_REPORT", "DRAINS_BY_IDLE")))

    def check_free(self):
        self.emit("check_free", self.delta("LOOKUPS"), self.delta("HITS"),
                  self.delta("COMMITS"),
                  self.delta("DRAINS_BY_REPORT") + self.delta("DRAINS_BY_IDLE"))

    def entries(self):
        open_mask = sum(1 << index for index, migration
                        in enumerate(self.model.migrations)
                        if migration.state == bm.OPEN)
        stale_mask = sum(1 << index for index, migration
                         in enumerate(self.model.migrations)
                         if migration.state == bm.OPEN and migration.stale)
        self.emit("entries", f"{open_mask:02x}", f"{stale_mask:02x}")

    def hold(self, bank):
        """The bank returns no credit until release."""
        self.emit("hold", bank)

    def release(self, bank):
        self.emit("release", bank)

    def commits(self, number):
        """Commits seen since the mark, where the model has already
        committed (it has no credits)."""
        self.emit("commits", number)

    def end(self):
        self.emit("end")

    def write(self, path):
        path.write_text("\n".join(self.lines) + "\n")


# -----------------------------------------------------------------------------
# Stale rule past 2^22 lookups
# -----------------------------------------------------------------------------
def stale_long():
    script = Script(seed=22)
    idle = 100
    period = 4096
    script.config(idle, 1000)

    stale_key, control_key, miss_key = (script.new_key() for _ in range(3))
    stale_old, stale_new = 0x0A1, 0x0A2
    control_old, control_new = 0x0B1, 0x0B2

    # Two flows open migrations and take their first reports
    script.say("open_two_migrations")
    script.mark()
    script.insert(stale_key, stale_old)
    script.insert(control_key, control_old)
    script.settle()
    script.lookup(stale_key)
    script.lookup(control_key)
    assert script.update(stale_key, stale_new) == "opened"
    assert script.update(control_key, control_new) == "opened"
    stale_last = script.lookup(stale_key)
    control_last = script.lookup(control_key)
    assert not script.report(stale_old, stale_last - 5)
    assert not script.report(control_old, control_last - 6)
    stale_entry = script.migration_of(stale_key)
    control_entry = script.migration_of(control_key)
    assert stale_entry.last_report == control_entry.last_report
    base = stale_entry.last_report
    script.settle()
    script.check()
    script.entries()

    # Both flows steered to their old queues while other flows pass, the
    # control flow ending one lookup short of the stale limit
    script.say("steer_both_to_the_limit")
    script.mark()
    limit = base + bm.STALE_LAG
    extended = script.next_extended() + period
    while extended < limit - 2:
        script.fill_to(miss_key, extended)
        assert script.lookup(stale_key) == extended
        script.lookup(control_key)
        extended += period
    script.fill_to(miss_key, limit - 1)
    assert script.lookup(control_key) - control_entry.last_report == bm.STALE_LAG - 1
    script.settle()
    script.entries()
    assert script.lookup(stale_key) - stale_entry.last_report == bm.STALE_LAG
    assert stale_entry.stale and not control_entry.stale
    script.settle()
    script.check()
    script.entries()

    # Reports that walk R up to T in steps below 2^16 drain the control flow
    # and are ignored by the stale one
    script.say("report_walk")
    script.mark()
    step = 65000
    offset = step
    while True:
        control_index = min(control_entry.last_report + step,
                            control_entry.last_tag)
        stale_before = (stale_entry.last_report, stale_entry.state)
        script.report(stale_old, base + offset)
        assert (stale_entry.last_report, stale_entry.state) == stale_before
        if script.report(control_old, control_index):
            break
        offset += step
    script.settle()
    script.check()
    script.entries()
    script.mark()
    assert script.model.peek(control_key) == control_new
    assert script.model.peek(stale_key) == stale_old
    script.lookup(control_key)
    script.lookup(stale_key)
    script.settle()
    script.check()

    # The stale flow keeps steering until T - R passes 2^23, where the
    # signed compare alone would read a report just past R as passed
    script.say("steer_past_half_range")
    script.mark()
    target = base + bm.HALF_RANGE + 16
    extended = script.next_extended() + period
    while extended < target:
        script.fill_to(miss_key, extended)
        script.lookup(stale_key)
        extended += period
    script.fill_to(miss_key, target)
    script.lookup(stale_key)
    script.settle()
    script.check()
    script.entries()

    script.say("report_that_would_wrap")
    script.mark()
    index = base + 10
    unguarded = copy.copy(stale_entry)
    unguarded.stale = False
    reading = bm.Model.extend_report(unguarded, index & bm.MASK16)
    assert (reading - unguarded.last_tag) & MASK24 < bm.HALF_RANGE
    assert not script.report(stale_old, index)
    script.settle()
    script.check()
    script.entries()
    script.mark()
    script.lookup(stale_key)
    script.settle()
    script.check()

    # The idle rule frees the stale entry once the tick has moved more than
    # MIGRATION_IDLE past its last steer, and a later report changes nothing.
    # The last steer falls at most one tick before the wait starts.
    script.say("idle_drain")
    script.mark()
    script.wait_ticks(idle - 1)
    script.check()
    script.entries()
    script.wait_ticks(2)
    script.model.drain_idle(stale_entry)
    script.settle()
    script.check()
    script.entries()
    script.mark()
    script.lookup(stale_key)
    script.settle()
    script.check()

    script.say("later_report")
    script.mark()
    assert not script.report(stale_old, script.newest)
    script.settle()
    script.check()
    script.lookup(stale_key)
    script.settle()
    script.check()
    script.entries()
    script.end()
    return script


# -----------------------------------------------------------------------------
# Drain report and steer in one table cycle
# -----------------------------------------------------------------------------
def steer_report():
    """Probe lookups of a migrating flow with a report at an offset in cycles
    from the probe's steer in the migration table (0 is the same cycle)."""
    script = Script(seed=45)
    idle = 50
    script.config(idle, 0)
    miss_key = script.new_key()

    offsets = [-3, -2, -1, 0, 1, 2]
    cases = [(offset, target, variant)
             for variant in ("first", "later")
             for target in ("old", "new")
             for offset in offsets]
    window = [(offset, "window", "first") for offset in (-1, 0, 1)]

    flows = {}
    script.say("install_flows")
    script.mark()
    for number, case in enumerate(cases + window):
        key = script.new_key()
        flows[case] = (key, 0x100 + 2 * number, 0x101 + 2 * number)
        script.insert(key, flows[case][1])
    script.settle()
    script.check()

    for case in cases + window:
        offset, target, variant = case
        key, old_queue, new_queue = flows[case]
        gap = 20000 if target == "window" else 100
        script.say(f"offset_{offset}_report_{target}_{variant}")
        script.mark()
        assert script.update(key, new_queue) == "opened"
        entry = script.migration_of(key)
        old_tag = script.lookup(key)
        if variant == "later":
            assert not script.report(old_queue, old_tag - 20)
        script.fill(miss_key, gap)
        new_tag = script.next_extended()
        index = {"old": old_tag, "new": new_tag, "window": new_tag - 1}[target]

        # The report's order against the steer, as section 4.5 gives it.
        # Two or more cycles ahead, the drain has taken effect before the
        # merge. One cycle ahead or in the same cycle, the steer cancels the
        # pending drain, while the report still sets R. After the steer, the
        # report is read against the new T.
        free = False
        if offset <= -2:
            drained = script.model.drain_report(old_queue, index & bm.MASK16)
            assert drained
            expected = new_queue
            assert script.model.lookup(key, script.next_tag & bm.MASK16) == expected
        elif offset <= 0:
            if entry.state == bm.OPEN and not entry.stale:
                entry.last_report = bm.Model.extend_report(entry, index & bm.MASK16)
            expected = old_queue
            assert script.model.lookup(key, script.next_tag & bm.MASK16) == expected
            free = offset == 0 and index >= new_tag - (target == "window")
        else:
            expected = old_queue
            assert script.model.lookup(key, script.next_tag & bm.MASK16) == expected
            script.model.drain_report(old_queue, index & bm.MASK16)
        script.emit("probe", f"{key:030x}", expected, old_queue,
                    index & bm.MASK16, offset)
        script.next_tag += 1
        script.settle()
        script.emit("coincide", 1 if offset == 0 else 0)
        if free:
            script.emit("note")
        else:
            script.check()

        # A report of the new T, then the idle time, finish every case
        script.report(old_queue, new_tag)
        script.settle()
        if free:
            script.emit("note")
        else:
            script.check()
        if entry.state == bm.OPEN:
            script.set_tick(script.tick + idle + 1)
            script.model.drain_idle(entry)
            script.settle()
        if free:
            script.check_free()
        else:
            script.check()
        assert script.model.peek(key) == new_queue
        script.lookup(key)
        script.settle()
        script.entries()

    script.end()
    return script


# -----------------------------------------------------------------------------
# Commit waiting for a credit
# -----------------------------------------------------------------------------
def commit_credit():
    """A flow drains while its bank holds no credit, and its commit waits
    for one (Batzen-FST Specification, section 4.3). The bank's responder
    flags a write without a credit, and the bench counts the commits while
    the credits are held. The order of the commit against the bank's
    waiting inserts once the credits are back is not checked."""
    script = Script(seed=30)
    script.config(1000, 0)
    bank = 2
    flow_key = script.new_key(bank)
    old_queue, new_queue = 0x0C1, 0x0C2
    spent = [script.new_key(bank) for _ in range(3)]
    waiting = [script.new_key(bank) for _ in range(2)]
    other = script.new_key((bank + 1) % 4)

    script.say("install_and_open")
    script.mark()
    script.insert(flow_key, old_queue)
    script.settle()
    last = script.lookup(flow_key)
    assert script.update(flow_key, new_queue) == "opened"
    script.settle()
    script.check()
    script.entries()

    # Three inserts spend the bank's credits, two more wait for one, and an
    # insert to another bank still goes
    script.say("credits_spent")
    script.mark()
    script.hold(bank)
    for number, key in enumerate(spent + waiting):
        script.insert(key, 0x0D0 + number)
    script.insert(other, 0x0E0)
    script.settle()

    # The drain leaves the flow's commit without a credit
    script.say("drain_without_credit")
    drained = script.report(old_queue, last)
    assert drained
    script.settle(100)
    script.commits(0)
    script.release(bank)
    script.settle()
    script.check()
    script.entries()

    script.say("lookups_after_release")
    script.mark()
    assert script.model.peek(flow_key) == new_queue
    for key in [flow_key] + spent + waiting + [other]:
        script.lookup(key)
    script.settle()
    script.check()
    script.end()
    return script


BUILDERS = {"stale_long": stale_long, "steer_report": steer_report,
            "commit_credit": commit_credit}


def main():
    output = pathlib.Path(sys.argv[1])
    names = sys.argv[2:] or list(BUILDERS)
    output.mkdir(parents=True, exist_ok=True)
    for name in names:
        script = BUILDERS[name]()
        script.write(output / f"{name}.txt")
        print(f"{name}: {len(script.lines)} commands, "
              f"{script.next_tag - 1} lookups")


if __name__ == "__main__":
    main()
