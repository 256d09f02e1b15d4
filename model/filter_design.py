import os
import sys

import numpy as np

# RATES AND BANDS (MHz)
ENSEMBLE_RATE = 2.048
OUTPUT_RATE = 40.96
HALF_BANDWIDTH = 0.768
CENTRES = (-1.712, 0.0, 1.712)
COMBINED_EDGE = 1.712 + HALF_BANDWIDTH

# FILTER SIZES
STAGE1_TAPS = 31
STAGE2_TAPS = 11
INTERP5_TAPS = 50

# COEFFICIENT FORMATS (the RTL has the same widths)
STAGE1_WIDTH = 16
STAGE1_FRACTION = 15
STAGE2_WIDTH = 14
STAGE2_FRACTION = 13
INTERP5_WIDTH = 14
INTERP5_FRACTION = 13
SINE_WIDTH = 15
SINE_AMPLITUDE = 32767
STOP_WEIGHT = 4.0

# TARGETS
REJECTION_DB = 60.0
RIPPLE_DB = 0.05

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GRID = 8192


def lawson(basis, desired, weight, iterations=400):
    # Iteratively reweighted least squares converges to the weighted minimax solution.
    envelope = np.ones(len(desired)) / len(desired)
    for _ in range(iterations):
        root = np.sqrt(envelope * weight * weight)
        solution = np.linalg.lstsq(basis * root[:, None], desired * root, rcond=None)[0]
        error = np.abs(basis @ solution - desired) * weight
        envelope = envelope * error
        envelope = envelope / envelope.sum()
    return solution


def design_halfband(taps, pass_edge, rate):
    pairs = (taps + 1) // 4
    stop = np.linspace(rate / 2 - pass_edge, rate / 2, GRID) / rate * 2 * np.pi
    odd = 2 * np.arange(pairs) + 1
    basis = 2 * np.cos(np.outer(stop, odd))
    solution = lawson(basis, -0.5 * np.ones(len(stop)), np.ones(len(stop)))
    centre = (taps - 1) // 2
    h = np.zeros(taps)
    h[centre] = 0.5
    for j in range(pairs):
        h[centre + odd[j]] = solution[j]
        h[centre - odd[j]] = solution[j]
    return h


def interp5_bands():
    passband = [(0.0, COMBINED_EDGE)]
    image_rate = 4 * ENSEMBLE_RATE
    stopbands = []
    for k in (1, 2):
        stopbands.append((k * image_rate - COMBINED_EDGE, k * image_rate + COMBINED_EDGE))
    return passband, stopbands


