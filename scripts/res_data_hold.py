#!/usr/bin/env python3
# ---------------------------------------------------------------------
# res_data_hold.py: slice hold from the results against a floor
# ---------------------------------------------------------------------
"""Usage: res_data_hold.py FLOOR_PS SIGNOFF_TSV...

Reads sign-off's timing tables of the slice (timing/func/FF/sta.tsv) and
fails if any hold end whose worst path starts at a res_data port has
less slack than FLOOR_PS, or if no such end is found."""

import sys


def fail(text):
    print(f"RES_DATA HOLD FAIL: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) < 3:
        fail(__doc__.splitlines()[0])
    try:
        floor = float(sys.argv[1])
    except ValueError:
        fail(f"floor '{sys.argv[1]}' is not a number")

    ends = []
    for path in sys.argv[2:]:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        found = 0
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            if fields[:3] != ["slack", "min", "hold"]:
                continue
            if len(fields) != 7:
                fail(f"{path} line {number}: unparsed hold row")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path} line {number}: unparsed slack '{fields[4]}'")
            if fields[6].startswith("res_data["):
                ends.append((slack, fields[5], fields[6], path))
                found += 1
        if not found:
            fail(f"{path} has no hold end reached from res_data")

    ends.sort()
    below = [end for end in ends if end[0] < floor]
    print(f"hold ends from res_data: {len(ends)}, worst {ends[0][0]:.1f} ps at {ends[0][1]} from {ends[0][2]}")
    for slack, end, start, path in below:
        print(f"  {slack:7.1f} ps  {end} from {start} ({path})")
    if below:
        fail(f"{len(below)} hold ends from res_data under {floor:.2f} ps")
    print(f"RES_DATA HOLD PASS: every end at or above {floor:.2f} ps")


if __name__ == "__main__":
    main()
