#!/usr/bin/env python3
"""Writes a copy of the RTL with a sign-off mutant that survived the bench, or with a control."""
import argparse
import pathlib
import shutil
import sys

# Each edit is (file, old text, new text); the old text must appear exactly once.
MUTANTS = {
    # est_seq.v:552, 'in_update && (cycle > B_FIRST + 5)' stuck at 1 in pair_write
    "17": [
        ("est_seq.v",
         "wire       pair_write = in_update && (cycle > B_FIRST + 5) && (cycle <= B_FIRST + PAIRS + 5);",
         "wire       pair_write = 1'b1 && (cycle <= B_FIRST + PAIRS + 5);"),
    ],
    # taps.v:41, reset no longer blocks the load of history_q_re, whose clear in reset stays: a
    # valid sample in a reset cycle is loaded instead of 0
    "100": [
        ("taps.v", "          history_q_re[tap] <= 12'd0;\n", ""),
        ("taps.v", "          history_q_re[tap] <= tap_q_re[(tap-1)*12 +: 12];\n", ""),
        ("taps.v",
         "      assign tap_x_re[tap*12 +: 12] = history_x_re[tap];\n",
         "      always @(posedge clk) begin\n"
         "        if (in_valid) begin\n"
         "          history_q_re[tap] <= tap_q_re[(tap-1)*12 +: 12];\n"
         "        end else if (reset) begin\n"
         "          history_q_re[tap] <= 12'd0;\n"
         "        end\n"
         "      end\n\n"
         "      assign tap_x_re[tap*12 +: 12] = history_x_re[tap];\n"),
    ],
    # coef.v:76, the reset of update_swap_q lost
    "102": [
        ("coef.v", "      update_swap_q <= 1'b0;\n", ""),
        ("coef.v", "      update_swap_q <= update_swap;\n", ""),
        ("coef.v",
         "  always @(posedge clk) begin\n    update_index_q <= update_index;\n",
         "  always @(posedge clk) begin\n    update_swap_q <= update_swap;\n    update_index_q <= update_index;\n"),
    ],
    # control for the proof of 102: the reset of update_valid_q lost, which shows at the read port
    "coef_valid": [
        ("coef.v", "      update_valid_q <= 1'b0;\n", ""),
        ("coef.v", "      update_valid_q <= update_valid;\n", ""),
        ("coef.v",
         "  always @(posedge clk) begin\n    update_index_q <= update_index;\n",
         "  always @(posedge clk) begin\n    update_valid_q <= update_valid;\n    update_index_q <= update_index;\n"),
    ],
    # control for the restart run: history_q_re never cleared
    "taps_lost": [
        ("taps.v", "          history_q_re[tap] <= 12'd0;\n", ""),
    ],
    # controls for the bound on g_column: the walk issued one cycle past the triangle, and a row that
    # wraps one column late
    "column_late": [
        ("est_seq.v",
         "wire g_issue = in_update && (cycle >= G_FIRST) && (cycle <= G_LAST);",
         "wire g_issue = in_update && (cycle >= G_FIRST) && (cycle <= G_LAST + 1);"),
    ],
    "column_wrap": [
        ("est_seq.v",
         "    end else if (g_column == N - 1) begin\n      g_row <= g_row + 5'd1;\n",
         "    end else if (g_column == N) begin\n      g_row <= g_row + 5'd1;\n"),
    ],
    # survivor 92 of the derivative's draw (est_seq.v:273), bit 4 of g_column's next value stuck at 0 at
    # the output of the mux of 'if (!g_issue)'. A last assignment in the block overrides that bit alone.
    "m3_92": [
        ("est_seq.v",
         "      g_column <= g_column + 5'd1;\n    end\n",
         "      g_column <= g_column + 5'd1;\n    end\n    g_column[4] <= 1'b0;\n"),
    ],
    # control for the proof of m3_92: the same on bit 3, which columns 8 to 12 need
    "column_bit3": [
        ("est_seq.v",
         "      g_column <= g_column + 5'd1;\n    end\n",
         "      g_column <= g_column + 5'd1;\n    end\n    g_column[3] <= 1'b0;\n"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("folder", help="where the mutated copy of rtl/ is written")
    parser.add_argument("--source", help="source folder to copy instead of rtl/, such as build/m3/src/rtl")
    args = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parents[2]
    source = pathlib.Path(args.source) if args.source else root / "rtl"
    target = pathlib.Path(args.folder)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)

    for name, old, new in MUTANTS[args.mutant]:
        path = target / name
        text = path.read_text()
        if text.count(old) != 1:
            sys.exit(f"mutant {args.mutant}: the text to change is found {text.count(old)} times in {name}")
        path.write_text(text.replace(old, new))
    print(f"mutant {args.mutant} written to {target}")


if __name__ == "__main__":
    main()
