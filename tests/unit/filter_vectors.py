#!/usr/bin/env python3
# ======================================================================
# filter_vectors.py  fill beats, slots and expected samples for the filter
# ======================================================================
# Expected samples follow the AV1 Bitstream and Decoding Process
# Specification, section 7.11.3.5 (block warp process), per sub-block.

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
from av1_tables import WARPED_FILTERS  # noqa: E402

COMPOUND_OFFSET = 24576


def round2(value, bits):
    return (value + (1 << (bits - 1))) >> bits


PHASES = set()


def predict(window, slot):
    x, y = slot["x"], slot["y"]
    intermediate = [[0] * 8 for _ in range(15)]
    for row in range(15):
        for column in range(8):
            phase = slot["sx4"] + slot["alpha"] * (column - 4) + slot["beta"] * (row - 7)
            PHASES.add(round2(phase, 10) + 64)
            taps = WARPED_FILTERS[round2(phase, 10) + 64]
            total = sum(taps[i] * window[y + row][x + column + i] for i in range(8))
            assert -48081 <= total <= 179025
            intermediate[row][column] = round2(total, 3)
    samples = []
    for row in range(8):
        for column in range(8):
            phase = slot["sy4"] + slot["gamma"] * (column - 4) + slot["delta"] * (row - 4)
            PHASES.add(round2(phase, 10) + 64)
            taps = WARPED_FILTERS[round2(phase, 10) + 64]
            total = sum(taps[i] * intermediate[row + i][column] for i in range(8))
            if slot["compound"]:
                value = round2(total, 7) + COMPOUND_OFFSET
                assert 0 <= value < 65536
            else:
                value = min(max(round2(total, 11), 0), 1023)
            samples.append(value)
    return samples


