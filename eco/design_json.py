#!/usr/bin/env python3
"""Write the design description of the patched copy (release 1.4).

The patched sources stand in the copy folder (rtl/, tb/, model/ with the
patches of eco/ applied). The description is the project's design.json
with every RTL, bench and model path moved into the copy. The sign-off
allows twelve bench runs and release 1.3 has twelve, so a run that the
patches add is not appended: it continues an existing run through the
bench's +then plusarg ("+test=split" becomes "+test=split +then=split_hold").
Vectors stay in tests/cases, where the locked folders and the new ones lie
side by side.
"""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="the frozen design's description")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, relative to the root")
    parser.add_argument("--then", action="append", default=[], metavar="RUN=NAME",
                        help="run NAME after the bench's run RUN, in the same plusargs entry")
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
    plusargs = design["bench"]["plusargs"]
    for pair in arguments.then:
        run, equals, name = pair.partition("=")
        if not equals or not run or not name or "=" in name:
            sys.exit(f"design_json: --then {pair} is not RUN=NAME")
        entries = [index for index, entry in enumerate(plusargs) if f"+test={run}" in entry.split()]
        if not entries:
            sys.exit(f"design_json: the bench has no run +test={run}")
        words = plusargs[entries[0]].split()
        if any(word.startswith("+then=") for word in words):
            sys.exit(f"design_json: run {run} already continues ({plusargs[entries[0]]})")
        plusargs[entries[0]] = " ".join(words + [f"+then={name}"])

    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design_json: {output}: {len(design['files'])} RTL files and "
          f"{len(design['bench']['plusargs'])} bench runs from {copy}")


if __name__ == "__main__":
    main()
