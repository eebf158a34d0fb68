#!/usr/bin/env python3
# ---------------------------------------------------------------------
# count_cells.py: cells by threshold flavour, per level and in all
# ---------------------------------------------------------------------
"""Usage: count_cells.py [--limit PCT] SLICE.def TOP.def [COPIES]

Counts the standard cells of each placed level by threshold flavour and
holds the SLVT share of each level, and of the whole block with COPIES
slices (default 8), to the limit (default 28%).
"""

import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
CELL = re.compile(r"^-\s+(\S+)\s+(\S+)")


def fail(message):
    print(f"CELLS FAIL: {message}")
    sys.exit(1)


def count(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    counts = {name: 0 for name in FLAVOURS.values()}
    physical = macros = 0
    entries = re.split(r";\s*\n", section[2])
    listed = 0
    for entry in entries:
        entry = entry.strip()
        if not entry:
            continue
        match = CELL.match(entry)
        if not match:
            fail(f"{path}: unparsed component entry '{entry[:60]}'")
        listed += 1
        master = match[2]
        if PHYSICAL.match(master):
            physical += 1
            continue
        flavour = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
        if flavour:
            counts[FLAVOURS[flavour[1]]] += 1
        else:
            macros += 1
    if listed != int(section[1]):
        fail(f"{path}: {listed} components read, the header says {section[1]}")
    return counts, physical, macros


def share(counts):
    total = sum(counts.values())
    return total, (100.0 * counts["SLVT"] / total if total else 0.0)


def main(argv):
    limit = 28.0
    if argv[:1] == ["--limit"]:
        limit = float(argv[1])
        argv = argv[2:]
    if len(argv) not in (2, 3):
        fail("usage: count_cells.py [--limit PCT] SLICE.def TOP.def [COPIES]")
    copies = int(argv[2]) if len(argv) == 3 else 8
    slice_counts, slice_physical, _ = count(argv[0])
    top_counts, top_physical, top_macros = count(argv[1])
    if top_macros != copies:
        fail(f"{argv[1]} holds {top_macros} macros, expected {copies} slices")
    whole = {name: copies * slice_counts[name] + top_counts[name] for name in FLAVOURS.values()}

    print(f"{'level':<12}{'cells':>9}{'RVT':>9}{'LVT':>9}{'SLVT':>9}{'SLVT %':>9}{'physical':>10}")
    missed = []
    for level, counts, physical in (("irf_slice", slice_counts, slice_physical),
                                    ("irf_top", top_counts, top_physical),
                                    (f"all ({copies}+1)", whole, copies * slice_physical + top_physical)):
        total, slvt = share(counts)
        print(f"{level:<12}{total:>9}{counts['RVT']:>9}{counts['LVT']:>9}{counts['SLVT']:>9}{slvt:>9.1f}{physical:>10}")
        if total == 0:
            fail(f"{level} has no standard cells")
        if slvt > limit:
            missed.append(f"{level} {slvt:.1f}%")
    if missed:
        fail(f"SLVT share over {limit:g}%: {', '.join(missed)}")
    print(f"CELLS PASS: SLVT at most {limit:g}% at each level and in all")


if __name__ == "__main__":
    main(sys.argv[1:])
