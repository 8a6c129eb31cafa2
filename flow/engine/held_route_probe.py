# Held-wire route probe on the routed top
#
# Routes a few nets of a routed database again in detail while every other signal net keeps its
# wiring as special wiring, which the detailed router treats as fixed, so that its passes have only
# the opened nets to route. Not part of make signoff: a probe of a faster way to take the router's
# last markers than the routed ECO without repair (flow/engine/eco_route.tcl), whose passes run
# over every worker of the die (about an hour each on the top).
#
#   openroad -python -threads 3 -exit flow/engine/held_route_probe.py IN.odb OUT.odb DRC.rpt NETS [WINDOWS]
#
# NETS is a comma-separated list of net names; WINDOWS (optional) a comma-separated list of
# x1:y1:x2:y2 boxes in um, and every net whose global-route guides cross one is opened too.
# MIN_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER, MAX_ROUTING_LAYER and FLOW_HOME come from the
# environment, as for flow/engine/grt_layers.tcl. PROBE_END_ITERATION sets the router's last
# iteration (default 8); the router writes its markers after every iteration (DRC.rpt-N.rpt).
# The held nets lose their global-route guides, which the router would otherwise read as
# unconnected, and get their own wires back after the route.

import os
import sys
import time

import odb
from openroad import Design, Tech

if len(sys.argv) < 5:
    sys.exit("usage: held_route_probe.py IN.odb OUT.odb DRC.rpt NETS [WINDOWS]")
src, out, drc = sys.argv[1], sys.argv[2], sys.argv[3]
names = [n for n in sys.argv[4].split(",") if n]
end_iteration = int(os.environ.get("PROBE_END_ITERATION", "8"))
root = os.path.dirname(os.path.abspath(__file__))

tech = Tech()
design = Design(tech)
design.readDb(src)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
tcl = design.evalTclString
start = time.time()

# Open the named nets and the nets through the windows, and route them globally
tcl("source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl")
tcl(f"source {root}/grt_layers.tcl")
tcl("global_route -start_incremental")
opened = []
for name in names:
    net = block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))
    if net is None:
        sys.exit(f"held_route_probe: no net {name}")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    opened.append(net)
windows = []
if len(sys.argv) > 5 and sys.argv[5]:
    windows = [tuple(int(float(v) * dbu) for v in w.split(":")) for w in sys.argv[5].split(",")]
ids = {n.getId() for n in opened}
for net in block.getNets():
    wire = net.getWire()
    if net.getSigType() in ("POWER", "GROUND") or wire is None or net.getId() in ids:
        continue
    guides = [g.getBox() for g in net.getGuides()]
    for (x1, y1, x2, y2) in windows:
        if any(b.xMin() <= x2 and b.xMax() >= x1 and b.yMin() <= y2 and b.yMax() >= y1 for b in guides):
            odb.dbWire_destroy(wire)
            opened.append(net)
            ids.add(net.getId())
            break
tcl("global_route -end_incremental -congestion_iterations 1 -allow_congestion -resistance_aware -verbose")
tcl("engine_grt_layers_restore")
print(f"held_route_probe: {len(opened)} nets opened and routed globally, {time.time() - start:.0f} s", flush=True)

# Hold every other routed signal net as special wiring
held = []
shapes = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getId() in ids:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            s = shape.shape
            if s.isVia():
                x, y = s.getViaXY()[0], s.getViaXY()[1]
                via = s.getTechVia()
                odb.dbSBox_create(swire, via if via is not None else s.getVia(), x, y, "NONE")
            else:
                odb.dbSBox_create(swire, s.getTechLayer(), s.xMin(), s.yMin(), s.xMax(), s.yMax(), "NONE")
            shapes += 1
    for guide in list(net.getGuides()):
        odb.dbGuide_destroy(guide)
    wire.detach()
    net.setSpecial()
    held.append((net, wire))
print(f"held_route_probe: {len(held)} nets held with {shapes} shapes, {time.time() - start:.0f} s", flush=True)

# Route the opened nets in detail
tcl(f"detailed_route -output_drc {drc} -verbose 1 -droute_end_iter {end_iteration} -drc_report_iter_step 1")
print(f"held_route_probe: detailed route done, {time.time() - start:.0f} s", flush=True)

# Give the held nets their wires back
for net, wire in held:
    net.destroySWires()
    net.clearSpecial()
    wire.attach(net)
unrouted = [n.getName() for n in opened if n.getWire() is None]
if unrouted:
    sys.exit(f"held_route_probe: {len(unrouted)} opened nets without a wire, such as {unrouted[0]}")
design.writeDb(out)
print(f"held_route_probe: wrote {out}, {time.time() - start:.0f} s", flush=True)
