#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_timing_model.py : port timing model against flat timing
# -----------------------------------------------------------------------------

import argparse
import csv
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
SLACK_SCRIPT = PROJECT / "flow/handoff_slack.tcl"


def fail(message):
    print(f"MODEL CHECK FAIL: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Inputs of the two sessions
# -----------------------------------------------------------------------------

def comparison_sdc(source, target, keep):
    """The hand-off SDC with its port budgets taken from the clock ports

    The model has no register inside, so the budgets' reference pins are
    dropped on both sides and every port is timed against its clock port.
    The model holds no derate and no input transition, so unless kept, both
    sides are timed without them.
    """
    text = source.read_text()
    text, count = re.subn(r"\s+-reference_pin\s+\[get_pins\s+\{[^}]*\}\]", "", text)
    dropped = [command for command in ("set_timing_derate", "set_driving_cell") if command not in keep]
    lines = [line for line in text.splitlines() if not any(line.startswith(command) for command in dropped)]
    target.write_text("\n".join(lines) + "\n")
    return count


def wrapper_netlist(netlist, cell, target):
    """A top with the block's ports and one instance of the model cell"""
    header = []
    declared = False
    with open(netlist) as stream:
        for line in stream:
            if not header and (line.startswith("//") or not line.strip()):
                continue
            if declared and not re.match(r"\s*(input|output|inout)\b", line):
                break
            header.append(line)
            declared = declared or ");" in line
    text = "".join(header)
    declaration = re.match(r"\s*module\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not declaration or declaration.group(1) != cell:
        fail(f"{netlist} does not start with module {cell}")
    ports = [name.strip() for name in declaration.group(2).split(",")]
    directions = re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*(\w+)\s*;", text, re.M)
    if sorted(name for _, _, name in directions) != sorted(ports):
        fail(f"the port declarations of {netlist} do not match its port list")
    lines = [f"module {cell}_model_top ({', '.join(ports)});"]
    for direction, width, name in directions:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    lines.append(f"  {cell} block (\n    {connections});")
    lines.append("endmodule")
    target.write_text("\n".join(lines) + "\n")
    return f"{cell}_model_top"


def port_slacks(work, side, environment):
    log = work / f"{side}.log"
    slacks = work / f"{side}_slacks.csv"
    environment = dict(os.environ, HANDOFF_SLACKS=str(slacks), **environment)
    try:
        run = subprocess.run(["sta", "-exit", "-no_init", str(SLACK_SCRIPT)], env=environment,
                             stdout=open(log, "w"), stderr=subprocess.STDOUT, timeout=1800)
    except subprocess.TimeoutExpired:
        fail(f"the {side} session ran past 30 minutes, see {log}")
    errors = [line.strip() for line in open(log) if re.match(r"(Error|\[ERROR)", line)]
    if run.returncode != 0 or errors or not slacks.exists():
        fail(f"the {side} session failed ({'; '.join(errors[:3]) or f'exit {run.returncode}'}), see {log}")
    found = {}
    with open(slacks) as stream:
        for row in csv.DictReader(stream):
            found[(row["port"], row["check"])] = (float(row["slack_ns"]) if row["slack_ns"] else None, row["endpoint"])
    if not found:
        fail(f"the {side} session timed no port, see {log}")
    return found


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--model", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--cell", default="zoomraster")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--report", type=Path)
    parser.add_argument("--tolerance-ps", type=float, default=20.0)
    parser.add_argument("--skip", nargs="*", default=[], help="ports left out of the comparison")
    parser.add_argument("--keep", nargs="*", default=[], choices=["set_timing_derate", "set_driving_cell"],
                        help="constraints kept on both sides, for a study of what the model leaves out")
    parser.add_argument("--measure", action="store_true",
                        help="report how far the model lies from flat timing, with no verdict")
    parser.add_argument("--header", default="")
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.spef, arguments.sdc, arguments.model, *arguments.liberty]:
        if not path.is_file():
            fail(f"missing {path}")
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)

    sdc = work / "ports.sdc"
    if not comparison_sdc(arguments.sdc, sdc, arguments.keep):
        fail(f"{arguments.sdc} has no port budget with a reference pin")
    top = wrapper_netlist(arguments.netlist, arguments.cell, work / "model_top.v")
    liberty = " ".join(str(path) for path in arguments.liberty)

    flat = port_slacks(work, "flat", {
        "HANDOFF_LIBERTY": liberty, "HANDOFF_NETLIST": str(arguments.netlist), "HANDOFF_TOP": arguments.cell,
        "HANDOFF_SPEF": str(arguments.spef), "HANDOFF_SDC": str(sdc)})
    model = port_slacks(work, "model", {
        "HANDOFF_LIBERTY": f"{liberty} {arguments.model}", "HANDOFF_NETLIST": str(work / "model_top.v"),
        "HANDOFF_TOP": top, "HANDOFF_SDC": str(sdc), "HANDOFF_MODEL_CELL": arguments.cell})

    # table, worst difference first
    tolerance = arguments.tolerance_ps / 1000.0
    rows = []
    misses = []
    for key in sorted(set(flat) | set(model)):
        port, check = key
        if port in arguments.skip:
            continue
        flat_slack, endpoint = flat.get(key, (None, "not timed"))
        model_slack, _ = model.get(key, (None, "not timed"))
        if flat_slack is None and model_slack is None:
            rows.append((0.0, port, check, "-", "-", "-", "unconstrained in both"))
            continue
        if flat_slack is None or model_slack is None:
            misses.append(f"{port} {check}: timed in one view only (flat {flat_slack}, model {model_slack})")
            rows.append((1e9, port, check, str(flat_slack), str(model_slack), "-", "timed in one view only"))
            continue
        difference = model_slack - flat_slack
        verdict = "ok" if abs(difference) <= tolerance else "over"
        if arguments.measure:
            verdict = "measured"
        elif verdict == "over":
            misses.append(f"{port} {check}: model {model_slack:+.3f} ns, flat {flat_slack:+.3f} ns")
        rows.append((abs(difference), port, check, f"{flat_slack:+.3f}", f"{model_slack:+.3f}",
                     f"{1000 * difference:+.1f}", f"{verdict}, flat path ends at {endpoint}"))
    rows.sort(key=lambda row: (-row[0], row[1], row[2]))

    compared = sum(1 for row in rows if row[5] != "-")
    lines = [f"{'port':<16} {'check':<6} {'flat ns':>8} {'model ns':>8} {'diff ps':>8}  note"]
    lines += [f"{port:<16} {check:<6} {flat_slack:>8} {model_slack:>8} {difference:>8}  {note}"
              for _, port, check, flat_slack, model_slack, difference, note in rows]
    worst = max((row[0] for row in rows if row[5] != "-"), default=0.0)
    if misses:
        summary = (f"MODEL CHECK FAIL: {len(misses)} of {compared} port checks differ from flat timing by more "
                   f"than {arguments.tolerance_ps:.0f} ps ({arguments.model.name})")
    else:
        summary = (f"MODEL CHECK PASS: {compared} port checks within {arguments.tolerance_ps:.0f} ps of flat timing, "
                   f"worst {1000 * worst:.1f} ps ({arguments.model.name})")
    if arguments.measure:
        differences = [float(row[5]) for row in rows if row[5] != "-"]
        optimistic = [value for value in differences if value > 0]
        summary = (f"MODEL MARGIN: model slack lies {min(differences):+.1f} to {max(differences):+.1f} ps from flat "
                   f"timing on {len(differences)} port checks, above it on {len(optimistic)}, by up to "
                   f"{max(optimistic, default=0.0):.1f} ps ({arguments.model.name})")
        misses = []
    header = [f"# {line}" for line in arguments.header.splitlines() if line.strip()]
    left_out = [command for command in ("set_timing_derate", "set_driving_cell") if command not in arguments.keep]
    conditions = f"# Both sides read {arguments.sdc.name} with the port budgets at the clock ports"
    if left_out:
        conditions += f", without {' and '.join(left_out)}"
    if arguments.skip:
        conditions += f". Not compared: {', '.join(arguments.skip)}"
    if arguments.report:
        arguments.report.write_text("\n".join(header + [conditions] + lines + ["", summary]) + "\n")
    print("\n".join(lines[:13]))
    for miss in misses[:10]:
        print(f"  {miss}")
    print(summary)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
