#!/usr/bin/env python3
"""Power of each cell kind, master and flow stage, from sign-off's per-instance power.

Usage: power_by_kind.py [--tile TSV] LABEL=TSV [LABEL=TSV ...]

Each TSV is a power run's instances.tsv. Without --tile a top's table
holds its own cells. With --tile, each hsr_tile instance in it is counted
with the tile's cells from that file, so the table is the whole block's.
"""

import argparse
import collections
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

KINDS = [
    "scan flops and lockup latches",
    "logic gates",
    "clock tree buffers",
    "other buffers (input, output, repair)",
    "inverters",
    "clock gates",
    "hold buffers",
]

# Stages by the prefix that each step gives the cells it makes
STAGES = [
    ("clock tree", re.compile(r"clkbuf")),
    ("hold repair", re.compile(r"hold\d")),
    ("setup repair", re.compile(r"(rebuffer|split|remap|clone|gate_clone)\d")),
    ("port buffers", re.compile(r"(input|output)\d")),
    ("design repair", re.compile(r"(load_slew|max_length|max_cap|wire|fanout)\d")),
    ("scan", re.compile(r"scan_lockup")),
]

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


class BadInput(Exception):
    pass


def kind_of(instance, master):
    leaf = instance
    if master.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "scan flops and lockup latches"
    if master.startswith("ICG"):
        return "clock gates"
    if leaf.startswith("clkbuf"):
        return "clock tree buffers"
    if re.match(r"hold\d", leaf):
        return "hold buffers"
    if master.startswith(("BUF", "HB")):
        return "other buffers (input, output, repair)"
    if master.startswith("INV"):
        return "inverters"
    return "logic gates"


def stage_of(instance):
    for stage, pattern in STAGES:
        if pattern.match(instance):
            return stage
    return "synthesis"


def read_table(path):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        raise BadInput(f"{path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise BadInput(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise BadInput(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                raise BadInput(f"{path}:{number}: a power figure is not a number")
            if any(value < 0 or value != value for value in watts):
                raise BadInput(f"{path}:{number}: a power figure is negative or not a number")
            rows.append((fields[0], fields[1], watts[3]))
    if not rows:
        raise BadInput(f"{path}: no instances")
    return rows


def tally(rows, tile_rows=None):
    kinds = collections.OrderedDict((kind, [0, 0.0]) for kind in KINDS)
    stages = collections.defaultdict(lambda: [0, 0.0])
    masters = collections.defaultdict(lambda: [0, 0.0])
    physical = 0
    blocks = 0
    for instance, master, watts in rows:
        if PHYSICAL.match(master):
            physical += 1
            continue
        if "_ASAP7_" not in master:
            if master != "hsr_tile":
                raise BadInput(f"{instance}: {master} is neither a kit cell nor the tile")
            blocks += 1
            if tile_rows is None:
                continue
            for tile_instance, tile_master, tile_watts in tile_rows:
                if PHYSICAL.match(tile_master):
                    continue
                add(kinds, stages, masters, tile_instance, tile_master, tile_watts)
            continue
        add(kinds, stages, masters, instance, master, watts)
    return kinds, stages, masters, physical, blocks


def add(kinds, stages, masters, instance, master, watts):
    entry = kinds[kind_of(instance, master)]
    entry[0] += 1
    entry[1] += watts
    entry = stages[stage_of(instance)]
    entry[0] += 1
    entry[1] += watts
    entry = masters[master]
    entry[0] += 1
    entry[1] += watts


def print_table(title, items, total):
    print(f"| {title} | cells | mW | share |")
    print("|---|---:|---:|---:|")
    for name, (count, watts) in items:
        share = 100.0 * watts / total if total > 0 else 0.0
        print(f"| {name} | {count:,} | {watts * 1e3:.3f} | {share:.1f}% |")
    count = sum(item[1][0] for item in items)
    print(f"| total | {count:,} | {total * 1e3:.3f} | 100.0% |")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile", help="the tile's instances.tsv, for the tiles in a top's table")
    parser.add_argument("--masters", type=int, default=12, help="masters to list, by power")
    parser.add_argument("runs", nargs="+", metavar="LABEL=TSV")
    arguments = parser.parse_args()

    try:
        tile_rows = read_table(arguments.tile) if arguments.tile else None
        for run in arguments.runs:
            if "=" not in run:
                raise BadInput(f"{run}: not LABEL=TSV")
            label, path = run.split("=", 1)
            rows = read_table(path)
            kinds, stages, masters, physical, blocks = tally(rows, tile_rows)
            total = sum(watts for _, watts in kinds.values())
            print(f"## {label}")
            print()
            note = f"{path}; {physical:,} fill and tap cells left out"
            if blocks and tile_rows is not None:
                note += f"; {blocks} tiles counted with their own cells"
            elif blocks:
                note += f"; {blocks} tiles left out (the top's own cells only)"
            print(note)
            print()
            print_table("kind", list(kinds.items()), total)
            print_table("stage that made the cell", sorted(stages.items(), key=lambda item: -item[1][1]), total)
            top = sorted(masters.items(), key=lambda item: -item[1][1])[:arguments.masters]
            print(f"| master (first {len(top)} by power) | cells | mW | share |")
            print("|---|---:|---:|---:|")
            for name, (count, watts) in top:
                print(f"| {name} | {count:,} | {watts * 1e3:.3f} | {100.0 * watts / total:.1f}% |")
            print()
    except BadInput as error:
        print(f"power_by_kind: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
