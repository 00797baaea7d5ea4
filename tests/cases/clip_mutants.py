#!/usr/bin/env python3
"""Write the mutants of the functional ECO's new logic: each one a copy of the patched bwx_correct.sv or
bwx_out_stage.sv with one change that the bench must catch. Prints one line per mutant: its name, the unit
file it replaces and the path of the mutant."""

import argparse
import sys
from pathlib import Path

# name, file, text of the patched RTL, text of the mutant
MUTANTS = [
    ("flag_lane2_stuck_0", "bwx_correct.sv",
     "out_clip[lane+2] <= clip_pixel(", "out_clip[lane+2] <= 1'b0 && clip_pixel("),
    # Leaving out total[31] alone is no mutant: bits 30:26 of a negative sum within reach are ones, so the
    # upper test flags it too. A negative sum is let through instead.
    ("lower_test_dropped", "bwx_correct.sv",
     "return total[31] || (|total[30:26]);", "return !total[31] && (|total[30:26]);"),
    ("upper_test_dropped", "bwx_correct.sv",
     "return total[31] || (|total[30:26]);", "return total[31];"),
    ("upper_test_from_bit_27", "bwx_correct.sv",
     "return total[31] || (|total[30:26]);", "return total[31] || (|total[30:27]);"),
    ("offset_ignored", "bwx_correct.sv",
     "    total = product + (32'($signed(offset)) <<< 10) + 32'sd2048;\n    return total[31]",
     "    total = product + 32'sd2048;\n    return total[31]"),
    ("no_restart_at_token", "bwx_out_stage.sv",
     "if (!rst_n || in_status) begin", "if (!rst_n) begin"),
    ("no_clear_at_reset", "bwx_out_stage.sv",
     "if (!rst_n || in_status) begin", "if (in_status) begin"),
    ("token_not_opening_gate", "bwx_out_stage.sv",
     "(in_valid && (in_status || (|in_clip)))", "(in_valid && (|in_clip))"),
    ("token_flags_counted", "bwx_out_stage.sv",
     "      clip_count <= '0;", "      clip_count <= 21'(clip_quad);"),
    ("lane3_left_out_of_sum", "bwx_out_stage.sv",
     " + 3'(in_clip[2]) + 3'(in_clip[3]);", " + 3'(in_clip[2]);"),
    ("bit15_stuck_0", "bwx_out_stage.sv",
     "{clip_count, status_word[42:0]}", "{clip_count[20:16], 1'b0, clip_count[14:0], status_word[42:0]}"),
    ("bit0_stuck_0", "bwx_out_stage.sv",
     "{clip_count, status_word[42:0]}", "{clip_count[20:1], 1'b0, status_word[42:0]}"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="folder of the patched RTL")
    parser.add_argument("out", help="folder for the mutants")
    args = parser.parse_args()
    for name, unit, original, mutant in MUTANTS:
        text = (Path(args.rtl) / unit).read_text()
        if text.count(original) != 1:
            sys.exit(f"clip_mutants: FAILED, {name}: the text to change is found {text.count(original)} times "
                     f"in {unit}, not once")
        target = Path(args.out) / name / unit
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text.replace(original, mutant))
        print(f"{name} {unit} {target}")


if __name__ == "__main__":
    main()
