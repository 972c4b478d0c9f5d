#!/usr/bin/env python3
# Top probes: the markers of a route ECO's router report, by type and layer, by region, and by what the ECO did to
# the nets they name: a net is "changed" when a cell on it is new, resized or moved between the database before
# the ECO and the one after it (both dumped by scripts/probe/db_dump.tcl), "untouched" otherwise.
#   eco_markers.py REPORT BEFORE.dump AFTER.dump
# It fails on a report or dump it does not read in full, and on a marker net that the later dump does not hold.
import collections
import re
import sys

if len(sys.argv) != 4:
    sys.exit('usage: eco_markers.py REPORT BEFORE.dump AFTER.dump')

def load(path):
    insts, nets = {}, {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) == 5 and fields[0] == 'I':
            insts[fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
        elif len(fields) >= 4 and fields[0] == 'N':
            nets[fields[1]] = (fields[2], fields[4:])
        else:
            sys.exit('eco_markers: %s line %d not understood' % (path, number))
    if not insts or not nets:
        sys.exit('eco_markers: %s holds no instance or no net' % path)
    return insts, nets

markers = []
named = 0
kind = srcs = None
for line in open(sys.argv[1]):
    if line.startswith('violation type:'):
        kind = line.split(':', 1)[1].strip()
        named += 1
    elif line.strip().startswith('srcs:'):
        srcs = line.split(':', 1)[1].split()
    else:
        m = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)', line)
        if m:
            markers.append((kind, srcs, (float(m.group(1)) + float(m.group(3))) / 2,
                            (float(m.group(2)) + float(m.group(4))) / 2, m.group(5)))
if named == 0 or named != len(markers):
    sys.exit('eco_markers: %d markers named, %d with a box: the report is not read in full' % (named, len(markers)))

before, _ = load(sys.argv[2])
after, nets = load(sys.argv[3])
changed = {name for name, cell in after.items() if before.get(name) != cell}

def region(x, y):
    if y > 102.6:
        return 'north band'
    if x > 1073:
        return 'east block'
    if x < 10:
        return 'west column'
    if y < 14:
        return 'south strip'
    return 'stops and channels'

by_type = collections.Counter()
by_region = collections.Counter()
power = collections.Counter()
by_nets = collections.Counter()
for kind, srcs, x, y, layer in markers:
    by_type[(kind, layer)] += 1
    by_region[region(x, y)] += 1
    classes = set()
    for src in srcs:
        if not src.startswith('net:'):
            continue
        net = src[4:]
        if net in ('VDD', 'VSS'):
            power[net] += 1
            continue
        if net not in nets:
            sys.exit('eco_markers: marker net %s is not in %s' % (net, sys.argv[3]))
        sig_type, cells = nets[net]
        classes.add('%s %s' % (sig_type.lower(), 'changed' if changed & set(cells) else 'untouched'))
    by_nets[', '.join(sorted(classes)) or 'power only'] += 1

print('markers: %d; new, resized or moved cells: %d' % (len(markers), len(changed)))
print('by type and layer:')
for (kind, layer), count in by_type.most_common():
    print('  %5d  %s on %s' % (count, kind, layer))
print('naming VDD %d, VSS %d' % (power['VDD'], power['VSS']))
print('by region: ' + ', '.join('%s %d' % item for item in by_region.most_common()))
print('by the nets they name:')
for classes, count in by_nets.most_common():
    print('  %5d  %s' % (count, classes))
