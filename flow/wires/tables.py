# Net and path tables from the comparison runs
import json, sys, collections

# The Steiner length is the placement wire capacitance over the signal figure of the first run.
work_dir, before_dir = sys.argv[1:3]
after_dir = sys.argv[3] if len(sys.argv) > 3 else None
signal_cap = float(sys.argv[4]) if len(sys.argv) > 4 else 0.173072
wires_path = f'{work_dir}/wires.json'
signoff_path = f'{work_dir}/endpoints.tsv'

wires = json.load(open(wires_path))['nets']

def load(directory):
    paths, caps, spread, path_nets = {}, collections.defaultdict(dict), {}, {}
    for line in open(f'{directory}/compare.tsv'):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'path':
            paths[(fields[1], fields[2])] = float(fields[3])
        elif fields[0] == 'net':
            caps[fields[2]][fields[1]] = (float(fields[3]), float(fields[4]))
        elif fields[0] == 'hpwl':
            spread[fields[1]] = (float(fields[2]), int(fields[3]))
        elif fields[0] == 'pathnets':
            path_nets[fields[1]] = fields[2].split()
    return paths, caps, spread, path_nets

paths, caps, spread, path_nets = load(before_dir)
signoff = [line.split('\t') for line in open(signoff_path).read().split('\n') if line]
endpoints = [endpoint for slack, endpoint in signoff]

# Print the net table
long_nets = [line.strip() for line in open(f'{work_dir}/long_nets.txt') if line.strip()]
listed = list(long_nets)
for endpoint in endpoints:
    for net in path_nets[endpoint]:
        if net not in listed:
            listed.append(net)
print('net\tpins\thpwl_um\tsteiner_um\trouted_um\tM2/M3/M4/M5_%\tvias\tplace_wire_fF\tgr_wire_fF\textracted_wire_fF\textracted/place\tset')
rows = []
for net in listed:
    record = wires.get(net) or wires.get(net.replace('\\', ''))
    routed = sum(record['length'].values())
    if net not in long_nets and routed < 100:
        continue
    split = '/'.join(f"{100 * record['length'].get(layer, 0) / max(routed, 1e-9):.0f}" for layer in ['Metal2', 'Metal3', 'Metal4', 'Metal5'])
    place = caps[net]['placement'][0]
    route = caps[net]['global_route'][0]
    extracted = caps[net]['extracted'][0]
    hpwl, pins = spread[net]
    rows.append(net)
    label = 'long' if net in long_nets else 'path'
    print(f"{net}\t{pins}\t{hpwl:.0f}\t{place / signal_cap:.0f}\t{routed:.0f}\t{split}\t{sum(record['vias'].values())}\t{place:.1f}\t{route:.1f}\t{extracted:.1f}\t{extracted / max(place, 1e-9):.2f}\t{label}")

# Print the path table
print()
header = 'endpoint\tsignoff_ns\textracted_ns\tplace_ns\tgr_ns'
if after_dir:
    after_paths = load(after_dir)[0]
    header += '\tplace_new_ns\tgr_new_ns'
print(header)
for slack, endpoint in signoff:
    line = f"{endpoint}\t{float(slack):.3f}\t{paths[('extracted', endpoint)]:.3f}\t{paths[('placement', endpoint)]:.3f}\t{paths[('global_route', endpoint)]:.3f}"
    if after_dir:
        line += f"\t{after_paths[('placement', endpoint)]:.3f}\t{after_paths[('global_route', endpoint)]:.3f}"
    print(line)
