#!/usr/bin/env python3
# ==============================================================================
# cells_by_unit.py : synthesized cells and registers by unit
# ==============================================================================
"""Counts the cells of the flat synthesized netlist by unit and prints the
table of the specification's units section.

Registers, clock gates, macros and named cells keep the instance path of
their unit. An unnamed gate is counted with the unit of the nearest register,
macro or output port that it feeds, found by a breadth-first walk backwards
from all of them at once. A gate at equal depth from two units goes to the
first in data-flow order."""

import argparse
import collections
import re
import sys

UNITS = [
    ("frontend", "twfl_frontend", ["u_frontend."]),
    ("detector", "twfl_detector (3)", ["u_detector_"]),
    ("ring", "twfl_ring (3)", ["u_ring_"]),
    ("sram", "twfl_sram (6), with ties", []),
    ("search", "twfl_search, control", ["u_search."]),
    ("lane", "twfl_lane", ["u_search.lane_gen["]),
    ("energy", "twfl_energy", ["u_search.u_energy."]),
    ("peak", "twfl_peak", ["u_search.u_peak."]),
    ("distance", "twfl_distance", ["u_distance."]),
    ("event", "twfl_event", ["u_event."]),
    ("axi", "twfl_axi", ["u_axi."]),
    ("regs", "twfl_regs", ["u_regs."]),
    ("reset", "reset synchronizers", ["u_core_reset.", "u_reset_sync_axi.", "u_reset_async_axi."]),
]
ORDER = {key: index for index, (key, _, _) in enumerate(UNITS)}

PORT_UNITS = [
    ("s_axi_", "axi"),
    ("evt_", "event"),
    ("trig_flag", "detector"),
]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def unit_of_name(name):
    best = None
    for key, _, prefixes in UNITS:
        for prefix in prefixes:
            if name.startswith(prefix) and (best is None or len(prefix) > best[1]):
                best = (key, len(prefix))
    return best[0] if best else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lanes", type=int, required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    module = re.search(r"\bmodule\s+(\w+)", text)
    if not module:
        sys.exit("cells_by_unit: no module in %s" % args.netlist)

    outputs = set()
    for line in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        outputs.update(name.strip() for name in line.split(","))

    # Instances and nets
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = CONNECTION.findall(body)
        if not pins:
            sys.exit("cells_by_unit: no pins parsed on %s" % name)
        inputs = []
        for pin, net in pins:
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                driver[net] = name
            else:
                inputs.append(net)
        cells[name] = (master, inputs)

    if not cells:
        sys.exit("cells_by_unit: no cells parsed in %s" % args.netlist)

    # Units of named cells and register counts
    unit = {}
    registers = collections.Counter()
    for name, (master, _) in cells.items():
        if master.startswith("RM_"):
            unit[name] = "sram"
            continue
        key = unit_of_name(name)
        if key:
            unit[name] = key
        if re.match(r"sg13g2_s?df", master):
            if not key:
                sys.exit("cells_by_unit: register %s has no unit" % name)
            registers[key] += 1

    # Unnamed gates go to the nearest sink
    frontier = collections.deque()
    for name in sorted(unit, key=lambda n: ORDER[unit[n]]):
        frontier.append(name)
    for net in sorted(outputs):
        base = net.split("[")[0].strip()
        for prefix, key in PORT_UNITS:
            if base.startswith(prefix) and net in driver and driver[net] not in unit:
                unit[driver[net]] = key
                frontier.append(driver[net])
    while frontier:
        level = list(frontier)
        frontier.clear()
        claims = {}
        for name in level:
            for net in cells[name][1]:
                source = driver.get(net)
                if source is None or source in unit:
                    continue
                key = unit[name]
                if source not in claims or ORDER[key] < ORDER[claims[source]]:
                    claims[source] = key
        for source, key in claims.items():
            unit[source] = key
            frontier.append(source)

    counts = collections.Counter(unit.values())
    orphans = [name for name in cells if name not in unit]
    total = len(cells)

    # Table
    rows = []
    for key, label, _ in UNITS:
        if key == "lane":
            label = "%s (%d)" % (label, args.lanes)
        rows.append((label, counts[key], registers[key]))
    if orphans:
        rows.append(("not attributed (unread, constant)", len(orphans), 0))
    rows.append(("total", total, sum(registers.values())))
    width = max(len(row[0]) for row in rows)
    rule = "=" * width + " ====== =========  ======"
    print(rule)
    print("Unit".ljust(width) + "  Cells Registers   Share")
    print(rule)
    for label, count, register_count in rows:
        share = "%5.1f%%" % (100.0 * count / total)
        print("%s %6d %9d  %s" % (label.ljust(width), count, register_count, share))
    print(rule)
    print()
    lane_cells = counts["lane"] / args.lanes
    print("Per lane: %.0f cells, %.0f registers (%d lanes)"
          % (lane_cells, registers["lane"] / args.lanes, args.lanes))


if __name__ == "__main__":
    main()
