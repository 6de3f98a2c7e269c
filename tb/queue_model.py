#!/usr/bin/env python3
"""Cycle model of the event FIFOs and the crossbar's per-bank queues under the workload."""

import argparse
import random
from collections import deque

CORE_PS = 740.7
RX_HI_PS = 1280.0
PORTS = 8
BANKS = 4
SYNC_CORE = 2        # core cycles before a write is seen by the read side
SYNC_RX = 2          # receive cycles before a read frees a FIFO entry for the writer


def percentile(histogram, fraction):
    total = sum(histogram)
    limit = fraction * total
    running = 0
    for value, count in enumerate(histogram):
        running += count
        if running >= limit:
            return value
    return len(histogram) - 1


def bank_chooser(mix, rng, port):
    if mix == "uniform":
        return lambda: rng.randrange(BANKS)
    if mix == "spread":
        turn = [port % BANKS]

        def rotate():
            turn[0] = (turn[0] + 1) % BANKS
            return turn[0]
        return rotate
    share = float(mix.split(":")[1])

    def choose():
        if rng.random() < share:
            return 0
        return rng.randrange(1, BANKS)
    return choose


def simulate(fifo_depth, queue_depth, mix, cycles, seed):
    rng = random.Random(seed)
    choose_bank = [bank_chooser(mix, rng, port) for port in range(PORTS)]

    # PORT STATE
    phase = [rng.uniform(0.0, RX_HI_PS) for _ in range(PORTS)]
    pattern = [rng.randrange(3) for _ in range(PORTS)]
    next_rx = [0] * PORTS
    fifo = [deque() for _ in range(PORTS)]     # (visible cycle, bank)
    read_times = [deque() for _ in range(PORTS)]  # reads still hidden from the writer
    queues = [[deque() for _ in range(BANKS)] for _ in range(PORTS)]
    pointer = [0] * BANKS

    offered = 0
    dropped = 0
    taken = 0
    fifo_hist = [0] * (fifo_depth + 1)
    queue_hist = [0] * (queue_depth + 1)

    for cycle in range(cycles):
        now_ps = cycle * CORE_PS

        # WRITE SIDE, every receive edge up to now
        for port in range(PORTS):
            while phase[port] + next_rx[port] * RX_HI_PS <= now_ps:
                edge_ps = phase[port] + next_rx[port] * RX_HI_PS
                step = (next_rx[port] + pattern[port]) % 3
                next_rx[port] += 1
                if step == 2:
                    continue
                offered += 1
                horizon = edge_ps - SYNC_RX * RX_HI_PS
                while read_times[port] and read_times[port][0] <= horizon:
                    read_times[port].popleft()
                if len(fifo[port]) + len(read_times[port]) >= fifo_depth:
                    dropped += 1
                    continue
                fifo[port].append((cycle + SYNC_CORE, choose_bank[port]()))

        # BANKS, round robin over the eight queues
        for bank in range(BANKS):
            for offset in range(PORTS):
                port = (pointer[bank] + offset) % PORTS
                if queues[port][bank]:
                    queues[port][bank].popleft()
                    pointer[bank] = (port + 1) % PORTS
                    taken += 1
                    break

        # CROSSBAR INPUTS, room judged before this cycle's pops
        for port in range(PORTS):
            fifo_hist[len(fifo[port]) + len(read_times[port])] += 1
            for bank in range(BANKS):
                queue_hist[len(queues[port][bank])] += 1
            if fifo[port] and fifo[port][0][0] <= cycle:
                bank = fifo[port][0][1]
                if len(queues[port][bank]) < queue_depth:
                    fifo[port].popleft()
                    read_times[port].append(now_ps)
                    queues[port][bank].append(cycle)

    seconds = cycles * CORE_PS * 1e-12
    return {
        "drop_pct": 100.0 * dropped / offered,
        "rate_meps": taken / seconds / 1e6,
        "fifo_p50": percentile(fifo_hist, 0.50),
        "fifo_p99": percentile(fifo_hist, 0.99),
        "fifo_max": max(v for v, n in enumerate(fifo_hist) if n),
        "queue_p99": percentile(queue_hist, 0.99),
        "queue_max": max(v for v, n in enumerate(queue_hist) if n),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cycles", type=int, default=12000, help="core cycles per case")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    mixes = ["spread", "uniform", "hot:0.30", "hot:0.40"]
    print("| Mix | FIFO depth | Queue depth | Drops (%) | Banks (M events/s) "
          "| FIFO p50 | FIFO p99 | FIFO max | Queue p99 | Queue max |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    for mix in mixes:
        for fifo_depth in (4, 8, 16):
            for queue_depth in (1, 2, 4):
                result = simulate(fifo_depth, queue_depth, mix, args.cycles, args.seed)
                print(f"| {mix} | {fifo_depth} | {queue_depth} | {result['drop_pct']:.3f} "
                      f"| {result['rate_meps']:.0f} | {result['fifo_p50']} | {result['fifo_p99']} "
                      f"| {result['fifo_max']} | {result['queue_p99']} | {result['queue_max']} |")


if __name__ == "__main__":
    main()
