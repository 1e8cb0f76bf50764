# ============================================================================
# holds.py : hold buffers near given registers
# ============================================================================
import re, csv, collections
comp = re.compile(r'^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)')
holds = []
with open('in/cobalt_wme.def') as f:
    inside = False
    for line in f:
        if line.startswith('COMPONENTS'): inside = True; continue
        if line.startswith('END COMPONENTS'): break
        if not inside: continue
        m = comp.match(line)
        if m:
            name = m.group(1).replace('\\', '')
            if name.split('/')[-1].startswith('hold'):
                holds.append((name, m.group(2), int(m.group(3))/1000, int(m.group(4))/1000))
print('hold buffers', len(holds))
def unit(n):
    p = n.split('/')
    return p[0] if len(p) > 1 else '(top)'
print(collections.Counter(unit(h[0]) for h in holds).most_common())
pins = list(csv.DictReader(open('probe_func/pins.tsv'), delimiter='\t'))
by_net = collections.defaultdict(list)
for p in pins:
    if p['kind'] == 'reg': by_net[p['net']].append(p)
def near(netname, margin=5.0):
    ps = by_net[netname]
    xs = [float(p['x']) for p in ps]; ys = [float(p['y']) for p in ps]
    x0, x1, y0, y1 = min(xs)-margin, max(xs)+margin, min(ys)-margin, max(ys)+margin
    n = sum(1 for h in holds if x0 <= h[2] <= x1 and y0 <= h[3] <= y1)
    area = (x1-x0)*(y1-y0)
    return n, area, (round(min(xs),1), round(max(xs),1), round(min(ys),1), round(max(ys),1))
die = 265.68*177.12
print('die density per 100 um2', round(100*len(holds)/die, 3))
for n in ['clknet_leaf_38__2268_', 'clknet_leaf_5_g_lane_2__u_lane__02558_', 'clknet_leaf_23__2273_']:
    c, a, box = near(n)
    print(n, 'hold buffers within 5 um of its registers', c, 'box', box, 'per 100 um2', round(100*c/a, 3))
