import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
SRAM_MODEL = ROOT / "tests/reset/sram_256x32_model.v"
UNIT_BENCH = HERE / "latency_unit_tb.sv"
TOP_BENCH = HERE / "latency_top_tb.sv"
UNIT_FILES = ["rtl/dpd_timebase.v", "rtl/dpd_sram_256x32.v", "rtl/dpd_predistorter.v"]

LATENCY_LIMIT = 14     # core cycles from combined sample to DAC port, the specification's limit

UNIT_PATTERNS = [
    ("signals", re.compile(r"SIGNALS combined (\S+ \S+) dac (\S+ \S+)$")),
    ("latency", re.compile(r"LATENCY pulse (\d+) x (-?\d+) (-?\d+) combined_end_of_cycle (\d+) "
                           r"dac_end_of_cycle (\d+) cycles (\d+) dac_valid ([01xz])$")),
    ("sample", re.compile(r"SAMPLE pulse (\d+) slot (\d+) expected (-?\d+) (-?\d+) actual (-?\d+) (-?\d+)$")),
    ("no_output", re.compile(r"NO_OUTPUT pulse (\d+) within (\d+) cycles$")),
    ("mismatches", re.compile(r"MISMATCHES (\d+)$")),
    ("result", re.compile(r"RESULT (PASS|FAIL)$")),
]

TOP_PATTERNS = [
    ("signals", re.compile(r"SIGNALS combined (\S+ \S+) dac (\S+ \S+)$")),
    ("record", re.compile(r"RECORD first_load_edge (\d+) last_load_edge (\d+) nonzero_samples (\d+)$")),
    ("planned", re.compile(r"PLANNED_LAG (\d+) matched (\d+) mismatched (\d+)$")),
    ("latency", re.compile(r"LATENCY cycles (\d+)$")),
    ("no_lag", re.compile(r"NO_LAG within (\d+) cycles$")),
    ("result", re.compile(r"RESULT (PASS|FAIL)$")),
]


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def parse_log(text, patterns, name, required):
    found = {key: [] for key, _ in patterns}
    for line in text.splitlines():
        if not line.strip():
            continue
        for key, pattern in patterns:
            match = pattern.match(line)
            if match:
                found[key].append(match.groups())
                break
        else:
            fail(f"{name}: unparsed line: {line}")
    for key in required:
        if len(found[key]) != 1:
            fail(f"{name}: expected one {key.upper()} line, found {len(found[key])}")
    return found


