#!/usr/bin/env python3
# Renamed copy of a design's sources

import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.MULTILINE)


def declared(text):
    return [match.group(2) for match in DECLARATION.finditer(text)]


def main():
    parser = argparse.ArgumentParser(
        description="Copy SystemVerilog sources with a suffix on the name of every module and package they declare")
    parser.add_argument("--suffix", required=True)
    parser.add_argument("--out", required=True, help="folder of the copies, one file for each source")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # Collect the names that the sources declare
    texts = {pathlib.Path(source): pathlib.Path(source).read_text() for source in args.sources}
    names = sorted({name for text in texts.values() for name in declared(text)})
    if not names:
        sys.exit("rename: the sources declare no module")
    old_name = re.compile(r"\b(" + "|".join(re.escape(name) for name in names) + r")\b")

    # Write each copy with every use of every name renamed
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    copies = {}
    for source, text in texts.items():
        copy = out / source.name
        if copy in copies.values():
            sys.exit(f"rename: two sources are named {source.name}")
        copy.write_text(old_name.sub(lambda match: match.group(1) + args.suffix, text))
        copies[source] = copy

    # Check that each copy declares only renamed names, as many as its
    # source, and uses no old name
    problems = []
    for source, copy in copies.items():
        text = copy.read_text()
        new_names = declared(text)
        if len(new_names) != len(declared(texts[source])):
            problems.append(f"{copy}: {len(new_names)} declarations, {len(declared(texts[source]))} in {source}")
        for name in new_names:
            if not name.endswith(args.suffix) or name[:-len(args.suffix)] not in names:
                problems.append(f"{copy}: {name} is not renamed")
        for line_number, line in enumerate(text.splitlines(), 1):
            for match in old_name.finditer(line):
                problems.append(f"{copy}:{line_number}: {match.group(1)} is left")
    if problems:
        print("\n".join(problems))
        sys.exit(f"rename: {len(problems)} problems in the copies in {out}")
    print(f"rename: {len(names)} modules and packages renamed with {args.suffix} in {len(copies)} files in {out}: "
          + ", ".join(names))


if __name__ == "__main__":
    main()
