#!/usr/bin/env python3
"""Column-0 segments of the top's chains for an ECO, and the chains with a flop added."""
import argparse
import json
import sys


def load(path):
    with open(path) as handle:
        chains = json.load(handle)
    if "chains" not in chains or not chains["chains"]:
        sys.exit(f"eco_chains: {path} holds no chains")
    return chains


def segments(args):
    chains = load(args.chains)
    with open(args.output, "w") as out:
        for chain in chains["chains"]:
            for segment in chain["segments"]:
                if segment["kind"] == "flops" and segment["column"] == 0:
                    out.write(f'{chain["chain"]} {chain["top_flops"]} {" ".join("{" + name + "}" for name in segment["flops"])}\n')


def insert(args):
    chains = load(args.chains)
    found = False
    for chain in chains["chains"]:
        if chain["chain"] != args.chain:
            continue
        for segment in chain["segments"]:
            if segment["kind"] == "flops" and segment["column"] == 0 and args.after in segment["flops"]:
                segment["flops"].insert(segment["flops"].index(args.after) + 1, args.flop)
                chain["top_flops"] += 1
                found = True
    if not found:
        sys.exit(f"eco_chains: {args.after} is in no column-0 segment of chain {args.chain}")
    with open(args.output, "w") as out:
        json.dump(chains, out, indent=1)
        out.write("\n")


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("segments")
command.add_argument("chains")
command.add_argument("output")
command.set_defaults(run=segments)
command = commands.add_parser("insert")
command.add_argument("chains")
command.add_argument("--chain", type=int, required=True)
command.add_argument("--after", required=True)
command.add_argument("--flop", required=True)
command.add_argument("output")
command.set_defaults(run=insert)
args = parser.parse_args()
args.run(args)
