#!/usr/bin/env python3
# Kit update of the ASAP7 platform

import argparse
import concurrent.futures
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

CAP_SCALE = {"M2": 1.10, "M3": 1.10, "M4": 1.10, "M5": 1.06, "M6": 1.06, "M7": 1.06}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("SS", "TT", "FF")

# Banned masters by rule
SLVT_WEAK_DRIVERS = ["INVxp33", "INVxp67", "BUFx2", "HB1xp67", "CKINVDCx5p33"]
THREE_GROUP_CODES = ["211", "221", "222", "311", "321", "322", "331", "332", "333"]
NESTED_COMPOUNDS = ["A2O1A1I", "A2O1A1O1I", "O2A1O1I"]

CELL_NAME = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
DRIVE = r"x[0-9p]+$"


class KitError(Exception):
    pass


def banned_families():
    """Return (family, flavours, pattern on the base name) for every family of the rule."""
    families = []
    for base in SLVT_WEAK_DRIVERS:
        families.append((f"{base} (SL)", ("SL",), re.compile(f"^{base}$")))
    for kind in ("AOI", "OAI"):
        for code in THREE_GROUP_CODES:
            families.append((kind + code, tuple(FLAVOURS), re.compile(f"^{kind}{code}{DRIVE}")))
    for stem in NESTED_COMPOUNDS:
        families.append((stem, tuple(FLAVOURS), re.compile(f"^{stem}{DRIVE}")))
    return families


def family_of(cell, families):
    match = CELL_NAME.match(cell)
    if not match:
        return None
    for family, flavours, pattern in families:
        if match["flavour"] in flavours and pattern.match(match["base"]):
            return family
    return None


def scaled(value, factor):
    return float(f"{value * factor:.6g}")


def fail(message):
    raise KitError(message)


# Technology LEF

def routing_layers(lef_text):
    names = []
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", lef_text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", match[2], re.M):
            names.append(match[1])
    return names


def update_tech_lef(source, target, changes):
    text = source.read_text()
    layers = routing_layers(text)
    missing = [layer for layer in CAP_SCALE if layer not in layers]
    if missing:
        fail(f"{source}: the technology LEF lacks routing layer {', '.join(missing)}, "
             f"whose wire capacitance the update raises")

    found = {}

    def raise_layer(match):
        name = match[1]
        if name not in CAP_SCALE:
            return match[0]
        factor = CAP_SCALE[name]

        def raise_value(value_match):
            keyword, value = value_match[1], float(value_match[2])
            new = scaled(value, factor)
            found.setdefault(name, []).append((keyword.strip(), value, new))
            return f"{value_match[1]}{new:g}"

        return re.sub(r"((?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)([-+0-9.eE]+)", raise_value, match[0])

    updated = re.sub(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", raise_layer, text, flags=re.M | re.S)

    # A LEF without any capacitance is usual for this kit, a partial one is not
    if found and set(found) != set(CAP_SCALE):
        lacking = [layer for layer in CAP_SCALE if layer not in found]
        fail(f"{source}: CPERSQDIST or EDGECAPACITANCE is given for {', '.join(sorted(found))} "
             f"but not for {', '.join(lacking)}")

    if found:
        note = "wire capacitance raised on M2 to M4 by 10% and M5 to M7 by 6%"
    else:
        note = "no layer states CPERSQDIST or EDGECAPACITANCE, so the layers are unchanged"
    target.write_text(f"# Updated copy written by scripts/kit_update.py: {note}\n" + updated)

    print(f"  technology LEF: routing layers {' '.join(layers)}")
    if not found:
        print("  technology LEF: no CPERSQDIST or EDGECAPACITANCE on any layer, copied unchanged")
        changes.append(f"{target.name}: no CPERSQDIST or EDGECAPACITANCE on any layer, unchanged")
    for layer in CAP_SCALE:
        for keyword, old, new in found.get(layer, []):
            line = f"{target.name}: {layer} {keyword} {old:g} -> {new:g}"
            print("  " + line)
            changes.append(line)
    return layers


# Extraction rules
#
# Each row of a DIST table in the OVER, UNDER, OVERUNDER (OVER a UNDER b) and
# DIAGUNDER/DIAGOVER tables reads: spacing, coupling capacitance, fringe
# capacitance, resistance. Columns 2 and 3 are raised, the spacing and the
# resistance are kept. RESOVER tables hold resistance only and are kept whole.

RULE_TABLE = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|DIAGOVER)\b(.*)$")


