#!/usr/bin/env python3
"""Table of rx_ready duty and frame times from the workload logs of the rate probe."""

import argparse
import re
import sys
from pathlib import Path

FRAME_TIMES = re.compile(
    r"^rate: frame (\d+) rx_first_ns ([\d.]+) rx_last_ns ([\d.]+) out_last_ns ([\d.]+) quads (\d+) "
    r"rx_ns ([\d.]+) correct_ns ([\d.]+) ratio ([\d.]+)$")
FRAME_DUTY = re.compile(r"^rate: frame (\d+) edges (\d+) ready_pct ([\d.]+) taken_pct ([\d.]+)$")
SPAN_DUTY = re.compile(r"^rate: frames 0 to (\d+) edges (\d+) ready_pct ([\d.]+) taken_pct ([\d.]+)$")
FRAME_COUNT = re.compile(r"^rate: frames (\d+) received, (\d+) sent$")
BENCH_FRAMES = re.compile(r"^\w+: (\d+) frames checked, ")
BENCH_FRAME = re.compile(r"^\s+frame (\d+) \(input \d+, (\d+x\d+)\) checked: ")
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)$")

# The testbench prints its interval in whole ns, rounded from the ps of the run
ROUNDING_NS = 0.5


def fail(text):
    sys.exit(f"rate_table: FAIL {text}")


def read_log(label, path, frames_expected):
    """Figures of one run, after every check of the log."""
    print(f"rate_table: reading {label} from {path}")
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    lines = Path(path).read_text().splitlines()

    # Rate lines, each of a known form
    times, duty, span = {}, {}, {}
    count = None
    rate_lines = [line for line in lines if line.startswith("rate:")]
    if not rate_lines:
        fail(f"{path} has no rate: line")
    for line in rate_lines:
        if match := FRAME_TIMES.match(line):
            frame = int(match.group(1))
            times[frame] = {"rx_first": float(match.group(2)), "rx_last": float(match.group(3)),
                            "out_last": float(match.group(4)), "quads": int(match.group(5)),
                            "rx_ns": float(match.group(6)), "correct_ns": float(match.group(7)),
                            "ratio": float(match.group(8))}
        elif match := FRAME_DUTY.match(line):
            duty[int(match.group(1))] = (int(match.group(2)), float(match.group(3)), float(match.group(4)))
        elif match := SPAN_DUTY.match(line):
            span[int(match.group(1))] = (int(match.group(2)), float(match.group(3)), float(match.group(4)))
        elif match := FRAME_COUNT.match(line):
            count = (int(match.group(1)), int(match.group(2)))
        else:
            fail(f"{path} has a rate: line of unknown form: {line}")

    # Verdict and frame counts of the testbench
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        fail(f"{path} does not end in BENCH PASS")
    checked = [int(match.group(1)) for line in lines if (match := BENCH_FRAMES.match(line))]
    if len(checked) != 1:
        fail(f"{path} has {len(checked)} lines of frames checked, expected 1")
    if checked[0] != frames_expected:
        fail(f"{path} has {checked[0]} frames checked, expected {frames_expected}")
    if count is None:
        fail(f"{path} has no rate: line with the frame count")
    if count != (frames_expected, frames_expected):
        fail(f"{path} has {count[0]} frames received and {count[1]} sent, expected {frames_expected}")
    for frame in range(frames_expected):
        if frame not in times or frame not in duty or frame not in span:
            fail(f"{path} lacks a rate: line of frame {frame}")

    # Figures of the testbench
    figures = {match.group(1): int(match.group(2)) for line in lines if (match := FIGURE.match(line))}
    for name in ("frames_start_ns", "frames_end_ns", "lanes"):
        if name not in figures:
            fail(f"{path} has no FIGURE {name}")
    sizes = {int(match.group(1)): match.group(2) for line in lines if (match := BENCH_FRAME.match(line))}

    # Frames inside the interval, which must lead the run
    start = figures["frames_start_ns"] - ROUNDING_NS
    end = figures["frames_end_ns"] + ROUNDING_NS
    inside = [frame for frame in range(frames_expected)
              if times[frame]["rx_first"] >= start and times[frame]["out_last"] <= end]
    if not inside:
        fail(f"{path} has no frame inside the interval {figures['frames_start_ns']} to {figures['frames_end_ns']} ns")
    if inside != list(range(len(inside))):
        fail(f"{path} has frames {inside} inside the interval, which must start at frame 0 without a gap")

    last = inside[-1]
    print(f"rate_table: {label} at {figures['lanes']} lanes, frames 0 to {last} in the interval, "
          f"rx_ready {span[last][1]:.2f} %, taken {span[last][2]:.2f} %")
    return {"label": label, "path": path, "lanes": figures["lanes"], "inside": inside, "span": span[last],
            "times": times, "duty": duty, "sizes": sizes, "frames": frames_expected}


