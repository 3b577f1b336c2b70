#!/usr/bin/env python3
"""Five worst setup paths at SS and five worst hold paths at FF of a sign-off run, by unit.

Reads the path reports that the sign-off command wrote for the func mode
(timing/func/SS/setup.rpt and timing/func/FF/hold.rpt under its output folder)
and names each path's unit from the first level of its start and end points,
with the module that the top level instantiates there (rtl/kokopu_srs.sv).
Prints a reStructuredText table for a run record. Exits 1 when a report is
missing or holds no path, so that a record is never written from nothing.

    flow/worst_paths.py SIGNOFF_DIR [--count 5]
"""
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def top_units():
    """Instance name at the top level -> module name."""
    text = (ROOT / "rtl" / "kokopu_srs.sv").read_text()
    units = {}
    for match in re.finditer(r"\b(srs_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(", text):
        units[match.group(2)] = match.group(1)
    return units


def unit_of(point, units):
    """The top-level unit of a start or end point."""
    first = point.split(".")[0]
    if first.startswith("g_lane["):
        return "srs_lane " + first[len("g_lane"):]
    if first in units:
        return units[first]
    if "." not in point:
        return "port" if not point.startswith(("_", "clk", "clock", "place", "hold", "wire")) else "top level"
    return "top level"


def paths(report):
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    found = []
    for block in blocks:
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if start and end and slack:
            found.append((float(slack.group(1)), start.group(1), end.group(1),
                          group.group(1) if group else "-"))
        elif start or end or slack:
            sys.exit(f"worst_paths: unparsed path block in {report}: {block[:200]!r}")
    if not found:
        sys.exit(f"worst_paths: no path in {report}")
    return sorted(found)


def table(title, rows, units, count):
    out = [title, "", ".. list-table::", "   :header-rows: 1", "",
           "   * - Slack (ps)", "     - Start point", "     - End point", "     - Group", "     - Unit"]
    seen = set()
    for slack, start, end, group in rows:
        if (start, end) in seen:
            continue
        seen.add((start, end))
        start_unit, end_unit = unit_of(start, units), unit_of(end, units)
        unit = start_unit if start_unit == end_unit else f"{start_unit} to {end_unit}"
        out += [f"   * - {slack * 1000:+.1f}", f"     - ``{start}``", f"     - ``{end}``",
                f"     - {group}", f"     - {unit}"]
        if len(seen) == count:
            break
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", type=pathlib.Path)
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    units = top_units()
    if not units:
        sys.exit("worst_paths: no unit found in the top level")
    setup = args.signoff_dir / "timing" / "func" / "SS" / "setup.rpt"
    hold = args.signoff_dir / "timing" / "func" / "FF" / "hold.rpt"
    for report in (setup, hold):
        if not report.is_file():
            sys.exit(f"worst_paths: missing {report}")
    print(table(f"Five worst setup paths, func mode, SS ({setup})", paths(setup), units, args.count))
    print(table(f"Five worst hold paths, func mode, FF ({hold})", paths(hold), units, args.count))


if __name__ == "__main__":
    main()
