#!/usr/bin/env python3
# ---------------------------------------------------------------------
# res_data_hold.py: slice hold from the results against a floor
# ---------------------------------------------------------------------
"""Usage: res_data_hold.py FLOOR_PS SIGNOFF_TSV...

Reads sign-off's timing tables of the slice (timing/func/FF/sta.tsv) and
fails if any hold end whose worst path starts at a res_data port has
less slack than FLOOR_PS, or if no such end is found."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from signoff_tables import slack_rows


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
        found = 0
        for slack, end, start in slack_rows(path, "hold", fail):
            if start.startswith("res_data["):
                ends.append((slack, end, start, path))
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
