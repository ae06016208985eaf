#!/usr/bin/env python3
# ============================================================================
# content_keys.py : source file times that follow their content
# ============================================================================

import fcntl
import hashlib
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RECORD = os.path.join(ROOT, "build", "keys", "sources.tsv")


def tracked_files():
    try:
        listing = subprocess.run(["git", "-C", ROOT, "ls-files", "-z"], check=True,
                                 capture_output=True).stdout.decode()
        names = [name for name in listing.split("\0") if name]
    except (OSError, subprocess.CalledProcessError):
        # A checkout without git keeps every file outside build/
        names = []
        for folder, subfolders, files in os.walk(ROOT):
            subfolders[:] = [name for name in subfolders if name not in (".git", "build")]
            names += [os.path.relpath(os.path.join(folder, name), ROOT) for name in files]
    return sorted(name for name in names
                  if os.path.isfile(os.path.join(ROOT, name))
                  and not os.path.islink(os.path.join(ROOT, name)))


def digest(name):
    sha = hashlib.sha256()
    with open(os.path.join(ROOT, name), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def load():
    keys = {}
    if os.path.isfile(RECORD):
        with open(RECORD) as handle:
            for line in handle:
                key, stamp, name = line.rstrip("\n").split("\t", 2)
                keys[name] = (key, int(stamp))
    return keys


def save(keys):
    temporary = RECORD + ".tmp"
    with open(temporary, "w") as handle:
        for name in sorted(keys):
            key, stamp = keys[name]
            handle.write(f"{key}\t{stamp}\t{name}\n")
    os.replace(temporary, RECORD)


def set_time(name, stamp):
    path = os.path.join(ROOT, name)
    status = os.stat(path)
    if status.st_mtime_ns != stamp:
        os.utime(path, ns=(status.st_atime_ns, stamp))


# ============================================================================
# Sync
# ============================================================================
# A file whose content is on record gets back the recorded time, so that a
# new checkout or a touch rebuilds nothing. New or changed content is dated
# now, since products of an older build may be younger than the file. The
# first record of a build folder keeps the files' own times.

def sync():
    keys = load()
    first = not keys
    now = time.time_ns()
    current = {}
    for name in tracked_files():
        key = digest(name)
        stamp = os.stat(os.path.join(ROOT, name)).st_mtime_ns
        if name in keys and keys[name][0] == key:
            stamp = keys[name][1]
        elif not first:
            stamp = max(stamp, now)
        set_time(name, stamp)
        current[name] = (key, stamp)
    save(current)


# ============================================================================
# Record
# ============================================================================
# A tracked file that a rule writes, such as a committed view, is recorded
# with the time at which it was written.

def record(names):
    keys = load()
    for name in names:
        name = os.path.relpath(os.path.abspath(name), ROOT)
        keys[name] = (digest(name), os.stat(os.path.join(ROOT, name)).st_mtime_ns)
    save(keys)


def main():
    if len(sys.argv) < 2 or sys.argv[1] not in ("sync", "record"):
        sys.exit("usage: content_keys.py sync | record FILE...")
    os.makedirs(os.path.dirname(RECORD), exist_ok=True)
    with open(RECORD + ".lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if sys.argv[1] == "sync":
            sync()
        else:
            record(sys.argv[2:])


if __name__ == "__main__":
    main()
