#!/usr/bin/env python3
# ---------------------------------------------------------------------
# scan_shift_sim.py: scan shift simulation of the layout netlists
# ---------------------------------------------------------------------
"""Usage:
  scan_shift_sim.py netlist LEVEL OUT.v
  scan_shift_sim.py run LEVEL WORK CELLS.v [--slice-netlist V] [--top-netlist V]
                    [--slice-report R] [--top-report R]

netlist writes LEVEL's netlist from its routed database, or from its
placed and stitched one where that is newer or alone, without the filler,
tap and decap cells. run shifts patterns through every chain of LEVEL
(irf_slice or irf_top) in the simulator and checks each chain's length,
inversions and flop order against the chain reports. It exits 1 on any
failed chain and on any input or run that is missing.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

SLICES = 8
SLICE_CHAINS = 4
TOP_CHAINS = range(32, 39)
TESTBENCH = "tests/cases/scan_shift_tb.sv"


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def command(variable):
    value = os.environ.get(variable, "")
    if not value:
        fail(f"{variable} is not set; run through make")
    return shlex.split(value)


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def database(level):
    """The routed database, unless the placed one is newer."""
    routed = f"build/{level}/final.odb"
    placed = f"build/{level}/7_dplace.odb"
    if not os.path.exists(routed) and not os.path.exists(placed):
        fail(f"{level} has no routed or placed database ({routed} or {placed}), "
             f"so its chains are unchecked")
    if not os.path.exists(placed):
        return routed
    if os.path.exists(routed) and os.path.getmtime(routed) >= os.path.getmtime(placed):
        return routed
    if os.path.exists(routed):
        print(f"{routed} is older than {placed}, so the placed database is used")
    return placed


def write_netlist(level, out):
    source = database(level)
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    script = out + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"""read_db {source}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[regexp {{^(FILLER|DECAP|TAPCELL)}} [$master getName]]}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {out}.part
""")
    result = subprocess.run(command("PNR") + [script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(out + ".part"):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"could not write the netlist of {level} from {source}")
    os.replace(out + ".part", out)
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(source)))
    print(f"netlist {out} from {source} ({stamp})")


# ----------------------------------------------------------------------
# Chain reports
# ----------------------------------------------------------------------

def read_report(path):
    """Chain number to its flop names, from scan_in to scan_out."""
    if not os.path.exists(path):
        fail(f"no chain report {path}")
    chains = {}
    lengths = {}
    current = None
    for line in open(path):
        header = re.match(r"chain (\d+) clock (\S+) length (\d+)", line)
        if header:
            current = int(header[1])
            lengths[current] = int(header[3])
            chains[current] = []
            continue
        entry = re.match(r"\s+(\d+) (\S+)\s*$", line)
        if entry and current is not None:
            if int(entry[1]) != len(chains[current]):
                fail(f"{path}: chain {current} skips position {len(chains[current])}")
            chains[current].append(entry[2].replace("\\", ""))
    for chain, flops in chains.items():
        if len(flops) != lengths[chain]:
            fail(f"{path}: chain {chain} lists {len(flops)} flops for length {lengths[chain]}")
    return chains


def top_chains(slice_report, top_report):
    chains = {}
    slice_chains = read_report(slice_report)
    if sorted(slice_chains) != list(range(SLICE_CHAINS)):
        fail(f"{slice_report} holds chains {sorted(slice_chains)}")
    for index in range(SLICES):
        for chain, flops in slice_chains.items():
            chains[index * SLICE_CHAINS + chain] = [(f"u_slice_{index}", name) for name in flops]
    own = read_report(top_report)
    if sorted(own) != list(TOP_CHAINS):
        fail(f"{top_report} holds chains {sorted(own)}")
    for chain, flops in own.items():
        chains[chain] = [("", name) for name in flops]
    return chains


def write_tables(chains, work):
    count = len(chains)
    longest = max(len(flops) for flops in chains.values())
    lengths = ", ".join(str(len(chains[chain])) for chain in range(count))
    with open(os.path.join(work, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS  = {count};\n")
        handle.write(f"localparam int LONGEST = {longest};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
    with open(os.path.join(work, "scan_flops.svh"), "w") as handle:
        for chain in range(count):
            for position, (scope, name) in enumerate(chains[chain]):
                path = f"dut.{scope}." if scope else "dut."
                handle.write(f"assign state[{chain}][{position}] = {path}\\{name} .QN;\n")


# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

def run(arguments):
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    for stale in ("results.txt", "sim.log"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    if arguments.level == "irf_slice":
        chains = read_report(arguments.slice_report)
        if sorted(chains) != list(range(SLICE_CHAINS)):
            fail(f"{arguments.slice_report} holds chains {sorted(chains)}")
        chains = {chain: [("", name) for name in flops] for chain, flops in chains.items()}
        netlists = [arguments.slice_netlist]
        defines = []
    else:
        chains = top_chains(arguments.slice_report, arguments.top_report)
        netlists = [arguments.top_netlist, arguments.slice_netlist]
        defines = ["SCAN_TOP"]
    for path in netlists + [arguments.cells]:
        if not path or not os.path.exists(path):
            fail(f"missing input {path}")
    write_tables(chains, work)

    define = "".join(command("SIM_DEFINE_OPTION"))
    incdir = "".join(command("SIM_INCDIR_OPTION"))
    call = (command("SIM") + command("SIM_NETLIST_OPTIONS") + [define + name for name in defines]
            + [incdir + work] + [TESTBENCH] + netlists + [arguments.cells]
            + command("SIM_TOP_OPTION") + ["scan_shift_tb"])

    start = time.time()
    log_path = os.path.join(work, "sim.log")
    with open(log_path, "w") as log:
        log.write(" ".join(call) + "\n")
        log.flush()
        status = subprocess.run(call, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    text = open(log_path).read()

    # results by chain, with the flop behind each mismatched position
    results = {}
    for match in re.finditer(r"^chain (\d+) length (\d+) inversions (\d+) outputs (\d+) "
                             r"flops (\d+) errors (\d+) (PASS|FAIL)", text, re.M):
        results[int(match[1])] = match
    lines = [f"{'chain':>5}  {'length':>6}  {'inversions':>10}  {'outputs':>7}  {'flops':>5}  "
             f"{'errors':>6}  result"]
    for chain in range(len(chains)):
        match = results.get(chain)
        if match:
            lines.append(f"{chain:>5}  {match[2]:>6}  {match[3]:>10}  {match[4]:>7}  {match[5]:>5}  "
                         f"{match[6]:>6}  {match[7]}")
        else:
            lines.append(f"{chain:>5}  {len(chains[chain]):>6}  {'':>10}  {'':>7}  {'':>5}  "
                         f"{'':>6}  NOT RUN")
    for match in re.finditer(r"^mismatch chain (\d+) edge (\d+) position (\d+) (.*)$", text, re.M):
        scope, name = chains[int(match[1])][int(match[3])]
        where = f"{scope}.{name}" if scope else name
        lines.append(f"chain {match[1]} position {match[3]} ({where}) at edge {match[2]}: {match[4]}")
    for match in re.finditer(r"^mismatch chain (\d+) edge (\d+) scan_out (.*)$", text, re.M):
        lines.append(f"chain {match[1]} scan_out at edge {match[2]}: {match[3]}")
    closing = re.search(r"^scan shift: (\d+) passed, (\d+) failed", text, re.M)
    lines.append(f"{arguments.level}: {len(results)} of {len(chains)} chains run in {seconds:.0f} s, "
                 f"simulator exit {status}")
    with open(os.path.join(work, "results.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if not closing or len(results) != len(chains):
        print(text[-3000:])
        fail(f"{arguments.level}: the simulation did not finish, see {log_path}")
    if status != 0 or int(closing[2]) != 0:
        fail(f"{arguments.level}: {closing[2]} of {len(chains)} chains failed, see {log_path}")
    print(f"scan shift {arguments.level}: {closing[1]} passed, 0 failed")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    commands = parser.add_subparsers(dest="action", required=True)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("level", choices=["irf_slice", "irf_top"])
    netlist.add_argument("out")

    shift = commands.add_parser("run")
    shift.add_argument("level", choices=["irf_slice", "irf_top"])
    shift.add_argument("work")
    shift.add_argument("cells")
    shift.add_argument("--slice-netlist", default="build/sim/irf_slice.v")
    shift.add_argument("--top-netlist", default="build/sim/irf_top.v")
    shift.add_argument("--slice-report", default="build/irf_slice/reports/scan_chains.txt")
    shift.add_argument("--top-report", default="build/irf_top/reports/scan_chains.txt")

    arguments = parser.parse_args()
    if arguments.action == "netlist":
        write_netlist(arguments.level, arguments.out)
    else:
        run(arguments)


if __name__ == "__main__":
    main()
