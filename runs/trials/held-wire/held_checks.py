# The held-wire ECO's DEF text checks (def_text.py beside it) on good and bad
# inputs: each bad input must raise DefError. Run by hand since the stage left the flow.
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_text import DefError, patches, sections, splice, strip_wiring, violation_nets  # noqa: E402

HEAD = '''VERSION 5.8 ;
DESIGN t ;
VIAS 1 ;
    - V1 + RECT M1 ( -9 -9 ) ( 9 9 ) ;
END VIAS
NETS 3 ;
'''
PATCHED = HEAD + '''    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 10 20 ) ( 30 * )
      NEW M2 ( 30 20 ) RECT ( -23 -9 0 9 )
      NEW M2 TAPER ( 10 20 0 ) RECT ( 0 -9 23 9 ) ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL ;
    - c ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M3 ( 5 5 ) ( * 50 ) ;
END NETS
END DESIGN
'''
ROUTED = HEAD + '''    - b ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 1 2 ) ( 3 * ) ;
END NETS
END DESIGN
'''
failures = []


def expect_error(label, action):
    try:
        action()
    except DefError as error:
        print('ok   %s: %s' % (label, error))
        return
    failures.append(label)
    print('MISS %s: no error' % label)


def lines(text):
    return text.splitlines(keepends=True)


# Good inputs
_, entries, _ = sections(lines(PATCHED))
found = patches(entries)
assert found == {'a': [('M2', 30, 20, [-23, -9, 0, 9]), ('M2', 10, 20, [0, -9, 23, 9])]}, found
out, put, kept = splice(lines(PATCHED), lines(ROUTED), {'b'})
assert (put, kept) == (1, 2)
text = ''.join(out)
assert '- b ( u2 Y ) ( u3 A ) + USE SIGNAL\n      + ROUTED M2 ( 1 2 ) ( 3 * ) ;' in text
assert text.replace('      + ROUTED M2 ( 1 2 ) ( 3 * ) ;\n', '').replace(
    '+ USE SIGNAL\n    - c', '+ USE SIGNAL ;\n    - c') == PATCHED, 'the nets kept must stay byte for byte'
print('ok   good inputs: patches read, one net spliced, the others kept')

stripped, count = strip_wiring(lines(PATCHED), {'a', 'c'})
assert count == 2
text = ''.join(stripped)
assert '- a ( u1 Y ) ( u2 A ) + USE SIGNAL ;\n    - b' in text and '- c ( u3 Y ) ( u4 A ) + USE SIGNAL ;\nEND NETS' in text, text
assert 'ROUTED' not in text
REPORT = '''violation type: Short
	srcs: net:a net:b
	bbox = ( 1, 2 ) - ( 3, 4 ) on Layer M2
violation type: Metal Spacing
	srcs: c
	bbox = ( 1, 2 ) - ( 3, 4 ) on Layer M3
'''
assert violation_nets(REPORT) == [{'a', 'b'}, {'c'}]
assert violation_nets('') == []
print('ok   good inputs: wiring taken out of two nets, the nets of a report read')

# Bad inputs
expect_error('a net to release with no wiring', lambda: strip_wiring(lines(PATCHED), {'b'}))
expect_error('a net to release that is not there', lambda: strip_wiring(lines(PATCHED), {'a', 'x'}))
expect_error('a violation without its srcs line', lambda: violation_nets(REPORT.replace('\tsrcs: c\n', '')))
expect_error('a report that names no violation', lambda: violation_nets('something else\n'))
expect_error('no END NETS', lambda: sections(lines(PATCHED.replace('END NETS\n', ''))))
expect_error('a line ahead of the first net', lambda: sections(lines(PATCHED.replace('NETS 3 ;\n', 'NETS 3 ;\n  junk\n'))))
expect_error('an unread patch', lambda: patches(sections(lines(PATCHED.replace('RECT ( -23 -9 0 9 )', 'RECT ( -23 -9 0 )')))[1]))
expect_error('a changed net missing from the routed DEF', lambda: splice(lines(PATCHED), lines(ROUTED), {'b', 'c'}))
expect_error('a changed net routed with no wiring',
             lambda: splice(lines(PATCHED), lines(ROUTED.replace('      + ROUTED M2 ( 1 2 ) ( 3 * ) ;\n', '').replace('USE SIGNAL\nEND', 'USE SIGNAL ;\nEND')), {'b'}))
expect_error('vias that differ', lambda: splice(lines(PATCHED), lines(ROUTED.replace('( 9 9 )', '( 9 10 )')), {'b'}))
expect_error('a changed net missing from the patched DEF',
             lambda: splice(lines(PATCHED.replace('    - b ( u2 Y ) ( u3 A ) + USE SIGNAL ;\n', '')), lines(ROUTED), {'b'}))
if failures:
    print('held checks FAIL: %s' % ', '.join(failures))
    sys.exit(1)
print('held checks PASS')
