#!/usr/bin/env python3
"""Setup slack at the slow corner of each layout stage against the stage's margin."""

import argparse
import os
import re
import sys

MARGINS_PS = {"place": 100.0, "cts": 60.0, "grt": 30.0, "final": 0.0}

# summary line of the stage timing script
STAGE_LINE = re.compile(r"^(\w+): setup WNS (-?\d+(?:\.\d+)?) ps .*\(slow\)")


def read_slack(stage, path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines:
        raise ValueError(f"{path} is empty")
    match = STAGE_LINE.match(lines[0])
    if match:
        if match.group(1) != stage:
            raise ValueError(f"{path} reports stage {match.group(1)}, not {stage}")
        return float(match.group(2))
    raise ValueError(f"{path}: no setup slack of stage {stage} on its first line")


def pairs(values, kind):
    result = {}
    for value in values:
        stage, _, path = value.partition("=")
        if stage not in MARGINS_PS or not path:
            raise ValueError(f"bad {kind} {value}, expected STAGE=PATH with STAGE in {' '.join(MARGINS_PS)}")
        result[stage] = path
    return result


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="STAGE=REPORT")
    parser.add_argument("--database", action="append", default=[],
                        help="STAGE=DATABASE, which must be older than the stage's report")
    options = parser.parse_args(arguments)
    try:
        reports = pairs(options.reports, "report")
        databases = pairs(options.database, "database")
    except ValueError as error:
        print(f"stage-margins: {error}")
        return 1
    missing = [stage for stage in MARGINS_PS if stage not in reports]
    if missing:
        print(f"stage-margins: no report given for {' '.join(missing)}")
        return 1

    misses = 0
    print(f"{'stage':8}{'WNS ps':>10}{'margin ps':>11}  result")
    for stage, margin in MARGINS_PS.items():
        try:
            slack = read_slack(stage, reports[stage])
            if stage in databases and os.path.getmtime(databases[stage]) > os.path.getmtime(reports[stage]):
                raise ValueError(f"{reports[stage]} is older than {databases[stage]}")
        except (OSError, ValueError) as error:
            print(f"{stage:8}{'-':>10}{margin:>11.0f}  unreadable: {error}")
            misses += 1
            continue
        verdict = "meets" if slack >= margin else "MISS"
        if slack < margin:
            misses += 1
        print(f"{stage:8}{slack:>10.1f}{margin:>11.0f}  {verdict}")
    print(f"stage-margins: {'FAIL' if misses else 'PASS'}, {misses} of {len(MARGINS_PS)} stages miss")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
