#!/usr/bin/env python3
"""Write the design description of the patched copy (release 1.4).

The patched sources stand in the copy folder (rtl/, tb/, model/ with the
patches of eco/ applied). The description is the project's design.json
with every RTL, bench and model path moved into the copy and the runs
that the patches add appended to the bench's list. Vectors stay in
tests/cases, where the locked folders and the new ones lie side by side.
"""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="the frozen design's description")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, relative to the root")
    parser.add_argument("--run", action="append", default=[], help="a bench run that the patch adds")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    design = json.loads(pathlib.Path(arguments.design).read_text())
    copy = pathlib.Path(arguments.copy)

    def moved(path):
        target = copy / path
        if not target.is_file():
            sys.exit(f"design_json: {target} is missing from the patched copy")
        return str(target)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    for run in arguments.run:
        plusarg = f"+test={run}"
        if plusarg in design["bench"]["plusargs"]:
            sys.exit(f"design_json: run {run} is already in the bench's list")
        design["bench"]["plusargs"].append(plusarg)

    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design_json: {output}: {len(design['files'])} RTL files and "
          f"{len(design['bench']['plusargs'])} bench runs from {copy}")


if __name__ == "__main__":
    main()
