#!/usr/bin/env python3
"""Write a copy of a sign-off run's power inputs with one fault planted."""

import argparse
import json
from pathlib import Path

LINKED = ["power/macro0.lib", "power/macro1.lib", "activity/activity.tcl"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("target", help="folder to write")
    parser.add_argument("--fault", required=True, choices=["no-clock-figure", "macro-total"])
    args = parser.parse_args()
    run, target = Path(args.run).resolve(), Path(args.target)
    (target / "power").mkdir(parents=True, exist_ok=True)
    (target / "activity").mkdir(parents=True, exist_ok=True)

    # Link the large inputs that stay as they are
    for name in LINKED:
        link = target / name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(run / name)

    # Drop the clock tree's figure from the report
    report = json.loads((run / "report.json").read_text())
    if args.fault == "no-clock-figure":
        del report["figures"]["clock_power_mw"]
    (target / "report.json").write_text(json.dumps(report, indent=1))

    # Add 1 mW of internal power to the first macro, with its row's total, so that only the run's total misses
    lines = (run / "power" / "instances.tsv").read_text().splitlines(keepends=True)
    if args.fault == "macro-total":
        for index, line in enumerate(lines):
            fields = line.rstrip("\n").split("\t")
            if fields[1].startswith("fakeram"):
                fields[2] = repr(float(fields[2]) + 1e-3)
                fields[5] = repr(float(fields[5]) + 1e-3)
                lines[index] = "\t".join(fields) + "\n"
                print(f"power_run_broken: 1 mW added to {fields[0]}")
                break
        else:
            raise SystemExit("power_run_broken: no macro instance in instances.tsv")
    (target / "power" / "instances.tsv").write_text("".join(lines))
    print(f"power_run_broken: {args.fault} written to {target}")


if __name__ == "__main__":
    main()
