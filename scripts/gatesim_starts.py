#!/usr/bin/env python3
# ---------------------------------------------------------------------
# gatesim_starts.py: gate simulation benches from many random starts
# ---------------------------------------------------------------------
"""Usage: gatesim_starts.py [--starts N] [--jobs J] [--timeout S]
                            --out CSV NAME=GATESIM_DIR:DESIGN_JSON [...]

Sign-off's gate simulation runs each bench run from three random starts
and from all ones. This probe runs the same compiled benches again from
starts 1 to N. For every netlist folder (synth, final) of every named
sign-off gate simulation folder, it takes the form of the command from
sign-off's command files there (run.NAME.seedK.log.cmd), makes one
command for each plusargs entry of the design's bench, and sets the
simulator's last seed to each start in turn. Where sign-off left the
command file of a run's first start, the command made must equal it.

A run passes when it exits 0, prints BENCH PASS and prints no BENCH
FAIL, no %Error and no failed assertion. Anything else is a failure:
a missing bench or command file, a command that does not parse, a
crash or a time-out. Each failure keeps its log under OUT's folder.

The CSV has one row a run and start, and the summary on stdout gives
the failing starts for each bench and netlist. The exit code is 1 if
any run failed or could not run, so a probe of a faulty design fails.
"""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SEED_ARG = re.compile(r"^\+verilator\+seed\+\d+$")
RAND_ARG = "+verilator+rand+reset+2"
ERROR_LINE = re.compile(r"%Error|Assertion failed|BENCH FAIL")


def fail(message):
    print(f"GATESIM STARTS FAIL: {message}")
    sys.exit(1)


def parse_command(cmd_file):
    """Return (cwd, argv) of a sign-off command file."""
    text = cmd_file.read_text().strip()
    match = re.match(r"^cd (\S+) && (.*)$", text, re.S)
    if not match:
        raise ValueError(f"{cmd_file}: not of the form 'cd DIR && COMMAND'")
    argv = shlex.split(match.group(2))
    if RAND_ARG not in argv:
        raise ValueError(f"{cmd_file}: no {RAND_ARG}, not a random start")
    if not SEED_ARG.match(argv[-1]):
        raise ValueError(f"{cmd_file}: the last argument is not the start's seed")
    return match.group(1), argv


def run_commands(bench_dir, plusargs_list):
    """One (test name, cwd, argv) for each plusargs entry of the design."""
    cmd_files = sorted(bench_dir.glob("run.*.seed[0-9]*.log.cmd"))
    if not cmd_files:
        raise ValueError(f"{bench_dir}: no command file of a random start")
    cwd, template = parse_command(cmd_files[0])
    # form: PREFIX... BENCH +verilator+seed+1 PLUSARGS... +period_ns=P +verilator+rand+reset+2 SEED
    bench = str(bench_dir / "obj" / "bench")
    positions = [i for i, word in enumerate(template) if word.endswith("/obj/bench")]
    periods = [word for word in template if word.startswith("+period_ns=")]
    if len(positions) != 1 or len(periods) != 1 or template[positions[0] + 1] != "+verilator+seed+1":
        raise ValueError(f"{cmd_files[0]}: command not of the expected form")
    prefix = template[:positions[0]]
    runs = []
    for plusargs in plusargs_list:
        words = plusargs.split()
        name = ",".join(word.lstrip("+") for word in words)
        argv = prefix + [os.path.realpath(bench), "+verilator+seed+1"] + words + \
            [periods[0], RAND_ARG, "+verilator+seed+1"]
        given = bench_dir / f"run.{name}.seed1.log.cmd"
        if given.is_file():
            given_cwd, given_argv = parse_command(given)
            if (given_cwd, [os.path.realpath(w) if w.endswith("/obj/bench") else w for w in given_argv]) \
                    != (cwd, argv):
                raise ValueError(f"{given}: differs from the command made for {plusargs}")
        runs.append((name, cwd, argv))
    return runs


