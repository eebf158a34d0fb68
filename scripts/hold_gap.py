#!/usr/bin/env python3
# ---------------------------------------------------------------------
# hold_gap.py: flow against sign-off hold slack, per end
# ---------------------------------------------------------------------
"""Compare the flow's hold slack at FF with sign-off's on the same ends."""

import statistics
import sys


def fail(text):
    print(f"HOLD GAP FAIL: {text}")
    sys.exit(1)


def read_flow(path):
    ends = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            ends[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            fail(f"{path} line {number}: unparsed '{line}'")
        if len(fields) != 2:
            fail(f"{path} line {number}: unparsed '{line}'")
    if not ends:
        fail(f"{path} lists no end")
    return ends


# Sign-off lists each end's hold slack in ns on 'slack min hold' rows.
def read_signoff(paths):
    ends = {}
    for path in paths:
        found = 0
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            if fields[:3] != ["slack", "min", "hold"]:
                continue
            try:
                slack = float(fields[4]) * 1000.0
                end = fields[5]
            except (IndexError, ValueError):
                fail(f"{path} line {number}: unparsed hold row")
            ends[end] = min(ends.get(end, slack), slack)
            found += 1
        if not found:
            fail(f"{path} has no hold row")
    return ends


def main():
    if len(sys.argv) < 4:
        fail("usage: hold_gap.py FLOW_ENDS LIMIT_PS SIGNOFF_TSV...")
    flow = read_flow(sys.argv[1])
    limit = float(sys.argv[2])
    signoff = read_signoff(sys.argv[3:])

    pairs = [(flow[end] - signoff[end], end, flow[end], signoff[end])
             for end in flow if end in signoff and signoff[end] < limit]
    if not pairs:
        fail("no end is timed by both")
    pairs.sort()
    gaps = [pair[0] for pair in pairs]

    print(f"ends under {limit:.0f} ps at sign-off and timed by both: {len(pairs)}")
    print(f"gap, flow minus sign-off, ps: min {gaps[0]:+.1f}  median {statistics.median(gaps):+.1f}  "
          f"max {gaps[-1]:+.1f}")
    print(f"{'end':56s} {'flow':>8s} {'sign-off':>9s} {'gap':>7s}")
    for gap, end, flow_slack, signoff_slack in pairs[-5:][::-1]:
        print(f"{end:56s} {flow_slack:8.1f} {signoff_slack:9.1f} {gap:+7.1f}")
    # The ECO's margin acts on ends with little hold in the flow, so the
    # gap is also given by the flow's slack.
    print(f"{'flow slack under, ps':>22s} {'ends':>6s} {'largest gap':>12s}")
    for band in (10.0, 15.0, 20.0, limit):
        inside = [pair[0] for pair in pairs if pair[2] < band]
        largest = f"{max(inside):+12.1f}" if inside else f"{'none':>12s}"
        print(f"{band:22.0f} {len(inside):6d} {largest}")
    worst = min(pairs, key=lambda pair: pair[3])
    print(f"worst end at sign-off: {worst[1]} {worst[3]:.1f} ps (flow {worst[2]:.1f} ps)")


main()
