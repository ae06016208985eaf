#!/usr/bin/env python3
# ============================================================================
# tile_stub.py : port-only black box of the lane tile
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]

with open(source) as handle:
    text = handle.read()

# Module header up to the closing parenthesis of the port list
match = re.search(r"^module\s+ta_tile\b.*?^\s*\);", text, re.S | re.M)
if not match:
    sys.exit(f"tile_stub: no ta_tile header in {source}")

with open(target, "w") as handle:
    handle.write("// Port list of the lane tile, which the block links as a hardened macro\n")
    handle.write("(* blackbox *)\n")
    handle.write(match.group(0) + "\nendmodule\n")
