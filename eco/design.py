#!/usr/bin/env python3
"""A level's design description on the patched copies of rtl/ and tb/."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: design.py DESIGN_JSON PATCHED_FOLDER", file=sys.stderr)
        return 2
    with open(sys.argv[1]) as file:
        design = json.load(file)
    folder = sys.argv[2].rstrip("/")

    def patched(path):
        return f"{folder}/{path}" if path.startswith(("rtl/", "tb/")) else path

    design["files"] = [patched(path) for path in design["files"]]
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
