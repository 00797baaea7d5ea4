#!/usr/bin/env python3
"""ECO change report from the base and ECO DEFs and the ECO's change log."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import def_reader

FLAVOUR = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL|SRAM)$")
SIZE = re.compile(r"^(.*?)(x[0-9p]+f?)?$")
PROOF = re.compile(r"^ECO: (\S+) by (.+), proved over \d+ input combinations$", re.M)


def classify(before, after):
    """Name the kind of change between two component records."""
    kinds = []
    if before[0] != after[0]:
        old, new = FLAVOUR.match(before[0]), FLAVOUR.match(after[0])
        if old and new and old.group(1) == new.group(1):
            kinds.append("vt_swap")
        elif old and new and SIZE.match(old.group(1)).group(1) == SIZE.match(new.group(1)).group(1):
            kinds.append("resized")
        else:
            kinds.append("swapped")
    if before[2:5] != after[2:5]:
        kinds.append("moved")
    return kinds


def read_log(path):
    """Return the log rows of each instance."""
    rows = defaultdict(list)
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines):
        rows[row["instance"]].append(row)
    return rows


def cause_text(rows):
    parts = []
    for row in rows:
        text = row["cause"]
        if row["endpoint"]:
            text += f"; endpoint {row['endpoint']}, slack {row['slack_before_ps']} ps before, {row['slack_after_ps']} ps after"
        if text not in parts:
            parts.append(text)
    return " | ".join(parts)


def replacement_lines(log_text):
    """Table of the proved replacement of every banned master, one row a family and replacement."""
    proved = re.search(r"^ECO: replacements of all (\d+) banned masters proved$", log_text, re.M)
    if not proved:
        return None
    rows = defaultdict(lambda: (set(), set()))
    for banned, cells in PROOF.findall(log_text):
        stem, flavour = FLAVOUR.match(banned).groups()
        replacement = tuple(FLAVOUR.match(cell).group(1) for cell in re.split(r", | and ", cells))
        rows[replacement][0].add(stem)
        rows[replacement][1].add(flavour)
    lines = [f"Before it changed the layout, the ECO script found a replacement for each of the {proved.group(1)} banned",
             "masters and proved it over every input combination against the installed kit's Liberty function.",
             "Each flavour takes the cells of its own flavour:", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Banned masters", "     - Flavours", "     - Replacement"]
    for replacement, (stems, flavours) in sorted(rows.items(), key=lambda item: sorted(item[1][0])[0]):
        lines += [f"   * - {', '.join(sorted(stems))}", f"     - {', '.join(sorted(flavours, key=['R', 'L', 'SL'].index))}",
                  f"     - {', '.join(replacement)}"]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base DEF")
    parser.add_argument("--eco", required=True, help="ECO DEF")
    parser.add_argument("--log", required=True, help="change log of the ECO script")
    parser.add_argument("--csv", required=True, help="change table to write")
    parser.add_argument("--rst", required=True, help="summary to write")
    parser.add_argument("--timing", help="output of the ECO script, whose timing tables go into the summary")
    parser.add_argument("--run", help="name of the run, for the summary")
    parser.add_argument("--commit", help="last commit that changed the layout's inputs, named beside the run")
    args = parser.parse_args()

    if (args.run is not None or args.commit is not None) and not (args.run and args.commit):
        print(f"eco_report: FAILED, the summary's run line needs both a run ({args.run!r}) and a commit ({args.commit!r})")
        return 1

    print(f"eco_report: reading {args.base}")
    base = def_reader.components(args.base)
    print(f"eco_report: reading {args.eco}")
    eco = def_reader.components(args.eco)
    log = read_log(args.log)
    units = def_reader.units(args.eco)

    # Compare every logic cell by name; fill, decap and tap cells are counted only
    logic = lambda table: {name: record for name, record in table.items() if not def_reader.PHYSICAL_ONLY.match(record[0])}
    base_logic, eco_logic = logic(base), logic(eco)
    changes = []
    for name in sorted(base_logic.keys() - eco_logic.keys()):
        changes.append((name, "removed", base_logic[name], None))
    for name in sorted(eco_logic.keys() - base_logic.keys()):
        changes.append((name, "added", None, eco_logic[name]))
    for name in sorted(base_logic.keys() & eco_logic.keys()):
        for kind in classify(base_logic[name], eco_logic[name]):
            changes.append((name, kind, base_logic[name], eco_logic[name]))

    # Join each change with its recorded cause
    uncaused = []
    table = []
    for name, kind, before, after in changes:
        rows = log.get(name, [])
        if not rows:
            uncaused.append((name, kind))
        where = after or before
        table.append({
            "instance": name,
            "change": kind,
            "master_before": before[0] if before else "",
            "master_after": after[0] if after else "",
            "x_um": f"{where[2] / units:.3f}" if where[2] is not None else "",
            "y_um": f"{where[3] / units:.3f}" if where[3] is not None else "",
            "cause": cause_text(rows) if rows else "NO RECORDED CAUSE",
        })
    logged_only = sorted(name for name in log if name not in {change[0] for change in changes})

    # Write the table
    Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/eco_report.py from {args.base}, {args.eco} and {args.log}\n")
        writer = csv.DictWriter(handle, fieldnames=list(table[0]) if table else ["instance"])
        writer.writeheader()
        writer.writerows(table)

    # Write the summary
    counts = Counter(change[1] for change in changes)
    physical = lambda table: sum(1 for record in table.values() if def_reader.PHYSICAL_ONLY.match(record[0]))
    lines = [
        f".. Generated by scripts/eco_report.py from {args.base}, {args.eco} and {args.log}",
        "",
        "ECO changes",
        "===========",
        "",
    ]
    if args.run:
        lines += [f"Run {args.run}, commit {args.commit}.", ""]
    lines += [
        f"The ECO database has {len(eco_logic):,} logic cells against {len(base_logic):,} in the base. Fill, decap",
        f"and tap cells are laid again by the ECO and are not listed ({physical(base):,} in the base,",
        f"{physical(eco):,} in the ECO). Every change below is listed with its cause in the change table",
        "(``runs/eco_changes.csv``).",
        "",
        "=========== =======",
        "Change      Cells",
        "=========== =======",
    ]
    for kind in ("removed", "added", "resized", "vt_swap", "swapped", "moved"):
        lines.append(f"{kind:<11} {counts.get(kind, 0):>7}")
    lines += ["=========== =======", ""]

    if args.timing:
        tables = []
        keep = False
        for line in Path(args.timing).read_text().splitlines():
            if line.startswith("ECO timing"):
                keep = True
                tables += ["", "   " + line]
            elif keep and line.startswith("  "):
                tables.append("   " + line)
            else:
                keep = False
        if not tables:
            print(f"eco_report: FAILED, no timing table in {args.timing}")
            return 1
        lines += ["Setup and hold at both corners, as the ECO script printed them, on extracted parasitics at",
                  "the raised capacitance:", "", "::"] + tables + [""]
        replacements = replacement_lines(Path(args.timing).read_text())
        if replacements is None:
            print(f"eco_report: FAILED, {args.timing} does not say that every banned master's replacement was proved")
            return 1
        lines += replacements

    by_cause = Counter()
    for row in table:
        by_cause[re.sub(r";.*", "", row["cause"].split(" | ")[0])] += 1
    lines += ["Changes by cause:", ""]
    for cause, count in sorted(by_cause.items(), key=lambda item: -item[1]):
        lines.append(f"- {cause}: {count}")
    lines.append("")

    timed = [row for row in table if "endpoint" in row["cause"]]
    if timed:
        lines += ["Timing changes with their endpoints (slack in ps at the raised capacitance):", "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - Instance", "     - Change", "     - Cause"]
        for row in timed:
            lines += [f"   * - ``{row['instance']}``", f"     - {row['change']} {row['master_before']} to {row['master_after']}",
                      f"     - {row['cause']}"]
        lines.append("")
    if uncaused:
        lines += ["Changes without a recorded cause:", ""] + [f"- ``{name}``: {kind}" for name, kind in uncaused] + [""]
    Path(args.rst).write_text("\n".join(lines))

    for kind in ("removed", "added", "resized", "vt_swap", "swapped", "moved"):
        print(f"eco_report: {counts.get(kind, 0):6d} {kind}")
    print(f"eco_report: table in {args.csv}, summary in {args.rst}")
    if logged_only:
        print(f"eco_report: {len(logged_only)} logged instances show no change in the DEF (changed and changed back)")
    if uncaused:
        for name, kind in uncaused[:20]:
            print(f"eco_report: FAIL {name} {kind} with no recorded cause")
        print(f"eco_report: FAILED, {len(uncaused)} changed instances have no recorded cause")
        return 1
    print(f"eco_report: PASS, all {len(changes)} changes have a recorded cause")
    return 0


if __name__ == "__main__":
    sys.exit(main())
