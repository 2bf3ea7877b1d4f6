#!/usr/bin/env python3
import argparse
import math
import random

BURST = 4
READ_TO_WRITE = 8
ACTIVE_TO_PRECHARGE = 5
WRITE_TO_PRECHARGE = 5
READ_TO_PRECHARGE = 4
REFRESH_DUE = 760
REFRESH_GAP = 7
RING = 1 << 22
READBACK_FIFO = 512


def bank_of(index):
    return (index >> 7) & 3


def row_of(index):
    return index >> 9


def simulate(arrivals, cycles, write_start, read_start, usb_period=None):
    """Cycle model of the SDRAM controller's command rules with records visible at the given cycles."""
    arrivals = sorted(arrivals)
    arrived = 0
    fifo = 0
    holding = holding_before = entry_before = False
    last_burst = last_read = -100
    issued_before = False
    reads = writes = 0
    counted_from = cycles // 4
    write_index, read_index = write_start, read_start
    bank_open = [False] * 4
    bank_row = [0] * 4
    precharge_from = [0] * 4
    ahead = None
    refresh_at, command_from = REFRESH_DUE, 0
    credit, room = 0.0, (READBACK_FIFO if usb_period else math.inf)

    for cycle in range(cycles):
        issue = None
        if usb_period:
            # the usb side takes a record every usb_period cycles while the readback FIFO holds one
            credit += 1.0 / usb_period
            if room == READBACK_FIFO:
                credit = min(credit, 1.0)
            if credit >= 1 and room < READBACK_FIFO:
                room += 1
                credit -= 1

        # refresh first when due, then the plan of one cycle ago
        if cycle >= refresh_at and not issued_before:
            if any(bank_open):
                if all(cycle >= limit for limit in precharge_from) and cycle >= command_from:
                    issue = "precharge all"
                    bank_open = [False] * 4
                    command_from = cycle + 2
            elif cycle >= command_from:
                issue = "refresh"
                command_from = cycle + REFRESH_GAP
                refresh_at = cycle + REFRESH_DUE
        elif not issued_before and cycle >= command_from:
            candidate = ("write", write_index) if holding_before else ("read", read_index)
            read_ready = not holding_before and not entry_before and room > 0
            ready = candidate[0] == "write" or read_ready
            bank, row = bank_of(candidate[1]), row_of(candidate[1])
            if bank_open[bank] and bank_row[bank] == row:
                turn_free = cycle - last_read >= READ_TO_WRITE if candidate[0] == "write" else read_ready
                if cycle - last_burst >= BURST and turn_free:
                    issue = candidate[0]
            elif bank_open[bank]:
                if ready and cycle >= precharge_from[bank]:
                    issue = "precharge"
                    bank_open[bank] = False
            elif ready:
                issue = "activate"
                bank_open[bank], bank_row[bank] = True, row
                precharge_from[bank] = cycle + ACTIVE_TO_PRECHARGE

            # the next write row, one bank on, in a slot the candidate leaves free
            if issue is None and ahead is not None and ahead[0] != bank:
                ahead_bank, ahead_row = ahead
                if not bank_open[ahead_bank]:
                    issue = "activate ahead"
                    bank_open[ahead_bank], bank_row[ahead_bank] = True, ahead_row
                    precharge_from[ahead_bank] = cycle + ACTIVE_TO_PRECHARGE
                elif bank_row[ahead_bank] != ahead_row and cycle >= precharge_from[ahead_bank]:
                    issue = "precharge ahead"
                    bank_open[ahead_bank] = False

        while arrived < len(arrivals) and arrivals[arrived] <= cycle:
            fifo += 1
            arrived += 1
        entry = fifo > 0

        holding_next = holding
        if issue == "write":
            bank = bank_of(write_index)
            holding_next = False
            writes += cycle >= counted_from
            last_burst = cycle
            precharge_from[bank] = max(precharge_from[bank], cycle + WRITE_TO_PRECHARGE)
            following = (row_of(write_index) << 2 | bank) + 1
            ahead = (following & 3, (following >> 2) & 0x1FFF)
            write_index = (write_index + 1) % RING
        elif issue == "read":
            bank = bank_of(read_index)
            reads += cycle >= counted_from
            last_burst = last_read = cycle
            precharge_from[bank] = max(precharge_from[bank], cycle + READ_TO_PRECHARGE)
            read_index = (read_index + 1) % RING
            room -= 1
        if entry and not holding:
            holding_next = True
            fifo -= 1

        issued_before = issue is not None
        holding_before, entry_before = holding, entry
        holding = holding_next
    return reads, writes


def arrivals_of(groups, cycles, period):
    """Eight ports of minimum frames in groups of ports that start together, one record per core cycle."""
    frame = 8 * period
    count = 8 // groups
    return [2 * math.floor((number * frame + group * frame / count) / 2) + 2 * port
            for number in range(int(cycles / frame)) for group in range(count) for port in range(groups)]


def random_arrivals(seed, cycles, period):
    generator = random.Random(seed)
    frame = 8 * period
    times = []
    for _ in range(8):
        phase = generator.uniform(0, frame)
        port_frame = frame * (1 + generator.uniform(-1e-4, 1e-4))
        times += [2 * math.floor((phase + number * port_frame) / 2) for number in range(int(cycles / port_frame))]
    return times


def per_cycle(count, cycles):
    # the first quarter fills the readback FIFO and is left out
    return count / (cycles - cycles // 4)


def main():
    parser = argparse.ArgumentParser(description="readback rate while records are written at the worst-case packet rate")
    parser.add_argument("--cycles", type=int, default=1_600_000, help="fast_clk cycles modelled")
    arguments = parser.parse_args()

    record_rate = 11.904e6
    period = 100e6 / record_rate
    usb_period = 8 * 100 / 60
    rows = [("%s" % name, arrivals_of(groups, arguments.cycles, period))
            for name, groups in (("evenly spread", 1), ("ports in pairs", 2), ("ports in fours", 4),
                                 ("eight ports together", 8))]
    rows += [("random port phases, seed %d" % seed, random_arrivals(seed, arguments.cycles, period))
             for seed in range(3)]

    # reads start far from the write index, and both sweep every bank
    write_start, read_start = 2**21, 0
    print("%-32s %10s %8s %12s" % ("records", "reads M/s", "MB/s", "usb MB/s"))
    for name, arrivals in rows:
        reads, writes = simulate(arrivals, arguments.cycles, write_start, read_start)
        limited, _ = simulate(arrivals, arguments.cycles, write_start, read_start, usb_period)
        if abs(per_cycle(writes, arguments.cycles) * 100 - record_rate / 1e6) > 0.05:
            raise SystemExit("records fell behind in the model (%s)" % name)
        rate = per_cycle(reads, arguments.cycles)
        print("%-32s %10.3f %8.1f %12.1f" % (name, rate * 100, rate * 800, per_cycle(limited, arguments.cycles) * 800))


if __name__ == "__main__":
    main()
