#!/usr/bin/env python3
import argparse
import math
import sys

CLOCK_NET_FLOOR_FF = 5.0
CLOCK_NET_BOUND = 0.15
CLOCK_TOTAL_BOUND = 0.05
HOLD_BOUND_PS = 2.0
SETUP_BOUND_PS = 5.0
WORST = 50
LISTED = 5

MEMORIES = {"fakeram_256x128", "fakeregfile_64x64"}
TILE = "nlc_tile"
CLASSES = {
    "memory": "memory inputs",
    "tile": "tile pins",
    "other": "registers and ports",
}
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lines(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not lines:
        raise InputError(f"{path} is empty")
    return lines


def number(text, path, line_number):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise InputError(f"{path}:{line_number}: '{text}' is not a number")
    return value


def read_spef(path):
    """Total capacitance of every net in fF."""
    names = {}
    caps = {}
    scale = None
    in_map = False
    for line_number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "*C_UNIT":
            if len(words) != 3 or words[2].upper() not in CAP_UNITS:
                raise InputError(f"{path}:{line_number}: unknown capacitance unit '{line}'")
            scale = number(words[1], path, line_number) * CAP_UNITS[words[2].upper()]
        elif words[0] == "*NAME_MAP":
            in_map = True
        elif in_map and words[0].startswith("*") and words[0][1:].isdigit():
            if len(words) != 2:
                raise InputError(f"{path}:{line_number}: cannot parse name map line '{line}'")
            names[words[0]] = plain(words[1])
        elif words[0] == "*D_NET":
            in_map = False
            if len(words) != 3 or scale is None:
                raise InputError(f"{path}:{line_number}: cannot parse '{line}'")
            caps[plain(names.get(words[1], words[1]))] = number(words[2], path, line_number) * scale
        elif words[0].startswith("*") and words[0] != "*NAME_MAP":
            in_map = False
    if not caps:
        raise InputError(f"{path} holds no *D_NET")
    return caps


def keep_worst(slacks, endpoint, slack, startpoint):
    if endpoint not in slacks or slack < slacks[endpoint][0]:
        slacks[endpoint] = (slack, startpoint)


def read_signoff_slacks(path, side):
    """Sign-off's slack (ps) and startpoint of every endpoint on one side."""
    # A whole file ends with 'end', and its worst slack of the side must be
    # the least one read, or slack lines are missing.
    lines = read_lines(path)
    if lines[-1] != "end":
        raise InputError(f"{path} does not end with 'end'; the timing run stopped early")
    slacks = {}
    references = {}
    worst = None
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 4:
            references[fields[1]] = plain(fields[2])
        if fields[0] == "worst" and len(fields) == 3 and fields[1] == side:
            worst = number(fields[2], path, line_number) * 1e3
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("min", "max") or fields[3] not in ("0", "1") \
                or not fields[2] or not fields[5]:
            raise InputError(f"{path}:{line_number}: cannot parse slack line '{line}'")
        if fields[1] == side:
            keep_worst(slacks, plain(fields[5]), number(fields[4], path, line_number) * 1e3, plain(fields[6]))
    if not slacks:
        raise InputError(f"{path} has no {side} slack line")
    least = min(slack for slack, _ in slacks.values())
    if worst is None or abs(worst - least) > 1e-3:
        raise InputError(f"{path}: the least {side} slack read ({least:.3f} ps) is not the file's worst ({worst})")
    return slacks, references


def read_flow_timing(path):
    lines = read_lines(path)
    slacks = {"min": {}, "max": {}}
    macros = {}
    clock_nets = {}
    references = {}
    done = None
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack" and len(fields) == 5 and fields[1] in slacks and fields[3]:
            keep_worst(slacks[fields[1]], plain(fields[3]), number(fields[2], path, line_number), plain(fields[4]))
        elif kind == "macro" and len(fields) == 3:
            macros[plain(fields[1])] = fields[2]
        elif kind == "clock_net" and len(fields) == 3 and fields[2] in ("tree", "timer", "both"):
            clock_nets[plain(fields[1])] = fields[2]
        elif kind == "reference" and len(fields) == 3:
            references[fields[1]] = plain(fields[2])
        elif kind == "done" and len(fields) == 3 and line_number == len(lines):
            done = (int(fields[1]), int(fields[2]))
        else:
            raise InputError(f"{path}:{line_number}: cannot parse '{line}'")
    if done is None:
        raise InputError(f"{path} does not end with its 'done' line; the timing session stopped early")
    written = sum(1 for line in lines if line.startswith("slack\t"))
    if done != (written, len(clock_nets)):
        raise InputError(f"{path}: 'done' counts {done} but the file holds {written} slacks and {len(clock_nets)} clock nets")
    for side, found in slacks.items():
        if not found:
            raise InputError(f"{path} has no {side} slack line")
    if not clock_nets:
        raise InputError(f"{path} names no clock net")
    return slacks, macros, clock_nets, references


def endpoint_class(endpoint, macros):
    instance = endpoint.rpartition("/")[0]
    master = macros.get(instance)
    if master in MEMORIES:
        return "memory"
    if master == TILE:
        return "tile"
    return "other"


def clock_rows(clock_nets, flow_caps, signoff_caps):
    compared = []
    absent = []
    unwired = []
    for net in sorted(clock_nets):
        if net not in signoff_caps and net not in flow_caps:
            unwired.append(net)
            continue
        if net not in signoff_caps:
            if flow_caps[net] >= CLOCK_NET_FLOOR_FF:
                absent.append((net, "sign-off's extraction"))
            continue
        if signoff_caps[net] < CLOCK_NET_FLOOR_FF:
            continue
        if net not in flow_caps:
            absent.append((net, "the flow's extraction"))
            continue
        error = flow_caps[net] / signoff_caps[net] - 1
        compared.append((net, signoff_caps[net], flow_caps[net], error))
    if not compared:
        raise InputError(f"no clock net of {CLOCK_NET_FLOOR_FF:g} fF or more in sign-off's extraction")
    compared.sort(key=lambda item: -abs(item[3]))
    worst = compared[0]
    flow_total = sum(item[2] for item in compared)
    signoff_total = sum(item[1] for item in compared)
    total_error = flow_total / signoff_total - 1
    rows = [
        (f"clock nets of {CLOCK_NET_FLOOR_FF:g} fF or more, worst error",
         f"{100 * worst[3]:+.1f}% ({worst[0]}), {len(compared)} nets, {len(absent)} absent",
         f"{100 * CLOCK_NET_BOUND:.0f}%",
         abs(worst[3]) <= CLOCK_NET_BOUND and not absent),
        ("clock-net total",
         f"{flow_total:.1f} fF against {signoff_total:.1f} fF, {100 * total_error:+.1f}%",
         f"{100 * CLOCK_TOTAL_BOUND:.0f}%",
         abs(total_error) <= CLOCK_TOTAL_BOUND and not absent),
    ]
    details = ["worst clock-net errors (sign-off fF, flow fF, error)"]
    details += [f"  {net:<40} {signoff:8.2f} {flow:8.2f} {100 * error:+7.1f}%"
                for net, signoff, flow, error in compared[:2 * LISTED]]
    details += [f"  {net}: absent in {where}" for net, where in absent]
    details += [f"  {net}: no wire in either extraction" for net in unwired]
    return rows, details


def endpoint_rows(check, bound, signoff, flow, macros, classes):
    rows = []
    details = []
    sides = {"sign-off": (signoff, flow), "flow": (flow, signoff)}
    for cls in classes:
        for name, (ranked, other) in sides.items():
            members = sorted((slack, endpoint) for endpoint, (slack, _) in ranked.items()
                             if endpoint_class(endpoint, macros) == cls)
            label = f"{check}, {CLASSES[cls]}, {name}'s worst {WORST}"
            if not members:
                rows.append((label, "no endpoint of the class", f"{bound:g} ps", False))
                continue
            gaps = []
            absent = []
            for slack, endpoint in members[:WORST]:
                if endpoint not in other:
                    absent.append(endpoint)
                    continue
                signoff_slack, flow_slack = (slack, other[endpoint][0]) if name == "sign-off" else (other[endpoint][0], slack)
                gaps.append((flow_slack - signoff_slack, endpoint, signoff_slack, flow_slack))
            gaps.sort(key=lambda item: -abs(item[0]))
            if gaps:
                low = min(gap for gap, *_ in gaps)
                high = max(gap for gap, *_ in gaps)
                figure = f"{gaps[0][0]:+.1f} ps ({low:+.1f} to {high:+.1f}), {len(gaps)} compared"
            else:
                figure = "none compared"
            if absent:
                figure += f", {len(absent)} absent"
            passed = bool(gaps) and abs(gaps[0][0]) <= bound and not absent
            rows.append((label, figure, f"{bound:g} ps", passed))
            details.append(f"{label} (sign-off ps, flow ps, flow minus sign-off)")
            details += [f"  {endpoint:<56} {signoff_slack:8.1f} {flow_slack:8.1f} {gap:+6.1f}"
                        for gap, endpoint, signoff_slack, flow_slack in gaps[:LISTED]]
            other_side = "the flow" if name == "sign-off" else "sign-off"
            details += [f"  {endpoint}: absent in {other_side}" for endpoint in absent]
    return rows, details


def compare(args):
    hold_signoff, hold_references = read_signoff_slacks(args.hold, "min")
    setup_signoff, setup_references = read_signoff_slacks(args.setup, "max")
    flow_slacks, macros, clock_nets, references = read_flow_timing(args.flow_timing)
    signoff_caps = read_spef(args.signoff_spef)
    flow_caps = read_spef(args.flow_spef)
    classes = args.classes.split(",")
    for cls in classes:
        if cls not in CLASSES:
            raise InputError(f"unknown class '{cls}'")

    rows, details = clock_rows(clock_nets, flow_caps, signoff_caps)
    for check, bound, signoff, flow in (("hold FF", HOLD_BOUND_PS, hold_signoff, flow_slacks["min"]),
                                        ("setup SS", SETUP_BOUND_PS, setup_signoff, flow_slacks["max"])):
        more_rows, more_details = endpoint_rows(check, bound, signoff, flow, macros, classes)
        rows += more_rows
        details += more_details

    width = max(len(row[0]) for row in rows)
    figure_width = max(len(row[1]) for row in rows)
    lines = [f"signoff agreement {args.level}: the flow's extraction and timing against sign-off's", ""]
    lines.append(f"{'row':<{width}}  {'figure':<{figure_width}}  {'bound':>6}  result")
    for label, figure, bound, passed in rows:
        lines.append(f"{label:<{width}}  {figure:<{figure_width}}  {bound:>6}  {'pass' if passed else 'miss'}")
    lines.append("")
    for clock, pin in sorted(references.items()):
        lines.append(f"{clock} port budgets referenced to {pin} in the flow, "
                     f"{hold_references.get(clock, 'none')} at FF and {setup_references.get(clock, 'none')} at SS in sign-off")
    lines.append("")
    lines += details
    missed = sum(1 for row in rows if not row[3])
    lines.append("")
    lines.append(f"signoff_agreement {args.level}: {len(rows)} rows, {missed} missed")
    return lines, missed


def main():
    parser = argparse.ArgumentParser(description="the flow's timing and clock wires against sign-off's")
    parser.add_argument("--level", required=True)
    parser.add_argument("--classes", required=True, help="comma-separated: memory, tile, other")
    parser.add_argument("--flow-timing", required=True, help="the timing session's output")
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--hold", required=True, help="sign-off's sta.tsv at FF")
    parser.add_argument("--setup", required=True, help="sign-off's sta.tsv at SS")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        lines, missed = compare(args)
    except InputError as error:
        lines, missed = [f"FAIL signoff agreement {args.level}: {error}"], 1
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
