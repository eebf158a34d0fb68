#!/usr/bin/env python3
# ---------------------------------------------------------------------
# slack_groups.py: slice setup slack by path group from sign-off
# ---------------------------------------------------------------------
"""Usage: slack_groups.py SIGNOFF_TSV...

Reads sign-off's timing table of the slice (timing/func/SS/sta.tsv) and
prints the worst setup slack of each path group, each end counted in the
group of its worst path. It fails on a missing file, an unparsed row or
a table without setup rows."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from signoff_tables import slack_rows

NORTH = re.compile(r"^(rd_addr|byp_sel|chk_en|wr_addr|wr_en|par_inj)\[")
GROUPS = ["res_data to registers", "north ports to registers", "registers to registers",
          "registers to opd_data", "registers to par_err", "scan ports"]


def fail(text):
    print(f"SLACK GROUPS FAIL: {text}")
    sys.exit(1)


def group_of(end, start):
    if start.startswith("res_data["):
        return GROUPS[0]
    if NORTH.match(start):
        return GROUPS[1]
    if start.startswith("scan_") or end.startswith("scan_out"):
        return GROUPS[5]
    if end.startswith("opd_data["):
        return GROUPS[3]
    if end.startswith("par_err["):
        return GROUPS[4]
    return GROUPS[2]


def main():
    if len(sys.argv) < 2:
        fail(__doc__.splitlines()[0])
    print(f"{'table':64s} " + "  ".join(f"{name:>24s}" for name in GROUPS))
    for path in sys.argv[1:]:
        worst = {}
        for slack, end, start in slack_rows(path, "setup", fail):
            name = group_of(end, start)
            worst[name] = min(worst.get(name, slack), slack)
        if not worst:
            fail(f"{path} has no setup row")
        print(f"{path:64s} " + "  ".join(f"{worst[name]:24.1f}" if name in worst else f"{'-':>24s}"
                                          for name in GROUPS))


if __name__ == "__main__":
    main()