def design_interp5(taps, stop_weight):
    passband, stopbands = interp5_bands()
    half = taps // 2
    frequencies = []
    desired = []
    weight = []
    for low, high in passband:
        grid = np.linspace(low, high, GRID // 4)
        frequencies.append(grid)
        desired.append(np.ones(len(grid)))
        weight.append(np.ones(len(grid)))
    for low, high in stopbands:
        grid = np.linspace(low, high, GRID // 4)
        frequencies.append(grid)
        desired.append(np.zeros(len(grid)))
        weight.append(stop_weight * np.ones(len(grid)))
    omega = np.concatenate(frequencies) / OUTPUT_RATE * 2 * np.pi
    offsets = (taps - 1) / 2 - np.arange(half)
    basis = 2 * np.cos(np.outer(omega, offsets))
    solution = lawson(basis, np.concatenate(desired), np.concatenate(weight))
    return np.concatenate([solution, solution[::-1]])


def quantize(h, gain, fraction):
    return np.round(h * gain * (1 << fraction)).astype(np.int64)


def quantized_halfband(taps, fraction):
    h = design_halfband(taps, HALF_BANDWIDTH, ENSEMBLE_RATE * (2 if taps == STAGE1_TAPS else 4))
    pairs = (taps + 1) // 4
    return quantize(h[0::2][:pairs], 2, fraction)


def quantized_interp5():
    # The largest tap of each phase takes that phase's rounding error, for a DC gain of exactly one.
    h = design_interp5(INTERP5_TAPS, STOP_WEIGHT)
    coefficients = quantize(h, 5, INTERP5_FRACTION)
    for phase in range(5):
        branch = coefficients[phase::5]
        largest = phase + 5 * int(np.argmax(branch))
        coefficients[largest] += (1 << INTERP5_FRACTION) - branch.sum()
    return coefficients


def sine_table():
    k = np.arange(129)
    return np.round(SINE_AMPLITUDE * np.sin(2 * np.pi * k / 512)).astype(np.int64)


# IMPULSE RESPONSES OF THE QUANTIZED FILTERS

def stage1_response(branch):
    h = np.zeros(STAGE1_TAPS)
    h[0::2][:8] = branch
    h[30 - 2 * np.arange(8)] = branch
    h[15] = 1 << STAGE1_FRACTION
    return h / (1 << STAGE1_FRACTION)


def stage2_response(branch):
    h = np.zeros(STAGE2_TAPS)
    h[0::2][:3] = branch
    h[10 - 2 * np.arange(3)] = branch
    h[5] = 1 << STAGE2_FRACTION
    return h / (1 << STAGE2_FRACTION)


def response(h, frequencies, rate):
    n = np.arange(len(h))
    return np.exp(-2j * np.pi * np.outer(frequencies / rate, n)) @ h


# MEASUREMENTS

def measure(stage1, stage2, interp5):
    h1 = stage1_response(stage1)
    h2 = stage2_response(stage2)
    h5 = interp5 / (1 << INTERP5_FRACTION)
    figures = {}

    stop1 = np.linspace(ENSEMBLE_RATE - HALF_BANDWIDTH, ENSEMBLE_RATE, 2001)
    figures["stage1_rejection"] = -20 * np.log10(np.abs(response(h1, stop1, 2 * ENSEMBLE_RATE)).max() / 2)
    stop2 = np.linspace(2 * ENSEMBLE_RATE - HALF_BANDWIDTH, 2 * ENSEMBLE_RATE, 2001)
    figures["stage2_rejection"] = -20 * np.log10(np.abs(response(h2, stop2, 4 * ENSEMBLE_RATE)).max() / 2)
    _, stopbands = interp5_bands()
    worst = 0.0
    for low, high in stopbands:
        grid = np.linspace(low, high, 2001)
        worst = max(worst, np.abs(response(h5, grid, OUTPUT_RATE)).max() / 5)
    figures["interp5_rejection"] = -20 * np.log10(worst)

    # Whole chain per ensemble, from its own input band to the 40.96 Msps output
    chain_rejection = []
    chain_ripple = []
    for centre in CENTRES:
        band = np.linspace(-HALF_BANDWIDTH, HALF_BANDWIDTH, 1537)
        gain = chain_gain(h1, h2, h5, band, centre)
        level = 20 * np.log10(np.abs(gain))
        chain_ripple.append(level.max() - level.min())
        worst = 0.0
        for k in range(-10, 11):
            if k == 0:
                continue
            image = band + k * ENSEMBLE_RATE
            image = image[np.abs(image + centre) <= OUTPUT_RATE / 2]
            if len(image):
                worst = max(worst, np.abs(chain_gain(h1, h2, h5, image, centre)).max())
        chain_rejection.append(-20 * np.log10(worst))
    figures["chain_rejection"] = chain_rejection
    figures["chain_ripple"] = chain_ripple
    figures["chain_dc_gain"] = [abs(chain_gain(h1, h2, h5, np.array([0.0]), c)[0]) for c in CENTRES]
    return figures


def chain_gain(h1, h2, h5, offsets, centre):
    # The interpolation gains (2, 2 and 5) are inside the coefficients.
    g1 = response(h1, offsets, 2 * ENSEMBLE_RATE) / 2
    g2 = response(h2, offsets, 4 * ENSEMBLE_RATE) / 2
    g5 = response(h5, offsets + centre, OUTPUT_RATE) / 5
    return g1 * g2 * g5


# GENERATED FILES

def fits(values, width, signed):
    high = (1 << (width - 1 if signed else width)) - 1
    low = -(1 << (width - 1)) if signed else 0
    return all(low <= int(v) <= high for v in values)


def verilog_vector(name, values, width):
    # Entry 0 sits in the lowest bits, so entry k is NAME[k*WIDTH +: WIDTH].
    mask = (1 << width) - 1
    words = ["%d'h%0*x" % (width, (width + 3) // 4, int(v) & mask) for v in values[::-1]]
    lines = ["localparam [%d:0] %s = {" % (len(values) * width - 1, name)]
    for start in range(0, len(words), 8):
        tail = "," if start + 8 < len(words) else ""
        lines.append("    " + ", ".join(words[start:start + 8]) + tail)
    lines.append("};")
    return lines


def write_verilog(path, stage1, stage2, interp5, sine):
    lines = ["// Generated by model/filter_design.py, do not edit.", ""]
    lines.append("// HALFBAND STAGE 1, PAIRS 0 TO 7, SIGNED, %d FRACTION BITS" % STAGE1_FRACTION)
    lines += verilog_vector("STAGE1_COEFFICIENTS", stage1, STAGE1_WIDTH)
    lines.append("")
    lines.append("// HALFBAND STAGE 2, PAIRS 0 TO 2, SIGNED, %d FRACTION BITS" % STAGE2_FRACTION)
    lines += verilog_vector("STAGE2_COEFFICIENTS", stage2, STAGE2_WIDTH)
    lines.append("")
    lines.append("// INTERPOLATOR BY FIVE, TAP 5i+p IS TERM i OF PHASE p, SIGNED, %d FRACTION BITS" % INTERP5_FRACTION)
    lines += verilog_vector("INTERP5_COEFFICIENTS", interp5, INTERP5_WIDTH)
    lines.append("")
    lines.append("// QUARTER-WAVE SINE, ENTRIES 0 TO 128, UNSIGNED, 15 FRACTION BITS")
    lines += verilog_vector("SINE_TABLE", sine, SINE_WIDTH)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def python_list(name, values):
    text = ", ".join(str(int(v)) for v in values)
    return "%s = (%s)\n" % (name, text)


def write_python(path, stage1, stage2, interp5, sine):
    with open(path, "w") as handle:
        handle.write("# Generated by model/filter_design.py, do not edit.\n\n")
        handle.write("STAGE1_FRACTION = %d\n" % STAGE1_FRACTION)
        handle.write("STAGE2_FRACTION = %d\n" % STAGE2_FRACTION)
        handle.write("INTERP5_FRACTION = %d\n" % INTERP5_FRACTION)
        handle.write("SINE_FRACTION = 15\n\n")
        handle.write(python_list("STAGE1", stage1))
        handle.write(python_list("STAGE2", stage2))
        handle.write(python_list("INTERP5", interp5))
        handle.write(python_list("SINE", sine))


def main():
    stage1 = quantized_halfband(STAGE1_TAPS, STAGE1_FRACTION)
    stage2 = quantized_halfband(STAGE2_TAPS, STAGE2_FRACTION)
    interp5 = quantized_interp5()
    sine = sine_table()
    figures = measure(stage1, stage2, interp5)

    print("halfband stage 1 rejection   %6.2f dB" % figures["stage1_rejection"])
    print("halfband stage 2 rejection   %6.2f dB" % figures["stage2_rejection"])
    print("interpolator rejection       %6.2f dB" % figures["interp5_rejection"])
    for e, centre in enumerate(CENTRES):
        print("ensemble %d at %+6.3f MHz     rejection %6.2f dB  ripple %6.4f dB  gain %8.6f"
              % (e, centre, figures["chain_rejection"][e], figures["chain_ripple"][e],
                 figures["chain_dc_gain"][e]))

    failures = []
    for name in ("stage1_rejection", "stage2_rejection", "interp5_rejection"):
        if figures[name] < REJECTION_DB:
            failures.append(name)
    for name, values, width, signed in (("stage 1 width", stage1, STAGE1_WIDTH, True),
                                        ("stage 2 width", stage2, STAGE2_WIDTH, True),
                                        ("interpolator width", interp5, INTERP5_WIDTH, True),
                                        ("sine width", sine, SINE_WIDTH, False)):
        if not fits(values, width, signed):
            failures.append(name)
    for e in range(3):
        if figures["chain_rejection"][e] < REJECTION_DB:
            failures.append("ensemble %d rejection" % e)
        if figures["chain_ripple"][e] > RIPPLE_DB:
            failures.append("ensemble %d ripple" % e)

    write_verilog(os.path.join(ROOT, "rtl", "dpd_filter_coefficients.vh"), stage1, stage2, interp5, sine)
    write_python(os.path.join(ROOT, "model", "coefficients.py"), stage1, stage2, interp5, sine)

    if failures:
        print("FAIL " + ", ".join(failures))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
