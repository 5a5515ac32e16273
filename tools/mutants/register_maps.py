#!/usr/bin/env python3
"""Map lines that pair every register of a mutant proof's netlist with its register in the mutant.

    register_maps.py LADDER HINTS > MAPS

LADDER is the ladder.txt of gatesyn's --stages folder for the boxed netlist, whose rows 'kept' give
each register bit that became a flop and whether the flop holds it inverted. eqcheck pairs
registers only where a hint line says so once a hint file is given, so each register gets a word in
both designs and a map. Registers that HINTS already names on the netlist side (B:cell:) are left to
its own lines. The words are named after the register with the unit's u_ dropped, for example
sequencer_sending_read and real_sequencer_sending_read, and the output must come ahead of HINTS.
"""

import collections
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    ladder, hints = sys.argv[1], sys.argv[2]
    hint_text = open(hints).read()
    named = {re.sub(r'\[\d+:\d+\]$', '', name) for name in re.findall(r'B:cell:(\S+)', hint_text)}
    declared = set(re.findall(r'^word\s+(\S+)', hint_text, re.M))

    registers = collections.OrderedDict()
    for line in open(ladder):
        fields = line.rstrip('\n').split('\t')
        if len(fields) < 5 or fields[1] != 'kept':
            continue
        name = fields[0].replace('/', '.')
        match = re.match(r'^(.*)\[(\d+)\]$', name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        registers.setdefault(base, []).append((bit, fields[4]))
    if not registers:
        sys.exit(f'register_maps: no kept register in {ladder}')

    lines = [f'# One map a register of the netlist, written by tools/mutants/register_maps.py from {ladder}']
    count = 0
    for base, bits in registers.items():
        if base in named:
            continue
        polarities = {polarity for _, polarity in bits}
        if len(polarities) != 1 or not polarities <= {'inverted', 'same'}:
            sys.exit(f'register_maps: {base} has flops of mixed or unknown polarity {sorted(polarities)}')
        word = re.sub(r'[^A-Za-z0-9]+', '_', re.sub(r'^u_', '', base)).strip('_')
        if word in declared or f'real_{word}' in declared:
            sys.exit(f'register_maps: {hints} declares {word} already')
        if bits[0][0] is None:
            lines.append(f'word {word} = A:\\{base}')
            lines.append(f'word real_{word} = B:cell:{base}')
        else:
            # Bits that nothing reads have no flop, so a word may take several ranges.
            ranges = []
            for bit in sorted((bit for bit, _ in bits), reverse=True):
                if ranges and ranges[-1][1] == bit + 1:
                    ranges[-1][1] = bit
                else:
                    ranges.append([bit, bit])
            lines.append(f'word {word} = ' + ' '.join(f'A:bits:{base}[{high}:{low}]' for high, low in ranges))
            lines.append(f'word real_{word} = ' + ' '.join(f'B:cell:{base}[{high}:{low}]' for high, low in ranges))
        inverted = '~' if polarities == {'inverted'} else ''
        lines.append(f'map real_{word} = {inverted}{word}')
        count += 1
    print('\n'.join(lines))
    print(f'register_maps: {count} registers mapped, {len(registers) - count} left to {hints}', file=sys.stderr)


if __name__ == '__main__':
    main()
