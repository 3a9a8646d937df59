# Per-net routed length on each layer of a routed database: openroad -python -exit layer_len.py DB OUT
import sys, openroad, odb
from openroad import Design, Tech
db_path, out_path = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(db_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
out = open(out_path, "w")
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    wire = net.getWire()
    if wire is None:
        continue
    lengths = {}
    dec = odb.dbWireDecoder()
    dec.begin(wire)
    layer = None
    last = None
    while True:
        op = dec.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = dec.getLayer().getName()
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            p = dec.getPoint() if op == odb.dbWireDecoder.POINT else dec.getPoint_ext()
            x, y = p[0], p[1]
            if last is not None and layer is not None:
                lengths[layer] = lengths.get(layer, 0) + (abs(x - last[0]) + abs(y - last[1])) / dbu
            last = (x, y)
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = dec.getVia() if op == odb.dbWireDecoder.VIA else dec.getTechVia()
            layer = via.getTopLayer().getName() if via.getTopLayer() else layer
            lengths["vias"] = lengths.get("vias", 0) + 1
    out.write(net.getName() + " " + " ".join(f"{k}:{v:.2f}" for k, v in sorted(lengths.items())) + "\n")
out.close()