def update_rcx(source, target, layers, changes):
    lines = source.read_text().splitlines()
    out = []
    layer_name = None
    factor = None
    in_table = False
    totals = {layer: [0, 0.0, 0.0, set()] for layer in CAP_SCALE}

    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        header = RULE_TABLE.match(stripped)
        if header and not in_table:
            level = int(header[1])
            if level > len(layers):
                fail(f"{source}:{number}: Metal {level} is beyond the {len(layers)} routing layers of the LEF")
            layer_name = layers[level - 1]
            kind = header[2]
            factor = CAP_SCALE.get(layer_name) if kind != "RESOVER" else None
            if factor and header[3].strip():
                totals[layer_name][3].add("OVERUNDER" if "UNDER" in header[3] else kind)
            out.append(line)
            continue
        if stripped.startswith("DIST count"):
            in_table = True
            out.append(line)
            continue
        if stripped == "END DIST":
            in_table = False
            out.append(line)
            continue
        if in_table and factor:
            fields = stripped.split()
            try:
                spacing, coupling, fringe, resistance = (float(field) for field in fields)
            except ValueError:
                fail(f"{source}:{number}: expected spacing, coupling, fringe and resistance, read '{stripped}'")
            new_coupling = scaled(coupling, factor)
            new_fringe = scaled(fringe, factor)
            entry = totals[layer_name]
            entry[0] += 1
            entry[1] += coupling + fringe
            entry[2] += new_coupling + new_fringe
            out.append(f"{fields[0]} {new_coupling:g} {new_fringe:g} {fields[3]}")
            continue
        out.append(line)

    if in_table:
        fail(f"{source}: the last DIST table has no END DIST")
    missing = [layer for layer, entry in totals.items() if entry[0] == 0]
    if missing:
        fail(f"{source}: the extraction rules have no capacitance table for {', '.join(missing)}")

    target.write_text("\n".join(out) + "\n")
    for layer, (rows, old, new, kinds) in totals.items():
        line = (f"{target.name}: {layer} {rows} rows in {', '.join(sorted(kinds))} tables, "
                f"coupling plus fringe summed {old:.6g} -> {new:.6g} (x{new / old:.4f})")
        print("  " + line)
        changes.append(line)


# Layer RC for timing estimates

def update_set_rc(source, target, changes):
    text = source.read_text()
    old_caps = {}
    new_caps = {}

    def raise_layer(match):
        layer, value = match[1], float(match[3])
        if layer not in CAP_SCALE:
            return match[0]
        old_caps[layer] = value
        new_caps[layer] = scaled(value, CAP_SCALE[layer])
        return f"{match[0][:match.start(3) - match.start(0)]}{new_caps[layer]:.5E}"

    text = re.sub(r"set_layer_rc\s+-layer\s+(M\d+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)",
                  raise_layer, text)
    missing = [layer for layer in CAP_SCALE if layer not in old_caps]
    if missing:
        fail(f"{source}: no set_layer_rc capacitance for {', '.join(missing)}")

    for layer in CAP_SCALE:
        line = f"{target.name}: {layer} capacitance {old_caps[layer]:.5E} -> {new_caps[layer]:.5E}"
        print("  " + line)
        changes.append(line)

    # Scale each average by the rise of the mean over the layers that net class routes on
    spans = {"signal": ["M2", "M3", "M4", "M5", "M6", "M7"], "clock": ["M4", "M5", "M6", "M7"]}

    def raise_average(match):
        net_class, value = match[1], float(match[3])
        layers = spans[net_class]
        factor = sum(new_caps[layer] for layer in layers) / sum(old_caps[layer] for layer in layers)
        new = scaled(value, factor)
        line = (f"{target.name}: {net_class} average capacitance {value:.5E} -> {new:.5E} "
                f"(x{factor:.4f}, mean of {layers[0]} to {layers[-1]})")
        print("  " + line)
        changes.append(line)
        return f"{match[0][:match.start(3) - match.start(0)]}{new:.5E}"

    text, count = re.subn(r"set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)",
                          raise_average, text)
    if count != 2:
        fail(f"{source}: expected set_wire_rc lines for -signal and -clock, found {count}")

    header = "# Updated copy written by scripts/kit_update.py: capacitance raised 10% on M2 to M4, 6% on M5 to M7\n"
    target.write_text(header + text)


