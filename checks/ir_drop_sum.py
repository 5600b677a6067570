#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIMIT_PCT = 2.0


class CheckError(Exception):
    pass


def drops(path):
    """Static drop of each rail in one sign-off report, with the worst rail under '*'."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CheckError(f"{path} has no ir check (run sign-off with the layout groups)")
    if check.get("status") not in ("pass", "fail"):
        raise CheckError(f"{path}: the ir check did not run ({check.get('status')})")
    figures = dict(report.get("figures", {}))
    figures.update(check.get("figures", {}))
    result = {}
    for name, value in figures.items():
        # a check's own figures carry their value in a record
        if isinstance(value, dict):
            value = value.get("value")
        match = re.fullmatch(r"ir_drop_(?:(\w+)_)?pct", name)
        if match and isinstance(value, (int, float)):
            result[match.group(1) or "*"] = float(value)
    if "*" not in result:
        raise CheckError(f"{path} gives no ir_drop_pct")
    return report.get("name", path), result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each level")
    args = parser.parse_args()
    if len(args.reports) < 2:
        raise CheckError("a report of each level is needed")

    levels = [drops(path) for path in args.reports]
    rails = set.intersection(*(set(rail for rail in result if rail != "*") for _, result in levels))
    for name, result in levels:
        shown = ", ".join(f"{rail} {value:.2f}%" for rail, value in sorted(result.items()) if rail != "*")
        print(f"{name}: worst {result['*']:.2f}%" + (f" ({shown})" if shown else ""))

    # Without a figure for each rail, the worst rails of the levels are added,
    # which can only overstate the sum.
    sums = {}
    if rails:
        for rail in sorted(rails):
            sums[rail] = sum(result[rail] for _, result in levels)
    else:
        sums["worst rails"] = sum(result["*"] for _, result in levels)

    failed = 0
    for rail, total in sums.items():
        verdict = "ok  " if total <= LIMIT_PCT else "FAIL"
        failed += total > LIMIT_PCT
        print(f"{verdict} {rail}: {total:.2f}% over both levels, at most {LIMIT_PCT}%")
    if failed:
        print(f"ir_drop_sum: {failed} rails over {LIMIT_PCT}%")
        return 1
    print("ir_drop_sum: every rail within the limit")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