def table(header, rows):
    """Simple RST table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def write_record(runs, out):
    sources = " and ".join(run["path"] for run in runs)
    lines = [f".. Generated by make rate-figures (scripts/rate_table.py) from {sources}. Do not edit this file.", "",
             "rx_ready duty and frame times by lanes", "======================================", "",
             "The figures come from RTL simulation of the top-level testbench's workload run",
             "(``+test=workload +seed=1``), with a probe bound into the testbench that watches its ports.",
             "A beat is taken at an rx_clk rising edge with rx_valid and rx_ready both high, and an output",
             "beat at an isp_clk rising edge with out_valid and out_ready both high.", "",
             "Receiver duty", "-------------", "",
             "The duty is counted over the rx_clk rising edges from the first rx beat of frame 0 to the last",
             "rx beat of the last frame in the testbench's frame interval (FIGURE frames_start_ns to",
             "frames_end_ns)."]
    if all(run["span"][1] == run["span"][2] for run in runs):
        lines += ["rx_valid stays high through this span, so the two shares agree."]
    lines += [""]
    lines += table(["Level", "Lanes", "Frames", "rx_clk edges", "rx_ready high (%)", "Beats taken (%)"],
                   [[run["label"], run["lanes"], f"0 to {run['inside'][-1]}", f"{run['span'][0]:,}",
                     f"{run['span'][1]:.2f}", f"{run['span'][2]:.2f}"] for run in runs])
    lines += ["", "Frame times", "-----------", "",
              "Receive time runs from a frame's first rx beat to its last, and correct time from its first",
              "rx beat to its last output beat. The ratio is correct time over receive time. A frame that",
              "is not in the interval is the short frame with which the testbench closes the run.", ""]
    rows = []
    for run in runs:
        for frame in range(run["frames"]):
            times = run["times"][frame]
            rows.append([run["label"], frame, run["sizes"].get(frame, "unknown"),
                         "yes" if frame in run["inside"] else "no", f"{times['rx_ns']:,.3f}",
                         f"{times['correct_ns']:,.3f}", f"{times['ratio']:.4f}", f"{run['duty'][frame][1]:.2f}"])
    lines += table(["Level", "Frame", "Size", "In interval", "Receive (ns)", "Correct (ns)", "Ratio",
                    "rx_ready high (%)"], rows)
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"rate_table: wrote {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", action="append", required=True, metavar="LEVEL=PATH",
                        help="workload log of a level, in the order of the table")
    parser.add_argument("--frames", type=int, default=3, help="frames that each run must check")
    parser.add_argument("--out", required=True, help="record to write")
    args = parser.parse_args()

    # Check every log before writing anything
    runs = []
    for entry in args.log:
        label, separator, path = entry.partition("=")
        if not separator or not label or not path:
            fail(f"--log {entry} is not LEVEL=PATH")
        runs.append(read_log(label, path, args.frames))
    write_record(runs, args.out)


if __name__ == "__main__":
    main()
