#!/usr/bin/env python3
"""Compare slack under the project's constraints with slack under the hand-off SDC."""

import argparse
import math
import sys


def read_table(path):
    """Worst setup and hold, and each port's setup and hold slack, from a slack table."""
    worst = {}
    ports = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == [""]:
                continue
            if fields[0] == "worst" and len(fields) == 3:
                worst[fields[1]] = number_or_none(fields[2], path, number)
            elif fields[0] == "port" and len(fields) == 4:
                ports[fields[1]] = (number_or_none(fields[2], path, number),
                                    number_or_none(fields[3], path, number))
            elif fields[0] == "reference" and len(fields) == 5:
                continue
            else:
                raise ValueError(f"{path}:{number}: can't read '{line.rstrip()}'")
    for side in ("setup", "hold"):
        if worst.get(side) is None:
            raise ValueError(f"{path}: no worst {side} slack")
    if not ports:
        raise ValueError(f"{path}: no ports")
    return worst, ports


def number_or_none(text, path, number):
    if text == "none":
        return None
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(f"{path}:{number}: slack '{text}'")
    return value


def difference(first, second):
    """Absolute difference, infinite where only one side has paths."""
    if first is None and second is None:
        return 0.0
    if first is None or second is None:
        return math.inf
    return abs(first - second)


def compare(case, limit):
    level, mode, corner, reference_path, check_path = case
    row = {"level": level, "mode": mode, "corner": corner.upper(), "problems": []}
    try:
        reference, reference_ports = read_table(reference_path)
        check, check_ports = read_table(check_path)
    except (OSError, ValueError) as error:
        row["problems"].append(str(error))
        return row

    for side in ("setup", "hold"):
        row[side] = (reference[side], check[side], difference(reference[side], check[side]))
        if row[side][2] > limit:
            row["problems"].append(f"worst {side} differs by {row[side][2]:.3f} ps")

    if set(reference_ports) != set(check_ports):
        missing = sorted(set(reference_ports) ^ set(check_ports))
        row["problems"].append(f"ports differ: {', '.join(missing[:5])}")
    worst_port = ("", 0.0)
    for port in sorted(set(reference_ports) & set(check_ports)):
        for index, side in enumerate(("setup", "hold")):
            gap = difference(reference_ports[port][index], check_ports[port][index])
            if gap > worst_port[1]:
                worst_port = (f"{port} {side}", gap)
            if gap > limit:
                row["problems"].append(
                    f"{port} {side}: {format_slack(reference_ports[port][index])} ps by the project's "
                    f"constraints, {format_slack(check_ports[port][index])} ps by the hand-off SDC")
    row["ports"] = len(reference_ports)
    row["worst_port"] = worst_port
    return row


def format_slack(value):
    return "none" if value is None else f"{value:.2f}"


def table(rows, limit):
    header = ("level", "mode", "corner", "setup", "setup SDC", "diff", "hold", "hold SDC", "diff",
              "ports", "largest port diff", "result")
    lines = [header]
    for row in rows:
        if "setup" not in row or "ports" not in row:
            lines.append((row["level"], row["mode"], row["corner"]) + ("",) * 8 + ("FAIL",))
            continue
        setup, hold = row["setup"], row["hold"]
        port, gap = row["worst_port"]
        lines.append((row["level"], row["mode"], row["corner"],
                      f"{setup[0]:.2f}", f"{setup[1]:.2f}", f"{setup[2]:.2f}",
                      f"{hold[0]:.2f}", f"{hold[1]:.2f}", f"{hold[2]:.2f}",
                      str(row["ports"]), f"{gap:.2f} ({port})" if port else "0.00",
                      "FAIL" if row["problems"] else "pass"))
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    text = [f"Worst slack in ps by the project's constraints and by the hand-off SDC, limit {limit} ps"]
    for line in lines:
        text.append("  ".join(cell.ljust(width) if column < 3 or column >= 10 else cell.rjust(width)
                              for column, (cell, width) in enumerate(zip(line, widths))).rstrip())
    for row in rows:
        for problem in row["problems"][:10]:
            text.append(f"FAIL {row['level']} {row['mode']} {row['corner']}: {problem}")
        if len(row["problems"]) > 10:
            text.append(f"FAIL {row['level']} {row['mode']} {row['corner']}: "
                        f"{len(row['problems']) - 10} more differences")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", nargs=5, action="append", required=True,
                        metavar=("LEVEL", "MODE", "CORNER", "PROJECT_TABLE", "SDC_TABLE"))
    parser.add_argument("--limit", type=float, default=0.5, help="largest difference in ps")
    parser.add_argument("--out", help="file for the table")
    arguments = parser.parse_args()

    rows = [compare(case, arguments.limit) for case in arguments.case]
    text = table(rows, arguments.limit)
    failed = [row for row in rows if row["problems"]]
    text += f"\n{'SDC CHECK FAIL' if failed else 'SDC CHECK PASS'}: {len(rows) - len(failed)} of {len(rows)} cases agree"
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
