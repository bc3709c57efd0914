#!/usr/bin/env python3
# A speed grade's or a spin's routed layout against the level that it replaces

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_revb import MEMORY, ParseError, few, pin_shapes, read_def  # noqa: E402


def read_feeds(path):
    # Import the TOML reader here, so that comparisons without feed points still run on Python before 3.11
    import tomllib

    with open(path, "rb") as file:
        table = tomllib.load(file)
    sources = table.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        raise ValueError(f"no [power.sources] table in {path}")
    points = {}
    for net, rows in sources.items():
        if not isinstance(rows, list) or not all(
                isinstance(row, list) and len(row) == 3 and isinstance(row[0], str)
                and all(isinstance(value, (int, float)) for value in row[1:]) for row in rows):
            raise ValueError(f"{net} in {path} is not a list of [layer, x, y] points")
        points[net] = [(row[0], round(row[1] * 1000), round(row[2] * 1000)) for row in rows]
    return points


def feed_text(points):
    return [f"{layer} ({x / 1000:.3f}, {y / 1000:.3f})" for layer, x, y in points]


def main():
    parser = argparse.ArgumentParser(description="Compare a speed grade's DEF with the revision that it replaces")
    parser.add_argument("revision", help="routed DEF of the revision that the grade replaces")
    parser.add_argument("grade", help="routed DEF of the speed grade")
    parser.add_argument("--no-memories", action="store_true", help="leave the memories' places out")
    parser.add_argument("--signal-pins", action="store_true",
                        help="compare the shapes of signal pins only, and leave supply pins to the feed points")
    parser.add_argument("--feeds", nargs=2, metavar=("REFERENCE_TOML", "CANDIDATE_TOML"),
                        help="chip feed points of both layouts, as scripts/chip_feeds.py writes them")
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
    supply = {name for name, pin in base.pins.items() if pin["use"] in ("POWER", "GROUND")}
    compared = set(base.pins) & set(grade.pins)
    if args.signal_pins:
        compared -= supply
    for name in sorted(compared):
        first, second = pin_shapes(base.pins[name]), pin_shapes(grade.pins[name])
        if first is None or second is None:
            unplaced.append(name)
        elif first != second or base.pins[name]["use"] != grade.pins[name]["use"] \
                or base.pins[name].get("net") != grade.pins[name].get("net"):
            differ.append(name)
    signal = sum(1 for pin in base.pins.values() if pin["use"] not in ("POWER", "GROUND"))
    if args.signal_pins:
        summary = (f"{len(compared) - len(differ) - len(unplaced)} of {len(compared)} signal pins equal in layer, "
                   f"place and size, {len(supply)} supply pins left to the feed points")
    else:
        summary = (f"{len(base.pins) - len(missing) - len(differ) - len(unplaced)} pins ({signal} signal, the rest "
                   "supply) equal in layer, place and size")
    verdict("pin_shapes", not differ and not unplaced and (compared or not args.signal_pins),
            summary + (f"; differ: {few(differ)}" if differ else "")
            + (f"; unplaced: {few(unplaced)}" if unplaced else ""))

    # Memories, which the grade's plan keeps where the revision has them
    memories = {name: value for name, value in base.components.items() if MEMORY.match(value[0])}
    grade_memories = {name: value for name, value in grade.components.items() if MEMORY.match(value[0])}
    if args.no_memories:
        print(f"N/A  memories: {len(memories)} and {len(grade_memories)} memories, places not compared")
    else:
        moved = sorted(name for name in memories if grade_memories.get(name) != memories[name])
        stray = sorted(set(grade_memories) - set(memories))
        verdict("memories", not moved and not stray and memories,
                f"{len(memories)} memories, {len(moved)} moved or missing" + (f": {few(moved)}" if moved else "")
                + (f", {len(stray)} new: {few(stray)}" if stray else ""))

    # Chip feed points, net by net
    if args.feeds:
        try:
            sources = [read_feeds(path) for path in args.feeds]
        except (ImportError, OSError, ValueError) as error:
            verdict("feeds", False, f"unreadable feed points, {error}")
        else:
            details = []
            faults = []
            for net in sorted(set(sources[0]) | set(sources[1])):
                first, second = (Counter(points.get(net, [])) for points in sources)
                lost = sorted((first - second).elements())
                added = sorted((second - first).elements())
                details.append(f"{net} {sum(first.values())} and {sum(second.values())} points")
                if lost or added or not first:
                    faults.append(f"{net} {len(lost)} missing" + (f" ({few(feed_text(lost), 3)})" if lost else "")
                                  + f", {len(added)} added" + (f" ({few(feed_text(added), 3)})" if added else ""))
            verdict("feeds", bool(details) and not faults,
                    ", ".join(details) + (f"; {'; '.join(faults)}" if faults else ", equal in layer and place"))

    if failed:
        print(f"compare_grade: FAIL in {', '.join(failed)}")
        return 1
    print("compare_grade: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
