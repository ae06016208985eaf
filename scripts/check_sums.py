#!/usr/bin/env python3
# ============================================================================
# check_sums.py : files against their recorded SHA-256 sums
# ============================================================================
import hashlib
import sys

failed = 0
for argument in sys.argv[1:]:
    path, _, wanted = argument.rpartition("=")
    try:
        with open(path, "rb") as handle:
            found = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        print(f"FAIL  {path}: {error.strerror}")
        failed += 1
        continue
    if found == wanted:
        print(f"PASS  {path} {found[:8]}")
    else:
        print(f"FAIL  {path} is {found[:8]}, recorded {wanted[:8]}")
        failed += 1

count = len(sys.argv) - 1
print(f"sums: {count - failed} passed, {failed} failed")
sys.exit(1 if failed or not count else 0)
