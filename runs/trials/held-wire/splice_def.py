# Held-wire ECO, third step: the changed nets' routes from OUT_DIR/routed.def put
# into OUT_DIR/patched.def in place of their entries, written as OUT_DIR/spliced.def.
# Every other net's entry, and every other section, stays as the patched DEF has it.
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_text import DefError, splice  # noqa: E402

out_dir = os.environ['OUT_DIR']
changed = set(open(out_dir + '/changed.txt').read().split())
# Held nets released by the route's later rounds are rerouted too
if os.path.exists(out_dir + '/released.txt'):
    changed |= set(open(out_dir + '/released.txt').read().split())
try:
    lines, put, kept = splice(open(out_dir + '/patched.def').readlines(),
                              open(out_dir + '/routed.def').readlines(), changed)
except DefError as error:
    print('splice: %s' % error)
    sys.exit(1)
with open(out_dir + '/spliced.def', 'w') as out:
    out.writelines(lines)
print('spliced: %d routed nets put in, %d nets kept as they were' % (put, kept))
