#!/usr/bin/env python3
"""Copy the routed ECO nets into the placed DEF, every other line as it was."""
import re
import sys


def fail(message):
    sys.exit(f'eco_splice: {message}')


# DEF escapes brackets with a backslash, and an ECO list may or may not
def key(name):
    return name.replace('\\', '')


def entries(lines, title):
    """Entries of a section by name, each as its range of lines."""
    found = {}
    start = next((i for i, line in enumerate(lines) if line.startswith(title + ' ')), None)
    if start is None:
        return found
    end = next(i for i in range(start, len(lines)) if lines[i].startswith('END ' + title))
    first = None
    for i in range(start + 1, end + 1):
        if i == end or lines[i].lstrip().startswith('- '):
            if first is not None:
                found[key(lines[first].split()[1])] = (first, i)
            first = i
    return found


def text(lines, span):
    return ''.join(lines[span[0]:span[1]])


def pins(entry):
    head = entry.split(';')[0].split('+')[0]
    return sorted(key(' '.join(pair)) for pair in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


def outside(lines, spans):
    """The lines outside the given ranges."""
    kept = []
    copied = 0
    for first, following in sorted(spans):
        kept.extend(lines[copied:first])
        copied = following
    return kept + lines[copied:]


def header(lines, word):
    return next((' '.join(line.split()) for line in lines if line.startswith(word + ' ')), None)


placed_path, routed_path, list_path, out_path = sys.argv[1:5]
placed = open(placed_path).readlines()
routed = open(routed_path).readlines()
names = {key(line.strip()): line.strip() for line in open(list_path) if line.strip()}

# Same design, units and placement
for word in ('DESIGN', 'UNITS', 'DIEAREA'):
    if header(placed, word) != header(routed, word):
        fail(f'{word} differs: "{header(placed, word)}" placed, "{header(routed, word)}" routed')
placed_components = entries(placed, 'COMPONENTS')
routed_components = entries(routed, 'COMPONENTS')
if placed_components.keys() != routed_components.keys():
    fail(f'components differ: {len(placed_components)} placed, {len(routed_components)} routed, '
         f'{len(placed_components.keys() ^ routed_components.keys())} names in only one of them')
for name, span in placed_components.items():
    if text(placed, span).split() != text(routed, routed_components[name]).split():
        fail(f'component {name} differs:\n{text(placed, span)}{text(routed, routed_components[name])}')

# The listed nets in both, with the same pins
placed_nets = entries(placed, 'NETS')
routed_nets = entries(routed, 'NETS')
for name, given in names.items():
    for nets, path in ((placed_nets, placed_path), (routed_nets, routed_path)):
        if name not in nets:
            fail(f'net {given} is not in {path}')
    placed_pins = pins(text(placed, placed_nets[name]))
    routed_pins = pins(text(routed, routed_nets[name]))
    if placed_pins != routed_pins:
        fail(f'net {given} has other pins in {routed_path}: '
             f'{sorted(set(placed_pins) ^ set(routed_pins))}')

# Vias that the router defined for itself would be missing from the placed DEF
placed_vias = entries(placed, 'VIAS')
routed_vias = entries(routed, 'VIAS')
for name in names:
    for word in set(text(routed, routed_nets[name]).split()) & routed_vias.keys():
        if word not in placed_vias or text(placed, placed_vias[word]).split() != text(routed, routed_vias[word]).split():
            fail(f'net {names[name]} uses via {word}, which only {routed_path} defines')

# Splice
replaced = sorted(placed_nets[name] for name in names)
output = []
copied = 0
for first, following in replaced:
    output.extend(placed[copied:first])
    output.extend(routed[slice(*routed_nets[key(placed[first].split()[1])])])
    copied = following
output.extend(placed[copied:])
with open(out_path, 'w') as out:
    out.writelines(output)

# Read back: the listed entries are the routed ones and every other line is the placed one
written = open(out_path).readlines()
written_nets = entries(written, 'NETS')
kept = outside(written, [written_nets[name] for name in names])
if kept != outside(placed, replaced):
    fail(f'{out_path} differs from {placed_path} outside the listed nets')
for name in names:
    if text(written, written_nets[name]) != text(routed, routed_nets[name]):
        fail(f'net {names[name]} in {out_path} is not the routed entry')
print(f'eco_splice: replaced {len(replaced)} net entries; the other {len(kept)} lines '
      f'of {out_path} equal {placed_path}')
