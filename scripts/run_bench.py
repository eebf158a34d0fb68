#!/usr/bin/env python3
# ---------------------------------------------------------------------
# run_bench.py: every bench run at one entry count
# ---------------------------------------------------------------------
"""Usage: run_bench.py ENTRIES OUT_DIR [DESIGN.json]

Runs each plusargs entry of the design file's bench (design.json unless
given) on its RTL, with the package's entry count set to ENTRIES, and
writes one log a run to OUT_DIR. The simulator command and its options are taken from SIM and
SIM_*_OPTION in the environment, as make sets them.
"""

import json
import os
import re
import shlex
import subprocess
import sys
import time

DESIGN = "design.json"
CELL_MODELS = ["tb/cells/ICGx1_ASAP7_75t_R.sv"]
WORKLOAD = "+test=workload"
MIN_GROUPS_PER_CYCLE = 1.0
RUN_TIMEOUT_S = 300


def fail(message):
    print(f"BENCH RUN FAIL: {message}")
    sys.exit(1)


def command(variable):
    value = os.environ.get(variable, "")
    if not value:
        fail(f"{variable} is not set; run through make")
    return shlex.split(value)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split()).replace("=", "-")


def judge(log_text, returncode, entries, workload):
    lines = [line.strip() for line in log_text.splitlines() if line.strip()]
    if returncode != 0:
        return f"exit code {returncode}"
    if not lines or lines[-1] != "BENCH PASS":
        return "last line is not BENCH PASS"
    if "BENCH FAIL" in lines:
        return "BENCH FAIL printed"
    if not re.search(rf"\bENTRIES {entries}\b", log_text):
        return f"the bench did not report ENTRIES {entries}"
    if workload:
        match = re.search(r"^FIGURE groups_per_cycle (\S+)", log_text, re.M)
        if not match:
            return "no groups_per_cycle figure"
        try:
            figure = float(match.group(1))
        except ValueError:
            return f"unreadable groups_per_cycle figure {match.group(1)}"
        if figure < MIN_GROUPS_PER_CYCLE:
            return f"groups_per_cycle {figure} below {MIN_GROUPS_PER_CYCLE}"
    return None


def main():
    if len(sys.argv) not in (3, 4):
        fail(__doc__.splitlines()[0])
    entries, out_dir = sys.argv[1], sys.argv[2]
    design_path = sys.argv[3] if len(sys.argv) == 4 else DESIGN
    if not entries.isdigit():
        fail(f"entry count {entries} is not a number")

    with open(design_path) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    sources = CELL_MODELS + design["files"] + bench["files"]
    for path in sources:
        if not os.path.isfile(path):
            fail(f"missing source {path}")
    if WORKLOAD not in [entry.split()[0] for entry in bench["plusargs"]]:
        fail(f"no {WORKLOAD} run in {design_path}")

    # The sources carry no timescale, so a first file sets the bench's own.
    os.makedirs(out_dir, exist_ok=True)
    timescale = os.path.join(out_dir, "timescale.sv")
    with open(timescale, "w") as handle:
        handle.write(f"`timescale {bench.get('timescale') or '1ns/1ps'}\n")

    define = "".join(command("SIM_DEFINE_OPTION"))
    includes = design["inc"] + bench["inc"]
    incdir = "".join(command("SIM_INCDIR_OPTION")) if includes else ""
    call = (command("SIM") + [f"{define}IRF_ENTRIES={entries}"] + [incdir + path for path in includes]
            + [timescale] + sources + command("SIM_TOP_OPTION") + [bench["top"]])

    failed = 0
    for plusargs in bench["plusargs"]:
        name = run_name(plusargs)
        log = os.path.join(out_dir, f"{name}.log")
        run = call + plusargs.split() + [f"+period_ns={period_ns}"]
        start = time.monotonic()
        try:
            result = subprocess.run(run, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, text=True, timeout=RUN_TIMEOUT_S)
            text, returncode = result.stdout, result.returncode
        except subprocess.TimeoutExpired as error:
            text = error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
            text, returncode = text + f"\ntimed out after {RUN_TIMEOUT_S} s\n", "timeout"
        except OSError as error:
            text, returncode = f"{shlex.join(run)}: {error.strerror}\n", "not started"
        seconds = time.monotonic() - start
        with open(log, "w") as handle:
            handle.write(f"# {shlex.join(run)}\n{text}")

        fault = judge(text, returncode, entries, plusargs.split()[0] == WORKLOAD)
        figure = re.search(r"^FIGURE groups_per_cycle (\S+)", text, re.M)
        detail = f"groups_per_cycle {figure.group(1)}" if figure else ""
        toggles = re.search(r"^workload: (\S+)% of result bits and (\S+)% of operand bits toggle", text, re.M)
        if toggles:
            detail += f", toggles {toggles.group(1)}% of result and {toggles.group(2)}% of operand bits"
        if fault:
            failed += 1
            print(f"  FAIL  entries {entries:>3}  {name:<18} {seconds:6.1f} s  {fault} ({log})")
        else:
            print(f"  pass  entries {entries:>3}  {name:<18} {seconds:6.1f} s  {detail}")

    total = len(bench["plusargs"])
    print(f"entries {entries}: {total - failed} of {total} bench runs passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
