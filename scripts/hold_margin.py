#!/usr/bin/env python3
# Difference between the flow's hold slack and sign-off's at the fast corner, endpoint by endpoint

import argparse
import statistics
import sys


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's hold slack with sign-off's by endpoint")
    parser.add_argument("flow", help="endpoint and slack in ns, tab-separated, from scripts/hold_ends.tcl")
    parser.add_argument("signoff", help="sign-off's sta.tsv of mode func at the fast corner")
    parser.add_argument("--near", type=float, default=0.2, help="compare endpoints whose sign-off slack is under this")
    args = parser.parse_args()

    flow = {}
    with open(args.flow) as handle:
        for line in handle:
            pin, slack = line.rstrip("\n").split("\t")
            flow[pin.replace("\\", "")] = float(slack)
    signoff = {}
    with open(args.signoff) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "min", "hold"]:
                signoff[fields[5].replace("\\", "")] = float(fields[4])
    if not flow or not signoff:
        print(f"hold_margin: FAIL, {len(flow)} flow endpoints and {len(signoff)} sign-off endpoints read")
        return 1

    # Compare the endpoints that both time, near a miss at sign-off
    pairs = [(pin, flow[pin] - signoff[pin]) for pin in signoff if pin in flow and signoff[pin] < args.near]
    if not pairs:
        print("hold_margin: FAIL, no endpoint in common under the limit")
        return 1
    differences = sorted(difference for _, difference in pairs)
    optimistic = [difference for difference in differences if difference > 0]
    print(f"hold_margin: {len(flow)} flow and {len(signoff)} sign-off endpoints, {len(pairs)} in common under "
          f"{args.near:.3f} ns at sign-off")
    print(f"flow minus sign-off: mean {statistics.mean(differences) * 1000:+.1f} ps, "
          f"largest {differences[-1] * 1000:+.1f} ps, smallest {differences[0] * 1000:+.1f} ps")
    for share in (0.5, 0.9, 0.99, 0.999):
        print(f"  {share:.1%} of endpoints are within {differences[min(len(differences) - 1, int(share * len(differences)))] * 1000:+.1f} ps")
    print(f"{len(optimistic)} endpoints read better in the flow than at sign-off")
    worst = sorted(pairs, key=lambda pair: -pair[1])[:5]
    for pin, difference in worst:
        print(f"  {pin}: flow {flow[pin]:.4f} ns, sign-off {signoff[pin]:.4f} ns, {difference * 1000:+.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
