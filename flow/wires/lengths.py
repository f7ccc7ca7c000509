# Routed wire lengths and extracted RC per net
import re, sys, json
import numpy as np

def_path, spef_path, facts_path, out_dir = sys.argv[1:5]
out_path = f'{out_dir}/wires.json'

# Read routed length per layer and vias per cut from the DEF
def clean(name):
    return name.replace('\\', '')

nets = {}
with open(def_path) as stream:
    inside = False
    net = None
    for line in stream:
        if not inside:
            if line.startswith('NETS '):
                inside = True
                scale = 1000.0
            continue
        if line.startswith('END NETS'):
            break
        text = line.strip()
        if text.startswith('- '):
            name = clean(text.split()[1])
            net = nets[name] = {'use': 'SIGNAL', 'length': {}, 'vias': {}}
        if net is None:
            continue
        if '+ USE ' in text:
            net['use'] = text.split('+ USE ')[1].split()[0]
        match = re.search(r'(?:ROUTED|NEW)\s+(\w+)\s+(.*)', text)
        if not match:
            continue
        layer, rest = match.groups()
        if 'RECT' in rest or 'VIRTUAL' in rest:
            continue
        points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', rest)
        previous = None
        for x, y in points:
            if previous:
                x = previous[0] if x == '*' else float(x)
                y = previous[1] if y == '*' else float(y)
                length = abs(x - previous[0]) + abs(y - previous[1])
                net['length'][layer] = net['length'].get(layer, 0.0) + length / scale
            else:
                x, y = float(x), float(y)
            previous = (x, y)
        tail = re.sub(r'\([^)]*\)', ' ', rest).split()
        for word in tail:
            cut = re.match(r'Via(\d)_', word)
            if cut:
                net['vias'][cut.group(1)] = net['vias'].get(cut.group(1), 0) + 1

# Read total capacitance (fF, with the file's C_UNIT) and summed resistance from the SPEF
names = {}
with open(spef_path) as stream:
    section = None
    net = None
    for line in stream:
        if line.startswith('*C_UNIT'):
            c_unit = float(line.split()[1]) * (1000.0 if line.split()[2] == 'PF' else 1e-3)
        elif line.startswith('*NAME_MAP'):
            section = 'map'
        elif section == 'map' and line.startswith('*') and not line.startswith('*PORTS') and not line.startswith('*D_NET'):
            parts = line.split()
            if len(parts) == 2:
                names[parts[0]] = clean(parts[1])
        elif line.startswith('*D_NET'):
            parts = line.split()
            net = names.get(parts[1], clean(parts[1]))
            record = nets.setdefault(net, {'use': 'SIGNAL', 'length': {}, 'vias': {}})
            record['cap'] = float(parts[2]) * c_unit
            record['res'] = 0.0
            section = 'net'
        elif line.startswith('*RES'):
            section = 'res'
        elif line.startswith('*END'):
            section = 'net'
        elif section == 'res':
            parts = line.split()
            if len(parts) >= 4:
                record['res'] += float(parts[3])

# Fit per-layer capacitance and resistance over signal nets
layers = ['Metal2', 'Metal3', 'Metal4', 'Metal5']
cuts = ['1', '2', '3', '4']
rows, caps, resistances = [], [], []
for name, net in nets.items():
    total = sum(net['length'].values())
    if net['use'] != 'SIGNAL' or 'cap' not in net or total < 20:
        continue
    rows.append([net['length'].get(layer, 0.0) for layer in layers] + [net['vias'].get(cut, 0) for cut in cuts] + [net['length'].get('Metal1', 0.0)])
    caps.append(net['cap'])
    resistances.append(net['res'])
matrix = np.array(rows)
cap_fit = np.linalg.lstsq(matrix, np.array(caps), rcond=None)[0]
res_fit = np.linalg.lstsq(matrix, np.array(resistances), rcond=None)[0]
print(f'wires: fit over {len(rows)} signal nets')
labels = layers + ['Via' + cut for cut in cuts] + ['Metal1']
for label, cap, res in zip(labels, cap_fit, res_fit):
    print(f'  {label:7s} {cap:9.4f} fF/unit {res:9.4f} ohm/unit')

# Compare with nets routed mostly on one layer
single = {}
for name, net in nets.items():
    total = sum(net['length'].values())
    if net['use'] != 'SIGNAL' or 'cap' not in net or total < 100:
        continue
    for layer in layers:
        if net['length'].get(layer, 0.0) > 0.9 * total:
            single.setdefault(layer, []).append((net['cap'] / total, net['res'] / total))
for layer in layers:
    values = np.array(single.get(layer, [(0, 0)]))
    print(f'  {layer} single-layer nets {len(values):5d} median {np.median(values[:, 0]):.4f} fF/um {np.median(values[:, 1]):.4f} ohm/um')

# Pick the 20 signal nets over 300 um with the most extracted capacitance
long = [name for name, net in nets.items() if net['use'] == 'SIGNAL' and 'cap' in net and sum(net['length'].values()) > 300]
long.sort(key=lambda name: -nets[name]['cap'])
with open(f'{out_dir}/long_nets.txt', 'w') as stream:
    stream.write('\n'.join(long[:20]) + '\n')

# Pick sign-off's 20 worst setup endpoints
setup = []
for line in open(facts_path):
    fields = line.rstrip('\n').split('\t')
    if fields[:3] == ['slack', 'max', 'setup']:
        setup.append((float(fields[4]), fields[5]))
setup.sort()
with open(f'{out_dir}/endpoints.tsv', 'w') as stream:
    stream.write(''.join(f'{slack:.6f}\t{endpoint}\n' for slack, endpoint in setup[:20]))

with open(out_path, 'w') as stream:
    json.dump({'nets': nets, 'cap_fit': dict(zip(labels, cap_fit)), 'res_fit': dict(zip(labels, res_fit))}, stream)
print(f'wires: wrote {out_path}')
