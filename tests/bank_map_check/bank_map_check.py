#!/usr/bin/env python3
"""Check the sample bank map over the whole transform schedule.

Usage: bank_map_check.py rtl/transform_control.sv [--distance L]
"""

import argparse
import re
import sys

WORDS = 1024
STAGES = 11
MACROS = 4


def parse_rtl(path):
    text = open(path, encoding="ascii").read()
    values = {}
    for name in ("BANK_MASK_LOW", "BANK_MASK_HIGH"):
        match = re.search(r"localparam\s+logic\s*\[9:0\]\s*%s\s*=\s*10'b([01_]+)\s*;" % name, text)
        if not match:
            raise ValueError("%s not found in %s" % (name, path))
        values[name] = int(match.group(1).replace("_", ""), 2)
    match = re.search(r"localparam\s+int\s+READ_TO_WRITE\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError("READ_TO_WRITE not found in %s" % path)
    values["READ_TO_WRITE"] = int(match.group(1))
    return values


def parity(value):
    return bin(value).count("1") & 1


def macro_of(word, mask_low, mask_high):
    return (parity(word & mask_high) << 1) | parity(word & mask_low)


def stage_reads(stage):
    # Butterfly j pairs positions i and i + t. For t >= 2, butterflies 2p and
    # 2p + 1 share the words of positions i and i + t, read in that order.
    span = 1024 >> stage
    reads = []
    if span == 1:
        return list(range(WORDS))
    for pair in range(WORDS // 2):
        j = 2 * pair
        i = 2 * span * (j // span) + (j % span)
        reads.append(i // 2)
        reads.append((i + span) // 2)
    return reads


def main():
    parser = argparse.ArgumentParser(description="exhaustive check of the sample bank map")
    parser.add_argument("rtl", help="transform_control.sv holding the map and READ_TO_WRITE")
    parser.add_argument("--distance", type=int, help="read-to-write distance to use instead of the RTL's")
    args = parser.parse_args()

    try:
        rtl = parse_rtl(args.rtl)
    except (OSError, ValueError) as error:
        print("ERROR %s" % error)
        return 2
    mask_low = rtl["BANK_MASK_LOW"]
    mask_high = rtl["BANK_MASK_HIGH"]
    distance = rtl["READ_TO_WRITE"] if args.distance is None else args.distance
    print("map: macro = {^(w & %s), ^(w & %s)}, row = w >> 2, read-to-write distance %d"
          % (format(mask_high, "010b"), format(mask_low, "010b"), distance))

    failures = 0

    # placement
    places = {}
    for word in range(WORDS):
        place = (macro_of(word, mask_low, mask_high), word >> 2)
        if place in places:
            print("FAIL words %d and %d share macro %d row %d" % (places[place], word, place[0], place[1]))
            failures += 1
        places[place] = word

    # schedule, stages back to back
    reads = []
    for stage in range(STAGES):
        order = stage_reads(stage)
        if sorted(order) != list(range(WORDS)):
            print("FAIL stage %d does not read every word once" % stage)
            failures += 1
        reads.extend((stage, word) for word in order)
    cycles = len(reads) + distance
    accesses = [[] for _ in range(cycles)]
    write_cycle = {}
    for cycle, (stage, word) in enumerate(reads):
        accesses[cycle].append(("read", stage, word))
        accesses[cycle + distance].append(("write", stage, word))
        write_cycle[(stage, word)] = cycle + distance

    # one access a macro a cycle
    conflicts = 0
    for cycle, group in enumerate(accesses):
        macros = [macro_of(word, mask_low, mask_high) for _, _, word in group]
        if len(set(macros)) != len(macros):
            if conflicts < 5:
                text = ", ".join("%s of word %d (stage %d, macro %d)" % (kind, word, stage, macro_of(word, mask_low, mask_high))
                                 for kind, stage, word in group)
                print("FAIL cycle %d: %s" % (cycle, text))
            conflicts += 1

    # every read after the write it depends on
    late = 0
    for cycle, (stage, word) in enumerate(reads):
        if stage == 0:
            continue
        written = write_cycle[(stage - 1, word)]
        if written >= cycle:
            if late < 5:
                print("FAIL cycle %d: stage %d reads word %d, written by stage %d in cycle %d"
                      % (cycle, stage, word, stage - 1, written))
            late += 1

    failures += conflicts + late
    print("cycles %d, macro conflicts %d, reads before their write %d" % (cycles, conflicts, late))
    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
