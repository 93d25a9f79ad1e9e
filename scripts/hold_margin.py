#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_margin.py  Hold estimate error of each stage, by path class
# ----------------------------------------------------------------------------

import argparse
import math
import os
import sys

STAGES = ("place", "groute")
SCENES = ("func_fast", "shift_fast")


def fail(message):
    print(f"FAIL  hold_margin: {message}")
    print("HOLD MARGIN FAIL")
    sys.exit(1)


def path_class(endpoint, startpoint):
    if "/" not in startpoint:
        if startpoint.startswith("scan_in"):
            return "scan_in port"
        if startpoint.startswith("rx_data") or startpoint.startswith("rx_valid") or startpoint.startswith("rx_start"):
            return "RX data port"
        return "other port"
    if endpoint.endswith("/SI"):
        return "scan hop"
    if endpoint.count("/") == 1 and endpoint.startswith("u_port"):
        return "partition pin"
    if "u_macro/" in endpoint:
        return "SRAM pin"
    return "other"


def read_slacks(path):
    slacks = {}
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number} is not endpoint, startpoint and slack")
            try:
                slack = float(fields[2])
            except ValueError:
                fail(f"{path}:{number} has no slack")
            slacks[fields[0]] = (fields[1], slack)
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--routed-margin", type=float, default=8.0)
    parser.add_argument("--setup-margin", type=float, default=10.0)
    arguments = parser.parse_args()

    routed = {scene: read_slacks(os.path.join(arguments.folder, f"routed_{scene}.tsv")) for scene in SCENES}
    if not any(routed.values()):
        fail("no routed endpoint under the slack limit")

    print(f"Hold repair at {arguments.margin:.1f} ps on the tree, then routed without repair")
    print("Error is the stage's estimate less the routed, extracted slack, over the")
    print(f"endpoints under the routed margin of {arguments.routed_margin:.1f} ps after routing, in ps\n")
    header = f"{'stage':<8} {'scene':<11} {'class':<15} {'under':>8} {'worst':>8} {'error max':>10} {'error p95':>10} {'error mean':>11}"
    print(header)
    for stage in STAGES:
        for scene in SCENES:
            estimate = read_slacks(os.path.join(arguments.folder, f"{stage}_{scene}.tsv"))
            classes = {}
            for endpoint, (startpoint, slack) in routed[scene].items():
                if slack >= arguments.routed_margin:
                    continue
                if endpoint not in estimate:
                    estimated = None
                else:
                    estimated = estimate[endpoint][1]
                classes.setdefault(path_class(endpoint, startpoint), []).append((slack, estimated))
            for name in sorted(classes):
                misses = classes[name]
                errors = [estimated - slack for slack, estimated in misses if estimated is not None]
                unmatched = sum(1 for _, estimated in misses if estimated is None)
                if unmatched:
                    fail(f"{stage} {scene} {name}: {unmatched} routed misses have no estimate under the limit")
                worst = min(slack for slack, _ in misses)
                print(f"{stage:<8} {scene:<11} {name:<15} {len(misses):>8} {worst:>8.1f} {max(errors):>10.1f} "
                      f"{percentile(errors, 0.95):>10.1f} {sum(errors) / len(errors):>11.1f}")
            if not classes:
                print(f"{stage:<8} {scene:<11} {'(none)':<15} {0:>8}")
    routed_setup = read_slacks(os.path.join(arguments.folder, "routed_func_slow_setup.tsv"))
    print(f"\nSetup in the functional mode at SS: endpoints under {arguments.setup_margin:.0f} ps on each")
    print("stage's estimate, with the estimate less the routed slack, in ps\n")
    print(f"{'stage':<8} {'under':>6} {'error min':>10} {'error max':>10} {'routed worst':>13} {'routed under':>13}")
    for stage in STAGES:
        estimate = read_slacks(os.path.join(arguments.folder, f"{stage}_func_slow_setup.tsv"))
        under = [(slack, routed_setup.get(endpoint)) for endpoint, (_, slack) in estimate.items()
                 if slack < arguments.setup_margin]
        if any(routed is None for _, routed in under):
            fail(f"{stage}: an endpoint under the setup margin has no routed slack under the limit")
        errors = [slack - routed[1] for slack, routed in under]
        routed_under = sum(1 for _, (_, slack) in routed_setup.items() if slack < arguments.setup_margin)
        worst = min(slack for _, slack in routed_setup.values())
        if errors:
            print(f"{stage:<8} {len(under):>6} {min(errors):>10.1f} {max(errors):>10.1f} {worst:>13.1f} {routed_under:>13}")
        else:
            print(f"{stage:<8} {0:>6} {'-':>10} {'-':>10} {worst:>13.1f} {routed_under:>13}")
    print("\nHOLD MARGIN DONE")


if __name__ == "__main__":
    main()
