#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_sdc.py : hand-off SDC stands alone
# -----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path",
    "set_ideal_network", "set_input_delay", "set_input_transition", "set_load", "set_max_capacitance",
    "set_max_delay", "set_max_fanout", "set_max_transition", "set_min_delay", "set_multicycle_path",
    "set_output_delay", "set_propagated_clock", "set_timing_derate", "set_units",
}
QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design", "get_cells", "get_clocks",
    "get_lib_cells", "get_lib_pins", "get_nets", "get_pins", "get_ports", "list",
}


def statements(text):
    """Statements with their line numbers, continuations joined and comments dropped"""
    joined = []
    start = None
    buffer = ""
    for number, line in enumerate(text.splitlines(), 1):
        if start is None:
            if line.lstrip().startswith("#") or not line.strip():
                continue
            start = number
        if line.rstrip().endswith("\\"):
            buffer += line.rstrip()[:-1] + " "
            continue
        joined.append((start, buffer + line))
        start = None
        buffer = ""
    return joined


def faults_of(path):
    faults = []
    for number, statement in statements(path.read_text()):
        # braces hold object names, whose characters are not Tcl
        bare = re.sub(r"\{[^{}]*\}", "{}", statement)
        command = bare.split()[0]
        if command not in COMMANDS:
            faults.append(f"line {number}: '{command}' is no SDC command")
        if "$" in bare:
            faults.append(f"line {number}: a variable is read")
        if re.search(r"\benv\b|getenv", bare):
            faults.append(f"line {number}: the environment is read")
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in QUERIES:
                faults.append(f"line {number}: '[{query} ...]' calls a procedure")
    return faults


def main():
    if len(sys.argv) < 2:
        print("usage: check_sdc.py FILE.sdc ...")
        sys.exit(2)
    status = 0
    for name in sys.argv[1:]:
        path = Path(name)
        if not path.is_file():
            print(f"SDC FAIL: {name} is missing")
            status = 1
            continue
        faults = faults_of(path)
        if not statements(path.read_text()):
            faults.append("no statement")
        for fault in faults[:10]:
            print(f"  {path.name} {fault}")
        if faults:
            print(f"SDC FAIL: {path.name} does not stand alone ({len(faults)} faults)")
            status = 1
        else:
            print(f"SDC PASS: {path.name} holds SDC commands, numbers and object names only")
    sys.exit(status)


if __name__ == "__main__":
    main()
