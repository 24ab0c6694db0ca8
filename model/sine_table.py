#!/usr/bin/env python3
# Sine table generator

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cpg_model as model  # noqa: E402

QUARTER = model.TABLE_SIZE // 4
COMMAND = "python3 model/sine_table.py > rtl/cpg_sine_table.v"

HEAD = """\
// Sine table
// Generated from the reference model by {command}

module cpg_sine_table (
    input  wire [8:0] address,
    output wire [7:0] amplitude
);

    wire [6:0] quarter_index;
    wire [7:0] positive;
    reg  [6:0] magnitude;

    // Mirror the second and fourth quarters
    assign quarter_index = address[7] ? ~address[6:0] : address[6:0];

    // Look up the first quarter
    always @(*) begin
        case (quarter_index)
"""

TAIL = """\
        endcase
    end

    // Negate the second half
    assign positive = {1'b0, magnitude};
    assign amplitude = address[8] ? -positive : positive;

endmodule
"""


def quarter_wave():
    magnitudes = [model.sine(index) for index in range(QUARTER)]
    if not all(0 <= value < 128 for value in magnitudes):
        raise ValueError("first quarter does not fit the table's 7-bit magnitude")

    # Rebuild every address as the RTL does, so that a table without quarter-wave symmetry is refused
    for address in range(model.TABLE_SIZE):
        index = address % QUARTER
        if address & QUARTER:
            index = QUARTER - 1 - index
        value = -magnitudes[index] if address & (2 * QUARTER) else magnitudes[index]
        if value != model.sine(address):
            raise ValueError("address %d is not the mirror of the first quarter" % address)
    return magnitudes


def verilog(magnitudes):
    lines = [HEAD.format(command=COMMAND)]
    for index, magnitude in enumerate(magnitudes):
        lines.append("            7'd%d: magnitude = 7'd%d;\n" % (index, magnitude))
    lines.append(TAIL)
    return "".join(lines)


def main():
    try:
        magnitudes = quarter_wave()
    except ValueError as error:
        print("sine table: error: %s" % error, file=sys.stderr)
        return 1
    sys.stdout.write(verilog(magnitudes))
    print("sine table: %d entries of the first quarter from the reference model" % len(magnitudes),
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
