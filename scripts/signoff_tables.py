# ---------------------------------------------------------------------
# signoff_tables.py: slack rows of sign-off timing tables
# ---------------------------------------------------------------------

ROWS = {"setup": ["slack", "max"], "hold": ["slack", "min", "hold"]}


def slack_rows(path, kind, fail):
    """Slack in ps, end and start of each setup or hold row of a sta.tsv table."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    head = ROWS[kind]
    rows = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[:len(head)] != head:
            continue
        if len(fields) != 7:
            fail(f"{path} line {number}: unparsed {kind} row")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            fail(f"{path} line {number}: unparsed slack '{fields[4]}'")
        rows.append((slack, fields[5], fields[6]))
    return rows