def run_one(job):
    name, netlist, test, cwd, argv, start, log_dir, timeout = job
    argv = argv[:-1] + [f"+verilator+seed+{start}"]
    try:
        result = subprocess.run(argv, cwd=cwd, capture_output=True, text=True,
                                timeout=timeout, errors="replace")
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) \
            else (error.stdout or "")
        output += f"\ntime-out after {timeout} s\n"
        code = "timeout"
    except OSError as error:
        output, code = f"could not run: {error}\n", "oserror"
    errors = [line.strip() for line in output.splitlines() if ERROR_LINE.search(line)]
    passed = code == 0 and "BENCH PASS" in output and not errors
    first = ""
    if not passed:
        first = errors[0] if errors else f"exit {code}, no BENCH PASS" if "BENCH PASS" not in output \
            else f"exit {code}"
        log = log_dir / f"{name}.{netlist}.{test}.start{start}.log"
        log.write_text(" ".join(shlex.quote(word) for word in argv) + "\n" + output)
    return name, netlist, test, start, passed, first


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--starts", type=int, default=40)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--out", required=True)
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    log_dir = out.parent / (out.stem + ".logs")
    log_dir.mkdir(parents=True, exist_ok=True)
    for old in log_dir.glob("*.log"):
        old.unlink()

    jobs = []
    for item in args.folders:
        if "=" not in item or ":" not in item.split("=", 1)[1]:
            fail(f"{item}: give NAME=GATESIM_DIR:DESIGN_JSON")
        name, rest = item.split("=", 1)
        folder, design = rest.rsplit(":", 1)
        try:
            plusargs_list = json.loads(Path(design).read_text())["bench"]["plusargs"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"{design}: no bench plusargs ({error})")
        if not plusargs_list:
            fail(f"{design}: the bench has no runs")
        for netlist in ("synth", "final"):
            bench_dir = Path(folder) / netlist
            if not (bench_dir / "obj" / "bench").is_file():
                fail(f"{bench_dir}/obj/bench is missing")
            try:
                runs = run_commands(bench_dir, plusargs_list)
            except ValueError as error:
                fail(str(error))
            for test, cwd, argv in runs:
                for start in range(1, args.starts + 1):
                    jobs.append((name, netlist, test, cwd, argv, start, log_dir, args.timeout))

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for result in pool.map(run_one, jobs):
            results.append(result)

    with open(out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["bench", "netlist", "run", "start", "result", "first_error"])
        for name, netlist, test, start, passed, first in results:
            writer.writerow([name, netlist, test, start, "pass" if passed else "FAIL", first])

    # summary: failing starts of N for each bench and netlist
    print(f"{'bench':<20} {'netlist':<7} {'runs':>5} {'failed runs':>11} {'failing starts':>14}  starts")
    total_failed = 0
    for name in dict.fromkeys(r[0] for r in results):
        for netlist in ("synth", "final"):
            rows = [r for r in results if r[0] == name and r[1] == netlist]
            failed = [r for r in rows if not r[4]]
            starts = sorted({r[3] for r in failed})
            total_failed += len(failed)
            print(f"{name:<20} {netlist:<7} {len(rows):>5} {len(failed):>11} "
                  f"{len(starts):>7} of {args.starts:<3}  {' '.join(map(str, starts))}")
    def cause_of(text):
        text = re.sub(r"^\[\d+\]\s*", "", text)
        text = re.sub(r"\[\d+\]", "[*]", text)
        text = re.sub(r"u_u_slice_\d+|u_slice_\d+", "u_slice_*", text)
        return re.sub(r"^%Error: (\S+): Assertion failed in \S+\.(\w+): 'assert' failed\.$", r"\2 (\1)", text)

    print()
    print("failing starts by first error")
    for name in dict.fromkeys(r[0] for r in results):
        for netlist in ("synth", "final"):
            starts = {}
            for r in results:
                if r[0] == name and r[1] == netlist and not r[4]:
                    starts.setdefault(cause_of(r[5]), set()).add(r[3])
            for cause, found in sorted(starts.items(), key=lambda item: -len(item[1])):
                print(f"  {name:<20} {netlist:<7} {len(found):3d} of {args.starts}  {cause}")
    print(f"{len(results)} runs, {total_failed} failed; logs of failures in {log_dir}")
    sys.exit(1 if total_failed else 0)


if __name__ == "__main__":
    main()
