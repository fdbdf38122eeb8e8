#!/usr/bin/env python3
# Scan shift comparison
import argparse
import json
import sys


def read_trace(path, width):
    inputs = []
    outputs = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != width or len(fields[1]) != width:
            raise ValueError(f'{path}:{number}: unparsed line "{line.strip()}"')
        # Bit i of the port is character width-1-i of the printed vector
        inputs.append(fields[0][::-1])
        outputs.append(fields[1][::-1])
    return inputs, outputs


def mismatches(inputs, outputs, index, length, inverted):
    compared = 0
    wrong = 0
    for cycle in range(length - 1, len(outputs)):
        applied = inputs[cycle - length + 1][index]
        if applied not in '01':
            return compared, compared + 1
        expected = str(int(applied) ^ inverted)
        compared += 1
        if outputs[cycle][index] != expected:
            wrong += 1
    return compared, wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('chains')
    parser.add_argument('trace')
    args = parser.parse_args()

    try:
        chains = json.load(open(args.chains))
        inputs, outputs = read_trace(args.trace, len(chains))
    except (OSError, ValueError) as error:
        print(f'compare: {error}')
        return 1
    longest = max(chain['length'] for chain in chains)
    if len(outputs) < longest + 64:
        print(f'compare: only {len(outputs)} cycles recorded, {longest + 64} needed')
        return 1

    failed = 0
    for chain in chains:
        index = chain['index']
        length = chain['length']
        inverted = chain['inversions'] % 2
        compared, wrong = mismatches(inputs, outputs, index, length, inverted)
        window = [inputs[cycle - length + 1][index] for cycle in range(length - 1, len(outputs))]
        if wrong == 0 and '0' in window and '1' in window:
            print(f'compare: chain {index} PASS, {compared} bits through {length} flops')
            continue
        failed += 1

        # Look for the delay and polarity that the output does follow
        best = None
        for delay in range(1, len(outputs)):
            for polarity in (0, 1):
                seen, errors = mismatches(inputs, outputs, index, delay, polarity)
                if seen >= 16 and (best is None or errors < best[2]):
                    best = (delay, polarity, errors, seen)
        unknown = sum(outputs[cycle][index] not in '01' for cycle in range(length - 1, len(outputs)))
        note = f', {unknown} unknown' if unknown else ''
        if best and best[2] == 0:
            note += f', the output follows a delay of {best[0]}' + (' inverted' if best[1] else '')
        if '0' not in window or '1' not in window:
            note += ', the pattern holds only one value'
        print(f'compare: chain {index} FAIL, {wrong} of {compared} bits wrong through {length} flops{note}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
