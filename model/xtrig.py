#!/usr/bin/env python3
import sys
from dataclasses import dataclass, field

PARTITIONS = 8
TRIGGER_INPUTS = 2
SOURCE_MASK = 0x3FF
DROP_ENABLE = 1 << 16
STOP_LATCH = 1 << 16


def part_error(err, viol, drop, drop_enable):
    return bool(err) or viol != 0 or (bool(drop_enable) and drop != 0)


# XTRIG_STOP keeps the stop sources in bits 9:0 and the drop enable in bit 16. A write merges the strobed bytes
# with the value that reads back, as every AXI-domain register does.
def xtrig_stop_write(old, data, strobe=0xF):
    merged = 0
    for byte in range(4):
        source = data if strobe >> byte & 1 else old
        merged |= source & (0xFF << 8 * byte)
    return merged & (SOURCE_MASK | DROP_ENABLE)


@dataclass
class Cycle:
    """What the cross-trigger unit sees in one clk cycle. The partitions' evt_* and trace_trig_in are the values at
    their pins in that cycle; the masks and the enable are the AXI-domain registers as they stand in it."""
    evt_err: list = field(default_factory=lambda: [0] * PARTITIONS)
    evt_viol: list = field(default_factory=lambda: [0] * PARTITIONS)
    evt_drop: list = field(default_factory=lambda: [0] * PARTITIONS)
    trace_trig_in: int = 0
    out0_mask: int = 0
    out1_mask: int = 0
    stop_mask: int = 0
    drop_enable: bool = False
    status_read: bool = False
    stop_clear: bool = False
    core_reset: bool = False


@dataclass
class Outputs:
    trace_trig_out: int
    stop_latch: bool
    status: int


class CrossTrigger:
    def __init__(self):
        self.clear()

    def clear(self):
        self.part_error = 0
        self.trig_in = 0
        self.trig_out = 0
        self.stop = False
        self.seen = 0

    def sources(self):
        return self.trig_in << PARTITIONS | self.part_error

    # The outputs of a cycle are the registers before the edge that ends it. A status read in that cycle returns
    # them and clears the seen bits at the edge, where the sources of the same cycle set them again.
    def step(self, cycle):
        outputs = Outputs(self.trig_out, self.stop, (STOP_LATCH if self.stop else 0) | self.seen)
        if cycle.core_reset:
            self.clear()
            return outputs

        sources = self.sources()
        self.trig_out = int(bool(sources & cycle.out0_mask)) | int(bool(sources & cycle.out1_mask)) << 1
        self.stop = bool(sources & cycle.stop_mask) or (self.stop and not cycle.stop_clear)
        self.seen = sources | (0 if cycle.status_read else self.seen)

        self.part_error = 0
        for p in range(PARTITIONS):
            if part_error(cycle.evt_err[p], cycle.evt_viol[p], cycle.evt_drop[p], cycle.drop_enable):
                self.part_error |= 1 << p
        self.trig_in = cycle.trace_trig_in
        return outputs


def run(cycles):
    unit = CrossTrigger()
    return [unit.step(cycle) for cycle in cycles]


