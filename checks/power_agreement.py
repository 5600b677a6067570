#!/usr/bin/env python3
import argparse
import json
import sys

LIMIT_PCT = 1.0
LAYOUT_SUFFIXES = (".def", ".gds")


class CheckError(Exception):
    pass


def power_run(path):
    """Workload power, run length and layout digests of one sign-off report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("power")
    if not check:
        raise CheckError(f"{path} has no power check")
    if check.get("status") not in ("pass", "fail"):
        raise CheckError(f"{path}: the power check did not run ({check.get('status')})")
    figures = {}
    for name, value in check.get("figures", {}).items():
        figures[name] = value.get("value") if isinstance(value, dict) else value
    for name in ("power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)) or figures[name] <= 0:
            raise CheckError(f"{path}: the power check gives no {name}")
    layout = {file: digest for file, digest in report.get("inputs", {}).items() if file.endswith(LAYOUT_SUFFIXES)}
    if not layout:
        raise CheckError(f"{path} names no layout among its inputs")
    return report.get("name", path), figures, layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("own", help="report.json of the tile's run on its own bench")
    parser.add_argument("in_top", help="report.json of the tile's run on the top's bench")
    args = parser.parse_args()

    own_name, own, own_layout = power_run(args.own)
    top_name, top, top_layout = power_run(args.in_top)
    for name, figures in ((own_name, own), (top_name, top)):
        print(f"{name}: {figures['power_mw']:.4f} mW over {figures['workload_ns']:.2f} ns")

    # A run limited to some checks reads only the files they need, so the
    # layout files that both runs read are compared.
    common = sorted(set(own_layout) & set(top_layout))
    if not any(file.endswith(".def") for file in common):
        print("FAIL the runs share no layout file to compare")
        return 1
    differing = [file for file in common if own_layout[file] != top_layout[file]]
    if differing:
        print(f"FAIL the runs read different layouts: {', '.join(differing)}")
        return 1
    print(f"both runs read the same {', '.join(common)}")

    difference = 100.0 * (own["power_mw"] - top["power_mw"]) / top["power_mw"]
    verdict = "ok  " if abs(difference) <= LIMIT_PCT else "FAIL"
    print(f"{verdict} the tile's own bench gives {difference:+.2f}% against tile 0 in the top's bench, at most {LIMIT_PCT}%")
    return 0 if abs(difference) <= LIMIT_PCT else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
