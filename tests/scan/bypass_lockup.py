#!/usr/bin/env python3
"""Copies of the top and tile netlists in which one tile's lockup latch is a buffer."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="netlist of hsr_top")
    parser.add_argument("--tile", required=True, help="netlist of hsr_tile")
    parser.add_argument("--instance", default="u_tile1", help="tile whose latch is bypassed")
    parser.add_argument("--chain", type=int, default=2, help="tile chain whose latch is bypassed")
    parser.add_argument("--out", required=True, help="folder for the two copies")
    args = parser.parse_args()

    with open(args.tile) as file:
        tile = file.read()
    with open(args.top) as file:
        top = file.read()

    # The bypassed tile is a second module, so the other tiles keep their latch
    body = re.search(r"^module hsr_tile\b.*?^endmodule\b", tile, re.S | re.M)
    if not body:
        sys.exit(f"no module hsr_tile in {args.tile}")
    latch = re.compile(r"\bDLL\w+\s+scan_lockup%d\s*\(\s*\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\);"
                       % args.chain)
    bypassed, count = latch.subn(lambda match: f"BUFx2_ASAP7_75t_R scan_lockup{args.chain} "
                                 f"(.A({match.group(1)}), .Y({match.group(2)}));", body.group(0))
    if count != 1:
        sys.exit(f"found {count} lockup latches scan_lockup{args.chain} in {args.tile}, not one")
    bypassed = re.sub(r"^module hsr_tile\b", "module hsr_tile_bypass", bypassed, flags=re.M)

    top, count = re.subn(r"^(\s*)hsr_tile(\s+\\?%s\s)" % re.escape(args.instance), r"\1hsr_tile_bypass\2", top,
                         flags=re.M)
    if count != 1:
        sys.exit(f"found {count} instances {args.instance} of hsr_tile in {args.top}, not one")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "hsr_top.v"), "w") as file:
        file.write(top)
    with open(os.path.join(args.out, "hsr_tile.v"), "w") as file:
        file.write(tile + "\n" + bypassed + "\n")
    print(f"{args.instance}: lockup latch scan_lockup{args.chain} bypassed in {args.out}")


if __name__ == "__main__":
    main()
