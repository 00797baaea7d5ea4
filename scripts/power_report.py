#!/usr/bin/env python3
"""Power by group from sign-off runs."""

import argparse
import csv
import fnmatch
import json
import re
import sys
import textwrap
import tomllib
from pathlib import Path

TOTAL_TOLERANCE_MW = 0.05
FREE_RUNNING_TOGGLES = 1.99
ACTIVITY_PREFIX = 'set "::so::activity('
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REPORT_FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                  "workload_ns", "workload_energy_nj"]
GROUPS = [
    ("fixed", "Fixed macro power (limits)"),
    ("clock_pins", "Macro clock pins"),
    ("other_pins", "Other macro pins"),
    ("macro_leakage", "Macro leakage"),
    ("clock_tree", "Clock tree"),
    ("registers", "Registers"),
    ("logic", "Other logic"),
]


# Threshold voltages of the standard cells, by the suffix of their names
VT_FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class InputError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: cannot read {text!r} as a number") from None


def liberty_groups(text, kind):
    """Return (name, body) of every group of one kind in a Liberty text."""
    groups = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{{", text):
        depth, index = 1, match.end()
        while depth:
            if index >= len(text):
                raise InputError(f"group {kind}({match.group(1)}) is not closed")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        groups.append((match.group(1), text[match.end():index - 1]))
    return groups


def liberty_energy(body, kind, where):
    """Return the energy of one transition from a flat power table."""
    tables = liberty_groups(body, kind)
    if len(tables) != 1:
        raise InputError(f"{where}: {len(tables)} {kind} tables, one expected")
    values = re.search(r"\bvalues\s*\(([^)]*)\)", tables[0][1])
    if not values:
        raise InputError(f"{where}: {kind} has no values")
    energies = [number(value, where) for value in re.findall(r"[^\s\",\\]+", values.group(1))]
    if not energies:
        raise InputError(f"{where}: {kind} has no values")

    # Keep to tables without a slew dependence, because the slew at the macro pin is not in the run folder
    if max(energies) - min(energies) > 1e-9 * max(abs(value) for value in energies):
        raise InputError(f"{where}: {kind} depends on the slew ({', '.join(map(str, energies))})")
    return energies[0]


def read_macro_view(path):
    """Return the cell name, clock pin, and rise and fall energy of the clock pin in pJ."""
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)

    # Energy unit from the voltage and capacitance units
    voltage = re.search(r"\bvoltage_unit\s*:\s*\"?([0-9.]+)\s*(m?V)\"?\s*;", text)
    capacitance = re.search(r"\bcapacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*([pf]f)\s*\)", text, flags=re.I)
    if not voltage or not capacitance:
        raise InputError(f"{path}: no voltage_unit or capacitive_load_unit")
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)
    picofarads = float(capacitance.group(1)) * (1e-3 if capacitance.group(2).lower() == "ff" else 1.0)
    unit_pj = volts * picofarads

    # Clock pin of the one cell
    cells = liberty_groups(text, "cell")
    if len(cells) != 1:
        raise InputError(f"{path}: {len(cells)} cells, one expected")
    cell, body = cells[0]
    clocks = [(name, pin) for name, pin in liberty_groups(body, "pin") if re.search(r"\bclock\s*:\s*true\b", pin)]
    if len(clocks) != 1:
        raise InputError(f"{path}: {len(clocks)} clock pins in {cell}, one expected")
    pin, pin_body = clocks[0]
    powers = liberty_groups(pin_body, "internal_power")
    if len(powers) != 1:
        raise InputError(f"{path}: {len(powers)} internal_power groups on {cell}/{pin}, one expected")
    where = f"{path}, {cell}/{pin}"
    rise = liberty_energy(powers[0][1], "rise_power", where) * unit_pj
    fall = liberty_energy(powers[0][1], "fall_power", where) * unit_pj
    return cell, pin, rise, fall


