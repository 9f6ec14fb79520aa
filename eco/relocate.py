#!/usr/bin/env python3
"""Point the copied design.json and file list at the patched copy, whose
paths count from the project's root like those of the release."""

import json
import os
import sys


def main():
    copy = sys.argv[1].rstrip("/")

    def moved(path):
        return os.path.join(copy, path) if os.path.exists(os.path.join(copy, path)) else path

    design_path = os.path.join(copy, "design.json")
    design = json.load(open(design_path))
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])

    # The bench runs from the project's root and opens its cases under
    # +cases, so the copy's cases need the plusarg as well as the data entry.
    bench = design["bench"]
    bench["data"] = [moved(path) for path in bench.get("data") or []]
    cases = moved("tests/cases")
    if cases != "tests/cases":
        bench["plusargs"] = [entry if "+cases=" in entry else f"{entry} +cases={cases}" for entry in bench["plusargs"]]

    with open(design_path, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")

    list_path = os.path.join(copy, "rtl", "files.f")
    lines = []
    for line in open(list_path):
        word = line.strip()
        lines.append(moved(word) + "\n" if word and not word.startswith(("#", "/", "+", "-")) else line)
    open(list_path, "w").write("".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
