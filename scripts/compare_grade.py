#!/usr/bin/env python3
# A speed grade's routed layout against the revision that it replaces: outline, pins and memories

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_revb import MEMORY, ParseError, few, pin_shapes, read_def  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Compare a speed grade's DEF with the revision that it replaces")
    parser.add_argument("revision", help="routed DEF of the revision that the grade replaces")
    parser.add_argument("grade", help="routed DEF of the speed grade")
    args = parser.parse_args()

    try:
        base = read_def(args.revision, with_nets=False)
        grade = read_def(args.grade, with_nets=False)
    except (OSError, ParseError) as error:
        print(f"compare_grade: FAIL, {error}")
        return 1
    print(f"compare_grade: {args.grade} against {args.revision}")
    failed = []

    def verdict(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            failed.append(name)

    def um(value):
        return value / base.dbu

    # Outline and units
    verdict("units", base.dbu == grade.dbu, f"{base.dbu} and {grade.dbu} database units per um")
    verdict("outline", base.die == grade.die and base.dbu == grade.dbu,
            "die {} x {} um against {} x {} um".format(*(f"{um(v):.2f}" for v in (
                base.die[2] - base.die[0], base.die[3] - base.die[1],
                grade.die[2] - grade.die[0], grade.die[3] - grade.die[1]))))

    # Every pin: the same names, nets, layers and shapes to the database unit
    missing = sorted(set(base.pins) - set(grade.pins))
    extra = sorted(set(grade.pins) - set(base.pins))
    verdict("pin_names", not missing and not extra,
            f"{len(base.pins)} and {len(grade.pins)} pins" + (f", missing {few(missing)}" if missing else "")
            + (f", extra {few(extra)}" if extra else ""))
    differ = []
    unplaced = []
    for name in sorted(set(base.pins) & set(grade.pins)):
        first, second = pin_shapes(base.pins[name]), pin_shapes(grade.pins[name])
        if first is None or second is None:
            unplaced.append(name)
        elif first != second or base.pins[name]["use"] != grade.pins[name]["use"] \
                or base.pins[name].get("net") != grade.pins[name].get("net"):
            differ.append(name)
    signal = sum(1 for pin in base.pins.values() if pin["use"] not in ("POWER", "GROUND"))
    verdict("pin_shapes", not differ and not unplaced,
            f"{len(base.pins) - len(missing) - len(differ) - len(unplaced)} pins ({signal} signal, the rest supply) "
            "equal in layer, place and size" + (f"; differ: {few(differ)}" if differ else "")
            + (f"; unplaced: {few(unplaced)}" if unplaced else ""))

    # Memories, which the grade's plan keeps where the revision has them
    memories = {name: value for name, value in base.components.items() if MEMORY.match(value[0])}
    grade_memories = {name: value for name, value in grade.components.items() if MEMORY.match(value[0])}
    moved = sorted(name for name in memories if grade_memories.get(name) != memories[name])
    stray = sorted(set(grade_memories) - set(memories))
    verdict("memories", not moved and not stray and memories,
            f"{len(memories)} memories, {len(moved)} moved or missing" + (f": {few(moved)}" if moved else "")
            + (f", {len(stray)} new: {few(stray)}" if stray else ""))

    if failed:
        print(f"compare_grade: FAIL in {', '.join(failed)}")
        return 1
    print("compare_grade: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
