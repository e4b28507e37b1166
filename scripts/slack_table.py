#!/usr/bin/env python3
"""Worst setup and hold slack by mode and corner, from sign-off's report.json files."""

import argparse
import json
import math
import re
import sys

FIGURE = re.compile(r"^(setup|hold)_slack_([A-Za-z0-9]+)_([A-Za-z0-9]+)_ns$")
MODES = ["func", "capture", "shift"]
CORNERS = ["SS", "TT", "FF"]


class BadReport(Exception):
    pass


def split_argument(argument):
    label, separator, path = argument.partition("=")
    if separator and label:
        return label, path
    return None, argument


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise BadReport(f"{path}: {error.strerror}")
    except ValueError as error:
        raise BadReport(f"{path}: not JSON ({error})")
    if not isinstance(report, dict):
        raise BadReport(f"{path}: not a sign-off report")
    return report


def nanoseconds(path, key, value):
    if isinstance(value, bool) or not isinstance(value, (int, float, str)):
        raise BadReport(f"{path}: {key} is {json.dumps(value)}, not a number")
    try:
        number = float(value)
    except ValueError:
        raise BadReport(f"{path}: {key} is {json.dumps(value)}, not a number")
    if not math.isfinite(number):
        raise BadReport(f"{path}: {key} is {value}, not a finite number")
    return number


def slacks(path, report):
    figures = report.get("figures")
    if not isinstance(figures, dict) or not figures:
        raise BadReport(f"{path}: the report has no figures")
    found = {}
    for key, value in figures.items():
        match = FIGURE.match(key)
        if not match:
            continue
        check, mode, corner = match.groups()
        found.setdefault((mode, corner), {})[check] = nanoseconds(path, key, value)
    if not found:
        raise BadReport(f"{path}: no setup_slack_<mode>_<corner>_ns or hold_slack_<mode>_<corner>_ns among the figures")
    for (mode, corner), checks in found.items():
        for check in ("setup", "hold"):
            if check not in checks:
                other = "hold" if check == "setup" else "setup"
                raise BadReport(f"{path}: {mode} {corner} has {other} slack but no {check}_slack_{mode}_{corner}_ns")
    return found


def rank(name, known):
    return (known.index(name), "") if name in known else (len(known), name)


def picoseconds(value):
    return f"{value * 1000:+.1f}"


def verdict_line(path, label, report):
    verdict = report.get("verdict")
    if not isinstance(verdict, str) or not verdict:
        raise BadReport(f"{path}: the report has no verdict")
    line = f"``{label}``: SIGNOFF {verdict}"
    if report.get("release"):
        line += " under the release bars"
    checks = report.get("checks")
    if isinstance(checks, dict) and checks:
        by_status = {}
        for name, check in checks.items():
            status = check.get("status", "unknown") if isinstance(check, dict) else "unknown"
            by_status.setdefault(status, []).append(name)
        passed = len(by_status.pop("pass", []))
        parts = [f"{passed} {'check' if passed == 1 else 'checks'} passed"]
        for status, names in by_status.items():
            heading = {"n/a": "not applicable", "fail": "failed"}.get(status, status)
            parts.append(f"{len(names)} {heading} ({', '.join(names)})")
        line += ", " + ", ".join(parts)
    not_run = report.get("not_run") or []
    if not_run:
        line += f", {len(not_run)} not run ({', '.join(not_run)})"
    return line + "."


def table(label, found):
    lines = [
        f".. list-table:: {label}, worst slack by mode and corner (ps)",
        "   :header-rows: 1",
        "",
        "   * - Mode",
        "     - Corner",
        "     - Setup",
        "     - Hold",
    ]
    for mode, corner in sorted(found, key=lambda item: (rank(item[0], MODES), rank(item[1], CORNERS))):
        checks = found[(mode, corner)]
        lines += [
            f"   * - ``{mode}``",
            f"     - {corner}",
            f"     - {picoseconds(checks['setup'])}",
            f"     - {picoseconds(checks['hold'])}",
        ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", metavar="[LABEL=]REPORT")
    arguments = parser.parse_args()

    # Read every report first, so that a bad one prints no table at all
    blocks = []
    try:
        for argument in arguments.reports:
            label, path = split_argument(argument)
            report = read_report(path)
            if label is None:
                label = report.get("name")
                if not isinstance(label, str) or not label:
                    raise BadReport(f"{path}: the report has no name; give LABEL=REPORT")
            blocks.append(table(label, slacks(path, report)) + "\n\n" + verdict_line(path, label, report))
    except BadReport as error:
        print(f"slack_table: {error}", file=sys.stderr)
        return 1
    print("\n\n".join(blocks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
