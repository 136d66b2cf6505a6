# Trial: the held nets with a wire within WINDOW_UM of any violation of a DRC report, added to a released list
# Not part of the flow (run top-h5, by hand); record: runs/2026-12-27-top-held-wire-eco.rst.
# Arguments: OUT_DIR, the DRC report, the released list in, the released list out.
import odb, os, re, sys
from openroad import Design, Tech
out_dir, report, released_in, released_out = sys.argv[1:5]
window = float(os.environ.get('WINDOW_UM', '2'))
lef_dir = os.environ['FLOW_HOME'] + '/platforms/asap7/lef/'
tech = Tech()
tech.readLef(lef_dir + 'asap7_tech_1x_201209.lef')
for tag in ('L', 'R', 'SL'):
    tech.readLef(lef_dir + 'asap7sc7p5t_28_%s_1x_220121a.lef' % tag)
for lef in os.environ.get('MACRO_LEFS', '').split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(out_dir + '/patched.def')
block = design.getBlock()
unit = block.getDbUnitsPerMicron()
boxes = []
for m in re.finditer(r'bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)', open(report).read()):
    x1, y1, x2, y2 = (float(v) for v in m.groups())
    boxes.append(((x1 - window) * unit, (y1 - window) * unit, (x2 + window) * unit, (y2 + window) * unit))
print('violation boxes', len(boxes))
changed = set(open(out_dir + '/changed.txt').read().split())
released = set(open(released_in).read().split())
found = set()
for net in block.getNets():
    wire = net.getWire()
    name = net.getName()
    if wire is None or name in changed or name in released or net.getSigType() not in ('SIGNAL', 'CLOCK'):
        continue
    paths = odb.dbWirePathItr(); paths.begin(wire); path = odb.dbWirePath()
    hit = False
    while not hit and paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            s = item.shape
            for b in boxes:
                if s.xMax() >= b[0] and s.xMin() <= b[2] and s.yMax() >= b[1] and s.yMin() <= b[3]:
                    hit = True
                    break
            if hit:
                break
    if hit:
        found.add(name)
print('held nets within %.1f um: %d' % (window, len(found)))
open(released_out, 'w').write('\n'.join(sorted(released | found)) + '\n')
