#!/usr/bin/env python3
# ============================================================================
# check_latency_throughput.py: workload figures against the targets
# ============================================================================

import re
import sys
from pathlib import Path

# Figure, comparison and bound. Rates count per 1,000 cycles of the window.
TARGETS = [
    ("lookups_per_kcycle", ">=", 950),
    ("inserts_per_kcycle", ">=", 250),
    ("lookup_latency_cycles", "<=", 14),
]


def main():
    if len(sys.argv) != 2:
        print("FAIL     check-latency-throughput: give the bench run log")
        return 2
    path = Path(sys.argv[1])
    if not path.is_file():
        print(f"FAIL     check-latency-throughput: log {path} not found")
        return 2

    figures = {}
    failures = 0
    for line in path.read_text(errors="replace").splitlines():
        if not line.startswith("FIGURE"):
            continue
        match = re.fullmatch(r"FIGURE (\w+) (-?\d+(?:\.\d+)?)\s*", line)
        if not match:
            print(f"{'FAIL':8} {'figure_line':24} cannot read '{line.strip()}'")
            failures += 1
            continue
        figures.setdefault(match.group(1), []).append(float(match.group(2)))

    # Every occurrence must meet the bound, so the worst one is shown
    for name, comparison, bound in TARGETS:
        values = figures.get(name)
        if not values:
            print(f"{'FAIL':8} {name:24} missing from {path}")
            failures += 1
            continue
        worst = min(values) if comparison == ">=" else max(values)
        passed = worst >= bound if comparison == ">=" else worst <= bound
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL':8} {name:24} {worst:g} ({comparison} {bound}, {len(values)} runs)")

    print(f"check-latency-throughput: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
