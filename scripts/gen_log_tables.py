#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_log_tables.py : writes rtl/log_tables.sv (LOGT and droop tables)
# -----------------------------------------------------------------------------

import math
import pathlib
import sys

STAGE_COUNTS = (3, 4, 5)

# CIC rate classes as (lowest R, highest R), R = 1 first
RATE_CLASSES = ((1, 1), (2, 2), (3, 3), (4, 4), (5, 7), (8, 1024))


def rounded(value, what):
    fraction = value - math.floor(value)
    # A value this close to a half could round either way on another platform.
    if abs(fraction - 0.5) < 1e-6:
        sys.exit(f"{what} is too close to a rounding tie")
    return round(value)


def logarithm_table():
    return [rounded(64 * math.log2(1 + f / 64), f"LOGT[{f}]") for f in range(64)]


def stage_droop(a, rate):
    if a == 0 or rate == 1:
        return 0.0
    response = math.sin(math.pi * a / 512) / (rate * math.sin(math.pi * a / (512 * rate)))
    return -320 * math.log10(response)


# The droop grows with R, so the mean of a class's end values lies halfway
# between its smallest and largest droop at every bin.
def droop_table(stages, lowest, highest):
    values = []
    for a in range(129):
        exact = stages * (stage_droop(a, lowest) + stage_droop(a, highest)) / 2
        values.append(rounded(exact, f"DC[{stages}][R {lowest} to {highest}][{a}]"))
    return values


def selection_text():
    lines = [
        "    // Table of the view's rate class",
        "    always_comb begin",
    ]
    for number in range(len(RATE_CLASSES) - 1, 0, -1):
        lowest = RATE_CLASSES[number][0]
        keyword = "if" if number == len(RATE_CLASSES) - 1 else "end else if"
        lines += [
            f"        {keyword} (decimation_minus_one >= 10'd{lowest - 1}) begin",
            f"            droop = class_droop[{number}];",
        ]
    lines += [
        "        end else begin",
        "            droop = 7'd0;",
        "        end",
        "    end",
    ]
    return lines


def droop_text(stages):
    if stages == STAGE_COUNTS[0]:
        opening = f"    if (CIC_STAGES == {stages}) begin : stages{stages}"
    elif stages == STAGE_COUNTS[-1]:
        opening = f"    end else begin : stages{stages}"
    else:
        opening = f"    end else if (CIC_STAGES == {stages}) begin : stages{stages}"
    lines = [opening]
    for number, (lowest, highest) in enumerate(RATE_CLASSES):
        if lowest == 1:
            continue
        if number > 1:
            lines.append("")
        lines += [
            "        always_comb begin",
            "            case (distance)",
        ]
        for a, value in enumerate(droop_table(stages, lowest, highest)):
            lines.append(f"                8'd{a:<4} : class_droop[{number}] = 7'd{value};")
        lines += [
            f"                default : class_droop[{number}] = 7'd0;",
            "            endcase",
            "        end",
        ]
    return lines


def module_text(logarithm):
    lines = [
        "// -----------------------------------------------------------------------------",
        "// log_tables.sv : LOGT and droop ROMs, written by gen_log_tables.py",
        "// -----------------------------------------------------------------------------",
        "",
        "module log_tables #(",
        "    parameter int CIC_STAGES = 3",
        ") (",
        "    input  logic [5:0] fraction,",
        "    input  logic [7:0] bin_index,",
        "    input  logic [9:0] decimation_minus_one,",
        "    output logic [5:0] logarithm,",
        "    output logic [6:0] droop",
        ");",
        "",
        "    logic [7:0] distance;",
        f"    logic [6:0] class_droop [1:{len(RATE_CLASSES) - 1}];",
        "",
        "    // Fractional logarithm",
        "    always_comb begin",
        "        case (fraction)",
    ]
    for f, value in enumerate(logarithm):
        lines.append(f"            6'd{f:<2} : logarithm = 6'd{value};")
    lines += [
        "        endcase",
        "    end",
        "",
        "    // Distance a = |b| from the band center",
        "    assign distance = bin_index[7] ? 8'd0 - bin_index : bin_index;",
        "",
    ]
    lines += [
        "    // Droop of all stages in each rate class, rounded once. Each class has",
        "    // a ROM of its own, since one ROM over class and distance would exceed",
        "    // the flow's limit on inferred memory bits.",
    ]
    for stages in STAGE_COUNTS:
        lines += droop_text(stages)
    lines += [
        "    end",
        "",
    ]
    lines += selection_text()
    lines += [
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    logarithm = logarithm_table()
    largest = max(max(droop_table(stages, *rates)) for stages in STAGE_COUNTS for rates in RATE_CLASSES)
    if max(logarithm) > 63 or largest > 127:
        sys.exit("table value out of range")
    root = pathlib.Path(__file__).resolve().parent.parent
    target = root / "rtl" / "log_tables.sv"
    target.write_text(module_text(logarithm))
    print(f"wrote {target}")


if __name__ == "__main__":
    main()
