#!/usr/bin/env python3
"""Path classes of a timing run: worst slack and failing ends of each class.

Reads the tab-separated list that scripts/path_ends.tcl writes (end, start, slack, arrival, stages) and sorts every
end into the first class whose pattern matches its end or start pin, then prints one row a class.
Usage: path_classes.py ENDS.tsv [--examples N]
An unparsed line, an empty list or an end that no class takes (there is a last class, "other", so none is lost)
stops the script with exit 2.
"""
import re
import sys

# (class, where, pattern): where is "end", "start" or "either"; the first match wins
CLASSES = [
    ("stream port m_axis_tready (the output register's enable)", "start", r"^m_axis_tready$"),
    ("stream ports", "either", r"^(s_axis_|m_axis_|scan_|rst_core_n)"),
    ("macro inputs", "end", r"\.u_ram/"),
    ("running tile sums", "end", r"u_sweep\.g_lane\[\d\]\.u_lane\.sum[\[$/]"),
    ("level-0 update (read, increment, write back)", "end",
     r"u_banks\.u_hist0\.(write_word|forward_[cd]|valid_[b-e]|row_[b-e]|bin_[b-e]|column_[b-d])[\[$/]"),
    ("sweep lane arithmetic (scaling, division)", "end", r"u_sweep\.g_lane\[\d\]\.u_lane\."),
    ("sweep control", "end", r"u_banks\.u_sweep\."),
    ("bank words and geometry into tile selects and blends", "end", r"u_banks\.u_blend\d\."),
    ("histogram levels (binning, counting, geometry)", "end", r"u_banks\.u_hist\d\."),
    ("line words (readers, windows, writers)", "end", r"(word|read_data)"),
    ("pyramid", "end", r"^u_pyramid\."),
    ("reconstruction", "end", r"^u_recon\."),
    ("ingress, sequencer, egress", "end", r"^u_(ingress|seq|egress|sync)\."),
    ("other", "end", r""),
]


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: path_classes.py ENDS.tsv [--examples N]")
    examples = 0
    if "--examples" in sys.argv:
        examples = int(sys.argv[sys.argv.index("--examples") + 1])
    rows = []
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                print(f"path classes: line {number} does not parse: {line.strip()}")
                sys.exit(2)
            rows.append((fields[0], fields[1], float(fields[2])))
    if not rows:
        print("path classes: no ends in the list")
        sys.exit(2)
    table = {name: [] for name, _, _ in CLASSES}
    for end, start, slack in rows:
        for name, where, pattern in CLASSES:
            ends = {"end": [end], "start": [start], "either": [end, start]}[where]
            if any(re.search(pattern, pin) for pin in ends):
                table[name].append((slack, start, end))
                break
    print(f"{'class':56s} {'ends':>6s} {'worst (ps)':>10s} {'failing':>8s} {'TNS (ps)':>9s}")
    for name, _, _ in CLASSES:
        found = sorted(table[name])
        if not found:
            print(f"{name:56s} {0:6d} {'--':>10s} {0:8d} {0:9.1f}")
            continue
        failing = [slack for slack, _, _ in found if slack < 0]
        print(f"{name:56s} {len(found):6d} {found[0][0]:10.1f} {len(failing):8d} {sum(failing):9.1f}")
    print(f"{'all':56s} {len(rows):6d} {min(r[2] for r in rows):10.1f} {sum(1 for r in rows if r[2] < 0):8d} "
          f"{sum(r[2] for r in rows if r[2] < 0):9.1f}")
    if examples:
        for name, _, _ in CLASSES:
            for slack, start, end in sorted(table[name])[:examples]:
                print(f"  {name[:24]:24s} {slack:8.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()
