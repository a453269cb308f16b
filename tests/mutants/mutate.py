#!/usr/bin/env python3
"""Writes a copy of rtl/ with a sign-off mutant that survived the bench, or with a control."""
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
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("folder", help="where the mutated copy of rtl/ is written")
    args = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parents[2]
    target = pathlib.Path(args.folder)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(root / "rtl", target)

    for name, old, new in MUTANTS[args.mutant]:
        path = target / name
        text = path.read_text()
        if text.count(old) != 1:
            sys.exit(f"mutant {args.mutant}: the text to change is found {text.count(old)} times in {name}")
        path.write_text(text.replace(old, new))
    print(f"mutant {args.mutant} written to {target}")


if __name__ == "__main__":
    main()
