# Drop per grid level inside each macro, from the files that grid_drop.tcl writes: the largest
# current times resistance of one grid segment on each metal and via level within the macro.
# Usage: python3 scripts/grid_levels.py DROP_OUT
import collections
import re
import sys

folder = sys.argv[1]
macros = []
for line in open(f'{folder}/macros.txt'):
    name, x_min, y_min, x_max, y_max = line.split()
    macros.append((name, int(x_min), int(y_min), int(x_max), int(y_max)))
node_name = re.compile(r'(?:ITerm|BPin)?Node_(\w+?)_(-?\d+)_(-?\d+)$')
levels = ['V8', 'M8', 'V7', 'M7', 'V6', 'M6', 'V5', 'M5', 'V4', 'M4']

for net in ('VDD', 'VSS'):
    # resistors by their two nodes (layer, x and y in nm)
    ohms = {}
    for line in open(f'{folder}/{net}.sp'):
        if not line.startswith('R'):
            continue
        _, first, second, value = line.split()
        first, second = node_name.match(first), node_name.match(second)
        if not first or not second:
            continue
        a = (first.group(1), int(first.group(2)), int(first.group(3)))
        b = (second.group(1), int(second.group(2)), int(second.group(3)))
        ohms[(a, b)] = ohms[(b, a)] = float(value[2:])

    # segment currents, in um and amperes
    worst = collections.defaultdict(dict)
    with open(f'{folder}/{net}.current.csv') as currents:
        next(currents)
        for line in currents:
            layer_a, x_a, y_a, layer_b, x_b, y_b, amperes = line.split(',')
            a = (layer_a, round(float(x_a) * 1000), round(float(y_a) * 1000))
            b = (layer_b, round(float(x_b) * 1000), round(float(y_b) * 1000))
            if (a, b) not in ohms:
                continue
            level = layer_a if layer_a == layer_b else 'V' + min(layer_a, layer_b)[1:]
            for name, x_min, y_min, x_max, y_max in macros:
                if x_min <= a[1] <= x_max and y_min <= a[2] <= y_max:
                    millivolts = abs(float(amperes)) * ohms[(a, b)] * 1000
                    worst[name][level] = max(millivolts, worst[name].get(level, 0))
                    break

    print(f'{net}: largest drop across one segment inside each macro, mV')
    print(f"{'macro':52s} " + ' '.join(f'{level:>5s}' for level in levels))
    for name, *_ in macros:
        print(f'{name:52s} ' + ' '.join(f'{worst[name].get(level, 0):5.2f}' for level in levels))
