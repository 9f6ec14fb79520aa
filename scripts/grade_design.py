#!/usr/bin/env python3
"""Write the design description of a speed grade.

The grade's core_clk period is read from the grade table in
constraints/leucite_sfu_grade.tcl, the one place that holds it, and
replaces core_clk's period_ns and target_ns in design.json. Every other
key is copied unchanged, so the written file cannot drift from
design.json. The output is a build product and is not committed.

usage: grade_design.py GRADE DESIGN_JSON GRADE_TCL OUT_JSON
"""
import json
import re
import sys


def grade_periods(tcl_text):
    """Return {grade: period} from the sfu_grades table."""
    match = re.search(r"set sfu_grades \{(.*?)\n\}", tcl_text, re.S)
    if not match:
        raise SystemExit("grade_design: no 'set sfu_grades {...}' table in the grade file")
    periods = {}
    for line in match.group(1).splitlines():
        line = line.strip()
        if not line:
            continue
        entry = re.fullmatch(r"(\S+)\s+\{(.*)\}", line)
        if not entry:
            raise SystemExit(f"grade_design: cannot read grade table line: {line!r}")
        fields = entry.group(2).split()
        if len(fields) % 2:
            raise SystemExit(f"grade_design: odd key/value list in line: {line!r}")
        values = dict(zip(fields[0::2], fields[1::2]))
        if "period" not in values:
            raise SystemExit(f"grade_design: grade {entry.group(1)} has no period")
        periods[entry.group(1)] = float(values["period"])
    if not periods:
        raise SystemExit("grade_design: the grade table is empty")
    return periods


def main(argv):
    if len(argv) != 5:
        raise SystemExit(__doc__)
    grade, design_path, tcl_path, out_path = argv[1:]
    periods = grade_periods(open(tcl_path).read())
    if grade not in periods:
        raise SystemExit(f"grade_design: grade {grade} is not in the table ({', '.join(periods)})")
    design = json.load(open(design_path))
    clocks = [c for c in design.get("clocks") or [] if c.get("port") == "core_clk"]
    if len(clocks) != 1:
        raise SystemExit("grade_design: design.json must hold exactly one core_clk clock")
    clocks[0]["period_ns"] = periods[grade]
    clocks[0]["target_ns"] = periods[grade]
    with open(out_path, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main(sys.argv)
