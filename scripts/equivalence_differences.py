#!/usr/bin/env python3
"""List the differences of a failed equivalence proof, and hold them to a pattern."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report of the equivalence checker")
    parser.add_argument("--expected", required=True, help="pattern that every differing point must match")
    args = parser.parse_args()
    report = json.load(open(args.report))
    comparison = report.get("comparison")
    if not isinstance(comparison, dict) or "differences" not in comparison:
        sys.exit("equivalence: the report has no list of differences")
    differences = comparison["differences"]
    if not differences:
        sys.exit("equivalence: the report lists no difference")

    # Name each differing point and hold it to the pattern
    pattern = re.compile(args.expected)
    unexpected = 0
    for difference in differences:
        if isinstance(difference, dict) and "candidate" in difference:
            text = f"{difference['candidate']} (golden {difference.get('golden')}, {difference.get('frames')} frames)"
        else:
            text = difference if isinstance(difference, str) else json.dumps(difference, sort_keys=True)
        found = pattern.search(text)
        print(f"equivalence: differs at {text}" + ("" if found else "  (not expected)"))
        unexpected += not found
    if comparison.get("differences_truncated"):
        print("equivalence: the checker cut the list of differences short")
    print(f"equivalence: {len(differences)} differing points, {unexpected} not expected")
    if unexpected:
        sys.exit(1)


if __name__ == "__main__":
    main()
