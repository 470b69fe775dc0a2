#!/usr/bin/env python3
import argparse
import json
import sys


def chains(path):
    with open(path) as file:
        description = json.load(file)
    return {chain["index"]: chain for chain in description["chains"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="chain description traced from the placed database")
    parser.add_argument("final", help="the same traced from the final database")
    args = parser.parse_args()
    try:
        placed, final = chains(args.placed), chains(args.final)
    except (OSError, ValueError, KeyError) as error:
        print(f"chains: cannot read a description: {error}")
        return 1
    faults = []
    if sorted(placed) != sorted(final):
        faults.append(f"chains {sorted(placed)} when placed, {sorted(final)} in the final layout")
    for index in sorted(set(placed) & set(final)):
        before, after = placed[index], final[index]
        for key in ("scan_in", "scan_out", "length", "inversions", "lockups", "cells"):
            if before[key] != after[key]:
                faults.append(f"chain {index}: {key} differs")
    for fault in faults:
        print(f"chains: {fault}")
    if faults:
        return 1
    print(f"chains: {len(final)} chains, {sum(chain['length'] for chain in final.values())} flops, "
          "the same in the final layout as when placed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
