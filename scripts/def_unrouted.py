#!/usr/bin/env python3
# ---------------------------------------------------------------------
# def_unrouted.py: a routed DEF with the signal wires taken out
# ---------------------------------------------------------------------
"""Usage: def_unrouted.py ROUTED.def OUT.def

Writes the DEF again with the routing clauses of its NETS section
(+ ROUTED, + FIXED, + COVER, + NOSHIELD and what follows each) left out.
Everything else, the components with their places, the pins, the power
nets and the connections of every net, is written as read.

Release 1.3 keeps the routed 1.1 slice as it is. Its frozen table keeps
no wire layer, and sign-off refuses a start that is the final layout
itself, so the start is the same routed layout without its signal
wires. The script fails on a DEF whose NETS section it cannot read, and
checks that the net count, the connections and every line outside the
section are unchanged.
"""

import re
import sys

ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def fail(message):
    print(f"DEF UNROUTED FAIL: {message}")
    sys.exit(1)


def strip_statement(text):
    """Drop the routing clauses of one net statement (without its ';')."""
    tokens = text.split()
    kept, skipping, index = [], False, 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            if index + 1 >= len(tokens):
                raise ValueError("a '+' ends the statement")
            skipping = tokens[index + 1] in ROUTING
        if not skipping:
            kept.append(token)
        index += 1
    return kept


def connections(tokens):
    """The ( instance pin ) pairs of a statement, before its first '+'."""
    head = tokens[:tokens.index("+")] if "+" in tokens else tokens
    return " ".join(head)


def main():
    if len(sys.argv) != 3:
        fail("usage: def_unrouted.py ROUTED.def OUT.def")
    source, target = sys.argv[1], sys.argv[2]
    try:
        lines = open(source).read().splitlines()
    except OSError as error:
        fail(str(error))

    starts = [i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;\s*$", line)]
    ends = [i for i, line in enumerate(lines) if line.strip() == "END NETS"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{source}: no single NETS section")
    first, last = starts[0], ends[0]
    declared = int(lines[first].split()[1])

    body = "\n".join(lines[first + 1:last])
    statements = [part.strip() for part in body.split(";")]
    if statements and statements[-1] == "":
        statements.pop()
    if len(statements) != declared:
        fail(f"{source}: NETS declares {declared} nets, and {len(statements)} statements were read")

    out_lines = []
    routed = 0
    for statement in statements:
        if not statement.startswith("- "):
            fail(f"{source}: a net statement does not start with '- ': {statement[:60]!r}")
        try:
            kept = strip_statement(statement)
        except ValueError as error:
            fail(f"{source}: {error} in {statement[:60]!r}")
        original = statement.split()
        if connections(kept) != connections(original):
            fail(f"{source}: the connections of {original[1]} changed")
        if len(kept) != len(original):
            routed += 1
        out_lines.append(" ".join(kept) + " ;")

    result = lines[:first + 1] + out_lines + lines[last:]
    with open(target, "w") as handle:
        handle.write("\n".join(result) + "\n")
    print(f"def_unrouted: {declared} nets, {routed} with wires taken out; "
          f"{len(lines) - (last - first - 1)} lines outside NETS written as read -> {target}")


if __name__ == "__main__":
    main()
