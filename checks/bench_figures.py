#!/usr/bin/env python3
import argparse
import os
import re
import sys

LATENCY_MAX = 36
THROUGHPUT_MIN = 2000


class CheckError(Exception):
    pass


def has_samples(path):
    """True where a valid pair arrives 3 or more cycles after the last core reset, as the bench counts it."""
    with open(path) as handle:
        words = [int(line.split()[0], 16) for line in handle if line.strip()]
    end = next((cycle for cycle, word in enumerate(words) if word >> 71 & 1), None)
    if end is None:
        raise CheckError(f"{path} has no end line")
    last_reset = max((cycle for cycle in range(end) if not words[cycle] >> 70 & 1), default=-1)
    return any(words[cycle] >> 68 & 1 for cycle in range(last_reset + 3, end))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder with a NAME.log of each run")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    failures = 0
    latencies = {}
    throughput = None
    for run in args.runs:
        path = os.path.join(args.logs, f"{run}.log")
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise CheckError(f"no log of the run {run}: {error}")
        verdict = [line for line in lines if line.strip() and not line.startswith("- ")]
        if not verdict or verdict[-1] != "BENCH PASS":
            failures += 1
            print(f"FAIL {run}: the bench did not pass ({verdict[-1] if verdict else 'empty log'})")
            continue
        figures = {}
        for line in lines:
            match = re.fullmatch(r"FIGURE (\w+) (\S+)", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
        if has_samples(os.path.join(args.cases, f"{run}.stim")):
            if "latency_cycles" not in figures:
                failures += 1
                print(f"FAIL {run}: samples pass after the last reset, and the log gives no latency")
                continue
            latencies[run] = int(figures["latency_cycles"])
        if run == "workload":
            if "symbols_per_kcycle" not in figures:
                raise CheckError("the workload log gives no symbols_per_kcycle")
            throughput = figures["symbols_per_kcycle"]

    if throughput is None:
        raise CheckError("the workload run is not among the runs")
    if not latencies:
        raise CheckError("no run gives a latency")

    for run, latency in sorted(latencies.items()):
        print(f"{run}: latency {latency} cycles")
    longest = max(latencies.values())
    spread = longest - min(latencies.values())
    if longest > LATENCY_MAX:
        failures += 1
        print(f"FAIL latency up to {longest} cycles, over {LATENCY_MAX}")
    if spread:
        failures += 1
        print(f"FAIL latency differs by {spread} cycles between runs")
    if throughput < THROUGHPUT_MIN:
        failures += 1
        print(f"FAIL workload throughput {throughput:.0f} symbols per 1,000 cycles, under {THROUGHPUT_MIN}")
    else:
        print(f"workload throughput {throughput:.0f} symbols per 1,000 cycles, at least {THROUGHPUT_MIN}")

    if failures:
        print(f"bench_figures: {failures} failed")
        return 1
    print(f"bench_figures: {len(args.runs)} runs passed, latency {longest} cycles in {len(latencies)} of them")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
