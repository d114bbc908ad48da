"""Fits the post-route estimate's figures and writes the figures file that
the tool's timing jobs read: on the traced trunk nets of calibration tops,
or with --route on every net with wire on the clock layers of one previous
route, the stock flow's seed of the chip's own placed database.

usage: estimate_fit.py FIGURES.tsv COMMAND TOP=TRACE.tsv ...
       estimate_fit.py --route RUN FIGURES.tsv COMMAND CASE=TRACE.tsv
"""
import hashlib
import math
import os
import sys

# the terms as the timing jobs measure them along a global route
TERMS = ('clock', 'lower', 'over', 'beside', 'neighbour', 'net')

# Signal nets at minimum spacing carry more capacitance per um, per um of
# neighbouring route and per net than a trunk net of double spacing. On a
# previous route these three terms get a second figure for the nets of the
# stock tree builder's rule, which is the trunk's, and the figures file
# takes their sum, because the timing jobs estimate trunk nets alone.
SPACED = ('clock', 'neighbour', 'net')


def terms(row):
    return [float(row['gr_m6_um']) + float(row['gr_m7_um']), float(row['gr_lower_um']),
            float(row['gr_over_um']), float(row['gr_beside_um']), float(row['gr_neighbour_um']), 1.0]


def solve(rows, values, names=TERMS):
    """least squares by the normal equations, no intercept but the net term"""
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * value for row, value in zip(rows, values)) for i in range(size)]
    for k in range(size):
        pivot = max(range(k, size), key=lambda i: abs(matrix[i][k]))
        if abs(matrix[pivot][k]) < 1e-9:
            sys.exit(f'estimate_fit: the traced nets do not determine the {names[k]} term')
        matrix[k], matrix[pivot] = matrix[pivot], matrix[k]
        vector[k], vector[pivot] = vector[pivot], vector[k]
        for i in range(k + 1, size):
            scale = matrix[i][k] / matrix[k][k]
            for j in range(k, size):
                matrix[i][j] -= scale * matrix[k][j]
            vector[i] -= scale * vector[k]
    result = [0.0] * size
    for i in reversed(range(size)):
        result[i] = (vector[i] - sum(matrix[i][j] * result[j] for j in range(i + 1, size))) / matrix[i][i]
    return result


