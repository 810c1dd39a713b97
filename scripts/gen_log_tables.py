#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_log_tables.py : writes rtl/log_tables.sv (LOGT and DT)
# -----------------------------------------------------------------------------

import math
import pathlib
import sys


def rounded(value, what):
    fraction = value - math.floor(value)
    # A value this close to a half could round either way on another platform.
    if abs(fraction - 0.5) < 1e-6:
        sys.exit(f"{what} is too close to a rounding tie")
    return round(value)


def sinc(x):
    if x == 0:
        return 1.0
    return math.sin(math.pi * x) / (math.pi * x)


def logarithm_table():
    return [rounded(64 * math.log2(1 + f / 64), f"LOGT[{f}]") for f in range(64)]


def droop_table():
    return [rounded(-320 * math.log10(sinc(a / 512)), f"DT[{a}]") for a in range(129)]


def module_text(logarithm, droop):
    lines = [
        "// -----------------------------------------------------------------------------",
        "// log_tables.sv : LOGT and DT ROMs, written by gen_log_tables.py",
        "// -----------------------------------------------------------------------------",
        "",
        "module log_tables (",
        "    input  logic [5:0] fraction,",
        "    input  logic [7:0] bin_index,",
        "    output logic [5:0] logarithm,",
        "    output logic [3:0] droop",
        ");",
        "",
        "    logic [7:0] distance;",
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
        "    // Droop of one CIC stage",
        "    assign distance = bin_index[7] ? 8'd0 - bin_index : bin_index;",
        "",
        "    always_comb begin",
        "        case (distance)",
    ]
    for a, value in enumerate(droop):
        lines.append(f"            8'd{a:<3} : droop = 4'd{value};")
    lines += [
        "            default : droop = 4'd0;",
        "        endcase",
        "    end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    logarithm = logarithm_table()
    droop = droop_table()
    if max(logarithm) > 63 or max(droop) > 15:
        sys.exit("table value out of range")
    root = pathlib.Path(__file__).resolve().parent.parent
    target = root / "rtl" / "log_tables.sv"
    target.write_text(module_text(logarithm, droop))
    print(f"wrote {target}")


if __name__ == "__main__":
    main()
