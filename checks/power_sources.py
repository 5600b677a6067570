#!/usr/bin/env python3
import argparse
import sys
import tomllib


def read(path):
    try:
        with open(path, 'rb') as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f'FAIL {path}: {error}')


def sources(path):
    data = read(path)
    found = data.get('power', {}).get('sources')
    # a configuration may take its supplies from the files it includes
    included = data.get('include', [])
    for name in [included] if isinstance(included, str) else included:
        found = found or read(name).get('power', {}).get('sources')
    if not isinstance(found, dict) or not found:
        sys.exit(f'FAIL {path} has no [power] sources')
    return {net: [tuple(point) for point in points] for net, points in found.items()}


parser = argparse.ArgumentParser()
parser.add_argument('configuration')
parser.add_argument('placed')
args = parser.parse_args()

stated = sources(args.configuration)
placed = sources(args.placed)
failures = 0
for net in sorted(set(stated) | set(placed)):
    left = stated.get(net, [])
    right = placed.get(net, [])
    if sorted(left) != sorted(right):
        missing = len(set(right) - set(left))
        extra = len(set(left) - set(right))
        print(f'FAIL {net}: {len(left)} sources stated, {len(right)} placed, '
              f'{missing} placed but not stated, {extra} stated but not placed')
        failures += 1
    else:
        print(f'{net}: {len(left)} sources as placed')
if failures:
    sys.exit('power_sources: failed')
print('power_sources: passed')
