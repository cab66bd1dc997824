#!/usr/bin/env python3
# Bad case for the SRAM hold check

import sys
from pathlib import Path


# Write a netlist with a chain of hold buffers in front of one SRAM data input
def write_case(folder, count):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "sram_hold_many.v"
    lines = [f"// Bad case made by tests/cases/sram_hold_case.py: {count} hold buffers on one SRAM input",
             "module sram_hold_many (clk, d, q);",
             " input clk;", " input d;", " output q;",
             " wire launch;"]
    lines += [f" wire chain_{index};" for index in range(count + 1)]
    lines.append(" sg13g2_dfrbpq_1 source_flop (.CLK(clk), .D(d), .RESET_B(1'b1), .Q(launch));")
    lines.append(" assign chain_0 = launch;")
    for index in range(count):
        lines.append(f" sg13g2_dlygate4sd3_1 hold{index} (.A(chain_{index}), .X(chain_{index + 1}));")
    lines.append(f" RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (.A_CLK(clk), .A_DIN({{63'd0, chain_{count}}}), "
                 ".A_DOUT(), .A_MEN(1'b1));")
    lines.append(" assign q = launch;")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return path


if __name__ == "__main__":
    print(write_case(sys.argv[1] if len(sys.argv) > 1 else ".", int(sys.argv[2]) if len(sys.argv) > 2 else 101))
