#!/usr/bin/env python3
"""Worst setup and hold path of each mode, from a sign-off run's timing reports, for runs/.

    python3 scripts/path_excerpts.py build/signoff/twrx_chip runs/signoff-12-paths.txt

Each report (timing/MODE/CORNER/setup.rpt and hold.rpt) holds paths from Startpoint to slack. For each mode
the path with the lowest setup slack over the corners and the one with the lowest hold slack are copied out,
with every corner's worst slack listed. A missing report or a report without a slack line stops the script.
"""
import re
import sys

MODES = ["func", "shift", "bist"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def worst_path(path):
    with open(path) as report:
        text = report.read()
    paths = [block for block in re.split(r"(?=^Startpoint:)", text, flags=re.M) if block.startswith("Startpoint:")]
    worst = None
    for block in paths:
        found = re.search(r"^\s*(-?\d+\.\d+)\s+slack", block, flags=re.M)
        if not found:
            sys.exit("path_excerpts: a path without a slack line in %s" % path)
        slack = float(found.group(1))
        if worst is None or slack < worst[0]:
            worst = (slack, block[:found.end()].rstrip())
    if worst is None:
        sys.exit("path_excerpts: no path in %s" % path)
    return worst


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    run, out = sys.argv[1], sys.argv[2]
    lines = ["Worst setup and hold path of each mode, copied by scripts/path_excerpts.py from the timing",
             "reports of %s." % run, ""]
    for mode in MODES:
        for check in ["setup", "hold"]:
            found = [(worst_path("%s/timing/%s/%s/%s.rpt" % (run, mode, corner, check)), corner) for corner in CORNERS]
            lines.append("%s %s, worst slack by corner: %s" % (mode, check, ", ".join(
                "%s %.3f ns" % (corner, slack) for (slack, block), corner in found)))
            (slack, block), corner = min(found, key=lambda item: item[0][0])
            lines += ["=" * 100, "%s, %s, %s: worst slack %.3f ns" % (mode, corner, check, slack), "=" * 100,
                      block, ""]
    with open(out, "w") as stream:
        stream.write("\n".join(lines))


if __name__ == "__main__":
    main()
