#!/usr/bin/env python3
"""Change report of the functional ECO from its start and result DEFs and its change log."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import def_reader
from eco_report import classify

NAME = "clip_eco_report"
CLASSES = ["function cone", "split constant", "dead gate", "banned replacement", "clock connection", "scan stitch",
           "spare", "electrical repair", "setup repair", "hold repair", "legalization move"]
STEP_CLASS = {"replace": "banned replacement", "clock": "clock connection", "scan": "scan stitch", "spare": "spare",
              "repair_design": "electrical repair", "repair_setup": "setup repair", "repair_hold": "hold repair",
              "legalize": "legalization move"}
PATCH_CAUSES = {"function cone", "added register", "added clock gate", "dead gate"}
# Log changes that a DEF shows, by the DEF change that they explain
EXPLAINS = {"added": {"added"}, "removed": {"removed"}, "moved": {"moved"},
            "resized": {"resized", "vt_swap", "swapped"}, "vt_swap": {"resized", "vt_swap", "swapped"},
            "swapped": {"resized", "vt_swap", "swapped"}}
SHOWN_IN_DEF = {"added", "removed", "moved", "resized", "vt_swap", "swapped"}
COLUMNS = ["step", "instance", "change", "master_before", "master_after", "cause", "endpoint", "slack_before_ps",
           "slack_after_ps"]
REWIRED = re.compile(r"^(\w+) from (\S+) to (\S+)")


def say(text):
    print(f"{NAME}: {text}", flush=True)


def read_log(path):
    """Log rows by instance; a row of another width or step is an error."""
    rows = defaultdict(list)
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.reader(lines)
    header = next(reader, None)
    if header != COLUMNS:
        raise ValueError(f"{path}: header {header} is not {','.join(COLUMNS)}")
    for number, fields in enumerate(reader, 2):
        if not fields:
            continue
        # The stage writes no slack after a change, so a row may stop one column short
        if len(fields) == len(COLUMNS) - 1:
            fields.append("")
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{path}: row {number} has {len(fields)} fields: {','.join(fields)[:100]}")
        row = dict(zip(COLUMNS, fields))
        if row["step"] not in STEP_CLASS and row["step"] != "patch":
            raise ValueError(f"{path}: row {number} has unknown step {row['step']}")
        if row["step"] == "patch" and row["cause"] not in PATCH_CAUSES and row["change"] != "rewired":
            raise ValueError(f"{path}: row {number} has unknown patch cause {row['cause']}")
        rows[row["instance"]].append(row)
    return rows


def tie_nets(statements, ties):
    """{tie instance: the net that its output drives}, from the NETS section."""
    found = {}
    wanted = {name: re.compile(rf"\( {re.escape(name)} [HL] \)") for name in ties}
    for statement in statements:
        if not statement.startswith("- "):
            continue
        for name, pattern in wanted.items():
            if name not in found and pattern.search(statement):
                found[name] = statement.split()[1]
    return found


def row_class(row, split_ties):
    if row["step"] != "patch":
        return STEP_CLASS[row["step"]]
    if row["change"] == "removed" and row["instance"] in split_ties:
        return "split constant"
    if row["cause"] == "dead gate":
        return "dead gate"
    return "function cone"


def cause_text(rows):
    parts = []
    for row in rows:
        text = row["cause"]
        if row["endpoint"]:
            text += f"; endpoint {row['endpoint']}, slack {row['slack_before_ps']} ps before, {row['slack_after_ps']} ps after"
        if text not in parts:
            parts.append(text)
    return " | ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the kit-update ECO that the stage started from")
    parser.add_argument("--eco", required=True, help="DEF of the functional ECO")
    parser.add_argument("--log", required=True, help="change log of the stage")
    parser.add_argument("--csv", required=True, help="change table to write")
    parser.add_argument("--rst", required=True, help="summary to write")
    parser.add_argument("--run", help="name of the run, for the summary")
    parser.add_argument("--commit", help="last commit that changed the stage's inputs, named beside the run")
    args = parser.parse_args()

    if (args.run is not None or args.commit is not None) and not (args.run and args.commit):
        say(f"FAILED, the summary's run line needs both a run ({args.run!r}) and a commit ({args.commit!r})")
        return 1
    try:
        say(f"reading {args.start}")
        start_sections = def_reader.sections(args.start)
        start = def_reader.components(args.start, start_sections["COMPONENTS"])
        say(f"reading {args.eco}")
        eco = def_reader.components(args.eco)
        units = def_reader.units(args.eco)
        say(f"reading {args.log}")
        log = read_log(args.log)
    except (OSError, ValueError, KeyError) as error:
        say(f"FAILED, an input cannot be read: {error}")
        return 1

    # Compare every logic cell by name; fill, decap and tap cells are laid anew and only counted
    logic = lambda table: {name: record for name, record in table.items() if not def_reader.PHYSICAL_ONLY.match(record[0])}
    start_logic, eco_logic = logic(start), logic(eco)
    changes = []
    for name in sorted(start_logic.keys() - eco_logic.keys()):
        changes.append((name, "removed", start_logic[name], None))
    for name in sorted(eco_logic.keys() - start_logic.keys()):
        changes.append((name, "added", None, eco_logic[name]))
    for name in sorted(start_logic.keys() & eco_logic.keys()):
        for kind in classify(start_logic[name], eco_logic[name]):
            changes.append((name, kind, start_logic[name], eco_logic[name]))
    say(f"{len(changes)} instance changes between the DEFs, {sum(len(rows) for rows in log.values())} log rows")

    # Find the removed ties whose register input the patch rewired: their constants were split per register
    rewired_from = defaultdict(list)
    for rows in log.values():
        for row in rows:
            match = REWIRED.match(row["cause"]) if row["change"] == "rewired" and row["step"] == "patch" else None
            if match:
                rewired_from[match.group(2)].append((row["instance"], match.group(1)))
    removed_ties = [name for name, kind, before, _ in changes if kind == "removed" and re.match(r"^TIE(HI|LO)", before[0])]
    split_ties = {}
    for name, net in tie_nets(start_sections.get("NETS", []), removed_ties).items():
        if net in rewired_from:
            split_ties[name] = rewired_from[net]

    # Join each DEF change with the log rows that explain it
    table = []
    uncaused = []
    explained = set()
    for name, kind, before, after in changes:
        rows = [row for row in log.get(name, []) if row["change"] in EXPLAINS[kind]]
        where = after or before
        if rows:
            # An added or removed cell absorbs the other changes that the log shows on it
            later = [row for row in log.get(name, []) if row["change"] in SHOWN_IN_DEF and row not in rows]
            if kind in ("added", "removed"):
                rows += later
            explained.update(id(row) for row in rows)
            change_class = row_class(rows[0], split_ties)
            cause = cause_text(rows)
            if change_class == "split constant":
                cause += "; tied " + ", ".join(f"{register}/{pin}" for register, pin in split_ties[name])
        else:
            other = sorted({row["change"] for row in log.get(name, [])})
            uncaused.append((name, kind, other))
            change_class = ""
            cause = "NO RECORDED CAUSE" + (f" (logged only as {', '.join(other)})" if other else "")
        table.append({"instance": name, "change": kind, "class": change_class,
                      "master_before": before[0] if before else "", "master_after": after[0] if after else "",
                      "x_um": f"{where[2] / units:.3f}" if where[2] is not None else "",
                      "y_um": f"{where[3] / units:.3f}" if where[3] is not None else "", "cause": cause})

    # Add the connection changes, which the DEF's components do not show
    unmatched = []
    for name, rows in sorted(log.items()):
        for row in rows:
            if id(row) in explained:
                continue
            if row["change"] in SHOWN_IN_DEF:
                unmatched.append(row)
                continue
            record = eco_logic.get(name) or start_logic.get(name)
            table.append({"instance": name, "change": row["change"], "class": row_class(row, split_ties),
                          "master_before": record[0] if record else "", "master_after": record[0] if record else "",
                          "x_um": f"{record[2] / units:.3f}" if record and record[2] is not None else "",
                          "y_um": f"{record[3] / units:.3f}" if record and record[3] is not None else "",
                          "cause": cause_text([row])})

    # Write the table
    Path(args.csv).parent.mkdir(parents=True, exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/clip_eco_report.py from {args.start}, {args.eco} and {args.log}\n")
        writer = csv.DictWriter(handle, fieldnames=["instance", "change", "class", "master_before", "master_after",
                                                    "x_um", "y_um", "cause"])
        writer.writeheader()
        writer.writerows(table)

    # Count the cells that the DEF shows changed, and the connections, by class
    in_def = Counter(row["class"] for row in table if row["change"] in SHOWN_IN_DEF and row["class"])
    connections = Counter(row["class"] for row in table if row["change"] not in SHOWN_IN_DEF)
    kinds = Counter(change[1] for change in changes)
    physical = lambda table: sum(1 for record in table.values() if def_reader.PHYSICAL_ONLY.match(record[0]))
    added_registers = sum(1 for rows in log.values() for row in rows if row["cause"] == "added register")
    added_gates = sum(1 for rows in log.values() for row in rows if row["cause"] == "added clock gate")

    lines = [f".. Generated by scripts/clip_eco_report.py from {args.start}, {args.eco} and {args.log}", "",
             "Functional ECO changes", "======================", ""]
    if args.run:
        lines += [f"Run {args.run}, commit {args.commit}.", ""]
    lines += [
        f"The functional ECO database has {len(eco_logic):,} logic cells against {len(start_logic):,} in the kit-update",
        f"ECO that it started from. Fill, decap and tap cells are laid again and are not listed ({physical(start):,}",
        f"before, {physical(eco):,} after). Every change is listed with its cause in the change table",
        f"(``{args.csv}``).",
        "",
        "Changes of the cells, as the two DEFs show them:",
        "",
        "=========== =======",
        "Change      Cells",
        "=========== =======",
    ]
    for kind in ("removed", "added", "resized", "vt_swap", "swapped", "moved"):
        lines.append(f"{kind:<11} {kinds.get(kind, 0):>7}")
    lines += ["=========== =======", "",
              "Changes by class. Connections are pins that the stage connected or moved to another net, which the",
              "components of a DEF do not show, so they are taken from the change log alone:", "",
              "==================== ======= ===========",
              "Class                Cells   Connections",
              "==================== ======= ==========="]
    for name in CLASSES:
        lines.append(f"{name:<20} {in_def.get(name, 0):>7} {connections.get(name, 0):>11}")
    lines += ["==================== ======= ===========", ""]
    lines += [f"The function cone holds the gates copied from the new netlist and the registers ({added_registers}) and",
              f"clock gates ({added_gates}) that the patch added. A split constant is a tie cell that held a register",
              "input low or high until the patch rewired that input.", ""]
    if uncaused:
        lines += ["Changes without a recorded cause:", ""]
        lines += [f"- ``{name}``: {kind}" + (f" (logged only as {', '.join(other)})" if other else "")
                  for name, kind, other in uncaused] + [""]
    Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
    Path(args.rst).write_text("\n".join(lines))

    # Print the summary
    for kind in ("removed", "added", "resized", "vt_swap", "swapped", "moved"):
        say(f"{kinds.get(kind, 0):6d} {kind}")
    for name in CLASSES:
        say(f"{in_def.get(name, 0):6d} cells, {connections.get(name, 0):4d} connections: {name}")
    say(f"table in {args.csv}, summary in {args.rst}")
    if unmatched:
        say(f"{len(unmatched)} logged changes show in no DEF change (changed and changed back): "
            + ", ".join(f"{row['instance']} {row['change']}" for row in unmatched[:5]))
    if uncaused:
        for name, kind, other in uncaused:
            say(f"FAIL {name} {kind} with no recorded cause" + (f" (logged only as {', '.join(other)})" if other else ""))
        say(f"FAILED, {len(uncaused)} changed instances have no recorded cause")
        return 1
    say(f"PASS, all {len(changes)} instance changes have a recorded cause")
    return 0


if __name__ == "__main__":
    sys.exit(main())
