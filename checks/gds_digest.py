#!/usr/bin/env python3
"""Digest of a GDS stream without its dates, and one for each structure.

    gds_digest.py FILE                  prints the digests
    gds_digest.py FILE --against LIST   fails unless they equal those of LIST

The dates of the library and of each structure are the only records that
differ between two streams of one layout, so they are left out; every other
record counts, in order.
"""

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
STRNAME = 0x06
ENDSTR = 0x07


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError("%s: stream ends inside a record header at byte %d" % (path, position))
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError("%s: record of %d bytes at byte %d runs past the end" % (path, length, position))
        yield kind, data[position:position + length]
        position += length
        if kind == 0x04:
            return
    raise ValueError("%s: no ENDLIB record" % path)


def digests(path):
    whole = hashlib.sha256()
    structures = {}
    current = None
    name = None
    for kind, record in records(path):
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(len(record) - 4)
        whole.update(record)
        if kind == BGNSTR:
            current = hashlib.sha256()
        if current is not None:
            current.update(record)
        if kind == STRNAME:
            name = record[4:].rstrip(b"\0").decode()
        if kind == ENDSTR:
            if name in structures:
                raise ValueError("%s: structure %s appears twice" % (path, name))
            structures[name] = current.hexdigest()
            current = None
    return whole.hexdigest(), structures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--against", help="digests written by an earlier run")
    arguments = parser.parse_args()
    try:
        whole, structures = digests(arguments.gds)
    except (OSError, ValueError) as error:
        sys.exit("gds_digest: %s" % error)
    lines = ["stream %s" % whole] + ["structure %s %s" % (name, structures[name]) for name in sorted(structures)]
    if not arguments.against:
        print("\n".join(lines))
        return
    try:
        wanted = [line.strip() for line in open(arguments.against) if line.strip() and not line.startswith("#")]
    except OSError as error:
        sys.exit("gds_digest: %s" % error)
    if not wanted:
        sys.exit("gds_digest: %s holds no digest" % arguments.against)
    differ = sorted(set(wanted) ^ set(lines))
    if differ:
        for line in differ[:10]:
            print("differs: %s" % line)
        sys.exit("FAIL gds_digest %s: %d of %d structures differ from %s" % (
            arguments.gds, len({line.split()[1] for line in differ if line.startswith("structure")}),
            len(structures), arguments.against))
    print("gds_digest %s: equal to %s, %d structures" % (arguments.gds, arguments.against, len(structures)))


if __name__ == "__main__":
    main()
