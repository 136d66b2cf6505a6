# DEF text helpers of the held-wire ECO (flow/common/held_route.py and
# flow/common/splice_def.py). Each raises DefError on a line that it cannot read.
# Checked on good and bad inputs by tests/held_checks.py.
import re


class DefError(Exception):
    pass


# A patch of routed wiring: NEW M2 ( x y ) RECT ( dx1 dy1 dx2 dy2 ), with an
# optional extension after the point and an optional TAPER or TAPERRULE ahead of it
PATCH = re.compile(r'(?:ROUTED|NEW) (\S+)(?: TAPER| TAPERRULE \S+| STYLE \d+)* '
                   r'\( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)')


def sections(lines):
    """The lines up to the NETS header, the NETS entries as (name, lines), and
    the lines from END NETS on."""
    head, entries, tail = [], [], []
    part = 0
    for line in lines:
        if part == 0:
            head.append(line)
            if line.startswith('NETS '):
                part = 1
        elif part == 1:
            if line.startswith('END NETS'):
                part = 2
                tail.append(line)
            elif line.lstrip().startswith('- '):
                entries.append((line.split()[1], [line]))
            elif entries:
                entries[-1][1].append(line)
            else:
                raise DefError('a line before the first net: ' + line.strip())
        else:
            tail.append(line)
    if part != 2:
        raise DefError('no complete NETS section')
    return head, entries, tail


def patches(entries):
    """Each net's patches as (layer, x, y, [dx1, dy1, dx2, dy2]), by net name.
    Every line of a net that names RECT has to be read."""
    found = {}
    for name, lines in entries:
        for line in lines[1:]:
            if 'RECT' not in line:
                continue
            match = PATCH.search(line)
            if not match:
                raise DefError('unread patch of %s: %s' % (name, line.strip()))
            g = match.groups()
            found.setdefault(name, []).append((g[0], int(g[1]), int(g[2]), [int(v) for v in g[3:]]))
    return found


def strip_wiring(lines, names):
    """The DEF's lines with the wiring of the named nets taken out of their NETS
    entries (from their '+ ROUTED' line on); returns (lines, number stripped)."""
    head, entries, tail = sections(lines)
    out = list(head)
    stripped = 0
    for name, entry in entries:
        if name in names:
            cut = next((i for i, line in enumerate(entry) if line.lstrip().startswith('+ ROUTED')), None)
            if cut is None or cut == 0:
                raise DefError('net %s has no wiring to take out' % name)
            entry = entry[:cut - 1] + [entry[cut - 1].rstrip('\n') + ' ;\n']
            stripped += 1
        out.extend(entry)
    out.extend(tail)
    if stripped != len(names):
        raise DefError('%d of %d nets to release found with wiring' % (stripped, len(names)))
    return out, stripped


def violation_nets(text):
    """The names on the srcs lines of a detailed route's DRC report, one set a
    violation, with any 'net:' style prefix taken off."""
    found = []
    blocks = text.split('violation type:')[1:]
    for block in blocks:
        srcs = [line for line in block.splitlines() if line.strip().startswith('srcs:')]
        if len(srcs) != 1:
            raise DefError('a violation without one srcs line: ' + block.strip()[:200])
        names = set()
        for token in srcs[0].split(':', 1)[1].split():
            names.add(token.split(':', 1)[1] if ':' in token else token)
        found.append(names)
    if text.strip() and not blocks:
        raise DefError('a report that names no violation: ' + text.strip()[:200])
    return found


def section(head, name):
    """The text of a section (VIAS, NONDEFAULTRULES) among the lines ahead of NETS, or ''."""
    text = ''.join(head)
    start = text.find('\n' + name + ' ')
    if start < 0:
        return ''
    end = text.find('\nEND ' + name, start)
    if end < 0:
        raise DefError('section %s has no end' % name)
    return text[start:end]


def splice(patched, routed, changed):
    """The patched DEF's lines with each changed net's entry taken from the routed
    DEF; returns (lines, number of nets put in, number kept)."""
    head, entries, tail = sections(patched)
    routed_head, routed_entries, _ = sections(routed)
    for name in ('VIAS', 'NONDEFAULTRULES'):
        if section(head, name) != section(routed_head, name):
            raise DefError('the routed DEF\'s %s differ from the patched DEF\'s' % name)
    new = {name: lines for name, lines in routed_entries if name in changed}
    missing = changed - set(new)
    if missing:
        raise DefError('changed nets not in the routed DEF: %s' % sorted(missing)[:5])
    for name, lines in new.items():
        if not any('+ ROUTED' in line for line in lines):
            raise DefError('changed net %s has no wiring' % name)
    out = list(head)
    seen = 0
    for name, lines in entries:
        if name in changed:
            out.extend(new[name])
            seen += 1
        else:
            out.extend(lines)
    out.extend(tail)
    if seen != len(changed):
        raise DefError('%d of %d changed nets found in the patched DEF' % (seen, len(changed)))
    return out, seen, len(entries) - seen
