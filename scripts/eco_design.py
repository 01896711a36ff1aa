#!/usr/bin/env python3
"""Design description of an ECO's patched sources."""

import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the base")
    parser.add_argument("--sources", required=True, help="folder of the patched copies of rtl, tb and model")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    design = json.load(open(args.design))
    sources = pathlib.Path(args.sources)

    # Point the RTL, the bench and the model at the patched copies
    def moved(path):
        copy = sources / path
        if not copy.is_file():
            raise SystemExit(f"eco design: no patched copy of {path}")
        return str(copy)

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(args.out, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
