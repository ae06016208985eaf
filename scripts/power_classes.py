#!/usr/bin/env python3
# ============================================================================
# power_classes.py : cell power of a sign-off run by class
# ============================================================================

import argparse
import collections
import csv
import re
import sys

CLASSES = [
    ("lane repeaters", lambda name, master: name.startswith("lane_")),
    ("clock gates", lambda name, master: master.startswith("ICG")),
    ("clock buffers", lambda name, master: re.match(r"(clock_|u_.*clock_)", name) is not None),
    ("hold buffers", lambda name, master: re.match(r"HB[1-4]xp67_", master) is not None),
    ("flops", lambda name, master: re.match(r"S?DFF|SDFH", master) is not None),
    ("fill and taps", lambda name, master: re.match(r"(FILLER|DECAP|TAPCELL)", master) is not None),
    ("other logic", lambda name, master: True),
]


def classify(name, master):
    for label, test in CLASSES:
        if test(name, master):
            return label


def main():
    parser = argparse.ArgumentParser(description="Sums a power instance table by class and by cell.")
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--cells", type=int, default=12, help="largest cells to list")
    args = parser.parse_args()

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_cell = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    rows = 0
    try:
        with open(args.table, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader)
            if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                sys.exit(f"power_classes: {args.table}: unknown header {header}")
            for line, row in enumerate(reader, start=2):
                if len(row) != 6:
                    sys.exit(f"power_classes: {args.table}:{line}: {len(row)} fields, not 6")
                name, master = row[0], row[1]
                internal, switching, leakage, total = (float(value) for value in row[2:])
                for key, table in ((classify(name, master), by_class), (master, by_cell)):
                    entry = table[key]
                    entry[0] += 1
                    entry[1] += internal
                    entry[2] += switching
                    entry[3] += total
                rows += 1
    except (OSError, StopIteration, ValueError) as error:
        sys.exit(f"power_classes: {args.table}: {error}")
    if not rows:
        sys.exit(f"power_classes: {args.table}: no instances")

    total = sum(entry[3] for entry in by_class.values())
    print(f"{'class':<16} {'cells':>7} {'internal mW':>12} {'switching mW':>13} {'total mW':>9}")
    for label, _ in CLASSES:
        if label in by_class:
            count, internal, switching, power = by_class[label]
            print(f"{label:<16} {count:>7} {internal * 1e3:>12.2f} {switching * 1e3:>13.2f} {power * 1e3:>9.2f}")
    print(f"{'all':<16} {rows:>7} {'':>12} {'':>13} {total * 1e3:>9.2f}")
    print()
    print(f"{'cell':<28} {'cells':>7} {'total mW':>9}")
    for master, (count, _, _, power) in sorted(by_cell.items(), key=lambda item: -item[1][3])[:args.cells]:
        print(f"{master:<28} {count:>7} {power * 1e3:>9.3f}")


if __name__ == "__main__":
    main()
