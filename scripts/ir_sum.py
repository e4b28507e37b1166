#!/usr/bin/env python3
"""Static IR drop of the tile and the top added up, for each activity."""

import argparse
import json
import re
import sys

# Drop at the workload's power, and the requirement at 1.25 times it
LIMIT_PCT = 2.4
SCALE = 1.25
SCALED_LIMIT_PCT = 3.0


def figure(report, name):
    """A figure of a sign-off report, from its summary or from its check."""
    value = report.get("figures", {}).get(name)
    if value is None:
        value = report.get("checks", {}).get("ir", {}).get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return value if isinstance(value, (int, float)) else None


def activity_of(report):
    """Run and mode that gave the power, as the power check states them."""
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        found = re.search(r"on the run (.+), mode (\S+), corner", item.get("text", ""))
        if item.get("name") == "total" and found:
            return found.group(1), found.group(2)
    return None


def level_drop(path, level, activity):
    """The level's drop in percent, or None with the reason printed."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        print(f"FAIL {activity} {level}: no report at {path} ({error})")
        return None
    name = str(report.get("name", ""))
    if not name.startswith(level):
        print(f"FAIL {activity} {level}: {path} is the report of {name or 'no design'}")
        return None
    drop = figure(report, "ir_drop_pct")
    if drop is None:
        status = report.get("checks", {}).get("ir", {}).get("status", "not run")
        print(f"FAIL {activity} {level}: {path} has no ir_drop_pct (check ir: {status})")
        return None
    stated = activity_of(report)
    if stated is None:
        print(f"note {activity} {level}: {path} does not state the run behind its power")
    else:
        run, mode = stated
        shift = "shift" in run or mode == "shift"
        traffic = "shift_traffic" in run
        hot = "hotcolumn" in run
        if (shift != activity.startswith("shift") or traffic != (activity == "shifttraffic")
                or hot != (activity == "hotcolumn")):
            print(f"FAIL {activity} {level}: {path} has the power of the run {run} in mode {mode}")
            return None
    print(f"     {activity} {level}: {drop:.3f}% in {path}")
    return drop


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--func", nargs=2, required=True, metavar=("TILE", "TOP"),
                        help="reports of the runs with functional activity")
    parser.add_argument("--shift", nargs=2, required=True, metavar=("TILE", "TOP"),
                        help="reports of the runs with shift activity, the bound")
    parser.add_argument("--shifttraffic", nargs=2, metavar=("TILE", "TOP"),
                        help="reports of the shift runs after traffic")
    parser.add_argument("--hotcolumn", nargs=2, required=True, metavar=("TILE", "TOP"),
                        help="reports of the runs with one column fully busy")
    arguments = parser.parse_args()

    failed = 0
    activities = [("func", arguments.func), ("shift", arguments.shift)]
    if arguments.shifttraffic:
        activities.append(("shifttraffic", arguments.shifttraffic))
    activities.append(("hotcolumn", arguments.hotcolumn))
    for activity, paths in activities:
        drops = [level_drop(path, level, activity) for path, level in zip(paths, ("hsr_tile", "hsr_top"))]
        if None in drops:
            failed += 1
            print(f"FAIL {activity} IR drop sum: a level has no figure")
            continue
        total = sum(drops)
        passed = total <= LIMIT_PCT and SCALE * total <= SCALED_LIMIT_PCT
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {activity} IR drop sum: {total:.3f}% at the workload's power"
              f" (at most {LIMIT_PCT}%), {SCALE * total:.3f}% at {SCALE} times (at most {SCALED_LIMIT_PCT}%)")
    print("IR drop sums passed" if failed == 0 else f"IR drop sums: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
