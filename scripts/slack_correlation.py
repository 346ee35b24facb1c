#!/usr/bin/env python3
"""Setup slack after global routing against extracted slack on the worst endpoints."""

import argparse
import math
import sys

# endpoints that the routed netlist has and the global-routed one lacks, beyond this share, leave
# too few to judge the estimate by
MATCH_SHARE = 0.95


def read_slacks(path):
    slacks = {}
    unconstrained = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: expected 'pin slack', got {line.strip()!r}")
            if fields[1] == "INF":
                unconstrained += 1
                continue
            slack = float(fields[1])
            if not math.isfinite(slack):
                raise ValueError(f"{path}:{number}: slack {fields[1]}")
            slacks[fields[0]] = slack
    if not slacks:
        raise ValueError(f"{path}: no constrained endpoints")
    return slacks, unconstrained


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("estimated", help="endpoint slacks after global routing")
    parser.add_argument("extracted", help="endpoint slacks with extracted parasitics")
    parser.add_argument("--endpoints", type=int, default=500)
    parser.add_argument("--limit", type=float, default=30.0, help="ps")
    options = parser.parse_args(arguments)
    endpoints = options.endpoints
    limit = options.limit
    try:
        estimated, estimated_free = read_slacks(options.estimated)
        extracted, extracted_free = read_slacks(options.extracted)
    except (OSError, ValueError) as error:
        print(f"slack-correlation: {error}")
        return 1
    print(f"global routing: {len(estimated)} constrained endpoints, {estimated_free} unconstrained")
    print(f"extracted: {len(extracted)} constrained endpoints, {extracted_free} unconstrained")
    if len(extracted) < endpoints:
        print(f"slack-correlation: FAIL, only {len(extracted)} constrained endpoints, {endpoints} needed")
        return 1

    worst = sorted(extracted, key=extracted.get)[:endpoints]
    matched = [pin for pin in worst if pin in estimated]
    unmatched = [pin for pin in worst if pin not in estimated]
    print(f"{len(matched)} of the {endpoints} worst extracted endpoints matched by name")
    for pin in unmatched[:10]:
        print(f"  unmatched {pin}")
    estimated_worst = set(sorted(estimated, key=estimated.get)[:endpoints])
    print(f"{len(estimated_worst & set(worst))} of them are also among the {endpoints} worst after global routing")

    differences = sorted(((extracted[pin] - estimated[pin], pin) for pin in matched),
                         key=lambda item: -abs(item[0]))
    misses = [item for item in differences if abs(item[0]) > limit]
    mean = sum(item[0] for item in differences) / len(differences) if differences else 0.0
    print(f"{'endpoint':60}{'grt ps':>10}{'extracted ps':>14}{'difference':>12}")
    for difference, pin in differences[:10]:
        print(f"{pin:60}{estimated[pin]:>10.1f}{extracted[pin]:>14.1f}{difference:>12.1f}")
    print(f"mean difference (extracted minus global routing) {mean:.1f} ps, {len(misses)} beyond {limit:.0f} ps")

    failed = bool(misses) or len(matched) < MATCH_SHARE * endpoints
    if differences:
        difference, pin = differences[0]
        print(f"slack-correlation: {'FAIL' if failed else 'PASS'}, worst difference {difference:.1f} ps at {pin}")
    else:
        print("slack-correlation: FAIL, no endpoint matched")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
