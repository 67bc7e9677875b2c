#!/usr/bin/env python3
"""Point the design description of a patched copy at the copy's own files."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="folder of the patched copy, from the project's root")
    args = parser.parse_args()

    path = f"{args.copy}/design.json"
    with open(path) as handle:
        design = json.load(handle)

    # Sources, bench and model of the copy. The bench reads its cases from the folder that +cases
    # names, which defaults to the project's own.
    def moved(name):
        return f"{args.copy}/{name}"

    design["files"] = [moved(name) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    bench["plusargs"] = [f"{entry} +cases={args.copy}/tests/cases" for entry in bench["plusargs"]]
    design["model"] = moved(design["model"])

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"patched design: {len(design['files'])} sources, {len(bench['plusargs'])} bench runs, under {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
