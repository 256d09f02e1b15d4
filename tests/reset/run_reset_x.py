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
BENCH = HERE / "reset_x_tb.sv"
SRAM_MODEL = HERE / "sram_256x32_model.v"
RUNS = ["low", "x"]
SHOWN_LINES = 5

LINE_PATTERNS = [
    ("port", re.compile(r"PORT (\w+) (\d+)$")),
    ("exempt", re.compile(r"EXEMPT (.+)$")),
    ("idle", re.compile(r"IDLE (\w+)$")),
    ("before", re.compile(r"BEFORE_RESET unknown_bits (\d+)$")),
    ("reset", re.compile(r"RESET fall_ns ([\d.]+) rise_ns ([\d.]+)$")),
    ("window", re.compile(r"WINDOW first_cycle (\d+) last_cycle (\d+)$")),
    ("unknown", re.compile(r"UNKNOWN cycle (\d+) port (\w+) value ([01xz]+)$")),
    ("not_low", re.compile(r"NOT_LOW_IN_RESET cycle (\d+) port (\w+) value ([01xz]+)$")),
    ("samples", re.compile(r"SAMPLES in_reset (\d+) after_reset (\d+) unknown_bits (\d+) not_low_in_reset (\d+)$")),
    ("result", re.compile(r"RESULT (PASS|FAIL)$")),
]

