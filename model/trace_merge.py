#!/usr/bin/env python3
import sys

LANES = 4
ROW_BIT = 1 << 127


def with_row(record, partition):
    return record | ROW_BIT if partition >= LANES else record & ~ROW_BIT


# Lane k serves u_part k and u_part k+4. When both offer a record the one not served last goes first, so each
# gets half the lane. The first record after reset goes to u_part k.
def merge(streams, trace_ready=lambda cycle: True, cycles=None):
    """streams: eight lists of (cycle, record), each in the order its partition made them, a record being
    available at the lane from its cycle on. Returns four lists of (cycle, record) as they leave the lanes."""
    lanes = [[] for _ in range(LANES)]
    positions = [0] * (2 * LANES)
    priority = [0] * LANES
    if cycles is None:
        cycles = max((cycle for stream in streams for cycle, _ in stream), default=-1) + 1
        cycles += sum(len(stream) for stream in streams)
    for cycle in range(cycles):
        if not trace_ready(cycle):
            continue
        for lane in range(LANES):
            offered = []
            for side, partition in enumerate((lane, lane + LANES)):
                stream = streams[partition]
                if positions[partition] < len(stream) and stream[positions[partition]][0] <= cycle:
                    offered.append(side)
            if not offered:
                continue
            side = priority[lane] if priority[lane] in offered else offered[0]
            partition = lane + LANES * side
            record = streams[partition][positions[partition]][1]
            positions[partition] += 1
            lanes[lane].append((cycle, with_row(record, partition)))
            priority[lane] = 1 - side
    return lanes


def self_test():
    failures = []

    def expect(name, seen, wanted):
        if seen != wanted:
            failures.append(f"trace merge, {name}: expected {wanted}, got {seen}")

    # both partitions of a column always offer, so they alternate from u_part k
    streams = [[] for _ in range(8)]
    streams[1] = [(0, 0x10 + i) for i in range(3)]
    streams[5] = [(0, 0x50 + i) for i in range(3)]
    lanes = merge(streams)
    expect("alternation", [record & 0xFF for _, record in lanes[1]], [0x10, 0x50, 0x11, 0x51, 0x12, 0x52])
    expect("row bit", [record >> 127 for _, record in lanes[1]], [0, 1, 0, 1, 0, 1])
    expect("one record per cycle", [cycle for cycle, _ in lanes[1]], [0, 1, 2, 3, 4, 5])

    # a partition alone gets every cycle, and the other goes first once it offers
    streams = [[] for _ in range(8)]
    streams[6] = [(0, 0x60), (0, 0x61), (2, 0x62)]
    streams[2] = [(2, 0x20)]
    lanes = merge(streams)
    expect("alone, then shared", [(cycle, record & 0xFF) for cycle, record in lanes[2]],
           [(0, 0x60), (1, 0x61), (2, 0x20), (3, 0x62)])

    # trace_ready low holds every lane
    streams = [[(0, i)] for i in range(8)]
    lanes = merge(streams, trace_ready=lambda cycle: cycle >= 3)
    expect("trace_ready low", [[cycle for cycle, _ in lane] for lane in lanes], [[3, 4]] * 4)
    return failures


if __name__ == "__main__":
    results = self_test()
    for failure in results:
        print("FAIL", failure)
    print("trace merge self-test", "failed" if results else "passed")
    sys.exit(1 if results else 0)
