#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its level, view, corner or mode, and md5 sum."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

LEVELS = ("hsr_tile", "hsr_top")
CORNERS = ("ss", "tt", "ff")
MODE_CORNERS = {"func": CORNERS, "shift": ("ss", "ff"), "capture": ("ss", "ff")}

# Path patterns, each with its view; corner and mode come from the groups
PATTERNS = [
    (r"sdc_check\.txt", "SDC check: worst slack by the project's constraints and by the hand-off SDC"),
    (r"(?P<level>hsr_\w+)/lef/(?P=level)\.lef", "LEF abstract"),
    (r"(?P<level>hsr_\w+)/lib/(?P=level)_(?P<corner>ss|tt|ff)\.lib", "Liberty timing model"),
    (r"(?P<level>hsr_tile)/gds/hsr_tile\.gds", "GDS"),
    (r"(?P<level>hsr_top)/gds/hsr_top\.gds", "GDS, merged with the eight tiles"),
    (r"(?P<level>hsr_\w+)/verilog/(?P=level)\.v", "final netlist with scan cells"),
    (r"(?P<level>hsr_top)/verilog/hsr_tile\.v", "final netlist of the tile, the cell hsr_tile of the top's netlist"),
    (r"(?P<level>hsr_\w+)/spef/(?P=level)_(?P<corner>ss|tt|ff)\.spef", "SPEF"),
    (r"(?P<level>hsr_\w+)/sdc/(?P=level)_(?P<mode>func|shift|capture)_(?P<corner>ss|tt|ff)\.sdc", "SDC"),
    (r"(?P<level>hsr_\w+)/scan/scan_chains_(tile|top)\.rst", "scan chain description"),
    (r"(?P<level>hsr_\w+)/scan/(?P=level)_chains\.json", "scan chain file, cells in shift order"),
]


def expected_files():
    files = ["sdc_check.txt"]
    for level in LEVELS:
        short = level.split("_")[1]
        files += [f"{level}/lef/{level}.lef", f"{level}/gds/{level}.gds", f"{level}/verilog/{level}.v",
                  f"{level}/scan/scan_chains_{short}.rst", f"{level}/scan/{level}_chains.json"]
        files += [f"{level}/lib/{level}_{corner}.lib" for corner in CORNERS]
        files += [f"{level}/spef/{level}_{corner}.spef" for corner in CORNERS]
        files += [f"{level}/sdc/{level}_{mode}_{corner}.sdc"
                  for mode, corners in MODE_CORNERS.items() for corner in corners]
    files.append("hsr_top/verilog/hsr_tile.v")
    return files


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(relative):
    for pattern, view in PATTERNS:
        match = re.fullmatch(pattern, relative)
        if match:
            groups = match.groupdict()
            corner = groups.get("corner")
            return {"level": groups.get("level") or "both", "view": view,
                    "corner": corner.upper() if corner else None, "mode": groups.get("mode")}
    return None


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def reference_arrivals(work):
    """{(level, mode): {corner: [(clock, pin, early, late)]}} from the slack tables of the constraint sessions."""
    found = {}
    for level in LEVELS:
        for mode, corners in MODE_CORNERS.items():
            for corner in corners:
                path = os.path.join(work, level, f"{mode}_{corner}.reference.tsv")
                with open(path) as table:
                    for line in table:
                        fields = line.rstrip("\n").split("\t")
                        if fields[0] == "reference":
                            found.setdefault((level, mode), {}).setdefault(corner, []).append(
                                (fields[1], fields[2], float(fields[3]), float(fields[4])))
    return found


def corner_note(arrivals):
    spreads = []
    examples = []
    for (level, mode), corners in sorted(arrivals.items()):
        by_clock = {}
        for corner, references in corners.items():
            for clock, pin, early, late in references:
                by_clock.setdefault(clock, {})[corner] = (early, late)
        for clock, times in sorted(by_clock.items()):
            lates = [late for early, late in times.values()]
            spreads.append(max(lates) - min(lates))
            if mode == "func":
                examples.append(f"{level} {clock}: " + ", ".join(
                    f"{corner.upper()} {times[corner][0]:.1f} to {times[corner][1]:.1f} ps"
                    for corner in CORNERS if corner in times))
    return ("There is one SDC for each mode and corner. The port budgets count from the clock arrival at a "
            "reference register, which the project's constraints take from the layout, and that arrival "
            f"differs between corners by {min(spreads):.1f} to {max(spreads):.1f} ps, far more than the "
            "0.5 ps within which one file would have to reproduce every corner. The arrivals (early to late) "
            "in func are " + "; ".join(examples) + ". Each SDC names its reference register and arrival "
            "in its header.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True, help="folder of the constraint sessions' slack tables")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    entries = []
    problems = []
    out_name = os.path.relpath(arguments.out, arguments.handoff)
    for folder, _, names in os.walk(arguments.handoff):
        for name in names:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, arguments.handoff)
            if relative in (out_name, out_name + ".new"):
                continue
            entry = describe(relative)
            if entry is None:
                problems.append(f"{relative} is no hand-off view")
                continue
            entries.append({"path": relative, **entry, "bytes": os.path.getsize(path), "md5": md5(path)})
    listed = {entry["path"] for entry in entries}
    problems += [f"{path} is missing" for path in expected_files() if path not in listed]
    if problems:
        for problem in problems:
            print(f"Error: {problem}", file=sys.stderr)
        return 1
    entries.sort(key=lambda entry: (entry["level"], entry["view"], entry["mode"] or "", entry["corner"] or "",
                                    entry["path"]))

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]

    notes = []
    for level in LEVELS:
        sums = {entry["md5"] for entry in entries if entry["level"] == level and entry["view"] == "SPEF"}
        if len(sums) == 1:
            notes.append(f"The SPEF of {level} at SS, TT and FF is one extraction of the routed level, the same "
                         "file under three names. The kit has one set of extraction rules, so the corners differ "
                         "only in their libraries.")
        else:
            notes.append(f"The SPEF of {level} differs between corners.")
    notes.append(corner_note(reference_arrivals(arguments.work)))
    notes.append("Each SDC was read back alone in a session of its corner, on the netlist and SPEF listed here "
                 "(the top with the tile's Liberty view of that corner), and its worst setup and hold slack, "
                 "overall and through each port, compared with those under the project's constraints as the "
                 "flow reads them. Times are in ps and capacitances in fF.")
    with open(os.path.join(arguments.handoff, "sdc_check.txt")) as check:
        notes.append("SDC check: " + check.read().strip().splitlines()[-1])
    notes.append("The Liberty models were written from the shift mode's constraints, in which scan_en is free, so "
                 "that they keep the arcs of scan_en. A parent in func or capture holds scan_en at 0.")
    notes.append("A chain file lists the scan flops and lockup latches of every chain from scan_in to scan_out, "
                 "each with its shift clock and, at the top, the tile instance that holds it.")

    manifest = {
        "design": "hsr_top with eight instances of hsr_tile",
        "commit": commit,
        "tree": "dirty" if changed else "clean",
        "note_on_commit": ("The commit checked out when the manifest was written. Files differing from it: "
                           + ", ".join(changed)) if changed else "The commit checked out when the manifest was written.",
        "notes": notes,
        "files": entries,
    }
    with open(arguments.out + ".new", "w") as out:
        json.dump(manifest, out, indent=1)
        out.write("\n")
    os.replace(arguments.out + ".new", arguments.out)
    print(f"Wrote {arguments.out}: {len(entries)} files at {commit[:12]}{' (dirty tree)' if changed else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
