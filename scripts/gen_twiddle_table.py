#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_twiddle_table.py : writes rtl/twiddle_table.sv from the quarter wave
# -----------------------------------------------------------------------------

import math
import pathlib
import sys

DAMPING = 1 - 2**-10
SCALE = 32768 * DAMPING


def coefficient(function, k):
    value = SCALE * function(2 * math.pi * k / 256)
    fraction = value - math.floor(value)
    # A value this close to a half could round either way on another platform.
    if abs(fraction - 0.5) < 1e-6:
        sys.exit(f"twiddle {k} is too close to a rounding tie")
    return round(value)


def full_table():
    return [(coefficient(math.cos, k), coefficient(math.sin, k)) for k in range(256)]


def quarter_wave():
    return [coefficient(math.cos, a) for a in range(65)]


def from_symmetry(quarter, k):
    quadrant = k >> 6
    offset = k & 63
    cosine = quarter[offset]
    sine = quarter[64 - offset]
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


def case_lines(name, values):
    lines = [f"    function automatic logic [14:0] {name}(input logic [5:0] index);",
             "        case (index)"]
    for offset, value in enumerate(values):
        lines.append(f"            6'd{offset:<2} : {name} = 15'd{value};")
    lines.append("        endcase")
    lines.append("    endfunction")
    return lines


def module_text(quarter):
    cosine = quarter[0:64]
    sine = [quarter[64 - a] for a in range(64)]
    lines = [
        "// -----------------------------------------------------------------------------",
        "// twiddle_table.sv : twiddle ROM, written by gen_twiddle_table.py",
        "// -----------------------------------------------------------------------------",
        "",
        "module twiddle_table (",
        "    input  logic [7:0]  bin_index,",
        "    output logic [15:0] cosine,",
        "    output logic [15:0] sine",
        ");",
        "",
        "    logic [1:0]  quadrant;",
        "    logic [5:0]  offset;",
        "    logic [14:0] cosine_magnitude;",
        "    logic [14:0] sine_magnitude;",
        "    logic [15:0] cosine_unsigned;",
        "    logic [15:0] sine_unsigned;",
        "",
    ]
    lines += case_lines("quarter_cosine", cosine)
    lines.append("")
    lines += case_lines("quarter_sine", sine)
    lines += [
        "",
        "    assign quadrant = bin_index[7:6];",
        "    assign offset   = bin_index[5:0];",
        "",
        "    // Quadrant symmetry",
        "    assign cosine_magnitude = quadrant[0] ? quarter_sine(offset) : quarter_cosine(offset);",
        "    assign sine_magnitude   = quadrant[0] ? quarter_cosine(offset) : quarter_sine(offset);",
        "    assign cosine_unsigned  = {1'b0, cosine_magnitude};",
        "    assign sine_unsigned    = {1'b0, sine_magnitude};",
        "    assign cosine = (quadrant[1] ^ quadrant[0]) ? -cosine_unsigned : cosine_unsigned;",
        "    assign sine   = quadrant[1] ? -sine_unsigned : sine_unsigned;",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    quarter = quarter_wave()
    full = full_table()
    for k in range(256):
        if from_symmetry(quarter, k) != full[k]:
            sys.exit(f"quarter-wave symmetry fails at bin {k}")
    root = pathlib.Path(__file__).resolve().parent.parent
    target = root / "rtl" / "twiddle_table.sv"
    target.write_text(module_text(quarter))
    print(f"wrote {target}")


if __name__ == "__main__":
    main()
