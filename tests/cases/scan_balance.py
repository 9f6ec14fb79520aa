#!/usr/bin/env python3
import sys

# Flat netlist of two scan chains, of one flop and of three, for the
# chain trace's balance limit
LENGTHS = (1, 3)


def main():
    if len(sys.argv) != 2:
        print(f"usage: {sys.argv[0]} OUTPUT")
        return 2
    chains = len(LENGTHS)
    lines = ["module bad_scan_balance (core_clk, core_rst_n, scan_en, scan_in, scan_out);",
             "  input core_clk;", "  input core_rst_n;", "  input scan_en;",
             f"  input [{chains - 1}:0] scan_in;", f"  output [{chains - 1}:0] scan_out;"]
    cells = []
    for chain, length in enumerate(LENGTHS):
        previous = f"scan_in[{chain}]"
        for position in range(length):
            last = position == length - 1
            output = f"scan_out[{chain}]" if last else f"chain_{chain}_q{position}"
            if not last:
                lines.append(f"  wire {output};")
            cells.append(f"  sg13g2_sdfrbpq_1 u_chain_{chain}_{position} (.CLK(core_clk), .D(1'b0), "
                         f".RESET_B(core_rst_n), .SCD({previous}), .SCE(scan_en), .Q({output}));")
            previous = output
    with open(sys.argv[1], "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines + cells + ["endmodule"]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
