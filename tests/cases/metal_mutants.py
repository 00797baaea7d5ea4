#!/usr/bin/env python3
"""Mutants of the metal-only ECO's clip flags and counter"""

import argparse
import sys
from pathlib import Path

FLAG = "return !total[31] && (|total[30:26]);"
LOW_LANES = "out_clip[lane] <= clip_pixel("
HIGH_LANES = "out_clip[lane+2] <= clip_pixel("


# Stick one lane's flag at a value; lanes 0 and 1 load in one loop, lanes 2 and 3 in the other
def lane_stuck(lane, value):
    text = LOW_LANES if lane < 2 else HIGH_LANES
    target = text.replace("clip_pixel(", f"(lane == {lane % 2}) ? 1'b{value} : clip_pixel(")
    return (f"lane{lane}_stuck_{value}", "bwx_correct.sv", text, target)


# name, file, text of the patched RTL, text of the mutant
MUTANTS = [
    ("lower_clamp_counted", "bwx_correct.sv", FLAG, "return total[31] || (|total[30:26]);"),
    *[lane_stuck(lane, value) for lane in range(4) for value in (0, 1)],
    ("upper_test_from_bit_27", "bwx_correct.sv", FLAG, "return !total[31] && (|total[30:27]);"),
    ("offset_ignored", "bwx_correct.sv",
     "    total = product + (32'($signed(offset)) <<< 10) + 32'sd2048;\n    return !total[31]",
     "    total = product + 32'sd2048;\n    return !total[31]"),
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
            sys.exit(f"metal_mutants: FAILED, {name}: the text to change is found {text.count(original)} times "
                     f"in {unit}, not once")
        target = Path(args.out) / name / unit
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text.replace(original, mutant))
        print(f"{name} {unit} {target}")
        print(f"metal_mutants: wrote {name}", file=sys.stderr)


if __name__ == "__main__":
    main()