OUTPUT_DECLARATION = re.compile(r"^\s*output\s+(?:wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def top_outputs(top_file):
    outputs = {}
    for line in top_file.read_text().splitlines():
        match = OUTPUT_DECLARATION.match(line)
        if match:
            msb, lsb, name = match.groups()
            outputs[name] = int(msb) - int(lsb) + 1 if msb else 1
    if not outputs:
        fail(f"no output ports found in {top_file}")
    return outputs


def source_files(overrides):
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    for original, copy in overrides.items():
        target = ROOT / original
        if target not in files:
            fail(f"override {original} is not a file of design.json")
        files[files.index(target)] = copy
    includes = [ROOT / name for name in design["inc"]]
    return files, includes, design["top"]


def top_file(files, top):
    for path in files:
        if re.search(rf"^module {top}\b", path.read_text(), re.M):
            return path
    fail(f"no file defines module {top}")


def parse_log(text, name):
    found = {key: [] for key, _ in LINE_PATTERNS}
    for line in text.splitlines():
        if not line.strip():
            continue
        for key, pattern in LINE_PATTERNS:
            match = pattern.match(line)
            if match:
                found[key].append(match.groups())
                break
        else:
            fail(f"run {name}: unparsed line: {line}")
    for key in ("exempt", "idle", "before", "reset", "window", "samples", "result"):
        if len(found[key]) != 1:
            fail(f"run {name}: expected one {key.upper()} line, found {len(found[key])}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--override", action="append", default=[], help="ORIGINAL=COPY")
    parser.add_argument("--timeout", type=float, default=60.0)
    args = parser.parse_args()

    out = args.out if args.out.is_absolute() else ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    report = out / "reset_x.txt"
    if report.exists():
        report.unlink()
    started = time.time()

    try:
        overrides = {}
        for item in args.override:
            original, _, copy = item.partition("=")
            copy_path = Path(copy) if Path(copy).is_absolute() else ROOT / copy
            overrides[original] = copy_path

        # INPUTS
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            fail("PDK_ROOT is not set")
        cell_models = Path(pdk_root) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
        libraries = [cell_models / "primitives.v", cell_models / "sky130_fd_sc_hd.v"]
        files, includes, top = source_files(overrides)
        missing = [str(f) for f in [BENCH, SRAM_MODEL] + libraries + files if not f.is_file()]
        if missing:
            fail("missing input: " + " ".join(missing))
        expected_ports = top_outputs(top_file(files, top))

        # COMPILE
        image = out / "reset_x.vvp"
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "reset_x_tb", "-o", str(image)]
        command += [f"-I{path}" for path in includes]
        for library in libraries:
            command += ["-l", str(library)]
        command += [str(SRAM_MODEL)] + [str(f) for f in files] + [str(BENCH)]
        try:
            compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"compile: no end after {args.timeout:g} s")
        (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
        if compiled.returncode != 0:
            print(compiled.stderr.strip()[-2000:])
            fail(f"iverilog exited with {compiled.returncode}")

        # RUNS
        figures = []
        total_samples = 0
        verdicts = []
        for idle in RUNS:
            name = f"idle={idle}"
            try:
                run = subprocess.run(["vvp", "-n", str(image), f"+idle={idle}"], capture_output=True,
                                     text=True, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                fail(f"run {name}: no end after {args.timeout:g} s")
            (out / f"idle_{idle}.log").write_text(run.stdout + run.stderr)
            if run.returncode != 0:
                fail(f"run {name}: vvp exited with {run.returncode}")
            if run.stderr.strip():
                fail(f"run {name}: simulator error: {run.stderr.strip().splitlines()[0]}")
            found = parse_log(run.stdout, name)

            ports = {port: int(width) for port, width in found["port"]}
            if ports != expected_ports:
                fail(f"run {name}: bench ports {sorted(ports.items())} differ from the top's outputs "
                     f"{sorted(expected_ports.items())}")
            if found["idle"][0][0] != idle:
                fail(f"run {name}: bench ran with idle={found['idle'][0][0]}")
            before = int(found["before"][0][0])
            in_reset, after_reset, unknown_bits, not_low = (int(v) for v in found["samples"][0])
            first_cycle, last_cycle = (int(v) for v in found["window"][0])
            fall_ns, rise_ns = (float(v) for v in found["reset"][0])

            for line in [f"UNKNOWN cycle {c} port {p} value {v}" for c, p, v in found["unknown"]][:SHOWN_LINES]:
                print(f"{name}: {line}")
            for line in [f"NOT_LOW_IN_RESET cycle {c} port {p} value {v}" for c, p, v in found["not_low"]][:SHOWN_LINES]:
                print(f"{name}: {line}")

            # A simulator that starts registers at 0 would make the check empty.
            passed = (found["result"][0][0] == "PASS" and unknown_bits == 0 and not_low == 0
                      and before > 0 and after_reset == last_cycle - first_cycle + 1)
            verdicts.append((name, passed, unknown_bits, not_low, before))
            total_samples += after_reset
            figures += [
                f"run {name}",
                f"exempt {found['exempt'][0][0]}",
                f"ports {len(ports)} bits {sum(ports.values())}",
                f"reset_fall_ns {fall_ns:.3f}",
                f"reset_rise_ns {rise_ns:.3f}",
                f"unknown_bits_before_reset {before}",
                f"samples_in_reset {in_reset}",
                f"not_low_in_reset {not_low}",
                f"window_cycles {first_cycle} {last_cycle}",
                f"samples_after_reset {after_reset}",
                f"unknown_bits_after_reset {unknown_bits}",
                f"result {'PASS' if passed else 'FAIL'}",
                "",
            ]

        seconds = time.time() - started
        figures.append(f"seconds {seconds:.1f}")
        report.write_text("\n".join(figures) + "\n")

        failed = [v for v in verdicts if not v[1]]
        if failed:
            details = ", ".join(f"{n}: {u} unknown bits after reset, {z} port samples not low in reset, {b} unknown bits before reset"
                                for n, _, u, z, b in failed)
            print(f"RESET-X FAIL: {details}")
            return 1
        print(f"RESET-X PASS: {len(RUNS)} runs, {total_samples} samples after reset, "
              f"{sum(expected_ports.values())} output bits, no unknown bit, {seconds:.1f} s")
        return 0

    except (CheckError, OSError, subprocess.SubprocessError, json.JSONDecodeError, KeyError) as error:
        print(f"RESET-X FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
