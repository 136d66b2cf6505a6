# Held-wire ECO, second session: routes the changed nets of OUT_DIR/patched.def
# with every other routed net held as fixed wiring, and writes OUT_DIR/routed.def.
# Run by openroad -python, in a session read from the DEF: the routers then see
# only the nets that have no wires. Each held net becomes a special net whose
# shapes (segments and vias as the router drew them, and its patches) are
# special wires, which both routers treat as fixed; the held nets' entries of
# the output are not used (flow/common/splice_def.py takes them from the input).
# Rounds (flow/common/held_route.sh): the detailed route runs for at most
# HELD_ROUTE_ITERS passes (default 10). If violations are left, the held nets
# that they name are released (OUT_DIR/released.txt: their wires are taken out
# and they are routed with the changed nets in the next round, from the
# patched DEF again) and the script exits with 3; with none to release it fails.
# Environment: FLOW_HOME, OUT_DIR, THREADS, TOP_LAYER, MACRO_LEFS (optional).
import os
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_text  # noqa: E402

out_dir = os.environ['OUT_DIR']
lef_dir = os.environ['FLOW_HOME'] + '/platforms/asap7/lef/'
tech = Tech()
tech.readLef(lef_dir + 'asap7_tech_1x_201209.lef')
for tag in ('L', 'R', 'SL'):
    tech.readLef(lef_dir + 'asap7sc7p5t_28_%s_1x_220121a.lef' % tag)
for lef in os.environ.get('MACRO_LEFS', '').split():
    tech.readLef(lef)
changed = set(open(out_dir + '/changed.txt').read().split())
released_file = out_dir + '/released.txt'
released = set(open(released_file).read().split()) if os.path.exists(released_file) else set()


def fail(message):
    print('held route: ' + message, flush=True)
    sys.exit(1)


# The patched DEF, with the released nets' wires taken out
try:
    patched = open(out_dir + '/patched.def').readlines()
    work, _ = def_text.strip_wiring(patched, released)
except def_text.DefError as error:
    fail('patched.def: %s' % error)
with open(out_dir + '/work.def', 'w') as out:
    out.writelines(work)
del work
print('round with %d changed and %d released nets' % (len(changed), len(released)), flush=True)
routed_nets = changed | released
design = Design(tech)
design.readDef(out_dir + '/work.def')
block = design.getBlock()
layers = block.getDataBase().getTech()


# Patches (RECT) from the DEF's text: the wire path iterator leaves them out.
try:
    _, entries, _ = def_text.sections(patched)
    patches = def_text.patches(entries)
    del patched, entries
except def_text.DefError as error:
    fail('patched.def: %s' % error)
unknown = [n for n in patches if block.findNet(n) is None]
if unknown:
    fail('patches on nets that the database does not have: %s' % unknown[:5])

evaluate = design.evalTclString


def tcl(command):
    """A Tcl command that must succeed: evalTclString prints an OpenROAD error
    and returns, so the script went on after the global router's GRT-0116 and
    the detailed router's DRT-0352 and read the report of the round before."""
    if evaluate('catch {%s} held_message' % command).strip() != '0':
        fail('%s: %s' % (command.split()[0], evaluate('set held_message')))


top = os.environ['TOP_LAYER']
tcl('set_thread_count %s' % os.environ['THREADS'])
tcl('set_routing_layers -signal M2-%s -clock M2-%s' % (top, top))
# Global route of every net, with the adjustments of the flow's own global
# route, before any net is held: the global router does not see a signal net's
# special wires, so with the held nets already special it read the top as empty
# (0.08% of its resource used) and its guides for the changed nets crossed
# full tracks; the detailed route then started with 4,080 violations on 175
# nets and was still at 656 after eight passes (run top-h1). Routed with every
# net, the changed nets' guides meet the others' demand, as in the flow's own
# global route, which had no overflow. The held nets' guides are then unused.
tcl('set_global_routing_layer_adjustment M2-M3 0.25')
tcl('set_global_routing_layer_adjustment M4-%s 0.05' % top)
start = time.time()
# Congestion is allowed: with held nets released, the global route of a later
# round overflowed on 5 edges (GRT-0116), and the detailed route may still find room.
tcl('global_route -congestion_iterations 30 -allow_congestion -congestion_report_file %s/congestion.rpt -verbose' % out_dir)
print('global route of every net: %.0f s' % (time.time() - start), flush=True)

start = time.time()
held = 0
shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    if net.getName() in routed_nets:
        fail('net %s to route still has wires' % net.getName())
    swire = odb.dbSWire_create(net, 'ROUTED')
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                odb.dbSBox_create(swire, via, x, y, 'NONE')
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), 'NONE')
            shapes += 1
    for layer, x, y, r in patches.get(net.getName(), ()):
        odb.dbSBox_create(swire, layers.findLayer(layer), x + r[0], y + r[1], x + r[2], y + r[3], 'NONE')
        shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print('held nets: %d, %d shapes, %d of them patches, %.0f s' %
      (held, shapes, sum(len(v) for v in patches.values()), time.time() - start), flush=True)
left = sorted(n.getName() for n in block.getNets()
              if not n.isSpecial() and n.getSigType() in ('SIGNAL', 'CLOCK') and len(n.getITerms()) + len(n.getBTerms()) > 1)
if set(left) != routed_nets:
    fail('nets to route differ from the changed and released nets: %d to route, %d listed, e.g. %s' %
         (len(left), len(routed_nets), sorted(set(left) ^ routed_nets)[:5]))
print('nets to route: %d' % len(left), flush=True)

iterations = int(os.environ.get('HELD_ROUTE_ITERS', '10'))
if os.path.exists(out_dir + '/route_drc.rpt'):
    os.remove(out_dir + '/route_drc.rpt')
start = time.time()
tcl('detailed_route -output_drc %s/route_drc.rpt -droute_end_iter %d -verbose 1' % (out_dir, iterations))
print('detailed route: %.0f s' % (time.time() - start), flush=True)
try:
    violations = def_text.violation_nets(open(out_dir + '/route_drc.rpt').read())
except def_text.DefError as error:
    fail('route_drc.rpt: %s' % error)
print('detailed route violations: %d' % len(violations), flush=True)
if violations:
    # Kept for a look at the layout and timing only; the splice never reads it
    tcl('write_def %s/routed_violations.def' % out_dir)
    named = set().union(*violations)
    release = sorted(n for n in named if n not in routed_nets and block.findNet(n) is not None
                     and block.findNet(n).isSpecial() and block.findNet(n).getSigType() in ('SIGNAL', 'CLOCK'))
    print('held nets named by the violations: %d (%s)' % (len(release), ' '.join(release[:10])), flush=True)
    if not release:
        fail('%d violations left by the detailed route, none on a held net (%s/route_drc.rpt)' %
             (len(violations), out_dir))
    with open(released_file, 'w') as out:
        out.write('\n'.join(sorted(released | set(release))) + '\n')
    sys.exit(3)
tcl('write_def %s/routed.def' % out_dir)
print('held route done')
