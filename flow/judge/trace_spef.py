"""Adds the extraction's ground and coupling capacitance and resistance of
each trunk net to the geometry that trace_nets.tcl wrote.

usage: trace_spef.py GEOMETRY.tsv SPEF > TRACE.tsv
"""
import sys

UNITS = {'FF': 1.0, 'PF': 1e3, 'NF': 1e6, 'OHM': 1.0, 'KOHM': 1e3}


def unescape(name):
    return name.replace('\\', '')


def read_spef(path, wanted):
    names, nets = {}, {}
    cap_unit = res_unit = None
    net = section = None
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields or fields[0].startswith('//'):
                continue
            head = fields[0]
            if head == '*C_UNIT':
                cap_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif head == '*R_UNIT':
                res_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif head == '*NAME_MAP':
                section = 'map'
            elif section == 'map' and head.startswith('*') and head[1:].isdigit() and len(fields) == 2:
                names[head] = unescape(fields[1])
            elif head == '*D_NET':
                name = names.get(fields[1], unescape(fields[1]))
                net = nets.setdefault(name, [0.0, 0.0, 0.0]) if name in wanted else None
                section = 'net'
            elif head in ('*CAP', '*RES', '*CONN'):
                section = head
            elif head == '*END':
                net = None
                section = None
            elif net is not None and section == '*CAP':
                if len(fields) == 3:
                    net[0] += float(fields[2]) * cap_unit
                elif len(fields) == 4:
                    net[1] += float(fields[3]) * cap_unit
                else:
                    sys.exit(f'trace_spef: unparsed line in {path}: {line.strip()}')
            elif net is not None and section == '*RES':
                if len(fields) != 4:
                    sys.exit(f'trace_spef: unparsed line in {path}: {line.strip()}')
                net[2] += float(fields[3]) * res_unit
    if cap_unit is None or res_unit is None:
        sys.exit(f'trace_spef: {path} has no unit header')
    return nets


geometry_path, spef_path = sys.argv[1:3]
with open(geometry_path) as source:
    lines = source.read().splitlines()
notes = [line for line in lines if line.startswith('#')]
rows = [line.split('\t') for line in lines if not line.startswith('#')]
header, rows = rows[0], rows[1:]
if not rows:
    sys.exit(f'trace_spef: no net in {geometry_path}')
spef = read_spef(spef_path, {row[0] for row in rows})
missing = [row[0] for row in rows if row[0] not in spef]
if missing:
    sys.exit(f'trace_spef: {len(missing)} trunk nets missing from {spef_path}, first {missing[0]}')

for note in notes:
    print(note)
print('\t'.join(header + ['ground_fF', 'coupling_fF', 'extracted_fF', 'ohm', 'difference_fF']))
for row in rows:
    record = dict(zip(header, row))
    ground, coupling, resistance = spef[row[0]]
    extracted = ground + coupling
    print('\t'.join(row + [f'{ground:.3f}', f'{coupling:.3f}', f'{extracted:.3f}', f'{resistance:.1f}',
                           f'{extracted - float(record["gr_fF"]):.3f}']))