def self_test():
    failures = []

    def expect(name, seen, wanted):
        if seen != wanted:
            failures.append(f"cross-trigger, {name}: expected {wanted}, got {seen}")

    def quiet(count, **settings):
        return [Cycle(**settings) for _ in range(count)]

    def drop(cycle, partition, count=1):
        cycle.evt_drop = [count if p == partition else 0 for p in range(PARTITIONS)]

    every = (1 << PARTITIONS) - 1

    # the partition error of release 1.1, with and without the enable
    for err, viol, drop_count in [(a, b, c) for a in (0, 1) for b in range(3) for c in range(3)]:
        expect(f"error {err} viol {viol} drop {drop_count}, enable clear",
               part_error(err, viol, drop_count, False), bool(err) or viol != 0)
        expect(f"error {err} viol {viol} drop {drop_count}, enable set",
               part_error(err, viol, drop_count, True), bool(err) or viol != 0 or drop_count != 0)

    # drops with the enable clear raise nothing
    cycles = quiet(8, out0_mask=every, out1_mask=every, stop_mask=every)
    drop(cycles[1], 2, 2)
    drop(cycles[2], 6)
    outputs = run(cycles)
    expect("drops, enable clear", [(o.trace_trig_out, o.stop_latch, o.status) for o in outputs], [(0, False, 0)] * 8)

    # with the enable set a drop in cycle 1 is a source in cycle 2, and outputs, latch and status show it in cycle 3
    for p in range(PARTITIONS):
        cycles = quiet(6, out0_mask=1 << p, out1_mask=1 << p, stop_mask=1 << p, drop_enable=True)
        drop(cycles[1], p)
        outputs = run(cycles)
        expect(f"first drop of u_part{p}, outputs", [o.trace_trig_out for o in outputs], [0, 0, 0, 3, 0, 0])
        expect(f"first drop of u_part{p}, stop latch", [o.stop_latch for o in outputs], [False] * 3 + [True] * 3)
        expect(f"first drop of u_part{p}, status", outputs[5].status, STOP_LATCH | 1 << p)

    # only the enabled outputs
    cycles = quiet(5, out0_mask=1 << 3, out1_mask=1 << 4, drop_enable=True)
    drop(cycles[1], 4)
    outputs = run(cycles)
    expect("output 1 alone", [o.trace_trig_out for o in outputs], [0, 0, 0, 2, 0])
    expect("no stop source", outputs[4].status, 1 << 4)

    # the enable counts in the cycle in which it stands at the unit
    cycles = quiet(8, stop_mask=every)
    drop(cycles[1], 0)
    cycles[2].drop_enable = True
    drop(cycles[2], 1)
    cycles[3].drop_enable = True
    drop(cycles[4], 2)
    outputs = run(cycles)
    expect("enable and drop in one cycle", outputs[7].status, STOP_LATCH | 1 << 1)

    # a source in the cycle of a status read is read next time
    cycles = quiet(7, drop_enable=True)
    drop(cycles[1], 5)
    cycles[2].status_read = True
    cycles[4].status_read = True
    outputs = run(cycles)
    expect("source in the read cycle", [outputs[2].status, outputs[4].status, outputs[5].status], [0, 1 << 5, 0])

    # a source in the cycle of a stop clear keeps the latch
    cycles = quiet(9, stop_mask=1 << 7 | 1 << PARTITIONS, drop_enable=True)
    cycles[0].trace_trig_in = 1
    drop(cycles[3], 7)
    cycles[4].stop_clear = True
    cycles[6].stop_clear = True
    outputs = run(cycles)
    expect("clear and source in one cycle", [o.stop_latch for o in outputs],
           [False, False, True, True, True, True, True, False, False])

    # error and violation sources as before, whatever the enable
    cycles = quiet(5, out0_mask=every)
    cycles[1].evt_err = [1] + [0] * 7
    cycles[1].evt_viol = [0] * 7 + [2]
    outputs = run(cycles)
    expect("error and violation", (outputs[3].trace_trig_out, outputs[4].status), (1, 0x81))

    # trigger inputs
    cycles = quiet(5, out1_mask=1 << 9)
    cycles[1].trace_trig_in = 2
    outputs = run(cycles)
    expect("trigger input 1", ([o.trace_trig_out for o in outputs], outputs[4].status), ([0, 0, 0, 2, 0], 1 << 9))

    # a core reset clears every register, and drops while it lasts raise nothing
    cycles = quiet(10, out0_mask=every, stop_mask=every, drop_enable=True)
    drop(cycles[0], 3)
    for index in (2, 3, 4):
        cycles[index].core_reset = True
    drop(cycles[2], 4)
    drop(cycles[3], 5)
    outputs = run(cycles)
    expect("before the reset", (outputs[2].stop_latch, outputs[2].status), (True, STOP_LATCH | 1 << 3))
    expect("after the reset", [(o.trace_trig_out, o.stop_latch, o.status) for o in outputs[3:]], [(0, False, 0)] * 7)

    # XTRIG_STOP writes with strobes
    value = xtrig_stop_write(0, 0xFFFF_FFFF)
    expect("XTRIG_STOP all ones", value, 0x0001_03FF)
    expect("XTRIG_STOP byte 2 alone", xtrig_stop_write(value, 0, 0b0100), 0x0000_03FF)
    expect("XTRIG_STOP bytes 0 and 1", xtrig_stop_write(value, 0, 0b0011), DROP_ENABLE)
    return failures


if __name__ == "__main__":
    results = self_test()
    for failure in results:
        print("FAIL", failure)
    print("cross-trigger self-test", "failed" if results else "passed")
    sys.exit(1 if results else 0)
