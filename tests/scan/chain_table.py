#!/usr/bin/env python3
"""Chain lengths for the flush testbench, from the stitched chain order."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain order of the level")
    parser.add_argument("--tile", help="chain order of the tile, for the top")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.chains) as file:
        level = json.load(file)
    tile_lengths = {}
    if args.tile:
        with open(args.tile) as file:
            tile_lengths = {chain["chain"]: chain["length"] for chain in json.load(file)["chains"]}

    lengths = []
    for chain in sorted(level["chains"], key=lambda chain: chain["chain"]):
        length = 0
        for segment in chain["segments"]:
            if segment["kind"] == "flops":
                length += len(segment["flops"])
            elif segment["kind"] == "tile":
                if segment["chain"] not in tile_lengths:
                    parser.error(f"chain {chain['chain']} passes a tile, and no tile chain order was given")
                length += tile_lengths[segment["chain"]]
        lengths.append(length)

    with open(args.output, "w") as file:
        file.write(f"// Chain lengths of {level['design']}, from its stitched chain order\n")
        file.write(f"localparam int CHAINS = {len(lengths)};\n")
        file.write(f"localparam int LONGEST = {max(lengths)};\n")
        file.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")


if __name__ == "__main__":
    main()
