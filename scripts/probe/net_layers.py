# Probe: routed wire length per layer of the named nets of a routed database.
#   openroad -python -exit scripts/probe/net_layers.py -- db net [net ...]
# A net that the database does not have, or that has no routed wire, ends the probe with an error.
import sys
import odb
from openroad import Design, Tech

args = sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:]
if len(args) < 2:
    sys.exit("net_layers: usage: db net [net ...]")
tech = Tech()
design = Design(tech)
design.readDb(args[0])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
for name in args[1:]:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"net_layers: no net {name}")
    wire = net.getWire()
    if wire is None:
        sys.exit(f"net_layers: net {name} has no routed wire")
    lengths = {}
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            layer = shape.shape.getTechLayer().getName()
            lengths[layer] = lengths.get(layer, 0) + shape.shape.getLength()
    text = ", ".join(f"{layer} {length / dbu:.1f}" for layer, length in sorted(lengths.items()))
    print(f"net_layers: {name}: {text}")
