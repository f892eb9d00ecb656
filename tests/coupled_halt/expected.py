#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import hss_model as hm

# Sizes shared with coupled_halt_tb.sv
STEPS = 64                  # steps kept for each change step
CHANGE_STEPS = 25           # change steps 0 to 24
REGISTER_ENTRIES = 64
COEFFICIENT_ENTRIES = 160
STEP_WORDS = 2 + hm.ROWS    # beats and probe words so far, then the front buffer
END_ADDRESS = 0xFFFF
SENTINEL = 0x5EA1ED

DELAYS = (1, 2)
SIDES = ("a", "b")
CHANGED_PAIRS = 1           # pair 0 alone after the change
GATE = 0xA5C3

# CONFIGURATION
# Columns 0 to 3 take the incident waves of line ends 0 to 3, 4 to 11 and 15 are states, 12 to 14 held inputs.
COLUMN_CODES = [4, 5, 6, 7] + [0] * 8 + [1, 1, 1, 0]
STATE_COLUMNS = list(range(0, 12)) + [15]
INPUT_COLUMNS = [12, 13, 14]
OUT_ROWS = {"a": (2, 0, 3, 1), "b": (1, 3, 0, 2)}
PROBE_MASKS = {"a": 0x8491, "b": 0x2C06}
SEEDS = {"a": 29, "b": 31}
TURNS = {"a": 2 * math.pi / 11.3, "b": 2 * math.pi / 9.7}
OSCILLATOR = (10, 11)


def quantize(value):
    return max(-32768, min(32767, round(value * 16384)))


# Rows 10 and 11 rotate by about a tenth of a turn per step with little loss, so every step's values differ from the
# last. The other rows weigh the states and waves by 0.9 in all, which keeps the coupled pair bounded.
def matrix(rng, turn):
    rows = []
    for row_index in range(hm.ROWS):
        row = [0] * hm.ROWS
        cosine = quantize(0.998 * math.cos(turn))
        sine = quantize(0.998 * math.sin(turn))
        if row_index == OSCILLATOR[0]:
            row[OSCILLATOR[0]] = cosine
            row[OSCILLATOR[1]] = -sine
        if row_index == OSCILLATOR[1]:
            row[OSCILLATOR[0]] = sine
            row[OSCILLATOR[1]] = cosine
        if row_index in OSCILLATOR:
            rows.append(row)
            continue
        weights = [rng.uniform(-1.0, 1.0) for _ in STATE_COLUMNS]
        scale = 0.9 / sum(abs(weight) for weight in weights)
        for column, weight in zip(STATE_COLUMNS, weights):
            row[column] = quantize(weight * scale)
        for column in INPUT_COLUMNS:
            row[column] = quantize(rng.uniform(-0.25, 0.25))
        rows.append(row)
    return rows


def coefficient_writes(side):
    rng = random.Random(SEEDS[side])
    rows = matrix(rng, TURNS[side])
    writes = []
    for column in range(hm.ROWS):
        for pair in range(8):
            word = (rows[2 * pair + 1][column] & 0xFFFF) << 16 | rows[2 * pair][column] & 0xFFFF
            writes.append((hm.coef_address(0, column, pair), word))
    return writes


def register_writes(side, delay):
    rng = random.Random(SEEDS[side] * 100 + delay)
    low = sum(COLUMN_CODES[c] << (4 * c) for c in range(8))
    high = sum(COLUMN_CODES[c + 8] << (4 * c) for c in range(8))
    writes = [
        (hm.STEP_PERIOD, 0),
        (hm.PROBE_MASK, PROBE_MASKS[side]),
        (hm.SET_MAP, hm.SET_MAP_RESET),
        (hm.COLUMN_SOURCE_LO, low),
        (hm.COLUMN_SOURCE_HI, high),
    ]
    for k in range(hm.LINE_ENDS):
        writes.append((hm.LINE_END + 4 * k, delay | OUT_ROWS[side][k] << 8))
    for c in range(hm.ROWS):
        writes.append((hm.HOLD + 4 * c, rng.randint(-8000, 8000) & 0x3FFFF))
    writes.append((hm.LINE_ENABLE, 3))
    return writes


# MODEL PAIR
# Both solvers step together, each hands its beats to the other, and the pairs change before step change_step.
def coupled_run(delay, change_step, coefficients, registers):
    solvers = {}
    for side in SIDES:
        solver = hm.Solver()
        for address, data in coefficients[side] + registers[side]:
            assert not solver.write(address, data), f"write {address:04x} refused"
        solver.write(hm.CTRL, 2)
        solver.write(hm.CTRL, 1)
        solvers[side] = solver

    records = {side: {"beats": [], "probes": [], "steps": []} for side in SIDES}
    for step in range(STEPS):
        if step == change_step:
            for side in SIDES:
                assert not solvers[side].write(hm.LINE_ENABLE, CHANGED_PAIRS)
        results = {side: solvers[side].compute(GATE) for side in SIDES}
        solvers["a"].receive_set(results["b"].beats)
        solvers["b"].receive_set(results["a"].beats)
        for side in SIDES:
            solvers[side].advance()
            record = records[side]
            for line, wave0, wave1 in results[side].beats:
                record["beats"].append(line << 36 | (wave0 & hm.VALUE_MASK) << 18 | wave1 & hm.VALUE_MASK)
            record["probes"].extend(results[side].probes)
            assert solvers[side].step_count == step + 1
            record["steps"].append([len(record["beats"]), len(record["probes"])] + solvers[side].state_words())
    return records


def write_hex(path, values, width):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{width}x}\n")


def table(entries, depth):
    assert len(entries) < depth
    words = [address << 32 | data for address, data in entries]
    return words + [END_ADDRESS << 32] * (depth - len(words))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    out = parser.parse_args().out
    os.makedirs(out, exist_ok=True)

    coefficients = {side: coefficient_writes(side) for side in SIDES}
    for side in SIDES:
        write_hex(os.path.join(out, f"coefficients_{side}.hex"), table(coefficients[side], COEFFICIENT_ENTRIES), 12)

    # One block per change step, and the sentinel after the last block
    for delay in DELAYS:
        registers = {side: register_writes(side, delay) for side in SIDES}
        blocks = {side: {"beats": [], "probes": [], "steps": []} for side in SIDES}
        for change_step in range(CHANGE_STEPS):
            records = coupled_run(delay, change_step, coefficients, registers)
            for side in SIDES:
                record = records[side]
                blocks[side]["beats"] += record["beats"] + [0] * (2 * STEPS - len(record["beats"]))
                blocks[side]["probes"] += record["probes"] + [0] * (hm.ROWS * STEPS - len(record["probes"]))
                blocks[side]["steps"] += [word for words in record["steps"] for word in words]
        for side in SIDES:
            prefix = os.path.join(out, f"d{delay}_{side}")
            write_hex(f"{prefix}_registers.hex", table(registers[side], REGISTER_ENTRIES), 12)
            write_hex(f"{prefix}_beats.hex", blocks[side]["beats"] + [SENTINEL], 10)
            write_hex(f"{prefix}_probes.hex", blocks[side]["probes"] + [SENTINEL], 6)
            write_hex(f"{prefix}_steps.hex", blocks[side]["steps"] + [SENTINEL], 8)
    print(f"expected: {len(DELAYS)} delays, change steps 0 to {CHANGE_STEPS - 1}, {STEPS} steps each, in {out}")


if __name__ == "__main__":
    main()
