# python3 eco/check_eco.py START.def FINAL.def ROUTE_DRC.rpt
# exit 1 when a cell was created, removed, moved or resized, or the router left a violation; exit 2 when an input is
# missing or cannot be read

import os
import re
import sys


def fail(code, message):
    print(f"eco check: {message}")
    sys.exit(code)


# components of a DEF, by name: master, place, orientation and status
def components(path):
    if not os.access(path, os.R_OK):
        fail(2, f"cannot read {path}")
    cells = {}
    expected = None
    entry = re.compile(r"^\s*- (\S+) (\S+)(.*);\s*$")
    place = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as layout:
        for line in layout:
            if expected is None:
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if match:
                    expected = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = entry.match(line)
            if match:
                name, master, rest = match.groups()
                where = place.search(rest)
                cells[name] = (master,) + (where.groups()[1:] + (where.group(1),) if where else ("", "", "", "UNPLACED"))
            elif line.strip():
                fail(2, f"{path}: component line not understood: {line.strip()}")
    if expected is None:
        fail(2, f"{path} has no COMPONENTS section")
    if len(cells) != expected:
        fail(2, f"{path} declares {expected} components and lists {len(cells)}")
    return cells


if len(sys.argv) != 4:
    fail(2, "usage: python3 eco/check_eco.py START.def FINAL.def ROUTE_DRC.rpt")
start_def, final_def, report = sys.argv[1:4]

before = components(start_def)
after = components(final_def)
created = [name for name in after if name not in before]
removed = [name for name in before if name not in after]
resized = [f"{name} ({before[name][0]} to {cell[0]})" for name, cell in after.items() if name in before and before[name][0] != cell[0]]
moved = [f"{name} ({' '.join(before[name][1:])} to {' '.join(cell[1:])})" for name, cell in after.items()
         if name in before and before[name][1:] != cell[1:]]

# router violations, one entry each in the report, which the router writes even when it is empty
if not os.access(report, os.R_OK):
    fail(2, f"the detailed router wrote no report {report}")
with open(report) as handle:
    violations = len(re.findall(r"^\s*violation type:", handle.read(), re.M))

failures = []
for label, names in (("created", created), ("removed", removed), ("moved", moved), ("resized", resized)):
    print(f"eco check: {len(names)} cells {label}" + (f", such as {names[0]}" if names else ""))
    if names:
        failures.append(f"{len(names)} {label}")
print(f"eco check: {violations} router violations")
if violations:
    failures.append(f"{violations} router violations")
print(f"eco check: {len(after)} cells against {len(before)} at the start")
if failures:
    fail(1, f"FAIL, {', '.join(failures)}")
print("eco check: PASS, metal-only and routed clean")