def run(command, log, timeout, name):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{name}: no end after {timeout:g} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr.strip()[-2000:])
        fail(f"{name}: {command[0]} exited with {result.returncode}")
    if command[0] == "vvp" and result.stderr.strip():
        fail(f"{name}: simulator error: {result.stderr.strip().splitlines()[0]}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--override", action="append", default=[], help="ORIGINAL=COPY")
    parser.add_argument("--timeout", type=float, default=60.0)
    args = parser.parse_args()

    out = args.out if args.out.is_absolute() else ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    report = out / "latency.txt"
    if report.exists():
        report.unlink()
    started = time.time()

    try:
        # INPUTS
        design = json.loads((ROOT / "design.json").read_text())
        overrides = {}
        for item in args.override:
            original, _, copy = item.partition("=")
            if original not in design["files"]:
                fail(f"override {original} is not a file of design.json")
            overrides[original] = Path(copy) if Path(copy).is_absolute() else ROOT / copy

        def source(name):
            return overrides.get(name, ROOT / name)

        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            fail("PDK_ROOT is not set")
        cell_models = Path(pdk_root) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
        libraries = [cell_models / "primitives.v", cell_models / "sky130_fd_sc_hd.v"]
        top_files = [source(name) for name in design["files"]]
        unit_files = [source(name) for name in UNIT_FILES]
        includes = [f"-I{ROOT / name}" for name in design["inc"]]
        inputs = [SRAM_MODEL, UNIT_BENCH, TOP_BENCH] + libraries + top_files
        missing = [str(f) for f in inputs if not f.is_file()]
        if missing:
            fail("missing input: " + " ".join(missing))

        # UNIT RUN
        unit_image = out / "latency_unit.vvp"
        run(["iverilog", "-g2012", "-s", "latency_unit_tb", "-o", str(unit_image)] + includes
            + [str(SRAM_MODEL)] + [str(f) for f in unit_files] + [str(UNIT_BENCH)],
            out / "compile_unit.log", args.timeout, "unit compile")
        unit_log = run(["vvp", "-n", str(unit_image)], out / "unit.log", args.timeout, "unit run")
        unit = parse_log(unit_log, UNIT_PATTERNS, "unit run", ["signals", "mismatches", "result"])

        # TOP RUN
        top_image = out / "latency_top.vvp"
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "latency_top_tb",
                   "-o", str(top_image)] + includes
        for library in libraries:
            command += ["-l", str(library)]
        run(command + [str(SRAM_MODEL)] + [str(f) for f in top_files] + [str(TOP_BENCH)],
            out / "compile_top.log", args.timeout, "top compile")
        top_log = run(["vvp", "-n", str(top_image)], out / "top.log", args.timeout, "top run")
        top = parse_log(top_log, TOP_PATTERNS, "top run", ["signals", "record", "planned", "result"])

        # FIGURES
        problems = []
        unit_cycles = [int(groups[5]) for groups in unit["latency"]]
        for pulse, _, _, _, _, cycles, dac_valid in unit["latency"]:
            print(f"unit pulse {pulse}: {cycles} cycles, dac_valid {dac_valid}")
        for pulse, slot, want_i, want_q, got_i, got_q in unit["sample"]:
            if (want_i, want_q) != (got_i, got_q):
                print(f"unit pulse {pulse} slot {slot}: expected {want_i} {want_q}, DAC {got_i} {got_q}")
        for pulse, limit in unit["no_output"]:
            problems.append(f"unit pulse {pulse} gave no output within {limit} cycles")
        if len(unit["latency"]) + len(unit["no_output"]) == 0:
            fail("unit run: no LATENCY line")
        if unit["result"][0][0] != "PASS":
            problems.append(f"unit run: {unit['mismatches'][0][0]} output values or valids differ from the expected")
        if len(set(unit_cycles)) > 1:
            problems.append(f"unit pulses differ in latency: {unit_cycles}")

        top_cycles = [int(groups[0]) for groups in top["latency"]]
        first_load, last_load, nonzero = (int(v) for v in top["record"][0])
        planned, matched, mismatched = (int(v) for v in top["planned"][0])
        print(f"top: {nonzero} nonzero combined samples, lag {top_cycles[0] if top_cycles else 'none'}, "
              f"{mismatched} samples off the lag of {planned}")
        if top["no_lag"]:
            problems.append(f"top run: no lag up to {top['no_lag'][0][0]} cycles carries every combined sample")
        elif top["result"][0][0] != "PASS":
            problems.append(f"top run: only {nonzero} nonzero combined samples")

        measured = unit_cycles + top_cycles
        if unit_cycles and top_cycles and set(unit_cycles) != set(top_cycles):
            problems.append(f"unit latency {unit_cycles[0]} differs from the top's {top_cycles[0]}")
        latency = max(measured) if measured else None
        if latency is not None and latency > LATENCY_LIMIT:
            problems.append(f"{latency} cycles is above the limit of {LATENCY_LIMIT}")
        if latency is None:
            problems.append("no latency was measured")

        seconds = time.time() - started
        lines = [
            f"combined_sample {unit['signals'][0][0]}",
            f"dac_port {unit['signals'][0][1]}",
            f"unit_pulses {len(unit['latency'])}",
            f"unit_latency_cycles {' '.join(str(c) for c in unit_cycles) or 'none'}",
            f"unit_mismatches {unit['mismatches'][0][0]}",
            f"top_nonzero_samples {nonzero}",
            f"top_latency_cycles {top_cycles[0] if top_cycles else 'none'}",
            f"top_mismatches_at_{planned} {mismatched}",
            f"predistorter_latency_cycles {latency if latency is not None else 'none'}",
            f"limit_cycles {LATENCY_LIMIT}",
            f"result {'FAIL' if problems else 'PASS'}",
            f"seconds {seconds:.1f}",
        ]
        report.write_text("\n".join(lines) + "\n")

        if latency is not None:
            print(f"FIGURE predistorter_latency_cycles {latency}")
        if problems:
            print("LATENCY FAIL: " + "; ".join(problems))
            return 1
        print(f"LATENCY PASS: {latency} cycles from combined sample to DAC port, limit {LATENCY_LIMIT}, "
              f"{seconds:.1f} s")
        return 0

    except (CheckError, OSError, subprocess.SubprocessError, json.JSONDecodeError, KeyError) as error:
        print(f"LATENCY FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
