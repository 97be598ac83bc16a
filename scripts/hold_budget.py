#!/usr/bin/env python3
# ==================================================================
# hold_budget.py : hold buffers of a layout against a budget
# ==================================================================

"""Reads the report of flow/hold_classes.tcl (hold buffers by stage and
class of the endpoint reached) and fails if the layout holds more hold
buffers than the budget, or if the report cannot be read in full: its
count line, the class table and the table's total, which must equal the
count."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", type=int, required=True)
    args = parser.parse_args()

    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"hold_budget: FAIL, cannot read {args.report}: {error}")
        return 1

    count = None
    classes = []
    total = None
    in_table = False
    for line in lines:
        match = re.match(r"^Hold buffers in the layout: (\d+)$", line)
        if match:
            count = int(match.group(1))
            continue
        if line.startswith("Class of the endpoint reached"):
            in_table = True
            continue
        if in_table:
            words = line.split()
            if not words:
                in_table = False
                continue
            if not re.fullmatch(r"\d+", words[-1]):
                print(f"hold_budget: FAIL, unparsed line in the class table: {line}")
                return 1
            if words[0] == "total":
                total = int(words[-1])
                in_table = False
            else:
                classes.append((" ".join(w for w in words if not re.fullmatch(r"\d+", w)), int(words[-1])))

    if count is None or total is None or not classes:
        print(f"hold_budget: FAIL, {args.report} holds no count, class table or total")
        return 1
    if total != count:
        print(f"hold_budget: FAIL, the class table totals {total}, the count line says {count}")
        return 1

    for name, number in sorted(classes, key=lambda item: -item[1]):
        print(f"hold_budget: {number:6d}  {name}")
    if count > args.limit:
        print(f"hold_budget: FAIL, {count} hold buffers, at most {args.limit}")
        return 1
    print(f"hold_budget: PASS, {count} hold buffers, at most {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
