# ============================================================================
# def_wires.py : routed wire length of each DEF net
# ============================================================================
"""Routed wire length (um) of every net in a DEF's NETS section, and the
length per layer. Read-only. Usage: def_wires.py DEF OUT.tsv [name-regex]"""
import re, sys
def_path, out_path = sys.argv[1], sys.argv[2]
keep = re.compile(sys.argv[3]) if len(sys.argv) > 3 else None
units = 1000.0
point = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')
rows = []
with open(def_path) as f:
    in_nets = False
    name = None
    text = []
    def flush():
        if name is None:
            return
        body = ' '.join(text)
        i = body.find('+ ROUTED')
        total = 0
        layers = {}
        if i >= 0:
            for seg in re.split(r'\bNEW\b|\+ ROUTED', body[i:]):
                seg = seg.strip()
                if not seg:
                    continue
                layer = seg.split()[0]
                seg_body = re.sub(r'RECT\s*\([^)]*\)', '', seg)
                pts = point.findall(seg_body)
                x = y = None
                length = 0
                for px, py in pts:
                    nx = x if px == '*' else int(px)
                    ny = y if py == '*' else int(py)
                    if x is not None:
                        length += abs(nx - x) + abs(ny - y)
                    x, y = nx, ny
                total += length
                layers[layer] = layers.get(layer, 0) + length
        rows.append((name, total / units, ' '.join(f'{k}:{v/units:.1f}' for k, v in sorted(layers.items()) if v)))
    for line in f:
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        if line.startswith('NETS '):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith('END NETS'):
            flush()
            break
        s = line.strip()
        if s.startswith('- '):
            flush()
            raw = s.split()[1].replace('\\', '')
            name = raw if (keep is None or keep.search(raw)) else None
            text = [s]
        elif name is not None:
            text.append(s)
with open(out_path, 'w') as out:
    out.write('net\twire_um\tlayers\n')
    for r in rows:
        out.write(f'{r[0]}\t{r[1]:.1f}\t{r[2]}\n')
print(len(rows), 'nets')
