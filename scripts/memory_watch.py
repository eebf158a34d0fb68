#!/usr/bin/env python3
# ---------------------------------------------------------------------
# memory_watch.py: peak memory of runs side by side
# ---------------------------------------------------------------------
"""Usage: memory_watch.py --out CSV [--interval S] [--idle S]
                          NAME=REGEX [NAME=REGEX ...]

Samples the machine every S seconds (default 5). A process whose command
line matches a group's regular expression, and whose parent does not,
is a root of that group; the group's memory is the resident memory of
its roots and all their descendants. Each sample also gives the memory
in use on the machine (MemTotal less MemAvailable).

The watch ends when no group has had a process for --idle seconds after
one was seen (default 120), or on SIGTERM or SIGINT. It then writes the
samples to CSV and prints each group's peak, the time it was reached and
the machine's peak. Resident memory counts pages shared between
processes once for each, so a group's figure is an upper bound.

It fails if a regular expression does not compile, if /proc cannot be
read, or if no group was ever seen.
"""

import argparse
import csv
import os
import re
import signal
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")
GIB = 1024 ** 3
stop = False


def fail(message):
    print(f"MEMORY WATCH FAIL: {message}")
    sys.exit(1)


def on_signal(signum, frame):
    global stop
    stop = True


def processes():
    """pid -> (ppid, command line, resident bytes)"""
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                stat = handle.read()
            ppid = int(stat[stat.rindex(")") + 2:].split()[1])
            with open(f"/proc/{entry}/cmdline", "rb") as handle:
                command = handle.read().replace(b"\0", b" ").decode(errors="replace").strip()
            with open(f"/proc/{entry}/statm") as handle:
                resident = int(handle.read().split()[1]) * PAGE
        except (OSError, ValueError, IndexError):
            continue      # the process ended while it was read
        table[int(entry)] = (ppid, command, resident)
    return table


def machine_used():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            key, rest = line.split(":", 1)
            values[key] = int(rest.split()[0]) * 1024
    if "MemTotal" not in values or "MemAvailable" not in values:
        fail("/proc/meminfo has no MemTotal or MemAvailable")
    return values["MemTotal"] - values["MemAvailable"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--interval", type=float, default=5.0)
    parser.add_argument("--idle", type=float, default=120.0)
    parser.add_argument("groups", nargs="+")
    args = parser.parse_args()

    groups = []
    for item in args.groups:
        if "=" not in item:
            fail(f"{item}: give NAME=REGEX")
        name, pattern = item.split("=", 1)
        try:
            groups.append((name, re.compile(pattern)))
        except re.error as error:
            fail(f"{name}: {error}")

    signal.signal(signal.SIGTERM, on_signal)
    signal.signal(signal.SIGINT, on_signal)
    begin = time.time()
    last_seen = None
    samples = []
    while not stop:
        table = processes()
        if not table:
            fail("no process could be read from /proc")
        # the watch itself and the shells that started it are no group's
        pid = os.getpid()
        while pid in table:
            ppid = table.pop(pid)[0]
            pid = ppid
        children = {}
        for pid, (ppid, _, _) in table.items():
            children.setdefault(ppid, []).append(pid)
        row = {"seconds": round(time.time() - begin), "machine_gib": machine_used() / GIB}
        seen = False
        for name, pattern in groups:
            roots = [pid for pid, (ppid, command, _) in table.items()
                     if pattern.search(command) and not (ppid in table and pattern.search(table[ppid][1]))]
            total, stack, counted = 0, list(roots), set()
            while stack:
                pid = stack.pop()
                if pid in counted:
                    continue
                counted.add(pid)
                total += table[pid][2]
                stack.extend(children.get(pid, []))
            row[name] = total / GIB
            seen = seen or bool(roots)
        samples.append(row)
        now = time.time()
        if seen:
            last_seen = now
        elif last_seen is not None and now - last_seen > args.idle:
            break
        time.sleep(args.interval)

    if last_seen is None:
        fail("no process of any group was seen")
    names = ["machine_gib"] + [name for name, _ in groups]
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["seconds"] + names)
        for row in samples:
            writer.writerow([row["seconds"]] + [f"{row[name]:.2f}" for name in names])
    print(f"{'group':<28} {'peak GiB':>9} {'at s':>7}")
    for name in names:
        peak = max(samples, key=lambda row: row[name])
        print(f"{name:<28} {peak[name]:9.2f} {peak['seconds']:7d}")
    print(f"{len(samples)} samples over {samples[-1]['seconds']} s -> {args.out}")


if __name__ == "__main__":
    main()
