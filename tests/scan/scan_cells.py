#!/usr/bin/env python3
"""Scan cells in chain order, with their paths for the pattern testbench."""

import argparse
import json


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain order of the level")
    parser.add_argument("--tile", help="chain order of the tile, for the top")
    parser.add_argument("--instance", default="reference", help="testbench instance that takes the deposits")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.chains) as file:
        level = json.load(file)
    tile_chains = {}
    if args.tile:
        with open(args.tile) as file:
            tile_chains = {chain["chain"]: chain for chain in json.load(file)["chains"]}

    # Cells of each chain from scan_in to scan_out, with their column
    chains = []
    for chain in sorted(level["chains"], key=lambda chain: chain["chain"]):
        cells = []
        for segment in chain["segments"]:
            column = segment.get("column", 0)
            if segment["kind"] == "flops":
                cells += [([flop], column) for flop in segment["flops"]]
            elif segment["kind"] == "tile":
                if segment["chain"] not in tile_chains:
                    parser.error(f"chain {chain['chain']} passes a tile, and no tile chain order was given")
                for tile_segment in tile_chains[segment["chain"]]["segments"]:
                    if tile_segment["kind"] == "flops":
                        cells += [([segment["instance"], flop], column) for flop in tile_segment["flops"]]
            elif segment["kind"] != "latch":
                parser.error(f"chain {chain['chain']} has a segment of kind {segment['kind']}")
        if not cells:
            parser.error(f"chain {chain['chain']} has no scan cells")
        chains.append(cells)

    cells = [cell for chain in chains for cell in chain]
    starts = [sum(len(chain) for chain in chains[:index]) for index in range(len(chains))]
    columns = 4 if args.tile else 1

    # First cell of each column in every chain, or the chain's end
    column_starts = []
    for chain, start in zip(chains, starts):
        row = []
        for column in range(columns):
            positions = [position for position, (_, cell_column) in enumerate(chain) if cell_column >= column]
            row.append(start + (positions[0] if positions else len(chain)))
        column_starts.append(row)

    def path(names):
        return args.instance + "." + ".".join(escaped(name) for name in names)

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    lines = [
        f"// Scan cells of {level['design']} in chain order, from its stitched chain order",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int COLUMNS = {columns};",
        f"localparam int CELLS = {len(cells)};",
        f"localparam int LONGEST = {max(len(chain) for chain in chains)};",
        f"localparam int LENGTH [CHAINS] = {array(len(chain) for chain in chains)};",
        f"localparam int FIRST [CHAINS] = {array(starts)};",
        f"localparam int COLUMN_FIRST [CHAINS][COLUMNS] = '{{{', '.join(array(row) for row in column_starts)}}};",
        "",
        "function automatic string cell_name(int index);",
        "  case (index)",
    ]
    lines += [f'    {index}: return "{"/".join(names)}";' for index, (names, _) in enumerate(cells)]
    lines += ["    default: return \"\";", "  endcase", "endfunction", ""]

    # The kit's SDFH model stores int_fwire_d at the clock edge and drives
    # QN from it, so forcing that wire loads the cell whatever its D, SE
    # and SI are, without going through the chain.
    lines += ["`ifdef SCAN_REFERENCE", "bit loaded [CELLS];", "logic captured [CELLS];", ""]
    lines.append("task automatic force_cells;")
    lines += [f"  force {path(names)}.int_fwire_d = loaded[{index}];" for index, (names, _) in enumerate(cells)]
    lines += ["endtask", "", "task automatic release_cells;"]
    lines += [f"  release {path(names)}.int_fwire_d;" for names, _ in cells]
    lines += ["endtask", "", "task automatic read_cells;"]
    lines += [f"  captured[{index}] = {path(names)}.QN;" for index, (names, _) in enumerate(cells)]
    lines += ["endtask", "`endif", ""]

    with open(args.output, "w") as file:
        file.write("\n".join(lines))


if __name__ == "__main__":
    main()
