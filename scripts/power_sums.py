#!/usr/bin/env python3
# ==============================================================================
# power_sums.py : sign-off power list summed by unit and cell kind
# ==============================================================================

import argparse
import collections
import re
import sys

KINDS = [
    ("tree_above", "tree above the clock gates"),
    ("tree_gate", "clock gates"),
    ("tree_below", "tree below the clock gates"),
    ("register", "registers"),
    ("logic", "logic"),
    ("hold_buffer", "hold buffers"),
    ("repair_buffer", "repair buffers"),
    ("macro", "macros"),
    ("spare", "spares"),
    ("decap_fill", "decap and fill"),
]

MACRO_PINS = ("A_MEN", "A_REN", "A_WEN")


def plain(name):
    return name.replace("\\", "")


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            yield dict(zip(header, line.rstrip("\n").split("\t")))


def table(title, header, rows):
    # reStructuredText simple table, columns sized to their widest entry
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule]
    for index, row in enumerate(cells):
        parts = []
        for column, value in enumerate(row):
            parts.append(value.ljust(widths[column]) if column == 0 else value.rjust(widths[column]))
        lines.append("  ".join(parts).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    lines.append("")
    return "\n".join(lines)


def mw(value):
    return f"{value * 1e3:.3f}"


def uw(value):
    return f"{value * 1e6:.2f}"


def added_cells(path, power, kinds, label):
    with open(path) as handle:
        names = {plain(line.split()[0]) for line in handle if line.strip()}
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    found = set()
    for row in read_table(power):
        name = plain(row["instance"])
        if name not in names:
            continue
        found.add(name)
        entry = sums[kinds[name]["kind"]]
        entry[0] += 1
        for index, key in enumerate(("internal_w", "switching_w", "leakage_w", "total_w")):
            entry[index + 1] += float(row[key])
    if found != names:
        sys.exit(f"power_sums: {len(names - found)} listed cells are not in the power list")
    rows = []
    for key, kind_label in KINDS:
        if key in sums:
            count, internal, switching, leak, total = sums[key]
            rows.append([kind_label, count, uw(internal), uw(switching), uw(leak), uw(total)])
    totals = [sum(entry[index] for entry in sums.values()) for index in range(5)]
    rows.append(["total", totals[0]] + [uw(value) for value in totals[1:]])
    return table(f"Power of the listed cells by kind, {label} (uW):",
                 ["kind", "cells", "internal", "switching", "leakage", "total"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off power run")
    parser.add_argument("--kinds", required=True, help="output of power_kinds.tcl on the same layout")
    parser.add_argument("--activity", required=True, help="activity.tcl of the same sign-off run")
    parser.add_argument("--label", required=True)
    parser.add_argument("--cells", help="list of added cells, one instance name first on each line")
    args = parser.parse_args()

    kinds = {plain(row["instance"]): row for row in read_table(args.kinds)}
    activity = read_activity(args.activity)

    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_cells = collections.Counter()
    free = collections.defaultdict(lambda: [0, 0.0])
    gate_leaves = collections.defaultdict(lambda: [0, 0.0])
    leakage = 0.0
    missing = 0
    for row in read_table(args.power):
        name = plain(row["instance"])
        if name not in kinds:
            missing += 1
            continue
        kind = kinds[name]
        internal, switching, leak, total = (float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w"))
        entry = by_kind[kind["kind"]]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leak
        entry[4] += total
        leakage += leak
        unit = kind["unit"]
        by_unit[unit][kind["kind"]] += total
        by_unit[unit]["all"] += total
        if kind["kind"] != "decap_fill":
            unit_cells[unit] += 1
        if kind["kind"] in ("register", "spare") and kind["leaf"] == "free":
            label = unit if kind["kind"] == "register" else "spares"
            free[(label, kind["clock"])][0] += 1
            free[(label, kind["clock"])][1] += total
        if kind["kind"] == "register" and kind["leaf"] not in ("-", "free"):
            gate_leaves[plain(kind["leaf"])][0] += 1
            gate_leaves[plain(kind["leaf"])][1] += total
    if missing:
        sys.exit(f"power_sums: {missing} instances of the power list have no kind")

    grand = sum(entry[4] for entry in by_kind.values())
    out = [f".. Generated by scripts/power_sums.py from the sign-off power list of {args.label}.", ""]

    rows = []
    for key, label in KINDS:
        count, internal, switching, leak, total = by_kind.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        rows.append([label, count, mw(internal), mw(switching), mw(leak), mw(total), f"{100 * total / grand:.1f}"])
    rows.append(["total", sum(entry[0] for entry in by_kind.values()), "", "", mw(leakage), mw(grand), "100.0"])
    out.append(table(f"Power by cell kind, {args.label} (mW):", ["kind", "cells", "internal", "switching", "leakage", "total", "%"], rows))

    columns = ["tree_above", "tree_gate", "tree_below", "register", "logic", "hold_buffer", "repair_buffer", "macro", "spare"]
    heads = ["tree", "gates", "below", "regs", "logic", "hold", "repair", "macros", "spares"]
    rows = []
    for unit in sorted(by_unit, key=lambda name: -by_unit[name]["all"]):
        sums = by_unit[unit]
        rows.append([unit, unit_cells[unit]] + [mw(sums[key]) for key in columns] + [mw(sums["all"])])
    out.append(table(f"Power by unit and kind, {args.label} (mW):", ["unit", "cells"] + heads + ["total"], rows))

    rows = []
    for (unit, clock), (count, total) in sorted(free.items(), key=lambda item: -item[1][1]):
        rows.append([unit, clock, count, mw(total), f"{1e6 * total / count:.2f}"])
    rows.append(["total", "", sum(value[0] for value in free.values()), mw(sum(value[1] for value in free.values())), ""])
    out.append(table(f"Registers on free-running leaves, {args.label}:", ["unit", "clock", "registers", "mW", "uW each"], rows))

    source = {clock: activity[clock][0] for clock in ("clk", "aclk")}
    rows = []
    per_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for gate, (count, total) in gate_leaves.items():
        clock = "aclk" if gate.startswith("u_axi") else "clk"
        density = activity.get(gate + ".GCLK", (None, None))[0]
        if density is None:
            sys.exit(f"power_sums: no activity on {gate}.GCLK")
        fraction = density / source[clock]
        unit = gate.split(".")[0]
        entry = per_unit[unit]
        entry[0] += 1
        entry[1] += count
        entry[2] += fraction * count
        entry[3] += total
    for unit, (gates, count, weighted, total) in sorted(per_unit.items(), key=lambda item: -item[1][3]):
        rows.append([unit, gates, count, f"{weighted / count:.4f}", mw(total)])
    out.append(table(f"Clock gates by unit, {args.label} (open fraction weighted by leaves):",
                     ["unit", "gates", "registers", "open", "registers mW"], rows))

    rows = []
    for name in sorted(kind for kind in kinds if kinds[kind]["kind"] == "macro"):
        duties = [activity.get(f"{name}.{pin}", (None, None))[1] for pin in MACRO_PINS]
        if None in duties:
            sys.exit(f"power_sums: no activity on a control pin of {name}")
        power = next(float(row["total_w"]) for row in read_table(args.power) if plain(row["instance"]) == name)
        rows.append([name.split(".u_macro")[0]] + [f"{duty:.4f}" for duty in duties] + [mw(power)])
    out.append(table(f"Macros, share of cycles with each control high, {args.label}:",
                     ["macro", "enabled", "read", "write", "mW"], rows))

    if args.cells:
        out.append(added_cells(args.cells, args.power, kinds, args.label))

    print("\n".join(out))


if __name__ == "__main__":
    main()
