# Per-layer capacitance per um fitted to the SPEF net totals: python3 rc_fit.py LENGTHS SPEF
import sys, re, numpy as np
lens_path, spef_path = sys.argv[1], sys.argv[2]
names = {}
caps = {}
with open(spef_path) as f:
    in_map = False
    for line in f:
        if line.startswith("*NAME_MAP"):
            in_map = True; continue
        if in_map:
            if line.startswith("*"):
                m = re.match(r"\*(\d+)\s+(\S+)", line)
                if m and not line.startswith("*PORTS") and not line.startswith("*D_NET"):
                    names["*" + m.group(1)] = m.group(2).replace("\\", ""); continue
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                in_map = False
        if line.startswith("*D_NET"):
            _, n, c = line.split()[:3]
            caps[names.get(n, n).replace("\\", "")] = float(c)
rows, y, layers = [], [], set()
data = []
for line in open(lens_path):
    parts = line.split()
    net = parts[0].replace("\\", "")
    d = dict((p.split(":")[0], float(p.split(":")[1])) for p in parts[1:])
    if net in caps and sum(v for k, v in d.items() if k != "vias") > 5:
        data.append((d, caps[net])); layers |= set(d)
layers = sorted(layers)
A = np.array([[d.get(l, 0.0) for l in layers] for d, c in data])
b = np.array([c for d, c in data])
x, *_ = np.linalg.lstsq(A, b, rcond=None)
print(f"{len(data)} nets")
for l, v in zip(layers, x):
    print(f"{l:10s} {v*1000:.4f} fF/um" if l != "vias" else f"{l:10s} {v*1000:.4f} fF each")
pred = A @ x
print("ratio total", b.sum() / 1, (b.sum()), "fit residual rms", np.sqrt(np.mean((pred - b) ** 2)))
