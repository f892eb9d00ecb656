#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import filecmp
import json
import os
import random
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Sources, model and cases may come from a patched copy of the repository
ROOT = os.path.abspath(os.environ.get("ARRAYTEST_SOURCE", REPO))
sys.path.insert(0, os.path.join(ROOT, "model"))
import gen_array
import hss_model as hm

SRAMS = list(gen_array.CLAIMS)
WORDS = 512
WORD_BITS = 64
WORD_MASK = (1 << WORD_BITS) - 1
PERIOD = "+period_ns=7.69"   # release 1.4's compute clock (design.json)
TIMEOUT_SECONDS = 120


class MeasureError(Exception):
    pass


# BUILD AND RUN
def sources():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    files = [os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
             os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
             os.path.join(REPO, "tests", "scan", "sg13g2_slgcp_1.sv")]
    files += [os.path.join(REPO, name) for name in design["files"] + design["bench"]["files"]]
    return files + [os.path.join(REPO, "tests", "arraytest", "arraytest_top.sv")]


def build(out, threads):
    files = sources()
    binary = os.path.join(out, "obj", "arraytest")
    for name in files:
        if not os.path.exists(name):
            raise MeasureError(f"missing source {name}")
    if os.path.exists(binary) and os.path.getmtime(binary) > max(os.path.getmtime(name) for name in files):
        return binary
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-j", str(threads), "--Mdir", os.path.join(out, "obj"), "--top-module", "arraytest_top",
               "-o", "arraytest"] + files
    with open(os.path.join(out, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        raise MeasureError(f"the Verilator build failed, see {out}/build.log")
    return binary


def simulate(binary, root, log, plusargs=()):
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            subprocess.run([binary, "+test=arraytest", *plusargs, PERIOD], cwd=root, stdout=handle,
                           stderr=subprocess.STDOUT, timeout=TIMEOUT_SECONDS)
        except subprocess.TimeoutExpired:
            return False, TIMEOUT_SECONDS
    seconds = time.monotonic() - started
    with open(log) as handle:
        lines = handle.read().splitlines()
    passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    return passed, seconds


def read_log(log):
    reads = collections.defaultdict(lambda: collections.defaultdict(collections.deque))
    segments = []
    end = None
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != "ARRAY":
                continue
            if len(fields) < 2:
                raise MeasureError(f"unparsed line in {log}: {line.strip()}")
            if fields[1] == "READ" and len(fields) == 6:
                reads[int(fields[3])][fields[2]].append((int(fields[4]), int(fields[5], 16)))
            elif fields[1] == "SEGMENT" and len(fields) == 5:
                segments.append((int(fields[3]), int(fields[4])))
            elif fields[1] == "END" and len(fields) == 4:
                end = (int(fields[2]), int(fields[3]))
            elif fields[1] != "FAULT":
                raise MeasureError(f"unparsed line in {log}: {line.strip()}")
    if end is None:
        raise MeasureError(f"{log} has no end record")
    return reads, segments, end


# MODEL SIDE
def compared_rows(regs):
    """Rows whose result reaches a probe word or an outbound beat."""
    rows = {row for row in range(16) if regs[hm.PROBE_MASK] >> row & 1}
    for line_end in range(4):
        if regs[hm.LINE_ENABLE] >> (line_end // 2) & 1:
            rows.add(regs[hm.LINE_END + 4 * line_end] >> 8 & 3)
    return rows


def column_source(regs, column):
    offset = hm.COLUMN_SOURCE_LO if column < 8 else hm.COLUMN_SOURCE_HI
    return regs[offset] >> (4 * (column % 8)) & 7


def coefficient(segment, set_index, row, column):
    return hm.signed(segment["coefficients"][(set_index, column, row // 2)] >> (16 * (row % 2)), 16)


def row_total(segment, step, row):
    key = ("total", row)
    if key not in step:
        step[key] = sum(coefficient(segment, step["set"], row, column) * step["front"][column] for column in range(16))
        if hm.round_sum(step[key]) != step["y"][row]:
            raise MeasureError(f"the recorded result of row {row} does not follow from its sum")
    return step[key]


def sram_word(segment, set_index, word_pass, wide, column):
    pair = 4 * word_pass + 2 * wide
    words = segment["coefficients"]
    return words[(set_index, column, pair + 1)] << 32 | words[(set_index, column, pair)]


# OBSERVATION
def coefficient_observed(segment, step, word_pass, wide, column, data, rows):
    """Bits of a coefficient word whose inversion changes a compared result of the step."""
    element = step["front"][column]
    observed = 0
    if element == 0:
        return observed
    for lane in range(4):
        row = 8 * word_pass + 4 * wide + lane
        if row not in rows:
            continue
        value = hm.signed(data >> (16 * lane), 16)
        total = row_total(segment, step, row)
        for bit in range(16):
            changed = hm.signed(value ^ 1 << bit, 16)
            if hm.round_sum(total + (changed - value) * element) != step["y"][row]:
                observed |= 1 << (16 * lane + bit)
    return observed


def wave_observed(segment, step_number, line_end, data, count, rows):
    """Bits of a ring word that reach a compared result through the incident wave of one line end."""
    regs = segment["regs"]
    half = line_end % 2
    wave = hm.signed(data >> (18 * half), 18)
    columns = [column for column in range(16) if column_source(regs, column) == 4 + line_end]
    if not columns:
        return 0
    if step_number == count:
        # waves of the step after the halt are compared in full through STATE_c
        return hm.VALUE_MASK << (18 * half)
    step = segment["steps"][step_number]
    for column in columns:
        if step["front"][column] != wave:
            raise MeasureError(f"step {step_number} column {column} does not hold the wave read from the ring")
    observed = 0
    for bit in range(18):
        changed = hm.signed(wave ^ 1 << bit, 18)
        for row in rows:
            total = row_total(segment, step, row)
            total += sum(coefficient(segment, step["set"], row, column) for column in columns) * (changed - wave)
            if hm.round_sum(total) != step["y"][row]:
                observed |= 1 << (18 * half + bit)
                break
    return observed


class Coverage:
    def __init__(self):
        self.read = {name: [[0, 0] for _ in range(WORDS)] for name in SRAMS}
        self.observed = {name: [[0, 0] for _ in range(WORDS)] for name in SRAMS}

    def add(self, name, address, data, observed):
        read = self.read[name][address]
        read[0] |= ~data & WORD_MASK
        read[1] |= data
        seen = self.observed[name][address]
        seen[0] |= ~data & observed
        seen[1] |= data & observed

    def both(self, table, name):
        return [zero & one for zero, one in table[name]]


def take(queue, name, expected_address, where):
    if not queue:
        raise MeasureError(f"{where}: {name} has no read left, expected address {expected_address}")
    address, data = queue.popleft()
    if address != expected_address:
        raise MeasureError(f"{where}: {name} read address {address}, expected {expected_address}")
    return data


def coefficient_segment(number, segment, queues, coverage):
    """Matches the coefficient reads of one run to the model's steps; returns the steps that ran."""
    rows = compared_rows(segment["regs"])
    count = 0
    for step_number, step in enumerate(segment["steps"]):
        if not any(queues[name] for name in SRAMS[:4]):
            break
        set_index = step["set"]
        for word_pass in range(2):
            for column in range(16):
                for wide in range(2):
                    name = SRAMS[2 * (set_index >> 4) + wide]
                    address = (set_index & 15) << 5 | word_pass << 4 | column
                    data = take(queues[name], name, address, f"run {number} step {step_number}")
                    expected = sram_word(segment, set_index, word_pass, wide, column)
                    if data != expected:
                        raise MeasureError(f"run {number} step {step_number}: {name} word {address} reads {data:016x}, "
                                           f"the model holds {expected:016x}")
                    observed = coefficient_observed(segment, step, word_pass, wide, column, data, rows)
                    coverage.add(name, address, data, observed)
        count += 1
    for name in SRAMS[:4]:
        if queues[name]:
            raise MeasureError(f"run {number}: {len(queues[name])} reads of {name} match no step of the model")
    return count


def ring_segment(number, segment, queue, count, coverage):
    regs = segment["regs"]
    rows = compared_rows(regs)
    pairs = [pair for pair in range(2) if regs[hm.LINE_ENABLE] >> pair & 1]
    name = SRAMS[4]
    reads = 0
    for step_number in range(1, count + 1):
        for line_end in range(4):
            delay = regs[hm.LINE_END + 4 * line_end] & 0xFF
            if line_end // 2 not in pairs or step_number < delay:
                continue
            source = step_number - delay
            address = (source % hm.RING_SLOTS) << 1 | line_end // 2
            data = take(queue, name, address, f"run {number} waves of step {step_number} line end {line_end}")
            _, wave0, wave1 = segment["steps"][source]["inbound"][pairs.index(line_end // 2)]
            expected = (wave1 & hm.VALUE_MASK) << 18 | wave0 & hm.VALUE_MASK
            if data != expected:
                raise MeasureError(f"run {number}: ring word {address} reads {data:016x}, "
                                   f"the model holds {expected:016x}")
            coverage.add(name, address, data, wave_observed(segment, step_number, line_end, data, count, rows))
            reads += 1
    if queue:
        raise MeasureError(f"run {number}: {len(queue)} ring reads match no incident wave of the model")
    return reads


def analyse(case, log):
    reads, segments, end = read_log(log)
    if len(segments) != len(case.segments):
        raise MeasureError(f"{len(segments)} starts in the log, {len(case.segments)} runs in the case")
    if set(reads) - set(range(1, len(segments) + 1)):
        raise MeasureError("SRAM reads outside a run")
    coverage = Coverage()
    runs = []
    for number, segment in enumerate(case.segments, 1):
        queues = reads[number]
        count = coefficient_segment(number, segment, queues, coverage)
        ring = ring_segment(number, segment, queues[SRAMS[4]], count, coverage)
        runs.append({"run": number, "steps": count, "ring_reads": ring, "start_clk": segments[number - 1][0],
                     "start_apb_clk": segments[number - 1][1]})
    return coverage, runs, end


# REPORT
def ranges(values):
    values = sorted(values)
    spans = []
    for value in values:
        if spans and value == spans[-1][1] + 1:
            spans[-1][1] = value
        else:
            spans.append([value, value])
    return ", ".join(f"{low}" if low == high else f"{low}-{high}" for low, high in spans)


def unreached(coverage, name):
    """Bit positions not observed at both values, grouped by the words that miss them."""
    missing = collections.defaultdict(list)
    for bit in range(WORD_BITS):
        words = tuple(word for word, both in enumerate(coverage.both(coverage.observed, name)) if not both >> bit & 1)
        if words:
            missing[words].append(bit)
    lines = []
    for words, bits in missing.items():
        which = f"all {WORDS} words" if len(words) == WORDS else f"{len(words)} words ({ranges(words)})"
        lines.append(f"  {name}: bits {ranges(bits)} of {which}")
    return lines


def report(coverage, claims):
    lines = [f"{'SRAM':28s} {'read 0':>7s} {'read 1':>7s} {'both':>7s} {'seen 0':>7s} {'seen 1':>7s} {'both':>7s} "
             f"{'share':>8s} {'claim':>8s}"]
    failures = []
    total = WORDS * WORD_BITS
    for name in SRAMS:
        counts = []
        for table in (coverage.read, coverage.observed):
            counts += [sum(bin(zero).count("1") for zero, _ in table[name]),
                       sum(bin(one).count("1") for _, one in table[name]),
                       sum(bin(both).count("1") for both in coverage.both(table, name))]
        share = counts[5] / total
        lines.append(f"{name:28s} " + " ".join(f"{count:7d}" for count in counts) +
                     f" {100 * share:7.2f}% {100 * claims[name]:7.2f}%")
        if share < claims[name] - 1e-12:
            failures.append(f"{name} observed at both values {100 * share:.2f}% of its bits, the pattern claims "
                            f"{100 * claims[name]:.2f}%")
    lines.append("Bits not observed at both values:")
    for name in SRAMS:
        lines += unreached(coverage, name)
    return lines, failures


# STUCK CELLS
def draw_faults(coverage, count, seed):
    """Random stuck cells, every fourth one where the analysis says that no read is observed."""
    rng = random.Random(seed)
    blind = {}
    for index, name in enumerate(SRAMS):
        cells = [(word, bit) for word, both in enumerate(coverage.both(coverage.observed, name))
                 for bit in range(WORD_BITS) if not both >> bit & 1]
        if cells:
            blind[index] = cells
    faults = []
    for number in range(count):
        if blind and number % 4 == 3:
            index = sorted(blind)[number // 4 % len(blind)]
            word, bit = rng.choice(blind[index])
        else:
            index, word, bit = rng.randrange(len(SRAMS)), rng.randrange(WORDS), rng.randrange(WORD_BITS)
        value = rng.randrange(2)
        # stuck at 1 shows only where a read of a 0 is observed, and the other way round
        zero, one = coverage.observed[SRAMS[index]][word]
        detected = bool((zero if value else one) >> bit & 1)
        faults.append((index, word, bit, value, detected))
    return faults


def run_faults(binary, root, out, faults, jobs):
    def one(number, fault):
        index, word, bit, value, detected = fault
        log = os.path.join(out, f"fault{number:02d}.log")
        passed, _ = simulate(binary, root, log, [f"+fault_sram={index}", f"+fault_word={word}", f"+fault_bit={bit}",
                                                 f"+fault_value={value}"])
        return number, fault, passed
    lines = []
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for number, (index, word, bit, value, detected), passed in pool.map(lambda item: one(*item), enumerate(faults)):
            verdict = "passes" if passed else "fails"
            expected = "fail" if detected else "pass"
            lines.append(f"  {SRAMS[index]} word {word} bit {bit} stuck at {value}: the bench {verdict}, "
                         f"the analysis expects it to {expected}")
            if passed == detected:
                failures.append(f"stuck cell {SRAMS[index]} word {word} bit {bit} at {value}: the bench {verdict}, "
                                f"the analysis expects it to {expected}")
    return lines, failures


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--leave-out", type=int, action="append", default=[], metavar="SET",
                        help="run a variant of the pattern that never selects this coefficient set")
    parser.add_argument("--weak-column", type=int, metavar="COLUMN",
                        help="run a variant of the pattern whose held input in this column is 1")
    parser.add_argument("--faults", type=int, default=0, help="stuck cells to inject after the measurement")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    failures = []
    lines = []
    try:
        case = gen_array.arraytest(left_out=set(arguments.leave_out), weak_column=arguments.weak_column)
        if arguments.leave_out or arguments.weak_column is not None:
            root = os.path.join(out, "root")
            folder = os.path.join(root, "tests", "cases")
            os.makedirs(folder, exist_ok=True)
            case.save(folder)
            lines.append(f"variant without sets {arguments.leave_out}, weak column {arguments.weak_column}, "
                         f"case in {folder}")
        else:
            root = ROOT
            folder = os.path.join(out, "case")
            os.makedirs(folder, exist_ok=True)
            case.save(folder)
            for name in sorted(os.listdir(folder)):
                committed = os.path.join(ROOT, "tests", "cases", name)
                written = os.path.join(folder, name)
                if not os.path.exists(committed) or not filecmp.cmp(committed, written, shallow=False):
                    raise MeasureError(f"tests/cases/{name} differs from what model/gen_array.py writes")

        binary = build(out, arguments.threads)
        log = os.path.join(out, "run.log")
        passed, seconds = simulate(binary, root, log)
        if not passed:
            failures.append(f"the bench did not pass, see {log}")
        coverage, runs, end = analyse(case, log)
        lines.append(f"bench {'BENCH PASS' if passed else 'failed'} in {seconds:.2f} s of wall time "
                     f"(with the read monitor), {end[0]} clk cycles, {end[1]} apb_clk cycles")
        for run in runs:
            lines.append(f"run {run['run']}: starts at clk cycle {run['start_clk']} (apb_clk {run['start_apb_clk']}), "
                         f"{run['steps']} steps, {run['ring_reads']} ring reads")
        table, missing = report(coverage, gen_array.CLAIMS)
        lines += table
        failures += missing
        if arguments.faults:
            lines.append(f"Stuck cells ({arguments.faults}, seed {arguments.seed}):")
            faults = draw_faults(coverage, arguments.faults, arguments.seed)
            fault_lines, fault_failures = run_faults(binary, root, out, faults, arguments.threads)
            lines += fault_lines
            failures += fault_failures
    except (MeasureError, KeyError, OSError, subprocess.SubprocessError) as error:
        failures.append(f"the measurement could not run: {error!r}")

    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append("ARRAYTEST FAIL" if failures else "ARRAYTEST PASS")
    with open(os.path.join(out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
