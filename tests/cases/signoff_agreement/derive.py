#!/usr/bin/env python3
import argparse
import os


def slack_lines(path, side):
    with open(path) as handle:
        for line in handle.read().splitlines():
            fields = line.split("\t")
            if fields[0] == "slack" and fields[1] == side:
                yield fields


def main():
    parser = argparse.ArgumentParser(description="a flow side for the signoff agreement check, made from sign-off's own files")
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--flow-timing", required=True, help="a real flow timing file, for its clock nets and macros")
    parser.add_argument("--scale", type=float, default=1.0)
    parser.add_argument("--shift", type=float, default=0.0, help="ps added to every slack")
    parser.add_argument("--drop", action="store_true")
    parser.add_argument("--damage", action="store_true")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # timing file
    kept = []
    clock_nets = set()
    with open(args.flow_timing) as handle:
        for line in handle.read().splitlines():
            fields = line.split("\t")
            if fields[0] in ("macro", "reference", "clock_net"):
                kept.append(line)
            if fields[0] == "clock_net":
                clock_nets.add(fields[1].replace("\\", ""))
    setups = list(slack_lines(args.setup, "max"))
    dropped = min(setups, key=lambda fields: float(fields[4]))[5] if args.drop else None
    count = 0
    with open(os.path.join(args.out, "flow.tsv"), "w") as out:
        for line in kept:
            out.write(line + "\n")
        for side, fields_list in (("min", slack_lines(args.hold, "min")), ("max", setups)):
            for fields in fields_list:
                if side == "max" and fields[5] == dropped:
                    continue
                slack = float(fields[4]) * 1e3 + args.shift
                out.write(f"slack\t{side}\t{slack:.6f}\t{fields[5]}\t{fields[6]}\n")
                count += 1
        out.write(f"done\t{count}\t{len(clock_nets)}\n")

    # parasitics
    names = {}
    with open(args.signoff_spef) as source, open(os.path.join(args.out, "flow.spef"), "w") as out:
        for line in source:
            words = line.split()
            if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
            if len(words) == 3 and words[0] == "*D_NET" and names.get(words[1], words[1]) in clock_nets:
                line = f"*D_NET {words[1]} {float(words[2]) * args.scale:.6g}\n"
            out.write(line)

    # damaged hold file
    if args.damage:
        with open(args.hold) as source, open(os.path.join(args.out, "hold.tsv"), "w") as out:
            cut = False
            for line in source:
                if not cut and line.startswith("slack\tmin\t"):
                    line = "\t".join(line.split("\t")[:5]) + "\n"
                    cut = True
                out.write(line)
    if dropped:
        print(f"dropped {dropped}")


if __name__ == "__main__":
    main()
