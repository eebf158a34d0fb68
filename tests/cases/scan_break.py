#!/usr/bin/env python3
# ---------------------------------------------------------------------
# scan_break.py: broken scan chains for the shift self-test
# ---------------------------------------------------------------------
"""Usage: scan_break.py NETLIST.v REPORT.txt BAD_NETLIST.v BAD_REPORT.txt

Writes a copy of the slice netlist in which the SI pin of the middle flop
of chain 2 is left open, and a copy of the chain report in which flops
100 and 101 of chain 1 change places.
"""

import re
import sys

CUT_CHAIN = 2
SWAP_CHAIN = 1
SWAP_POSITION = 100


def fail(message):
    print(f"SCAN BREAK FAIL: {message}")
    sys.exit(1)


netlist, report, bad_netlist, bad_report = sys.argv[1:5]

# chain report, with the swap
lines = open(report).read().splitlines()
chain = None
names = {}
swap = []
for index, line in enumerate(lines):
    header = re.match(r"chain (\d+) ", line)
    if header:
        chain = int(header[1])
        names[chain] = []
        continue
    entry = re.match(r"\s+(\d+) (\S+)", line)
    if entry:
        names[chain].append(entry[2].replace("\\", ""))
        if chain == SWAP_CHAIN and int(entry[1]) in (SWAP_POSITION, SWAP_POSITION + 1):
            swap.append(index)
if len(swap) != 2:
    fail(f"chain {SWAP_CHAIN} has no positions {SWAP_POSITION} and {SWAP_POSITION + 1}")
first, second = swap
name_first = lines[first].split()[1]
name_second = lines[second].split()[1]
lines[first] = f"  {SWAP_POSITION} {name_second}"
lines[second] = f"  {SWAP_POSITION + 1} {name_first}"
open(bad_report, "w").write("\n".join(lines) + "\n")

# netlist, with the open SI
victim = names[CUT_CHAIN][len(names[CUT_CHAIN]) // 2]
text = open(netlist).read()
start = text.find(f"\\{victim} ")
if start < 0:
    fail(f"no instance {victim} in {netlist}")
end = text.index(";", start)
instance, count = re.subn(r"\.SI\([^)]*\)", ".SI()", text[start:end])
if count != 1:
    fail(f"{victim} has {count} SI pins")
open(bad_netlist, "w").write(text[:start] + instance + text[end:])
print(f"cut SI of {victim} (chain {CUT_CHAIN}); swapped {name_first} and {name_second} (chain {SWAP_CHAIN})")
