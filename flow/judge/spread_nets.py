"""Per branch, the change of slow late arrival from the global route to the
extraction, carried net by net from the group start to the partition pin.

usage: spread_nets.py ROUTE.txt EXTRACTED.txt ARRIVALS.tsv
"""
import collections
import sys


def load(path):
    pins, wires, net_of, driver = {}, {}, {}, {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields[0] == 'net':
                wires[fields[1]] = float(fields[2])
            elif fields[0] == 'pin':
                _, net, pin, direction, arrival = fields
                pins[pin] = float(arrival)
                net_of[pin] = net
                if direction == 'OUTPUT':
                    driver[net] = pin
            else:
                sys.exit(f'spread_nets: unparsed line in {path}: {line.strip()}')
    return pins, wires, net_of, driver


def instance(pin):
    return pin.rsplit('/', 1)[0]


route_path, extracted_path, arrivals_path = sys.argv[1:4]
route, route_wire, net_of, driver = load(route_path)
extracted, extracted_wire, _, _ = load(extracted_path)
partition_pins = sorted(p for p in route if p not in driver.values() and net_of[p] not in driver.values()
                        and p.endswith('/clk') and not p.startswith('u_clk'))
if not partition_pins:
    sys.exit('spread_nets: no partition pin found')

# the rebuilt global route must be the one the tool measured
measured = {}
with open(arrivals_path) as source:
    header = source.readline().rstrip('\n').split('\t')
    for line in source:
        if line.startswith('#'):
            continue
        row = dict(zip(header, line.rstrip('\n').split('\t')))
        if row['corner'] == 'slow' and row['mode'] == 'func' and row['side'] == 'late':
            measured[row['instance']] = float(row['arrival'])
for pin in partition_pins:
    name = instance(pin)
    if name not in measured or abs(measured[name] - route[pin]) > 0.05:
        sys.exit(f'spread_nets: rebuilt global route gives {route[pin]:.2f} ps at {pin}, '
                 f'the tool measured {measured.get(name)}')

inputs = collections.defaultdict(list)
for pin in route:
    if pin not in driver.values():
        inputs[instance(pin)].append(pin)


def path_to(pin):
    """pins from the clock port to pin, the latest input taken at each cell"""
    path = [pin]
    while net_of[pin] in driver:
        output = driver[net_of[pin]]
        path.append(output)
        cell = instance(output)
        candidates = [p for p in inputs[cell] if p in extracted and p not in path
                      and instance(driver.get(net_of[p], '')) != cell]
        if not candidates:
            break
        pin = max(candidates, key=lambda p: route[p])
        path.append(pin)
    return list(reversed(path))


# the change at a driver's output and at its loads is put on the driven net
carried = {}
for pin in partition_pins:
    steps = collections.OrderedDict()
    previous = 0.0
    for step_pin in path_to(pin):
        change = extracted[step_pin] - route[step_pin]
        steps[net_of[step_pin]] = steps.get(net_of[step_pin], 0.0) + change - previous
        previous = change
    carried[pin] = steps
shared = set.intersection(*(set(steps) for steps in carried.values()))

print('pin\tshared\town\tshort\tlong\tnets')
parts = {}
for pin, steps in carried.items():
    own = [(net, change) for net, change in steps.items() if net not in shared]
    short = sum(change for net, change in own if route_wire[net] < 1.0 or net == net_of[pin])
    long = sum(change for net, change in own) - short
    parts[pin] = (short, long)
    listing = ' '.join(f'{net}({route_wire[net]:.1f}/{extracted_wire[net]:.1f}fF){change:+.2f}' for net, change in own)
    print(f'{pin}\t{sum(steps[n] for n in shared):.2f}\t{short + long:.2f}\t{short:.2f}\t{long:.2f}\t{listing}')
for index, name in enumerate(('short and last nets', 'long nets')):
    values = [part[index] for part in parts.values()]
    print(f'# spread of {name} {max(values) - min(values):.2f} ps')
totals = [sum(part) for part in parts.values()]
print(f'# spread {max(totals) - min(totals):.2f} ps')