def read_trace(path):
    with open(path) as source:
        lines = source.read().splitlines()
    notes = [line for line in lines if line.startswith('#')]
    table = [line.split('\t') for line in lines if not line.startswith('#')]
    if len(table) < 2:
        sys.exit(f'estimate_fit: no net in {path}')
    header = table[0]
    rows = []
    for fields in table[1:]:
        if len(fields) != len(header):
            sys.exit(f'estimate_fit: unparsed line in {path}: {fields}')
        rows.append(dict(zip(header, fields)))
    settings = {}
    for note in notes:
        for part in note.lstrip('# ').split(', '):
            words = part.split()
            if words[:2] == ['strap', 'reach']:
                settings['reach'] = float(words[2])
            elif words[:2] == ['rule', 'width']:
                settings['width'] = float(words[2])
    if set(settings) != {'reach', 'width'}:
        sys.exit(f'estimate_fit: {path} does not state its strap reach and rule width')
    return settings, rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as source:
        for block in iter(lambda: source.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def route_source(run):
    """case, flow and seed of a run folder (BUILD/CASE/FLOW/seedN), and the
    hashes of its routed database and slow-corner SPEF"""
    # a folder linked to a run of another flow is refused as that run
    for path in (run, os.path.realpath(run)):
        parts = os.path.normpath(path).split(os.sep)
        if len(parts) < 3 or not parts[-1].startswith('seed') or not parts[-1][4:].isdigit():
            sys.exit(f'estimate_fit: {path} is not a run folder FLOW/seedN')
        if parts[-2] != 'baseline':
            sys.exit(f'estimate_fit: {path} is a run of flow {parts[-2]}; the estimate is fitted on the '
                     'baseline route alone, never on a route of the tool')
    parts = os.path.normpath(run).split(os.sep)
    databases = sorted(name for name in os.listdir(os.path.join(run, 'route')) if name.endswith('.odb'))
    if len(databases) != 1:
        sys.exit(f'estimate_fit: {run}/route holds {len(databases)} databases, not one')
    files = [f'route/{databases[0]}', 'extract/slow.spef']
    return parts[-3], parts[-2], int(parts[-1][4:]), [(name, sha256(os.path.join(run, name))) for name in files]


arguments = sys.argv[1:]
route = None
if arguments[:1] == ['--route']:
    route = route_source(arguments[1])
    arguments = arguments[2:]
figures_path, command = arguments[:2]
tops = [argument.split('=', 1) for argument in arguments[2:]]
if route and len(tops) != 1:
    sys.exit('estimate_fit: a fit on a previous route takes the trace of that route alone')
if not route and len(tops) < 2:
    sys.exit('estimate_fit: at least two calibration tops are needed')

nets = []
routed = []
settings = None
for name, path in tops:
    top_settings, rows = read_trace(path)
    if settings is not None and top_settings != settings:
        sys.exit(f'estimate_fit: {path} was traced with other settings than the first top')
    settings = top_settings
    for row in rows:
        spaced = 1.0 if route and row.get('rule', '-') != '-' else 0.0
        values = terms(row)
        if route:
            values += [spaced * values[TERMS.index(term)] for term in SPACED]
        clock = float(row['m6_um']) + float(row['m7_um'])
        layer_values = [clock, float(row['lower_um']), float(row['vias'])] + ([spaced * clock] if route else [])
        nets.append((name, values, float(row['extracted_fF']), float(row['ohm']), float(row['gr_fF']), spaced))
        routed.append((layer_values, float(row['extracted_fF']), float(row['ohm'])))

names = TERMS + tuple(f'{term} of the tree rule' for term in SPACED) if route else TERMS
rows = [net[1] for net in nets]
cap = solve(rows, [net[2] for net in nets], names)
res = solve(rows, [net[3] for net in nets], names)


def trunk_figures(figures):
    """the figures of a net of the trunk rule"""
    result = list(figures[:len(TERMS)])
    for k, term in enumerate(SPACED if route else ()):
        result[TERMS.index(term)] += figures[len(TERMS) + k]
    return result


def residuals(selected):
    fitted = [net[2] - sum(a * b for a, b in zip(net[1], cap)) for net in selected]
    before = [net[2] - net[4] for net in selected]
    rms = [math.sqrt(sum(value * value for value in values) / len(values)) for values in (fitted, before)]
    return rms[0], max(fitted, key=abs), rms[1], max(before, key=abs)


# residuals per top, of the fit and of the figures in use before it
report = []
for name, _ in tops:
    mine = [net for net in nets if net[0] == name]
    share = (sum(net[1][2] for net in mine) / sum(net[1][0] + net[1][1] for net in mine))
    report.append((name, len(mine), share) + residuals(mine))

# The layer figures are those of the engine's own span model: the routed
# nets' extracted resistance and capacitance fitted on wire per um of the
# clock layers, per um below them and per via, as the engine adds the
# platform's lower layers and vias itself. A mean of the environment fit per
# um of clock wire counts the vias twice and made the span model 20 ps slow.
long_routed = [net for net in routed if net[0][0] >= 20.0]
if len(long_routed) < 3:
    sys.exit('estimate_fit: fewer than three routed nets of 20 um on the clock layers')
layer_names = ('clock', 'lower', 'via') + (('clock of the tree rule',) if route else ())
layer_res = solve([net[0] for net in long_routed], [net[2] for net in long_routed], layer_names)
layer_cap = solve([net[0] for net in long_routed], [net[1] for net in long_routed], layer_names)
mean_res = layer_res[0] + (layer_res[3] if route else 0.0)
mean_cap = layer_cap[0] + (layer_cap[3] if route else 0.0)

with open(figures_path, 'w') as out:
    if route:
        case, flow, seed, hashes = route
        spaced_nets = [net for net in nets if net[5]]
        out.write(f'# written by flow/judge/estimate_fit.py ({command}) from the previous route of {case}\n')
        out.write(f'# source case {case}, flow {flow}, seed {seed}\n')
        for name, digest in hashes:
            out.write(f'# source {name} sha256 {digest}\n')
        out.write(f'# {len(nets)} nets with wire on M6 or M7, {len(spaced_nets)} of them of the tree rule, '
                  f'capacitance rms {residuals(nets)[0]:.3f} fF over all and '
                  f'{residuals(spaced_nets)[0]:.3f} fF over those\n')
    else:
        out.write(f'# written by flow/judge/estimate_fit.py ({command}) from {len(tops)} calibration tops '
                  f'({", ".join(name for name, _ in tops)}), {len(nets)} trunk nets\n')
    out.write(f'reach_um\t{settings["reach"]}\n')
    for layer in ('M6', 'M7'):
        out.write(f'layer_rc\t{layer}\t{mean_res * settings["width"] / 1000.0:.6f}\t{mean_cap:.5f}\n')
    for kind, figures in (('cap', cap), ('res', res)):
        for term, value in zip(TERMS, trunk_figures(figures)):
            out.write(f'{kind}\t{term}\t{value:.5f}\n')

print('estimate_fit: fF per um or per net', ' '.join(f'{t} {v:.4f}' for t, v in zip(names, cap)))
print('estimate_fit: ohm per um or per net', ' '.join(f'{t} {v:.2f}' for t, v in zip(names, res)))
print(f'estimate_fit: clock layers {mean_res * settings["width"] / 1000.0:.6f} kohm and {mean_cap:.5f} fF per um '
      f'from {len(long_routed)} routed nets of 20 um or more on them')
if route:
    classes = [('all', nets), ('signal', [net for net in nets if not net[5]]),
               ('tree rule', [net for net in nets if net[5]]),
               ('tree rule, 20 um or more on M6 and M7', [net for net in nets if net[5] and net[1][0] >= 20.0]),
               ('signal, 20 um or more on M6 and M7', [net for net in nets if not net[5] and net[1][0] >= 20.0])]
    print('nets\tcount\trms_fF\tworst_fF\tbefore_rms_fF\tbefore_worst_fF')
    for label, selected in classes:
        if selected:
            rms, worst, before_rms, before_worst = residuals(selected)
            print(f'{label}\t{len(selected)}\t{rms:.3f}\t{worst:+.3f}\t{before_rms:.3f}\t{before_worst:+.3f}')
else:
    print('top\tnets\tover_share\trms_fF\tworst_fF\tbefore_rms_fF\tbefore_worst_fF')
    for name, count, share, rms, worst, before_rms, before_worst in report:
        print(f'{name}\t{count}\t{share:.2f}\t{rms:.3f}\t{worst:+.3f}\t{before_rms:.3f}\t{before_worst:+.3f}')