def update_layer_rc(source, target, set_rc, changes):
    text = source.read_text()
    pattern = r"^source\s+\S*setRC\.tcl\s*$"
    if not re.search(pattern, text, re.M):
        fail(f"{source}: no line that sources setRC.tcl")
    relative = os.path.relpath(set_rc, target.parent)
    replacement = f"source [file join [file dirname [info script]] {relative}]"
    text = re.sub(pattern, replacement, text, count=1, flags=re.M)
    target.write_text("# Generated by scripts/kit_update.py from flow/layer_rc.tcl\n" + text)
    line = f"{target.name}: sources {relative} in place of the installed setRC.tcl"
    print("  " + line)
    changes.append(line)


# Liberty

LIBERTY_TOKEN = re.compile(r'\{|\}|"(?:[^"\\]|\\.)*"|/\*.*?\*/', re.S)
LIBERTY_CELL = re.compile(r'^[ \t]*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', re.M)


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for token in LIBERTY_TOKEN.finditer(text, start):
        if token[0] == "{":
            depth += 1
        elif token[0] == "}":
            depth -= 1
            if depth == 0:
                end = token.end()
                if text[end:end + 1] == "\n":
                    end += 1
                return end
    raise KitError("unbalanced braces")


def filter_liberty(source, target):
    opener = gzip.open if source.name.endswith(".gz") else open
    with opener(source, "rt") as stream:
        text = stream.read()

    families = banned_families()
    kept = []
    removed = []
    pieces = []
    position = 0
    for match in LIBERTY_CELL.finditer(text):
        if match.start() < position:
            continue
        cell = match[1]
        if family_of(cell, families):
            try:
                end = group_end(text, match.start())
            except KitError:
                return str(source), None, None, f"unbalanced braces in cell {cell}"
            pieces.append(text[position:match.start()])
            position = end
            removed.append(cell)
        else:
            kept.append(cell)
    pieces.append(text[position:])
    body = "".join(pieces)

    if not kept:
        return str(source), None, None, "no cell found"
    header = (f"/* Updated copy written by scripts/kit_update.py: banned cells removed "
              f"({len(removed)}): {' '.join(removed) if removed else 'none'} */\n")
    writer = gzip.open if target.name.endswith(".gz") else open
    options = {"compresslevel": 6} if target.name.endswith(".gz") else {}
    with writer(target, "wt", **options) as stream:
        stream.write(header)
        stream.write(body)
    return str(source), kept, removed, None


def liberty_templates(config):
    """File names with PLACEHOLDER, as the platform's config.mk builds its NLDM lists."""
    text = config.read_text().replace("\\\n", " ")
    names = []
    for match in re.finditer(r"^export\s+(?:BC|TC|WC)_NLDM_(?:DFF_LIB_FILE|LIB_FILES)_T\s*=\s*(.*)$", text, re.M):
        for word in match[1].split():
            name = word.replace("$(LIB_DIR)/", "")
            if "PLACEHOLDER" in name and name not in names:
                names.append(name)
    if not names:
        fail(f"{config}: no NLDM Liberty templates found")
    return names


