#!/usr/bin/env python3
"""Compares the flow's endpoint slack with sign-off's, worst endpoints first."""

import argparse
import pathlib
import statistics
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SIDES = {"max": "setup", "min": "hold"}


def read_flow(path):
    slack = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"{path}:{number}: unreadable line")
        side, corner, _, pin, value = fields
        key = (side, corner, pin)
        slack[key] = min(slack.get(key, float("inf")), float(value))
    return slack


def read_signoff(folders):
    slack = {}
    for folder, (corner, name) in ((folder, item) for folder in folders for item in CORNERS.items()):
        path = folder / name / "sta.tsv"
        if not path.exists():
            sys.exit(f"{path}: missing")
        found = 0
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                sys.exit(f"{path}:{number}: unreadable slack line")
            side, pin, value = fields[1], fields[5], float(fields[4])
            key = (side, corner, pin)
            slack[key] = min(slack.get(key, float("inf")), value)
            found += 1
        if not found:
            sys.exit(f"{path}: no slack lines")
    return slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", type=pathlib.Path, help="endpoint slack written by the flow")
    parser.add_argument("signoff", type=pathlib.Path, nargs="+",
                        help="sign-off timing folder of each mode, the worst of them counts")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--tolerance", type=float, default=0.020, help="ns")
    parser.add_argument("--worst", type=int, default=5)
    arguments = parser.parse_args()
    flow, signoff = read_flow(arguments.flow), read_signoff(arguments.signoff)

    print(f"{'check':12} {'corner':6} {'ends':>5} {'missing':>7} {'signoff wns':>11} {'flow wns':>9} "
          f"{'mean diff':>9} {'max |diff|':>10} {'within':>7}")
    details = []
    for side, check in SIDES.items():
        for corner in CORNERS:
            ends = sorted((value, key) for key, value in signoff.items() if key[:2] == (side, corner))
            if not ends:
                sys.exit(f"sign-off holds no {check} slack at {corner}")
            ends = ends[:arguments.count]
            pairs = [(value, flow[key], key[2]) for value, key in ends if key in flow]
            missing = len(ends) - len(pairs)
            if not pairs:
                sys.exit(f"the flow holds none of sign-off's worst {check} endpoints at {corner}")
            differences = [mine - theirs for theirs, mine, _ in pairs]
            within = sum(abs(value) <= arguments.tolerance for value in differences)
            flow_worst = min(value for key, value in flow.items() if key[:2] == (side, corner))
            print(f"{check:12} {corner:6} {len(ends):5d} {missing:7d} {ends[0][0]:11.3f} {flow_worst:9.3f} "
                  f"{statistics.mean(differences):9.3f} {max(map(abs, differences)):10.3f} {within:7d}")
            pairs.sort(key=lambda pair: -abs(pair[1] - pair[0]))
            for theirs, mine, pin in pairs[:arguments.worst]:
                details.append(f"{check:6} {corner:5} {pin:60} signoff {theirs:7.3f} flow {mine:7.3f}")
    print("\nlargest differences among those endpoints, in ns")
    print("\n".join(details))


if __name__ == "__main__":
    main()
