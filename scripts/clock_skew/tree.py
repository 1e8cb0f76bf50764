# ============================================================================
# tree.py : clock tree below one net
# ============================================================================
import csv, collections, sys
nets = {r['net']: r for r in csv.DictReader(open('probe_func/nets.tsv'), delimiter='\t')}
pins = list(csv.DictReader(open('probe_func/pins.tsv'), delimiter='\t'))
wires = {r['net']: r for r in csv.DictReader(open('def_wires.tsv'), delimiter='\t')}
kids = collections.defaultdict(list)
for n, r in nets.items(): kids[r['parent']].append(n)
regs_on = collections.defaultdict(list)
for p in pins: regs_on[p['net']].append(p)
def below(n):
    out = list(regs_on[n])
    for k in kids[n]: out += below(k)
    return out
def show(n, d, maxd):
    r = nets[n]; b = [p for p in below(n) if p['kind']=='reg']
    L = [float(p['arr_max_rise']) for p in b]
    direct = regs_on[n]
    dk = ','.join(sorted(set(p['master'].split('_')[0] for p in direct)))
    rng = f"{min(L):.1f}..{max(L):.1f} mean {sum(L)/len(L):.1f}" if L else '-'
    print('  '*d + f"{n} [{r['driver']} {r['master']}] out {r['driver_arr_max_rise']} loads {r['loads']} wire {wires.get(n,{}).get('wire_um')} | {len(b)} regs below {rng} | direct pins {len(direct)} {dk}")
    if d < maxd:
        for k in sorted(kids[n]): show(k, d+1, maxd)
show(sys.argv[1], 0, int(sys.argv[2]))
