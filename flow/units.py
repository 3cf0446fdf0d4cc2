"""Unit of every standard cell, from instance names and nets.

Registers and macros keep their top-level unit in their instance name (u_name.register). A gate
that synthesis named anew takes the unit of the named cells nearest to it, by nets of under 40
pins: breadth-first from every named cell at once, each gate taking the majority unit among its
neighbours one step nearer. Gates that reach no named cell stay without a unit (None).

Used by flow/unit_picture.py for the placement pictures and by flow/gplace.tcl, through
``python3 flow/units.py UNITS_TXT OUT``, which writes one 'instance unit' line per cell.
"""
import collections
import sys


def read(path):
    cells, macros, nets, die = {}, [], [], []
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[0] == "die":
                die = [int(v) for v in words[1:]]
            elif words[0] == "cell":
                cells[words[1]] = [int(v) for v in words[2:6]]
            elif words[0] == "macro":
                macros.append((words[1], [int(v) for v in words[2:6]]))
            elif words[0] == "net":
                nets.append(words[1:])
            else:
                raise SystemExit("units: unparsed line in %s: %s" % (path, line.strip()))
    if not die or not cells:
        raise SystemExit("units: no die or no cells in " + path)
    return cells, macros, nets, die


def unit_of_name(name):
    if name.startswith("u_"):
        for separator in "./":
            if separator in name:
                return name.split(separator)[0]
    return None


def label(cells, nets):
    unit = {name: unit_of_name(name) for name in cells}
    neighbours = collections.defaultdict(list)
    for members in nets:
        for name in members:
            if name in cells:
                neighbours[name].extend(m for m in members if m != name and m in cells)
    frontier = [name for name, u in unit.items() if u is not None]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for m in neighbours[name]:
                if unit[m] is None:
                    votes[m][unit[name]] += 1
        for m, counter in votes.items():
            # ties go to the unit name that sorts first, so the result does not depend on order
            best = max(counter.items(), key=lambda item: (item[1], [-ord(c) for c in item[0]]))
            unit[m] = best[0]
        frontier = sorted(votes)
    return unit


if __name__ == "__main__":
    cells, _, nets, _ = read(sys.argv[1])
    unit = label(cells, nets)
    with open(sys.argv[2], "w") as out:
        for name in sorted(cells):
            out.write("%s %s\n" % (name, unit[name] or "-"))
