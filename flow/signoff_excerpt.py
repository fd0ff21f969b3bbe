#!/usr/bin/env python3
"""Short excerpt of a sign-off report for the run records in runs/.

Reads the report.json that the sign-off command writes and prints, as an
indented literal block for reStructuredText, the verdict, every check's
status and, for each check, its failed items and the items named on the
command line (slack/setup, ir/drop, ...), each cut to one line.

    signoff_excerpt.py build/signoff/orsay_hxe/report.json --item setup/func --item drop
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--item", action="append", default=[],
                        help="print the items whose name starts with this, passed or not")
    parser.add_argument("--width", type=int, default=100)
    parser.add_argument("--most", type=int, default=6, help="items printed for each check at most")
    args = parser.parse_args()
    report = json.load(open(args.report))
    lines = [f"verdict: {report['verdict']}" if isinstance(report["verdict"], str)
             else f"verdict: {json.dumps(report['verdict'])}"]
    for name, check in report["checks"].items():
        status = check.get("status", "?")
        items = check.get("items") or []
        passed = sum(1 for item in items if item.get("status") == "pass")
        lines.append(f"{status.upper():6} {name:12} {passed} of {len(items)} items passed")
        wanted = [item for item in items
                  if item.get("status") != "pass" or any(item.get("name", "").startswith(p) for p in args.item)]
        for item in wanted[:args.most]:
            text = f"       {item.get('status', '?'):5} {item.get('name', '')}: {item.get('text', '')}"
            lines.append(text[:args.width])
        if len(wanted) > args.most:
            lines.append(f"       ... and {len(wanted) - args.most} more")
    print("::\n")
    for line in lines:
        print("    " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
