"""Fits the post-route estimate's figures on the traced trunk nets of
calibration tops and writes the figures file that the tool's timing jobs
read.

usage: estimate_fit.py FIGURES.tsv COMMAND TOP=TRACE.tsv ...
"""
import math
import sys

# the terms as the timing jobs measure them along a global route
TERMS = ('clock', 'lower', 'over', 'beside', 'neighbour', 'net')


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
            sys.exit(f'estimate_fit: the calibration nets do not determine the {names[k]} term')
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


figures_path, command = sys.argv[1:3]
tops = [argument.split('=', 1) for argument in sys.argv[3:]]
if len(tops) < 2:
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
        nets.append((name, terms(row), float(row['extracted_fF']), float(row['ohm']), float(row['gr_fF'])))
        routed.append(([float(row['m6_um']) + float(row['m7_um']), float(row['lower_um']), float(row['vias'])],
                       float(row['extracted_fF']), float(row['ohm'])))

rows = [net[1] for net in nets]
cap = solve(rows, [net[2] for net in nets])
res = solve(rows, [net[3] for net in nets])

# residuals per top, of the fit and of the figures in use before it
report = []
for name, _ in tops:
    mine = [net for net in nets if net[0] == name]
    fitted = [net[2] - sum(a * b for a, b in zip(net[1], cap)) for net in mine]
    before = [net[2] - net[4] for net in mine]
    long_nets = [net for net in mine if net[1][0] >= 40.0]
    share = (sum(net[1][2] for net in mine) / sum(net[1][0] + net[1][1] for net in mine))
    report.append((name, len(mine), share, math.sqrt(sum(value * value for value in fitted) / len(mine)),
                   max(fitted, key=abs), math.sqrt(sum(value * value for value in before) / len(mine)),
                   max(before, key=abs), len(long_nets)))

# The layer figures are those of the engine's own span model: the routed
# nets' extracted resistance and capacitance fitted on wire per um of the
# clock layers, per um below them and per via, as the engine adds the
# platform's lower layers and vias itself. A mean of the environment fit per
# um of clock wire counts the vias twice and made the span model 20 ps slow.
long_routed = [net for net in routed if net[0][0] >= 20.0]
if len(long_routed) < 3:
    sys.exit('estimate_fit: fewer than three routed nets of 20 um on the clock layers')
layer_res = solve([net[0] for net in long_routed], [net[2] for net in long_routed], ('clock', 'lower', 'via'))
layer_cap = solve([net[0] for net in long_routed], [net[1] for net in long_routed], ('clock', 'lower', 'via'))
mean_res, mean_cap = layer_res[0], layer_cap[0]

with open(figures_path, 'w') as out:
    out.write(f'# written by flow/judge/estimate_fit.py ({command}) from {len(tops)} calibration tops '
              f'({", ".join(name for name, _ in tops)}), {len(nets)} trunk nets\n')
    out.write(f'reach_um\t{settings["reach"]}\n')
    for layer in ('M6', 'M7'):
        out.write(f'layer_rc\t{layer}\t{mean_res * settings["width"] / 1000.0:.6f}\t{mean_cap:.5f}\n')
    for kind, figures in (('cap', cap), ('res', res)):
        for term, value in zip(TERMS, figures):
            out.write(f'{kind}\t{term}\t{value:.5f}\n')

print('estimate_fit: fF per um or per net', ' '.join(f'{t} {v:.4f}' for t, v in zip(TERMS, cap)))
print('estimate_fit: ohm per um or per net', ' '.join(f'{t} {v:.2f}' for t, v in zip(TERMS, res)))
print('top\tnets\tover_share\trms_fF\tworst_fF\tbefore_rms_fF\tbefore_worst_fF')
for name, count, share, rms, worst, before_rms, before_worst, _ in report:
    print(f'{name}\t{count}\t{share:.2f}\t{rms:.3f}\t{worst:+.3f}\t{before_rms:.3f}\t{before_worst:+.3f}')
