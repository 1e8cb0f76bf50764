# ============================================================================
# analyse.py : clock pins and leaf nets by unit
# ============================================================================
import csv, collections, re, statistics as st
pins = list(csv.DictReader(open('probe_func/pins.tsv'), delimiter='\t'))
nets = {r['net']: r for r in csv.DictReader(open('probe_func/nets.tsv'), delimiter='\t')}
wires = {r['net']: r for r in csv.DictReader(open('def_wires.tsv'), delimiter='\t')}
regs = [p for p in pins if p['kind'] == 'reg']
print('regs', len(regs), 'masters ICG in regs:', sum(1 for p in regs if p['master'].startswith('ICG')), 'fakeram:', sum(1 for p in regs if 'fakeram' in p['master']))
for p in regs:
    p['late'] = float(p['arr_max_rise']); p['early'] = float(p['arr_min_rise'])
print('mean late', sum(p['late'] for p in regs)/len(regs))
def unit(name):
    m = re.match(r'(g_lane\[\d\]\.u_lane/u_\w+|g_lane\[\d\]\.u_lane|u_\w+/(?:u_\w+|g_bank\[\d\])|u_\w+)', name)
    return m.group(1) if m else name.split('/')[0]
def chain(net):
    out = []
    while net in nets:
        out.append(net)
        net = nets[net]['parent']
    return out
def depth_info(net):
    c = chain(net)
    cells = [nets[n]['master'] for n in c]
    return len(c), cells
by_net = collections.defaultdict(list)
for p in regs: by_net[p['net']].append(p)
def show_net(n):
    ps = by_net[n]
    d, cells = depth_info(n)
    info = nets[n]; w = wires.get(n, {})
    units = collections.Counter(unit(p['pin']) for p in ps)
    print(f"net {n}: driver {info['driver']} ({info['master']}) at ({info['driver_x']},{info['driver_y']}) drv_arr {info['driver_arr_max_rise']} loads {info['loads']} regs {len(ps)} wire {w.get('wire_um')} um [{w.get('layers')}] hpwl {info['hpwl_um']}")
    print(f"   late {min(p['late'] for p in ps):.2f}..{max(p['late'] for p in ps):.2f}  early {min(p['early'] for p in ps):.2f}..{max(p['early'] for p in ps):.2f}  slew {min(float(p['slew_max']) for p in ps):.1f}..{max(float(p['slew_max']) for p in ps):.1f}")
    print('   units', dict(units))
    print('   stages from port:', d, ' path:', ' <- '.join(f"{nets[x]['driver']}({nets[x]['master']})" for x in chain(n)))
lo = min(regs, key=lambda p: p['late']); hi = max(regs, key=lambda p: p['late'])
lo_e = min(regs, key=lambda p: p['early']); hi_e = max(regs, key=lambda p: p['early'])
print('earliest late', lo['pin'], lo['late'], lo['early']); print('earliest early', lo_e['pin'], lo_e['early'])
print('latest late', hi['pin'], hi['late'], hi['early']); print('latest early', hi_e['pin'], hi_e['early'])
for n in sorted({lo['net'], lo_e['net'], hi['net'], hi_e['net']}):
    show_net(n)
print('--- pair source net')
show_net('clknet_leaf_23__2273_')
