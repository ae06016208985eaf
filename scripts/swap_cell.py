#!/usr/bin/env python3
"""Write a copy of a gate-level netlist with one instance's cell swapped.

Usage: swap_cell.py NETLIST OUT INSTANCE FROM_CELL TO_CELL

Makes the bad inputs of the equivalence checks: the instance, named as in
the netlist without its escape, must be found exactly once as FROM_CELL,
and the copy has TO_CELL in its place (same pins). Anything else fails.
"""
import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    netlist, out, instance, old, new = sys.argv[1:]
    text = open(netlist).read()
    pattern = re.compile(r"^(\s*)%s(\s+\\?%s\s)" % (re.escape(old), re.escape(instance)), re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit("swap_cell: %d instances %s of %s in %s, want 1" % (len(found), instance, old, netlist))
    text = pattern.sub(lambda m: m.group(1) + new + m.group(2), text)
    open(out, "w").write(text)
    print("swap_cell: %s %s -> %s in %s" % (instance, old, new, out))


if __name__ == "__main__":
    main()
