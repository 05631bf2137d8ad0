#!/usr/bin/env python3
"""Counts the instances that two placements of one design put apart."""
import sys

import odb


def locations(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    return {inst.getName(): (inst.getLocation()[0] / units, inst.getLocation()[1] / units, inst.getOrient())
            for inst in block.getInsts()}


if len(sys.argv) != 3:
    sys.exit("usage: placement_difference.py REFERENCE.odb OTHER.odb")
reference, other = (locations(path) for path in sys.argv[1:])
common = reference.keys() & other.keys()
moved = [name for name in common if reference[name] != other[name]]
shifts = sorted(abs(reference[name][0] - other[name][0]) + abs(reference[name][1] - other[name][1]) for name in moved)
print(f"instances: {len(reference)} and {len(other)}, {len(common)} in both")
print(f"placed elsewhere: {len(moved)} ({100.0 * len(moved) / max(len(common), 1):.1f}%)")
if shifts:
    print(f"shift (um, x plus y): median {shifts[len(shifts) // 2]:.1f}, largest {shifts[-1]:.1f}")