def update_liberty(platform, lib_out, threads, changes):
    source_dir = platform / "lib" / "NLDM"
    templates = liberty_templates(platform / "config.mk")
    jobs = {}
    links = {}
    for template in templates:
        for flavour in FLAVOURS:
            name = template.replace("PLACEHOLDER", flavour)
            path = source_dir / name
            if not path.exists():
                fail(f"{path}: Liberty file named by config.mk is missing")
            corner = next((c for c in CORNERS if f"_{c}_" in name), None)
            if corner is None:
                fail(f"{name}: no corner in the file name")
            real = path.resolve()
            if path.is_symlink() and real.parent == source_dir.resolve() and real.name != name:
                links[name] = real.name
                jobs[real.name] = (source_dir / real.name, corner, flavour)
            else:
                jobs[name] = (path, corner, flavour)

    print(f"  filtering {len(jobs)} Liberty files on {threads} threads")
    results = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=threads) as pool:
        futures = {pool.submit(filter_liberty, path, lib_out / name): name for name, (path, _, _) in jobs.items()}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            source, kept, removed, error = future.result()
            if error:
                fail(f"{source}: {error}")
            results[name] = (kept, removed)
            print(f"  {name}: {len(kept)} cells kept, {len(removed)} removed")

    for name, real in sorted(links.items()):
        (lib_out / name).symlink_to(real)
        print(f"  {name}: link to {real}, as in the platform")

    # Every family of the rule must remove something at every corner
    families = banned_families()
    banned = set()
    for corner in CORNERS:
        hits = {family: 0 for family, _, _ in families}
        for name, (path, file_corner, flavour) in jobs.items():
            if file_corner != corner:
                continue
            for cell in results[name][1]:
                hits[family_of(cell, families)] += 1
                banned.add(cell)
        empty = [family for family, count in hits.items() if count == 0]
        if empty:
            fail(f"Liberty at corner {corner}: banned family {', '.join(empty)} matches no cell in any flavour")

    for name in sorted(results):
        kept, removed = results[name]
        changes.append(f"{name}: {len(removed)} cells removed, {len(kept)} kept")

    for extra in sorted(source_dir.glob("fake*.lib")):
        shutil.copy2(extra, lib_out / extra.name)
    print(f"  copied {len(list(source_dir.glob('fakeram*.lib')))} macro Liberty files unchanged")
    for extra in sorted(source_dir.glob("asap7sc7p5t_DFFHQN*_FAKE.lib")):
        (lib_out / extra.name).symlink_to(extra)
    return sorted(banned, key=lambda cell: (CELL_NAME.match(cell)["flavour"], cell))


# Unchanged parts of the platform

def link_rest(platform, out):
    changed = {"lef", "lib", "rcx_patterns.rules", "setRC.tcl"}
    for entry in sorted(platform.iterdir()):
        if entry.name not in changed:
            (out / entry.name).symlink_to(entry)
    for lef in sorted((platform / "lef").glob("*.lef")):
        target = out / "lef" / lef.name
        if not target.exists():
            shutil.copy2(lef, target)


def main():
    parser = argparse.ArgumentParser(description="Write the updated ASAP7 platform")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--platform", type=Path, default=Path(flow_home) / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, default=Path("build/kit"))
    parser.add_argument("--layer-rc", type=Path, default=Path("flow/layer_rc.tcl"))
    parser.add_argument("--tech-lef", type=Path, help="technology LEF in place of the platform's")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    platform = args.platform.resolve()
    tech_lef = args.tech_lef or platform / "lef" / "asap7_tech_1x_201209.lef"
    out = args.out
    work = out.with_name(out.name + ".new")
    shutil.rmtree(work, ignore_errors=True)
    kit = work / "asap7"
    for folder in (kit / "lef", kit / "lib" / "NLDM"):
        folder.mkdir(parents=True)
    changes = []

    try:
        print(f"kit update: {platform} -> {out}/asap7")

        print("kit update: technology LEF")
        layers = update_tech_lef(tech_lef, kit / "lef" / "asap7_tech_1x_201209.lef", changes)

        print("kit update: setRC.tcl")
        update_set_rc(platform / "setRC.tcl", kit / "setRC.tcl", changes)

        print("kit update: flow layer RC")
        update_layer_rc(args.layer_rc, work / "layer_rc.tcl", kit / "setRC.tcl", changes)

        print("kit update: extraction rules")
        update_rcx(platform / "rcx_patterns.rules", kit / "rcx_patterns.rules", layers, changes)

        print("kit update: Liberty")
        banned = update_liberty(platform, kit / "lib" / "NLDM", args.threads, changes)

        print("kit update: unchanged views")
        link_rest(platform, kit)
    except KitError as error:
        shutil.rmtree(work, ignore_errors=True)
        print(f"kit update FAILED: {error}", file=sys.stderr)
        return 1

    (kit / "banned_cells.txt").write_text("".join(cell + "\n" for cell in banned))
    (work / "changes.txt").write_text(
        "# Generated by scripts/kit_update.py: old and new values of each changed file\n"
        + "\n".join(changes) + "\n")

    shutil.rmtree(out, ignore_errors=True)
    work.rename(out)
    by_flavour = {flavour: sum(1 for cell in banned if cell.endswith("_" + flavour)) for flavour in FLAVOURS}
    print(f"kit update: {len(banned)} banned masters "
          f"({', '.join(f'{count} {flavour}' for flavour, count in by_flavour.items())}), "
          f"listed in {out}/asap7/banned_cells.txt")
    print(f"kit update: done, changes in {out}/changes.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
