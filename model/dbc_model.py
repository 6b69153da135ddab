#!/usr/bin/env python3
import argparse
import sys
import zlib
from dataclasses import dataclass, field

# RESET VALUES

DELAY_DEPTH = 20
TRACKER_COMMANDS = 16
UI_PER_CYCLE = 8
BURST_UI = 16
MIN_LATENCY = 40

RESET_REGISTERS = {
    "capture": 1,
    "freeze": 0,
    "snoop": 1,
    "orphan": 1,
    "rl": 64,
    "wl": 62,
    "window": 4,
    "gap": 5,
    "t_r2r": 8,
    "t_rtw": 16,
    "t_wtr_l": 40,
    "t_wtr_s": 12,
    "t_odt": 2,
    "t_wlexit": 32,
}

STATUS_OK = 0
STATUS_EARLY = 1
STATUS_LATE = 2
STATUS_MISSING = 3
STATUS_ORPHAN = 4
STATUS_NAMES = ["OK", "EARLY", "LATE", "MISSING", "ORPHAN"]

CHECK_R2R = 1 << 0
CHECK_RTW = 1 << 1
CHECK_WTR = 1 << 2
CHECK_ODT = 1 << 3
CHECK_WLVL = 1 << 4

OP_WR = 0b01101
OP_RD = 0b11101
OP_MRW = 0b00101

READ = 0
WRITE = 1

# CRC-32/BZIP2

CRC_POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF
CRC_XOROUT = 0xFFFFFFFF


def crc32(data, poly=CRC_POLY, init=CRC_INIT, xorout=CRC_XOROUT):
    crc = init
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ poly) & 0xFFFFFFFF
            else:
                crc = (crc << 1) & 0xFFFFFFFF
    return crc ^ xorout


def burst_bytes(unit_intervals):
    vector = 0
    for beat in unit_intervals:
        vector = (vector << 40) | (beat & ((1 << 40) - 1))
    return vector.to_bytes(80, "big")


def burst_signature(unit_intervals, **crc_parameters):
    return crc32(burst_bytes(unit_intervals), **crc_parameters)


# FRONT-END CYCLES


@dataclass
class Cycle:
    valid: int = 1
    cs_n: int = 0xFF
    ca: int = 0
    dqs: int = 0
    dq: int = 0

    def ca_slot(self, slot):
        return (self.ca >> (14 * slot)) & 0x3FFF

    def selected_rank(self, slot):
        if not self.valid:
            return None
        if not (self.cs_n >> (2 * slot)) & 1:
            return 0
        if not (self.cs_n >> (2 * slot + 1)) & 1:
            return 1
        return None

    def driven(self, unit):
        return self.valid and bool((self.dqs >> (2 * unit)) & 1)

    def edge(self, unit):
        return self.valid and bool((self.dqs >> (2 * unit + 1)) & 1)

    def beat(self, unit):
        return (self.dq >> (40 * unit)) & ((1 << 40) - 1)


# DECODED COMMANDS


@dataclass
class Command:
    op: int
    rank: int
    cycle: int                  # cycle that holds the first slot
    slot: int
    first_ca: int
    second_ca: int = 0
    last_cycle: int = 0         # cycle that holds the last slot

    @property
    def ck(self):
        return 4 * self.cycle + self.slot

    @property
    def direction(self):
        return WRITE if self.op == OP_WR else READ

    @property
    def is_column(self):
        return self.op in (OP_RD, OP_WR)

    @property
    def bank(self):
        return (self.first_ca >> 6) & 0x3

    @property
    def bank_group(self):
        return (self.first_ca >> 8) & 0x7

    @property
    def column(self):
        return self.second_ca & 0x7FF


@dataclass
class ColumnCommand:
    command: Command
    latency: int
    expected: int               # E in UI
    leveling: bool = False      # the rank is in write leveling
    leveling_exit: int = None   # CK of the MRW that ended write leveling
    checks: int = 0
    gap: int = 0
    sequence: int = None        # violation sequence number, None when no check failed

    @property
    def first_ui(self):
        return 2 * self.command.ck

    @property
    def direction(self):
        return self.command.direction


