#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_json.py    Design description of a patched copy
# ----------------------------------------------------------------------------

"""Write the design description of a patched copy for the sign-off.

The sign-off reads every path from the project's root and runs the bench
there, and the bench opens its cases under tests/cases. The copy's files
are therefore named by their path from the root, and each run names its
case by a path from tests/cases into the copy.
"""

import argparse
import json
import os
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("copy", help="folder of the patched copy, from the project's root")
    parser.add_argument("out", help="design description to write")
    arguments = parser.parse_args()

    copy = os.path.normpath(arguments.copy)
    with open(os.path.join(copy, "design.json")) as source:
        design = json.load(source)

    def moved(path):
        return os.path.join(copy, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = os.path.relpath(os.path.join(copy, "tests", "cases"), os.path.join("tests", "cases"))
    plusargs = []
    for entry in bench["plusargs"]:
        if not re.fullmatch(r"\+test=\w+", entry):
            raise SystemExit(f"design_json: run {entry!r} is not a plain +test=NAME")
        plusargs.append("+test=" + os.path.join(cases, entry.split("=", 1)[1]))
    bench["plusargs"] = plusargs
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

    with open(arguments.out, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")


if __name__ == "__main__":
    main()
