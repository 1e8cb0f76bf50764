# ============================================================================
# analyse2.py : sub-trees, selects and gate leads
# ============================================================================
import csv, collections, re
pins = list(csv.DictReader(open('probe_func/pins.tsv'), delimiter='\t'))
nets = {r['net']: r for r in csv.DictReader(open('probe_func/nets.tsv'), delimiter='\t')}
wires = {r['net']: r for r in csv.DictReader(open('def_wires.tsv'), delimiter='\t')}
regs = [p for p in pins if p['kind'] == 'reg']
for p in pins:
    p['late'] = float(p['arr_max_rise']); p['early'] = float(p['arr_min_rise'])
def chain(net):
    out = []
    while net in nets:
        out.append(net); net = nets[net]['parent']
    return out
def root(net):
    c = chain(net); return nets[c[-1]]['driver']
def gates_above(net):
    return [nets[n]['driver'] for n in chain(net) if nets[n]['master'].startswith('ICG')]
def unit(name):
    if name.startswith('g_lane'):
        m = re.match(r'(g_lane\[\d\]\.u_lane(?:/u_\w+)?)', name); return m.group(1)
    return name.split('/')[0]
# per mux subtree
grp = collections.defaultdict(list)
for p in regs: grp[root(p['net'])].append(p)
print('subtree stats (late)')
for k, ps in sorted(grp.items()):
    L = [p['late'] for p in ps]; E=[p['early'] for p in ps]
    u = collections.Counter(unit(p['pin']).split('/')[0] for p in ps)
    print(f"  {k}: {len(ps)} regs late {min(L):.1f}/{sum(L)/len(L):.1f}/{max(L):.1f} early min {min(E):.1f}  mux out {nets[[n for n in nets if nets[n]['driver']==k][0]]['driver_arr_max_rise']}  units {dict(u.most_common(6))}")
# per gate subtree
print('behind gates')
gg = collections.defaultdict(list)
for p in regs:
    g = gates_above(p['net'])
    gg[g[0] if g else '-'].append(p)
extra = {p['pin'].rsplit('/',1)[0]: p for p in pins if p['kind']=='extra'}
for k, ps in sorted(gg.items(), key=lambda x: -len(x[1])):
    L = [p['late'] for p in ps]
    gl = extra.get(k, {}).get('late'); ge = extra.get(k, {}).get('early')
    print(f"  {k}: {len(ps)} pins late {min(L):.1f}/{sum(L)/len(L):.1f}/{max(L):.1f}  gate CLK late {gl} early {ge}")
# leaf nets sorted
by_net = collections.defaultdict(list)
for p in regs: by_net[p['net']].append(p)
rows = []
for n, ps in by_net.items():
    c = chain(n)
    rows.append((ps[0]['late'], n, len(ps), len(c), nets[n]['master'], wires.get(n,{}).get('wire_um'), nets[n]['hpwl_um'], collections.Counter(unit(p['pin']) for p in ps).most_common(3), [nets[x]['driver'] for x in c[1:3]], max(q['late'] for q in ps)-min(q['late'] for q in ps)))
rows.sort()
print('leaf nets', len(rows), 'max in-net late range', max(r[-1] for r in rows))
print('earliest 12 leaf nets')
for r in rows[:12]: print('  ', r[:-1])
print('latest 12 leaf nets')
for r in rows[-12:]: print('  ', r[:-1])
# stages distribution
print('stages below mux, count of leaf nets by stages:', collections.Counter(r[3] for r in rows))
import statistics
for s in sorted(set(r[3] for r in rows)):
    L=[r[0] for r in rows if r[3]==s]; print('   stages', s, 'nets', len(L), f'late {min(L):.1f}..{max(L):.1f}')