def read_activity(path):
    """Return toggles per second and duty of every pin, by name with dots for hierarchy."""
    activity = {}
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            # Skip the loop at the end that applies the table to the pins
            if not line.startswith(ACTIVITY_PREFIX):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise InputError(f"{path}:{count}: cannot parse {line.strip()[:100]!r}")

            # Read the name as Tcl does, without its backslashes
            name = match.group(1).replace("\\", "")
            activity[name] = (number(match.group(2), f"{path}:{count}"), number(match.group(3), f"{path}:{count}"))
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_macro_rows(path, cells):
    """Return the rows of the macro instances, after checking every row's total."""
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != INSTANCE_COLUMNS:
            raise InputError(f"{path}: header {header}, expected {INSTANCE_COLUMNS}")
        for count, row in enumerate(reader, 2):
            where = f"{path}:{count}"
            if len(row) != len(INSTANCE_COLUMNS):
                raise InputError(f"{where}: {len(row)} columns, {len(INSTANCE_COLUMNS)} expected")
            internal, switching, leakage, total = (number(value, where) for value in row[2:])
            # Allow for single precision, in which the power tool adds the parts
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise InputError(f"{where}: total_w {total} is not the sum of its parts "
                                 f"({internal + switching + leakage})")
            if row[1] in cells:
                rows.append({"instance": row[0], "cell": row[1], "internal_mw": internal * 1e3,
                             "switching_mw": switching * 1e3, "leakage_mw": leakage * 1e3})
    if not rows:
        raise InputError(f"{path}: no instance of {', '.join(sorted(cells))}")
    return rows


def read_cell_leakage(path, macro_cells):
    """Return the leakage in mW of the standard cells by threshold voltage (R, L, SL)."""
    leakage = {flavour: 0.0 for flavour in VT_FLAVOURS}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        next(reader, None)
        for count, row in enumerate(reader, 2):
            if row[1] in macro_cells:
                continue
            match = VT_SUFFIX.search(row[1])
            if not match:
                raise InputError(f"{path}:{count}: cell {row[1]} has no threshold-voltage suffix")
            leakage[match.group(1)] += number(row[4], f"{path}:{count}") * 1e3
    return leakage


def read_cell_power(path, macro_cells):
    """Return the power in mW of every instance other than the macros."""
    total = 0.0
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        next(reader, None)
        for count, row in enumerate(reader, 2):
            if row[1] not in macro_cells:
                total += number(row[5], f"{path}:{count}") * 1e3
    return total


