#!/usr/bin/env python3
import argparse
import sys

TOLERANCE_NS = 0.010


def read(path):
    arcs = {}
    for line in open(path):
        port, clock, kind, value = line.split()
        arcs[(port, kind)] = (clock, float(value))
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Compare the timing model's port arcs with the routed block's")
    parser.add_argument("corner")
    parser.add_argument("block")
    parser.add_argument("model")
    args = parser.parse_args()

    block = read(args.block)
    model = read(args.model)
    if set(block) != set(model):
        print(f"compare_arcs: FAIL the block and the model time different arcs at {args.corner}")
        sys.exit(1)
    worst = 0.0
    print(f"{'corner':6} {'port':18} {'clock':8} {'arc':11} {'block ns':>9} {'model ns':>9} {'diff ns':>8}")
    for port, kind in block:
        clock, own = block[(port, kind)]
        modelled = model[(port, kind)][1]
        worst = max(worst, abs(modelled - own))
        print(f"{args.corner:6} {port:18} {clock:8} {kind:11} {own:9.3f} {modelled:9.3f} {modelled - own:+8.3f}")
    verdict = "passed" if worst <= TOLERANCE_NS else "FAIL"
    print(f"compare_arcs: {verdict}, largest difference {worst:.3f} ns at {args.corner} (tolerance {TOLERANCE_NS} ns)")
    sys.exit(0 if worst <= TOLERANCE_NS else 1)


if __name__ == "__main__":
    main()
