#!/usr/bin/env python3
"""Writes a Liberty view with the timing groups of every pin in one fixed order.

usage: scripts/liberty_order.py IN OUT

OpenSTA's model writer gives the timing groups of a pin that is timed against two clocks in an
order that is not the same from run to run (the top's cfg_rst_n), so two views of one database
can differ in their order alone. Within each run of consecutive timing() groups of one parent
group, this sorts the groups by related pin, then timing type, then their text; every other line
stays where it is, and a view whose groups are already in that order is copied byte for byte.
It fails on a brace that the file does not close or closes twice.
"""
import re
import sys

GROUP = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(.*\)\s*\{\s*$')


class Group:
    def __init__(self, head, kind):
        self.head = head
        self.kind = kind
        self.children = []
        self.tail = None

    def lines(self):
        out = [self.head]
        for child in self.children:
            out.extend(child.lines() if isinstance(child, Group) else [child])
        out.append(self.tail)
        return out

    def key(self):
        text = self.lines()
        related = ''.join(l.strip() for l in text if l.strip().startswith('related_pin'))
        kind = ''.join(l.strip() for l in text if l.strip().startswith('timing_type'))
        return (related, kind, '\n'.join(text))


def parse(lines, name):
    root = Group(None, 'file')
    stack = [root]
    for number, line in enumerate(lines, 1):
        opens = line.count('{')
        closes = line.count('}')
        match = GROUP.match(line)
        if match and opens == 1 and closes == 0:
            group = Group(line, match.group(1))
            stack[-1].children.append(group)
            stack.append(group)
        elif line.strip() == '}' and opens == 0:
            if len(stack) == 1:
                sys.exit(f'liberty_order: FAIL, {name}:{number} closes a group that is not open')
            stack.pop().tail = line
        elif opens != closes:
            sys.exit(f'liberty_order: FAIL, {name}:{number} opens or closes a group on a line '
                     f'this script does not read: {line.strip()}')
        else:
            stack[-1].children.append(line)
    if len(stack) != 1:
        sys.exit(f'liberty_order: FAIL, {name}: {len(stack) - 1} group(s) not closed at the end')
    return root


def order(group):
    moved = 0
    children = group.children
    i = 0
    while i < len(children):
        child = children[i]
        if isinstance(child, Group) and child.kind != 'timing':
            moved += order(child)
        if isinstance(child, Group) and child.kind == 'timing':
            j = i
            while j < len(children) and isinstance(children[j], Group) and children[j].kind == 'timing':
                j += 1
            run = children[i:j]
            ordered = sorted(run, key=Group.key)
            moved += sum(a is not b for a, b in zip(run, ordered))
            children[i:j] = ordered
            i = j
        else:
            i += 1
    return moved


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: scripts/liberty_order.py IN OUT')
    source, target = sys.argv[1:]
    with open(source) as f:
        text = f.read()
    lines = text.split('\n')
    last = lines.pop() if lines and lines[-1] == '' else None
    root = parse(lines, source)
    moved = order(root)
    out = [l for child in root.children for l in (child.lines() if isinstance(child, Group) else [child])]
    if last is not None:
        out.append(last)
    if sorted(out) != sorted(lines + ([last] if last is not None else [])):
        sys.exit(f'liberty_order: FAIL, {source}: the ordered view does not hold the same lines')
    with open(target, 'w') as f:
        f.write('\n'.join(out))
    print(f'liberty_order: {source}: {moved} timing group(s) moved')


if __name__ == '__main__':
    main()