def read_run(name, folder, macro_mw, clock, enable_pin, table_only=False):
    folder = Path(folder)
    print(f"power_report: reading run {name} in {folder}")

    # Figures of the power check
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise InputError(f"{report_path} is missing")
    try:
        figures = json.loads(report_path.read_text())["figures"]
    except (json.JSONDecodeError, KeyError) as error:
        raise InputError(f"{report_path}: no figures ({error})") from None
    period_figure = f"period_{clock}_ns"
    needed = REPORT_FIGURES if not table_only else ["bench_frames_start_ns", "bench_frames_end_ns"]
    missing = [figure for figure in needed + [period_figure] if figure not in figures]
    if missing:
        raise InputError(f"{report_path}: figures missing: {', '.join(missing)}")
    period_ns = figures[period_figure]

    # Macro views as the sign-off read them
    views = sorted((folder / "power").glob("macro*.lib"))
    if not views:
        raise InputError(f"{folder / 'power'}: no macro views (macro*.lib)")
    clock_pins = {}
    for view in views:
        cell, pin, rise, fall = read_macro_view(view)
        clock_pins[cell] = (pin, rise, fall)
        print(f"power_report: {view.name}: {cell}/{pin} takes {rise:.3f} pJ rising, {fall:.3f} pJ falling")
    unlimited = sorted(set(clock_pins) - set(macro_mw))
    if unlimited:
        raise InputError(f"no power.macro_mw in the limits for {', '.join(unlimited)}")

    instances_path = folder / "power" / "instances.tsv"
    activity_path = folder / "activity" / "activity.tcl"
    for path in (instances_path, activity_path):
        if not path.is_file():
            raise InputError(f"{path} is missing")
    macros = read_macro_rows(instances_path, set(macro_mw))
    cell_leakage = read_cell_leakage(instances_path, set(macro_mw))
    standard_cells = read_cell_power(instances_path, set(macro_mw))
    print(f"power_report: {len(macros)} macro instances in {instances_path.name}")
    activity = read_activity(activity_path)
    print(f"power_report: {len(activity)} pins in {activity_path.name}")

    # Clock pin power of each macro, as it runs and as if clocked only in its ce cycles
    for macro in macros:
        if macro["cell"] not in clock_pins:
            raise InputError(f"no view of {macro['cell']} among {', '.join(view.name for view in views)}")
        pin, rise, fall = clock_pins[macro["cell"]]
        base = macro["instance"].replace("/", ".")
        for pin_name in (pin, enable_pin):
            if f"{base}.{pin_name}" not in activity:
                raise InputError(f"{activity_path}: no activity of {base}.{pin_name}")
        toggles, _ = activity[f"{base}.{pin}"]
        _, enable_share = activity[f"{base}.{enable_pin}"]
        macro["toggles_per_cycle"] = toggles * period_ns * 1e-9
        macro["enable_share"] = enable_share
        macro["clock_pin_mw"] = toggles * 1e-9 * (rise + fall) / 2
        macro["enabled_only_mw"] = enable_share * (rise + fall) / period_ns
        macro["other_pins_mw"] = macro["internal_mw"] - macro["clock_pin_mw"] + macro["switching_mw"]
        macro["fixed_mw"] = macro_mw[macro["cell"]]
        if macro["other_pins_mw"] < -TOTAL_TOLERANCE_MW / len(macros):
            raise InputError(f"{macro['instance']}: clock pin {macro['clock_pin_mw']:.4f} mW is more than the "
                             f"instance's internal and switching power ({macro['internal_mw'] + macro['switching_mw']:.4f} mW)")

    # Groups, which must add up to the sign-off's total
    groups = {
        "fixed": sum(macro["fixed_mw"] for macro in macros),
        "clock_pins": sum(macro["clock_pin_mw"] for macro in macros),
        "other_pins": sum(macro["other_pins_mw"] for macro in macros),
        "macro_leakage": sum(macro["leakage_mw"] for macro in macros),
    }
    if table_only:
        # Without the power check's figures the standard cells stay one group, from the instance table
        groups["standard_cells"] = standard_cells
        figures = dict(figures)
        figures["power_mw"] = sum(groups.values())
        figures["macro_power_mw"] = macro_groups({"groups": groups})
        figures["workload_ns"] = figures["bench_frames_end_ns"] - figures["bench_frames_start_ns"]
        figures["workload_energy_nj"] = figures["power_mw"] * figures["workload_ns"] * 1e-3
        print(f"power_report: {name} has no power figures; {standard_cells:.3f} mW of standard cells from the table")
    else:
        groups["clock_tree"] = figures["clock_power_mw"]
        groups["registers"] = figures["sequential_power_mw"]
        groups["logic"] = figures["combinational_power_mw"]
    total = sum(groups.values())
    print(f"power_report: groups add up to {total:.3f} mW, the sign-off's power_mw is {figures['power_mw']:.3f} mW")
    if abs(total - figures["power_mw"]) > TOTAL_TOLERANCE_MW:
        raise InputError(f"run {name}: the groups add up to {total:.3f} mW, but power_mw is {figures['power_mw']:.3f} mW "
                         f"(tolerance {TOTAL_TOLERANCE_MW} mW)")

    return {"name": name, "folder": str(folder), "figures": figures, "clock": clock, "enable_pin": enable_pin,
            "period_ns": period_ns, "macros": macros, "groups": groups, "total": total, "clock_pins": clock_pins,
            "cell_leakage": cell_leakage, "standard_cells": standard_cells, "table_only": table_only}


