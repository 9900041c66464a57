#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

LIMIT_PCT = 3.0
TOP = "windlass_sre"
PARTITIONS = ("sre_slice", "sre_front")
DROP = re.compile(r"^\s*([-+0-9.eE]+) %.*?, ([-+0-9.eE]+) mV")


class DropError(Exception):
    pass


def drops(folder, level, suffix):
    """{rail: (percent, millivolts)} from the ir check of a level's sign-off report."""
    path = os.path.join(folder, level + suffix, "report.json")
    if not os.path.isfile(path):
        raise DropError(f"no sign-off report {path}")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise DropError(f"{path} cannot be read: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise DropError(f"{path} has no ir check")
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        match = DROP.match(item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not match:
            raise DropError(f"{level} {rail}: no drop measured ({item.get('text', '')})")
        found[rail] = (float(match.group(1)), float(match.group(2)))
    if not found:
        raise DropError(f"{path}: the ir check gives no drop")
    return found


def main():
    parser = argparse.ArgumentParser(description="Add the static drop of the top and of each partition on every rail.")
    parser.add_argument("--reports", default="build/signoff", help="folder with LEVEL/report.json of each level")
    parser.add_argument("--suffix", default="", help="added to each level's folder name, such as -1ghz")
    arguments = parser.parse_args()

    try:
        top = drops(arguments.reports, TOP, arguments.suffix)
        inner = {level: drops(arguments.reports, level, arguments.suffix) for level in PARTITIONS}
        for level, rails in inner.items():
            if set(rails) != set(top):
                raise DropError(f"{level} has rails {sorted(rails)}, the top {sorted(top)}")
    except DropError as error:
        print(f"FAIL summed drop cannot be judged: {error}")
        return 1

    failures = 0
    for rail in sorted(top):
        for level in PARTITIONS:
            total = top[rail][0] + inner[level][rail][0]
            millivolts = top[rail][1] + inner[level][rail][1]
            verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {rail} top + {level}: {top[rail][0]:.3f}% + {inner[level][rail][0]:.3f}% = "
                  f"{total:.3f}% ({millivolts:.3g} mV, at most {LIMIT_PCT:g}%)")
    print(f"summed drop: {2 * len(top) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
