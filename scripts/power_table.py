"""Power of a sign-off run summed by kind, by unit and by threshold, from its instance table."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict

KINDS = ["macros", "clock tree", "clock gates", "registers", "hold buffers", "other logic", "fillers and taps"]
PARTS = ["internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
         "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def kind_of(instance, cell):
    if cell.startswith("fakeram"):
        return "macros"
    if cell.startswith(("FILLER", "TAPCELL")):
        return "fillers and taps"
    if cell.startswith("ICG"):
        return "clock gates"
    if instance.startswith(("clkbuf_", "macro_clock_buffer")):
        return "clock tree"
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "registers"
    if instance.startswith("hold"):
        return "hold buffers"
    return "other logic"


def unit_of(instance):
    parts = instance.split(".")
    if parts[0] == "u_banks" and len(parts) > 1 and parts[1].startswith("u_"):
        return "u_banks." + parts[1]
    if parts[0].startswith("u_") and len(parts) > 1:
        return parts[0]
    return "top level"


def clock_domains(netlist):
    """Each clock tree buffer's unit: that of the nearest clock gate above it, or the free clock."""
    text = open(netlist).read()
    cells = {}
    driver = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        name = name.lstrip("\\")
        cells[name] = (master, pins)
        for pin in ("Y", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = name
    domains = {}
    for name, (master, pins) in cells.items():
        if not name.startswith(("clkbuf_", "macro_clock_buffer")):
            continue
        current = name
        for _ in range(64):
            net = cells[current][1].get("A") or cells[current][1].get("CLK")
            above = driver.get(net)
            if above is None:
                domains[name] = "free clock"
                break
            if cells[above][0].startswith("ICG"):
                domains[name] = unit_of(above)
                break
            current = above
        else:
            domains[name] = "free clock"
    return domains


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "macro"


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))))
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the sign-off run's folder, holding report.json and power/instances.tsv")
    parser.add_argument("--netlist", help="the layout's netlist, to give each clock tree buffer the unit of its gate")
    parser.add_argument("--full-clock-mw", type=float, default=None,
                        help="a macro's Liberty power when clocked in every cycle, for its clock duty")
    args = parser.parse_args()

    try:
        report = json.load(open(f"{args.run}/report.json"))
        figures = report["figures"]
        handle = open(f"{args.run}/power/instances.tsv")
    except (OSError, KeyError, ValueError) as error:
        print(f"power table: {error}", file=sys.stderr)
        return 2
    missing = [part for part in ["power_mw"] + PARTS if part not in figures]
    if missing:
        print(f"power table: no figure {', '.join(missing)} in {args.run}/report.json", file=sys.stderr)
        return 2

    domains = clock_domains(args.netlist) if args.netlist else {}
    by_kind = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    by_unit = defaultdict(lambda: defaultdict(float))
    leakage = defaultdict(lambda: [0.0, 0])
    macros = {}
    count = 0
    for row in csv.DictReader(handle, delimiter="\t"):
        try:
            internal, switching, leak = (float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w"))
        except (KeyError, ValueError):
            print(f"power table: line not understood: {row}", file=sys.stderr)
            return 2
        count += 1
        kind = kind_of(row["instance"], row["cell"])
        entry = by_kind[kind]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leak
        entry[3] += 1
        unit = domains.get(row["instance"], unit_of(row["instance"]))
        by_unit[unit][kind] += internal + switching + leak
        if kind != "fillers and taps":
            vt = vt_of(row["cell"])
            leakage[vt][0] += leak
            leakage[vt][1] += 1
        if kind == "macros":
            macros[row["instance"]] = (internal, switching, leak)
    if count == 0:
        print("power table: the instance table is empty", file=sys.stderr)
        return 2

    total = figures["power_mw"]
    print(table("Figures (mW)", ["figure", "mW"],
                [["power_mw", f"{total:.2f}"]] + [[part, f"{figures[part]:.2f}"] for part in PARTS]
                + [["power_mw - macro_power_mw", f"{total - figures['macro_power_mw']:.2f}"]]))
    rows = []
    for kind in KINDS:
        internal, switching, leak, cells = by_kind[kind]
        rows.append([kind, cells, f"{internal:.2f}", f"{switching:.2f}", f"{leak:.3f}", f"{internal + switching + leak:.2f}"])
    summed = sum(sum(value[:3]) for value in by_kind.values())
    rows.append(["all", count, "", "", "", f"{summed:.2f}"])
    print(table("By kind, from the instance table (mW)", ["kind", "cells", "internal", "switching", "leakage", "total"], rows))
    rows = []
    for unit in sorted(by_unit):
        values = by_unit[unit]
        rows.append([unit] + [f"{values[kind]:.2f}" for kind in KINDS] + [f"{sum(values.values()):.2f}"])
    print(table("By unit and kind (mW)", ["unit"] + KINDS + ["total"], rows))
    rows = [[vt, leakage[vt][1], f"{leakage[vt][0]:.3f}"] for vt in ["SLVT", "LVT", "RVT", "macro"] if vt in leakage]
    print(table("Leakage by threshold (mW)", ["class", "cells", "leakage"], rows))
    rows = []
    for name in sorted(macros):
        internal, switching, leak = macros[name]
        duty = f"{100.0 * internal / args.full_clock_mw:.1f}%" if args.full_clock_mw else ""
        rows.append([name, f"{internal:.3f}", f"{leak:.3f}", duty])
    print(table("Macros, Liberty part (mW)", ["macro", "internal", "leakage", "clock duty"], rows))
    print(f"instance table sum {summed:.2f} mW against power_mw {total:.2f} mW; the stated macro power "
          f"({total - summed:.2f} mW) is in power_mw and macro_power_mw only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
