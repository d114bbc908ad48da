"""Measures the post-route estimate's terms on every net that trace_route.tcl
dumped from a routed top, along its global route and along its detailed
wire, as gresik_environment measures them for the timing jobs, and writes
them in the columns of trace_nets.tcl for trace_spef.py.

usage: trace_route.py DUMP REACH_UM PREVIOUS_FIGURES > GEOMETRY.tsv
"""
import bisect
import sys

CLOCK_LAYERS = ('M6', 'M7')
STRAP_DISTANCE_CAP_UM = 5.4


def overlap(low, high, start, end):
    return max(0, min(high, end) - max(low, start))


def guide_runs(guides):
    """centre lines of the guides that run along one axis, and the count of
    square ones, where the global route changes layer"""
    runs, vias = [], 0
    for layer, x0, y0, x1, y1 in guides:
        width, height = x1 - x0, y1 - y0
        if width > height:
            y = (y0 + y1) // 2
            runs.append((layer, x0 + height // 2, y, x1 - height // 2, y))
        elif height > width:
            x = (x0 + x1) // 2
            runs.append((layer, x, y0 + width // 2, x, y1 - width // 2))
        else:
            vias += 1
    return runs, vias


class Straps:
    """supply straps per layer and direction, sorted across the direction"""

    def __init__(self, boxes):
        self.index = {}
        for layer, x0, y0, x1, y1 in boxes:
            if x1 - x0 > y1 - y0:
                self.index.setdefault((layer, True), []).append((y0, y1, x0, x1))
            elif y1 - y0 > x1 - x0:
                self.index.setdefault((layer, False), []).append((x0, x1, y0, y1))
        self.starts = {}
        self.widest = {}
        for key, entries in self.index.items():
            entries.sort()
            self.starts[key] = [entry[0] for entry in entries]
            self.widest[key] = max(entry[1] - entry[0] for entry in entries)

    def near(self, layer, horizontal, at, reach):
        """straps of the layer along the run whose near edge is within reach"""
        key = (layer, horizontal)
        if key not in self.index:
            return []
        starts = self.starts[key]
        first = bisect.bisect_left(starts, at - reach - self.widest[key])
        last = bisect.bisect_right(starts, at + reach)
        found = []
        for across_low, across_high, along_low, along_high in self.index[key][first:last]:
            gap = across_low - at if at < across_low else (at - across_high if at > across_high else 0)
            if gap <= reach:
                found.append((gap, along_low, along_high))
        return found


def measure(runs, partitions, straps, reach, units):
    """um per layer of wire, of wire over partitions and of wire beside a
    strap of the same layer"""
    result = {}
    for layer, x0, y0, x1, y1 in runs:
        horizontal = y0 == y1
        if horizontal:
            low, high, at = min(x0, x1), max(x0, x1), y0
        else:
            low, high, at = min(y0, y1), max(y0, y1), x0
        over = 0
        for bx0, by0, bx1, by1 in partitions:
            if horizontal and by0 <= at <= by1:
                over += overlap(low, high, bx0, bx1)
            elif not horizontal and bx0 <= at <= bx1:
                over += overlap(low, high, by0, by1)
        covered, reached = 0, low
        for _, start, end in sorted(straps.near(layer, horizontal, at, reach), key=lambda strap: strap[1]):
            start, end = max(start, reached), min(end, high)
            if end > start:
                covered += end - start
                reached = end
        figures = result.setdefault(layer, {'length': 0.0, 'over': 0.0, 'beside': 0.0})
        figures['length'] += (high - low) / units
        figures['over'] += over / units
        figures['beside'] += covered / units
    return result


def strap_distance(runs, straps, units):
    """length-weighted mean distance to the nearest strap beside each run, um"""
    cap = STRAP_DISTANCE_CAP_UM * units
    weighted = total = 0.0
    for layer, x0, y0, x1, y1 in runs:
        horizontal = y0 == y1
        length = abs(x1 - x0) + abs(y1 - y0)
        low, high = (min(x0, x1), max(x0, x1)) if horizontal else (min(y0, y1), max(y0, y1))
        at = y0 if horizontal else x0
        nearest = cap
        for gap, start, end in straps.near(layer, horizontal, at, cap):
            if overlap(low, high, start, end) > 0:
                nearest = min(nearest, gap)
        weighted += length * nearest
        total += length
    return weighted / total / units if total else None


def read_figures(path):
    figures = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip('\n').split('\t')
            if fields[0] in ('cap', 'res') and len(fields) == 3:
                figures[(fields[0], fields[1])] = float(fields[2])
    terms = ('clock', 'lower', 'over', 'beside', 'neighbour', 'net')
    missing = [term for term in terms if ('cap', term) not in figures]
    if missing:
        sys.exit(f'trace_route: {path} gives no capacitance figure for {", ".join(missing)}')
    return {term: figures[('cap', term)] for term in terms}


dump_path, reach_text, previous_path = sys.argv[1:4]
reach_um = float(reach_text)
previous = read_figures(previous_path)

units = None
partitions, strap_boxes = [], []
nets, order = {}, []
neighbour_spans = {}


def add_neighbour(name, layer, x0, y0, x1, y1):
    if x1 - x0 >= y1 - y0:
        key, span = (layer, True, (y0 + y1) // 2), (x0, x1)
    else:
        key, span = (layer, False, (x0 + x1) // 2), (y0, y1)
    neighbour_spans.setdefault(key, []).append(span + (name,))


with open(dump_path) as source:
    for number, line in enumerate(source, 1):
        fields = line.split()
        kind = fields[0] if fields else ''
        try:
            if kind == 'units' and len(fields) == 2:
                units = int(fields[1])
            elif kind == 'partition' and len(fields) == 5:
                partitions.append(tuple(int(value) for value in fields[1:]))
            elif kind == 'strap' and len(fields) == 6:
                strap_boxes.append((fields[1],) + tuple(int(value) for value in fields[2:]))
            elif kind == 'neighbour' and len(fields) == 7:
                add_neighbour(fields[1], fields[2], *(int(value) for value in fields[3:]))
            elif kind == 'net' and len(fields) == 4:
                nets[fields[1]] = {'rule': fields[2], 'vias': int(fields[3]), 'guides': [], 'wires': []}
                order.append(fields[1])
            elif kind == 'guide' and len(fields) == 7:
                box = (fields[2],) + tuple(int(value) for value in fields[3:])
                nets[fields[1]]['guides'].append(box)
                if fields[2] in CLOCK_LAYERS:
                    add_neighbour(fields[1], *box)
            elif kind == 'wire' and len(fields) == 7:
                nets[fields[1]]['wires'].append((fields[2],) + tuple(int(value) for value in fields[3:]))
            else:
                raise ValueError
        except (ValueError, KeyError):
            sys.exit(f'trace_route: unparsed line {number} of {dump_path}: {line.strip()}')
if units is None or not order:
    sys.exit(f'trace_route: {dump_path} holds no units or no net')
if not partitions:
    sys.exit(f'trace_route: {dump_path} holds no partition')
if not any(layer == 'M6' for layer, *_ in strap_boxes):
    sys.exit(f'trace_route: {dump_path} holds no M6 strap')

straps = Straps(strap_boxes)
reach = round(reach_um * units)
for spans in neighbour_spans.values():
    spans.sort()


def neighbours(name, runs):
    total = 0
    for layer, x0, y0, x1, y1 in runs:
        if y0 == y1:
            key, low, high = (layer, True, y0), min(x0, x1), max(x0, x1)
        else:
            key, low, high = (layer, False, x0), min(y0, y1), max(y0, y1)
        spans = neighbour_spans.get(key, [])
        for start, end, other in spans[:bisect.bisect_left(spans, (high,))]:
            if other != name:
                total += overlap(low, high, start, end)
    return total / units


def split(figures):
    clock = {layer: figures.get(layer, {}).get('length', 0.0) for layer in CLOCK_LAYERS}
    lower = sum(values['length'] for layer, values in figures.items() if layer not in CLOCK_LAYERS)
    over = sum(values['over'] for values in figures.values())
    beside = sum(values['beside'] for values in figures.values())
    return clock, lower, over, beside


print(f'# global routes from the guides of the database, strap reach {reach_um} um, rule width 1.0')
print(f'# gr_fF is the estimate of {previous_path}')
print('\t'.join(['net', 'gr_fF', 'gr_m6_um', 'gr_m7_um', 'gr_lower_um', 'gr_over_um', 'gr_beside_um',
                 'gr_neighbour_um', 'gr_vias', 'm6_um', 'm7_um', 'lower_um', 'vias', 'over_um', 'beside_um',
                 'strap_distance_um', 'rule']))
for name in order:
    net = nets[name]
    runs, guide_vias = guide_runs(net['guides'])
    clock, lower, over, beside = split(measure(runs, partitions, straps, reach, units))
    beside_routes = neighbours(name, runs)
    terms = {'clock': clock['M6'] + clock['M7'], 'lower': lower, 'over': over, 'beside': beside,
             'neighbour': beside_routes, 'net': 1.0}
    estimated = max(0.0, sum(value * previous[term] for term, value in terms.items()))
    routed_clock, routed_lower, routed_over, routed_beside = split(measure(net['wires'], partitions, straps, reach, units))
    distance = strap_distance(net['wires'], straps, units)
    row = [name, f'{estimated:.3f}'] + [f'{value:.2f}' for value in (clock['M6'], clock['M7'], lower, over, beside,
                                                                        beside_routes)]
    row += [str(guide_vias)] + [f'{value:.2f}' for value in (routed_clock['M6'], routed_clock['M7'], routed_lower)]
    row += [str(net['vias']), f'{routed_over:.2f}', f'{routed_beside:.2f}',
            '' if distance is None else f'{distance:.2f}', net['rule']]
    print('\t'.join(row))