@dataclass
class Record:
    status: int
    time: int
    crc: int = 0
    column: ColumnCommand = None
    deviation: int = 0
    offset: int = 0
    resolved: int = 0           # UI at which the tracker resolved it
    cause: str = ""             # for MISSING: collision, chain or search
    drops: int = 0
    row: int = 0

    def pack(self):
        value = self.crc & 0xFFFFFFFF
        value |= (self.time & 0xFFFFFFFF) << 32
        if self.column is not None:
            command = self.column.command
            value |= command.direction << 64
            value |= command.rank << 65
            value |= command.bank_group << 66
            value |= command.bank << 69
            value |= command.column << 71
            value |= self.column.checks << 104
        value |= self.status << 82
        value |= (self.deviation & 0x1F) << 85
        value |= (self.offset & 0x3F) << 90
        value |= min(self.drops, 255) << 96
        value |= self.row << 127
        return value


@dataclass
class LogEntry:
    time: int
    column: ColumnCommand

    def pack(self):
        command = self.column.command
        value = self.time & 0xFFFFFFFF
        value |= command.direction << 32
        value |= command.rank << 33
        value |= command.bank_group << 34
        value |= command.bank << 37
        value |= self.column.checks << 39
        value |= min(self.column.gap, 255) << 44
        value |= (self.column.sequence % 4096) << 52
        return value


def clamp_latency(value, delay_depth):
    return max(MIN_LATENCY, min(4 * delay_depth - 8, value))


# PARTITION


@dataclass
class Result:
    commands: list = field(default_factory=list)
    columns: list = field(default_factory=list)
    records: list = field(default_factory=list)
    log: list = field(default_factory=list)
    log_missed: int = 0
    command_counts: list = field(default_factory=list)