def simple_table(header, rows, align):
    """Write a reStructuredText simple table, with columns aligned left (l) or right (r)."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(str(cell).ljust(width) if side == "l" else str(cell).rjust(width)
                        for cell, width, side in zip(cells, widths, align)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def saving_text(run, first, plan_mw):
    """Sentences on the saving of clocking each macro only in its ce cycles."""
    macros = run["macros"]
    now = run["groups"]["clock_pins"]
    enabled = sum(macro["enabled_only_mw"] for macro in macros)
    share = sum(macro["enable_share"] for macro in macros) / len(macros)
    least = min(macro["toggles_per_cycle"] for macro in macros)
    most = max(macro["toggles_per_cycle"] for macro in macros)
    toggles = f"{least:.2f}" if f"{least:.2f}" == f"{most:.2f}" else f"{least:.2f} to {most:.2f}"
    frequency = 1 / run["period_ns"]
    count = len(macros)
    saving = now - enabled
    if abs(saving) < 0.005:
        saving = 0.0
    text = []
    if least >= FREE_RUNNING_TOGGLES:
        text.append(f"In {run['name']} the clock pin of every macro toggles {toggles} times a cycle at "
                    f"{frequency:.3f} GHz, and the {count} clock pins take {now:.1f} mW ({now / count:.2f} mW a macro). "
                    f"Clocked only in their ce cycles, {100 * share:.1f}% of the cycles on average, they would take "
                    f"{enabled:.1f} mW, so gating the SRAM clocks would save {saving:.1f} mW.")
        if round(saving) == round(plan_mw):
            text.append(f"This confirms the plan's estimate of about {plan_mw:.0f} mW.")
        else:
            text.append(f"This corrects the plan's estimate of about {plan_mw:.0f} mW to {saving:.1f} mW.")
    else:
        text.append(f"In {run['name']} the macro clock pins toggle {toggles} times a cycle and take "
                    f"{now:.1f} mW, {saving:.2f} mW more than clocking each macro in exactly its ce cycles would take.")
    if run is not first:
        clock_change = now - first["groups"]["clock_pins"]
        total_change = run["total"] - first["total"]
        clock_words = (f"{abs(clock_change):.1f} mW {'more' if clock_change > 0 else 'less'}"
                       if round(abs(clock_change), 1) else "the same power")
        total_words = (f"{abs(total_change):.1f} mW {'higher' if total_change > 0 else 'lower'}"
                       if round(abs(total_change), 1) else "the same")
        text.append(f"Against {first['name']}, the macro clock pins take {clock_words} and the total is {total_words}.")
    return " ".join(text)


def macro_groups(run):
    return sum(run["groups"][key] for key in ("fixed", "clock_pins", "other_pins", "macro_leakage"))


def write_report(path, runs, commits, limits_path, corner, plan_mw, title="Bronzewing-XTC power breakdown",
                 target="make power-report", runs_variable="POWER_RUNS", commits_variable="POWER_COMMITS",
                 macro_sets=None):
    sources = ", ".join(f"{run['name']} ({run['folder']})" for run in runs)
    first = runs[0]
    lines = [
        f".. Generated by scripts/power_report.py from the sign-off runs {sources} and {limits_path}.",
        f".. Regenerate it with {target}, not by hand.",
        "",
        title,
        "=" * len(title),
        "",
        f"The power of Bronzewing-XTC at {corner} over the bench's workload test, as the sign-off command",
        "computes it, is the Liberty power of every instance with the workload's activity plus a fixed",
        "power for each SRAM macro that the locked limits add (power.macro_mw). This page splits the",
        "power of each run below into groups and estimates what clocking each macro only in the cycles",
        "with its ce asserted would save.",
        "",
    ]

    # Runs
    rows = []
    for run in runs:
        figures = run["figures"]
        rows.append([run["name"], commits.get(run["name"], "not recorded"), f"{figures['workload_ns']:,.0f} ns",
                     f"{figures['workload_energy_nj']:,.0f} nJ", f"{figures['power_mw']:.1f} mW"])
    lines += simple_table(["Run", "Layout commit", "Workload", "Energy", "Power"], rows, "llrrr") + [""]

    # Groups
    lines += ["Power by group in mW:", ""]
    rows = [[label] + [f"{run['groups'][key]:.3f}" if key in run["groups"] else "n/a" for run in runs]
            for key, label in GROUPS]
    rows.append(["Standard cells, from the table"] + [f"{run['standard_cells']:.3f}" for run in runs])
    rows.append(["Total"] + [f"{run['total']:.3f}" for run in runs])
    rows.append(["Sign-off total (power_mw)"] +
                [f"{run['figures']['power_mw']:.3f}" if not run["table_only"] else "n/a" for run in runs])
    rows.append(["Standard-cell leakage"] + [f"{sum(run['cell_leakage'].values()):.3f}" for run in runs])
    for flavour, name in VT_FLAVOURS.items():
        rows.append([f"  of {name} cells"] + [f"{run['cell_leakage'][flavour]:.3f}" for run in runs])
    lines += simple_table(["Group"] + [run["name"] for run in runs], rows, "l" + "r" * len(runs)) + [""]

    # Macro power by set of instances
    if macro_sets:
        rows = []
        for label in macro_sets:
            rows.append([f"{label}, instances"] + [str(len(run["sets"][label])) for run in runs])
            rows.append([f"{label}, clock pins"] +
                        [f"{sum(macro['clock_pin_mw'] for macro in run['sets'][label]):.3f}" for run in runs])
            rows.append([f"{label}, leakage"] +
                        [f"{sum(macro['leakage_mw'] for macro in run['sets'][label]):.3f}" for run in runs])
        patterns = ", ".join(f"{label} ``{pattern}``" for label, pattern in macro_sets.items())
        lines += textwrap.wrap(f"Macro clock pins and macro leakage in mW by set of instances ({patterns}):", 95) + [""]
        lines += simple_table(["Set"] + [run["name"] for run in runs], rows, "l" + "r" * len(runs)) + [""]

    for run in runs:
        macro_text = (f"In {run['name']} the {len(run['macros'])} macros take {macro_groups(run):.1f} mW in the first "
                      f"four groups, {100 * macro_groups(run) / run['total']:.1f}% of the total")
        if run["table_only"]:
            macro_text += "."
        else:
            macro_text += f", and the sign-off's macro_power_mw is {run['figures']['macro_power_mw']:.1f} mW."
        lines += textwrap.wrap(macro_text, 95) + [""]
    for run in runs:
        if run["table_only"]:
            text = (f"The power check of {run['name']} stopped before its figures, so its standard cells stay one "
                    "group, the total of every other instance in power/instances.tsv, and its total is the groups' "
                    f"sum. Its workload runs from bench_frames_start_ns to bench_frames_end_ns.")
            lines += textwrap.wrap(text, 95) + [""]
    lines += [
        "The groups are taken from the run folder as follows:",
        "",
        "- Fixed macro power is power.macro_mw of the limits for every macro instance. It does not",
        "  depend on activity.",
        "- Macro clock pins is the clock pin's energy in the macro view, times the toggle rate of the",
        "  pin in the workload's activity.",
        "- Other macro pins is the rest of the macros' internal power in power/instances.tsv, plus",
        "  the switching power of their output nets.",
        "- Macro leakage is the leakage of the macro instances in power/instances.tsv.",
        "- Clock tree, registers and other logic are the sign-off's clock_power_mw,",
        "  sequential_power_mw and combinational_power_mw. The clock tree includes the buffers",
        "  in front of the macro clock pins.",
        "- Standard-cell leakage is the leakage of every other instance in power/instances.tsv, by",
        "  the threshold voltage that its cell name ends in. It lies within the clock tree, register",
        "  and logic groups above and is shown apart, not added to the total.",
        "",
        f"You regenerate the page with ``{target}``, and add runs with ``{runs_variable}``",
        f"(pairs of name and folder) and ``{commits_variable}``. The script stops with an error when the",
        f"groups of a run miss power_mw by more than {TOTAL_TOLERANCE_MW} mW, or when a figure, file, pin or",
        "line that it needs is missing or cannot be read. ``make power-report-fails`` shows it failing",
        "on a run folder without clock_power_mw and on one whose groups miss power_mw by 1 mW.",
        "",
    ]

    # Macros of each run
    for run in runs:
        title = f"Macros in {run['name']}"
        lines += [title, "-" * len(title), ""]
        rows = []
        for macro in sorted(run["macros"], key=lambda macro: macro["instance"]):
            rows.append([f"{macro['instance']}", f"{macro['toggles_per_cycle']:.3f}",
                         f"{100 * macro['enable_share']:.2f}", f"{macro['clock_pin_mw']:.3f}",
                         f"{macro['enabled_only_mw']:.3f}"])
        rows.append([f"All {len(run['macros'])}", "", "", f"{run['groups']['clock_pins']:.3f}",
                     f"{sum(macro['enabled_only_mw'] for macro in run['macros']):.3f}"])
        intro = (f"For each macro, the table gives the toggles of its clock pin in a cycle of {run['clock']}, the "
                 f"share of cycles with ce asserted (the duty of {run['enable_pin']}, which changes on clock edges), "
                 "and the clock pin's power in mW as the macro runs and as it would be if clocked only in its ce "
                 "cycles:")
        lines += textwrap.wrap(intro, 95) + [""]
        lines += simple_table(["Instance", "clk toggles", "ce share (%)", "Clock pin", "ce cycles only"], rows, "lrrrr")
        lines += [""] + textwrap.wrap(saving_text(run, first, plan_mw), 95) + [""]

    # Limits of the estimate
    energies = sorted({f"{rise:.3f} pJ" if rise == fall else f"{rise:.3f} and {fall:.3f} pJ"
                       for _, rise, fall in first["clock_pins"].values()})
    lines += [
        "Limits of the estimate",
        "----------------------",
        "",
    ]
    views_text = (f"The macro views charge {' or '.join(energies)} on every rising and falling clock edge, whether ce "
                  f"is asserted or not, and their other pins take {first['groups']['other_pins']:.2f} mW in all in "
                  f"{first['name']}. The saving is therefore a saving in the sign-off's estimate, which rests on "
                  "these views, and not a measured one.")
    fixed_text = (f"The fixed macro power of the limits, {first['groups']['fixed']:.0f} mW, does not change with "
                  "clock gating. The estimate covers the macro clock pins alone. The clock gates that gating adds, "
                  "and the buffers between them and the macros, belong to the clock tree group, which only a run "
                  "with the gates in place can show.")
    lines += textwrap.wrap(views_text, 95) + [""] + textwrap.wrap(fixed_text, 95) + [""]
    lines += [
        "The ce shares hold for the workload test only. The activity comes from a simulation without",
        "cell delays, so no group includes glitch power.",
        "",
    ]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


def pairs(values, option):
    result = {}
    for value in values:
        name, _, rest = value.partition("=")
        if not name or not rest:
            raise InputError(f"{option} {value!r}: expected NAME=VALUE")
        result[name] = rest
    return result


def read_limits(path):
    """power.macro_mw and the power corner of a limits file."""
    limits_path = Path(path)
    if not limits_path.is_file():
        raise InputError(f"{limits_path} is missing")
    try:
        limits = tomllib.loads(limits_path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{limits_path}: {error}") from None
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not macro_mw:
        raise InputError(f"{limits_path}: no power.macro_mw table")
    return macro_mw, limits["power"].get("corner", "the power corner")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="NAME=FOLDER", help="sign-off run folder")
    parser.add_argument("--commit", action="append", default=[], metavar="NAME=COMMIT", help="commit of a run's layout")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--run-limits", action="append", default=[], metavar="NAME=LIMITS",
                        help="a run's own limits file, in place of --limits for that run")
    parser.add_argument("--rst", required=True, help="report to write")
    parser.add_argument("--clock", default="isp_clk", help="clock of the macros")
    parser.add_argument("--enable-pin", default="ce_in", help="enable pin of the macros")
    parser.add_argument("--plan-saving-mw", type=float, default=39.0, help="saving that the plan expects")
    parser.add_argument("--title", default="Bronzewing-XTC power breakdown", help="title of the report")
    parser.add_argument("--target", default="make power-report", help="make target that writes the report")
    parser.add_argument("--runs-variable", default="POWER_RUNS", help="make variable that lists the runs")
    parser.add_argument("--commits-variable", default="POWER_COMMITS", help="make variable that lists their commits")
    parser.add_argument("--table-only", action="append", default=[], metavar="NAME",
                        help="run whose power check stopped before its figures; its groups come from the table")
    parser.add_argument("--macro-set", action="append", default=[], metavar="LABEL=PATTERN",
                        help="set of macro instances, by a glob on the instance name, split out of the macro groups")
    args = parser.parse_args()

    try:
        runs_given = pairs(args.run, "--run")
        commits = pairs(args.commit, "--commit")
        unknown = sorted(set(commits) - set(runs_given))
        if unknown:
            raise InputError(f"--commit names no run: {', '.join(unknown)}")

        # Fixed macro power of the limits: the page's limits, or a run's own where --run-limits gives them
        run_limits = pairs(args.run_limits, "--run-limits")
        unknown = sorted(set(run_limits) - set(runs_given))
        if unknown:
            raise InputError(f"--run-limits names no run: {', '.join(unknown)}")
        limits_paths = {name: run_limits.get(name, args.limits) for name in runs_given}
        tables = {path: read_limits(path) for path in sorted(set(limits_paths.values()))}
        corners = sorted({corner for _, corner in tables.values()})
        if len(corners) != 1:
            raise InputError(f"the limits give the power at different corners: {', '.join(corners)}")
        corner = corners[0]
        for path, (macro_mw, _) in tables.items():
            print(f"power_report: {path}: macro_mw {', '.join(f'{cell} {value} mW' for cell, value in macro_mw.items())}")

        unknown = sorted(set(args.table_only) - set(runs_given))
        if unknown:
            raise InputError(f"--table-only names no run: {', '.join(unknown)}")
        runs = [read_run(name, folder, tables[limits_paths[name]][0], args.clock, args.enable_pin,
                         name in args.table_only)
                for name, folder in runs_given.items()]

        # Sort each run's macros into the sets, every macro into exactly one
        macro_sets = pairs(args.macro_set, "--macro-set")
        if macro_sets:
            for run in runs:
                run["sets"] = {label: [] for label in macro_sets}
                for macro in run["macros"]:
                    labels = [label for label, pattern in macro_sets.items()
                              if fnmatch.fnmatchcase(macro["instance"], pattern)]
                    if len(labels) != 1:
                        raise InputError(f"{run['name']}: macro {macro['instance']} is in {len(labels)} sets, one expected")
                    run["sets"][labels[0]].append(macro)
    except (InputError, OSError) as error:
        print(f"power_report: FAILED, {error}")
        return 1

    limits_text = " and ".join(sorted(set(limits_paths.values())))
    write_report(Path(args.rst), runs, commits, limits_text, corner, args.plan_saving_mw, args.title, args.target,
                 args.runs_variable, args.commits_variable, macro_sets)
    for run in runs:
        print(f"power_report: {run['name']}: " + ", ".join(f"{key} {value:.3f}" for key, value in run["groups"].items()) +
              f", total {run['total']:.3f} mW")
        print(f"power_report: {saving_text(run, runs[0], args.plan_saving_mw)}")
    print(f"power_report: PASS, {args.rst} written for {', '.join(run['name'] for run in runs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