def shear_pair(rng, weight_first, weight_second):
    # Multiples of 64 with weight_first |a| + weight_second |b| below 65536
    while True:
        style = rng.random()
        if style < 0.15:
            return 0, 0
        if style < 0.35:
            first = rng.choice((-1, 1)) * rng.randrange(0, 65536 // weight_first, 64)
            rest = 65535 - weight_first * abs(first)
            second = rng.choice((-1, 1)) * (rest // weight_second // 64) * 64
        else:
            first = 64 * rng.randint(-(65536 // weight_first // 64), 65536 // weight_first // 64)
            second = 64 * rng.randint(-(65536 // weight_second // 64), 65536 // weight_second // 64)
        if weight_first * abs(first) + weight_second * abs(second) < 65536:
            return first, second


def random_window(rng, rows, beats):
    style = rng.random()
    width = 12 * beats
    if style < 0.1:
        return [[rng.choice((0, 1023)) for _ in range(width)] for _ in range(rows)]
    if style < 0.2:
        return [[(37 * x + 91 * y) % 1024 for x in range(width)] for y in range(rows)]
    return [[rng.randrange(1024) for _ in range(width)] for _ in range(rows)]


def random_slot(rng, rows, beats):
    alpha, beta = shear_pair(rng, 4, 7)
    gamma, delta = shear_pair(rng, 4, 4)
    return {
        "status": 0,
        "x": rng.randint(0, 12 * beats - 15),
        "y": rng.randint(0, rows - 15),
        "sx4": rng.randrange(65536),
        "sy4": rng.randrange(65536),
        "alpha": alpha,
        "beta": beta,
        "gamma": gamma,
        "delta": delta,
        "compound": rng.randint(0, 1),
    }


def extreme_job():
    # Identity warp at phase 93, rows of 1023 and 0 under the positive and
    # negative taps, which gives the largest compound value
    taps = WARPED_FILTERS[93]
    window = [[0] * 24 for _ in range(15)]
    for row in range(15):
        high = taps[row] > 0 if row < 8 else True
        for i in range(8):
            window[row][i] = 1023 if (taps[i] > 0) == high else 0
    slot = {"status": 0, "x": 0, "y": 0, "sx4": 29696, "sy4": 29696, "alpha": 0,
            "beta": 0, "gamma": 0, "delta": 0, "compound": 1}
    return window, [slot]


def phase_job(rng):
    # Horizontal phases 0 and 192, the ends of the table
    window = random_window(rng, 64, 8)
    slots = []
    for sx4, beta in ((65535, 9344), (0, 9344), (65535, -9344), (0, -9344)):
        slot = random_slot(rng, 64, 8)
        slot.update({"sx4": sx4, "alpha": 0, "beta": beta})
        slots.append(slot)
    return window, slots


def corner_job(rng):
    window = random_window(rng, 64, 8)
    slots = []
    for x, y in ((0, 0), (81, 0), (0, 49), (81, 49)):
        slot = random_slot(rng, 64, 8)
        slot["x"], slot["y"] = x, y
        slots.append(slot)
    return window, slots


def status_job(rng):
    rows = rng.choice((1, 1, 2, 15))
    beats = rng.randint(1, 8)
    window = [[rng.randrange(1024) for _ in range(12 * beats)] for _ in range(rows)]
    slot = {"status": 1, "x": 0, "y": 0, "sx4": 0, "sy4": 0, "alpha": 0, "beta": 0,
            "gamma": 0, "delta": 0, "compound": 0}
    return window, [slot]


def random_job(rng):
    rows = rng.randint(15, 64)
    beats = rng.randint(2, 8)
    window = random_window(rng, rows, beats)
    slots = [random_slot(rng, rows, beats) for _ in range(rng.randint(1, 8))]
    return window, slots


def small_job(rng):
    # A window of 30 beats fills while the job before runs a single slot
    window = random_window(rng, 15, 2)
    slots = [random_slot(rng, 15, 2) for _ in range(rng.randint(1, 3))]
    return window, slots


def beats_of(window):
    rows = len(window)
    count = len(window[0]) // 12
    beats = []
    for y in range(rows):
        for b in range(count):
            word = 0
            for k in range(12):
                word |= window[y][12 * b + k] << (10 * k)
            if b == count - 1:
                word |= 1 << 120
                if y == rows - 1:
                    word |= 1 << 121
            beats.append(word)
    return beats


def slot_word(slot, job_last, job_first, set_index):
    word = slot["status"] | (job_last << 1) | (slot["compound"] << 2) | (set_index << 3)
    word |= job_first << 4
    word |= slot["x"] << 8
    word |= slot["y"] << 16
    word |= slot["sx4"] << 32
    word |= slot["sy4"] << 48
    for index, name in enumerate(("alpha", "beta", "gamma", "delta")):
        word |= (slot[name] & 0xFFFF) << (64 + 16 * index)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=80)
    parser.add_argument("--style", choices=("mixed", "small"), default="mixed")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    if args.style == "small":
        jobs = [extreme_job()]
        while len(jobs) < args.jobs:
            jobs.append(small_job(rng))
    else:
        jobs = [extreme_job(), corner_job(rng), phase_job(rng), status_job(rng), status_job(rng), status_job(rng)]
        while len(jobs) < args.jobs:
            choice = rng.random()
            jobs.append(status_job(rng) if choice < 0.15 else random_job(rng))

    fill, slots, expected = [], [], []
    for index, (window, job_slots) in enumerate(jobs):
        fill.extend(beats_of(window))
        for number, slot in enumerate(job_slots):
            last = int(number == len(job_slots) - 1)
            slots.append(slot_word(slot, last, int(number == 0), index % 2))
            expected.extend([0] * 64 if slot["status"] else predict(window, slot))
    assert expected[64 * 0] == 32802 + COMPOUND_OFFSET

    os.makedirs(args.outdir, exist_ok=True)
    with open(os.path.join(args.outdir, "fill.hex"), "w") as handle:
        handle.writelines("%032x\n" % word for word in fill)
    with open(os.path.join(args.outdir, "slots.hex"), "w") as handle:
        handle.writelines("%032x\n" % word for word in slots)
    with open(os.path.join(args.outdir, "expect.hex"), "w") as handle:
        handle.writelines("%04x\n" % value for value in expected)
    with open(os.path.join(args.outdir, "counts.hex"), "w") as handle:
        handle.write("%08x\n%08x\n" % (len(fill), len(slots)))
    print("jobs %d slots %d beats %d phases %d of 193 (%d to %d)" % (
        len(jobs), len(slots), len(fill), len(PHASES), min(PHASES), max(PHASES)))


if __name__ == "__main__":
    main()