class Partition:
    def __init__(self, registers=None, delay_depth=DELAY_DEPTH):
        self.registers = dict(RESET_REGISTERS)
        if registers:
            self.registers.update(registers)
        self.delay_depth = delay_depth

    def run(self, cycles, freeze=None):
        result = Result()
        self.decode(cycles, result)
        self.check_turnaround(result, freeze)
        self.track(cycles, result)
        return result

    # COMMAND DECODER

    def decode(self, cycles, result):
        registers = self.registers
        rl = clamp_latency(registers["rl"], self.delay_depth)
        wl = clamp_latency(registers["wl"], self.delay_depth)
        leveling = [False, False]
        leveling_exit = [None, None]
        pending = None
        result.command_counts = [0] * len(cycles)

        for index, cycle in enumerate(cycles):
            for slot in range(4):
                ca = cycle.ca_slot(slot)
                if pending is not None:
                    pending.second_ca = ca
                    pending.last_cycle = index
                    command = pending
                    pending = None
                else:
                    rank = cycle.selected_rank(slot)
                    if rank is None:
                        continue
                    command = Command(op=ca & 0x1F, rank=rank, cycle=index, slot=slot, first_ca=ca,
                                      last_cycle=index)
                    result.command_counts[index] += 1
                    if not (ca >> 1) & 1:
                        pending = command
                        continue
                result.commands.append(command)

                if command.is_column:
                    latency = wl if command.direction == WRITE else rl
                    result.columns.append(ColumnCommand(command=command, latency=latency,
                                                        expected=2 * (command.ck + latency),
                                                        leveling=leveling[command.rank],
                                                        leveling_exit=leveling_exit[command.rank]))
                elif command.op == OP_MRW and registers["snoop"]:
                    address = (command.first_ca >> 5) & 0xFF
                    operand = command.second_ca & 0xFF
                    if address == 0:
                        read_latency = 22 + 2 * ((operand >> 2) & 0x1F)
                        rl = clamp_latency(read_latency, self.delay_depth)
                        wl = clamp_latency(read_latency - 2, self.delay_depth)
                    elif address == 2:
                        enable = bool((operand >> 1) & 1)
                        if leveling[command.rank] and not enable:
                            leveling_exit[command.rank] = command.ck
                        leveling[command.rank] = enable

    # TURNAROUND CHECKS

    def check_turnaround(self, result, freeze):
        registers = self.registers
        previous = None
        last_read = None
        last_write = {}
        sequence = 0
        log_queue = []

        def within(earlier, now, limit):
            distance = now - earlier
            return distance <= 255 and distance < limit

        for column in result.columns:
            command = column.command
            ck = command.ck
            failures = []

            if previous is not None and previous.command.rank != command.rank:
                if within(previous.command.ck, ck, registers["t_r2r"]):
                    failures.append((CHECK_R2R, ck - previous.command.ck))
            if command.direction == WRITE and last_read is not None:
                if within(last_read, ck, registers["t_rtw"]):
                    failures.append((CHECK_RTW, ck - last_read))
            if command.direction == READ:
                distances = []
                for (rank, group), time in last_write.items():
                    if rank != command.rank:
                        continue
                    limit = registers["t_wtr_l"] if group == command.bank_group else registers["t_wtr_s"]
                    if within(time, ck, limit):
                        distances.append(ck - time)
                if distances:
                    failures.append((CHECK_WTR, min(distances)))
            if previous is not None and previous.command.rank != command.rank and ck - previous.command.ck <= 255:
                gap = column.expected - (previous.expected + BURST_UI)
                if gap < registers["t_odt"]:
                    failures.append((CHECK_ODT, ck - previous.command.ck))
            if column.leveling:
                failures.append((CHECK_WLVL, 0))
            elif column.leveling_exit is not None and within(column.leveling_exit, ck, registers["t_wlexit"]):
                failures.append((CHECK_WLVL, ck - column.leveling_exit))

            if failures:
                column.checks = 0
                for bit, _ in failures:
                    column.checks |= bit
                column.gap = min(failures)[1]
                column.sequence = sequence
                sequence += 1
                frozen = registers["freeze"] or (freeze is not None and freeze(command.cycle))
                self.log_entry(result, log_queue, column, frozen)

            previous = column
            if command.direction == READ:
                last_read = ck
            else:
                last_write[(command.rank, command.bank_group)] = ck

    # Entries are taken into the queue in the cycle that holds the command's last slot, and the macro takes one
    # entry from it each cycle.
    def log_entry(self, result, log_queue, column, frozen):
        arrival = column.command.last_cycle
        while log_queue and log_queue[0] < arrival:
            log_queue.pop(0)
        if frozen or len(log_queue) >= 4:
            result.log_missed += 1
            return
        log_queue.append(max(arrival, log_queue[-1] + 1) if log_queue else arrival)
        result.log.append(LogEntry(time=column.command.cycle % (1 << 29), column=column))

    # BURST TRACKER

    def track(self, cycles, result):
        registers = self.registers
        window = registers["window"]
        gap_limit = registers["gap"]
        total = UI_PER_CYCLE * len(cycles)

        def driven(time):
            return 0 <= time < total and cycles[time // 8].driven(time % 8)

        def edge(time):
            return 0 <= time < total and cycles[time // 8].edge(time % 8)

        def preamble_start(time):
            return (edge(time) and driven(time - 1) and not edge(time - 1)
                    and driven(time - 2) and not edge(time - 2))

        def signature(start):
            beats = []
            for time in range(start, start + BURST_UI):
                beats.append(cycles[time // 8].beat(time % 8) if time < total else 0)
            return burst_signature(beats)

        arrivals = sorted(result.columns, key=lambda column: column.first_ui)
        next_arrival = 0
        waiting = []
        offset = 0
        previous_start = None
        burst_end = None
        last_resolved = None
        drops = 0
        records = []

        def order(column):
            return (column.expected, column.direction)

        def emit(record, resolved):
            nonlocal last_resolved, drops
            record.resolved = resolved if last_resolved is None else max(resolved, last_resolved)
            last_resolved = record.resolved
            if registers["capture"]:
                record.drops = min(drops, 255)
                drops = 0
                records.append(record)

        now = -1
        while now < total or waiting or next_arrival < len(arrivals):
            now += 1
            while next_arrival < len(arrivals) and arrivals[next_arrival].first_ui <= now:
                column = arrivals[next_arrival]
                next_arrival += 1
                for other in waiting:
                    if other.direction == column.direction and other.expected == column.expected:
                        waiting.remove(other)
                        if registers["capture"]:
                            drops += 1
                        break
                if waiting and order(column) < order(min(waiting, key=order)):
                    head = min(waiting, key=order)
                    if head.expected + offset - window <= now:
                        raise AssertionError("column command decoded ahead of an open window")
                if len(waiting) < TRACKER_COMMANDS:
                    waiting.append(column)
                elif registers["capture"]:
                    drops += 1

            while waiting:
                head = min(waiting, key=order)
                position = head.expected + offset

                # collision
                if burst_end is not None and position < burst_end:
                    if position > now:
                        break
                    waiting.remove(head)
                    previous_start = None
                    record = Record(STATUS_MISSING, position, column=head, offset=offset, cause="collision")
                    emit(record, position)
                    continue

                # chained
                if previous_start is not None and 0 <= position - (previous_start + BURST_UI) < gap_limit:
                    if position > now:
                        break
                    waiting.remove(head)
                    if edge(position):
                        previous_start = position
                        burst_end = position + BURST_UI
                        emit(Record(STATUS_OK, position, signature(position), head, 0, offset), position)
                    else:
                        previous_start = None
                        record = Record(STATUS_MISSING, position, column=head, offset=offset, cause="chain")
                        emit(record, position)
                    continue

                # search
                low = position - window if burst_end is None else max(position - window, burst_end)
                high = position + window
                if low > now:
                    break
                start = None
                for time in range(low, min(high, now) + 1):
                    if preamble_start(time):
                        start = time
                        break
                if start is not None:
                    waiting.remove(head)
                    deviation = start - position
                    offset = max(-16, min(15, start - head.expected))
                    previous_start = start
                    burst_end = start + BURST_UI
                    status = STATUS_OK if deviation == 0 else STATUS_EARLY if deviation < 0 else STATUS_LATE
                    emit(Record(status, start, signature(start), head, deviation, offset), start)
                    continue
                if high <= now:
                    waiting.remove(head)
                    previous_start = None
                    record = Record(STATUS_MISSING, position, column=head, offset=offset, cause="search")
                    emit(record, high)
                    continue
                break

            # orphan
            if registers["orphan"] and not waiting and preamble_start(now):
                if burst_end is None or now >= burst_end:
                    burst_end = now + BURST_UI
                    emit(Record(STATUS_ORPHAN, now, signature(now), offset=offset), now)

        result.records = records


# SELF-TEST


def cycles_from_strobe(length, bursts, commands=(), data_seed=1):
    """Build cycles from burst starts and column commands given as (cycle, slot, rank, op, bg, ba, column)."""
    cycles = [Cycle() for _ in range(length)]
    value = data_seed
    for cycle in cycles:
        value = (value * 6364136223846793005 + 1442695040888963407) % (1 << 64)
        cycle.dq = (value << 256 | value << 192 | value << 128 | value << 64 | value) % (1 << 320)
    for start in bursts:
        for time in range(start - 2, start + BURST_UI + 1):
            cycle = cycles[time // 8]
            cycle.dqs |= 1 << (2 * (time % 8))
            if start <= time < start + BURST_UI:
                cycle.dqs |= 1 << (2 * (time % 8) + 1)
    for index, slot, rank, op, group, bank, column in commands:
        first = op | bank << 6 | group << 8
        for position, ca in ((slot, first), (slot + 1, column)):
            cycle = cycles[index + position // 4]
            cycle.ca |= ca << (14 * (position % 4))
            if position == slot:
                cycle.cs_n &= ~(1 << (2 * (position % 4) + rank))
    return cycles


def summary(records):
    return [(STATUS_NAMES[record.status], record.time, record.deviation, record.offset) for record in records]


def self_test(crc_parameters):
    failures = []

    def expect(name, seen, wanted):
        if seen != wanted:
            if isinstance(seen, int) and isinstance(wanted, int):
                seen, wanted = hex(seen), hex(wanted)
            failures.append(f"{name}: expected {wanted}, got {seen}")

    # CRC check value
    expect("CRC-32/BZIP2 check value", crc32(b"123456789", **crc_parameters), 0xFC891918)

    # Burst byte order, then the signature against zlib's reflected CRC-32 of the bit-reversed bytes
    beats = [(0xAB << 32) | 0x0102030405] + [(0xC0 + unit) << 32 | unit for unit in range(1, 16)]
    data = burst_bytes(beats)
    expect("burst bytes", (data[0], data[4], data[5], data[79]), (0xAB, 0x05, 0xC1, 0x0F))

    def reverse(value, bits):
        return int(format(value, f"0{bits}b")[::-1], 2)

    reflected = zlib.crc32(bytes(reverse(byte, 8) for byte in data))
    expect("signature against zlib", burst_signature(beats, **crc_parameters), reverse(reflected, 32))

    # Hand-worked tracker cases at RL 64, WL 62, W 4, G 5. A RD in cycle 10 slot 0 has E = 2 (40 + 64) = 208.
    read = (10, 0, 0, OP_RD, 1, 2, 0x155)
    cases = [
        ("on time", [208], [read], [("OK", 208, 0, 0)]),
        ("early by 2", [206], [read], [("EARLY", 206, -2, -2)]),
        ("late by 3", [211], [read], [("LATE", 211, 3, 3)]),
        ("late beyond the window", [213], [read], [("MISSING", 208, 0, 0), ("ORPHAN", 213, 0, 0)]),
        ("no burst", [], [read], [("MISSING", 208, 0, 0)]),
        ("gapless train", [208, 224], [read, (12, 0, 0, OP_RD, 1, 2, 0x156)],
         [("OK", 208, 0, 0), ("OK", 224, 0, 0)]),
        ("gap of 3 CK", [208, 230], [read, (12, 3, 0, OP_RD, 1, 2, 0x156)],
         [("OK", 208, 0, 0), ("OK", 230, 0, 0)]),
        ("failed chain then orphan", [208, 230], [read, (12, 2, 0, OP_RD, 1, 2, 0x156)],
         [("OK", 208, 0, 0), ("MISSING", 228, 0, 0), ("ORPHAN", 230, 0, 0)]),
        ("read and write at one E", [208], [read, (10, 2, 0, OP_WR, 1, 2, 0x157)],
         [("OK", 208, 0, 0), ("MISSING", 208, 0, 0)]),
        ("orphan alone", [100], [], [("ORPHAN", 100, 0, 0)]),
    ]
    for name, bursts, commands, wanted in cases:
        cycles = cycles_from_strobe(40, bursts, commands)
        expect(name, summary(Partition().run(cycles).records), wanted)

    # An MRW to RL 40 makes a later RD share E = 208 with an earlier one, which it replaces and counts as dropped
    cycles = cycles_from_strobe(40, [208], [read, (10, 2, 0, OP_MRW, 0, 0, 9 << 2), (16, 0, 0, OP_RD, 1, 2, 0x158)])
    records = Partition().run(cycles).records
    expect("replaced command", [(record.column.command.ck, record.drops) for record in records], [(64, 1)])

    # Signature of a matched burst is taken over its own 16 UI
    cycles = cycles_from_strobe(40, [208], [read])
    beats = [cycles[time // 8].beat(time % 8) for time in range(208, 224)]
    expect("signature of a matched burst", Partition().run(cycles).records[0].crc,
           burst_signature(beats, **crc_parameters))

    # Turnaround: WR r0 bg1 then RD r0 bg1 20 CK later fails wtr, WR r0 then RD r1 7 CK later fails r2r
    cycles = cycles_from_strobe(60, [], [(10, 0, 0, OP_WR, 1, 0, 1), (15, 0, 0, OP_RD, 1, 0, 2)])
    columns = Partition().run(cycles).columns
    expect("wtr", (columns[1].checks, columns[1].gap), (CHECK_WTR, 20))
    cycles = cycles_from_strobe(60, [], [(10, 0, 0, OP_WR, 1, 0, 1), (11, 3, 1, OP_RD, 1, 0, 2)])
    columns = Partition().run(cycles).columns
    expect("r2r", (columns[1].checks, columns[1].gap), (CHECK_R2R, 7))

    # Trace merge
    sys.dont_write_bytecode = True
    import trace_merge
    failures.extend(trace_merge.self_test())

    # Cross-triggers
    import xtrig
    failures.extend(xtrig.self_test())

    for failure in failures:
        print("FAIL", failure)
    print("self-test", "failed" if failures else "passed", f"({len(failures)} failures)")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--poly", type=lambda text: int(text, 0), default=CRC_POLY)
    parser.add_argument("--init", type=lambda text: int(text, 0), default=CRC_INIT)
    parser.add_argument("--xorout", type=lambda text: int(text, 0), default=CRC_XOROUT)
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.error("nothing to do, use --self-test")
    parameters = {"poly": arguments.poly, "init": arguments.init, "xorout": arguments.xorout}
    return 0 if self_test(parameters) else 1


if __name__ == "__main__":
    sys.exit(main())
