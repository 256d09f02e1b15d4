import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import adapt
import frontend
import predistorter
from amplifier import Amplifier, loop_gain_word
from maroon_dpd import MaroonDpd, Source

SAMPLE_RATE = 2.048e6
OUTPUT_RATE = 40.96e6


def signed_pair(word):
    return predistorter.signed(word >> 16, 16), predistorter.signed(word, 16)


def random_snapshot(seed, level=0.3):
    rng = np.random.default_rng(seed)
    z = (rng.normal(size=256) + 1j * rng.normal(size=256)) * level * 32768 / np.sqrt(2)
    i = np.clip(np.round(z.real), -32768, 32767).astype(int)
    q = np.clip(np.round(z.imag), -32768, 32767).astype(int)
    return list(zip(i.tolist(), q.tolist()))


# FRONT END

def tone_gain(frequency, ensemble=1, amplitude=1024, frames=200):
    """Complex gain from a tone on one ensemble to the combined stream, increments at reset values."""
    engine = frontend.FrontEnd()
    output = []
    for f in range(frames):
        phase = 2 * np.pi * frequency / SAMPLE_RATE * f
        sample = (int(round(amplitude * np.cos(phase))), int(round(amplitude * np.sin(phase))))
        samples = [(0, 0)] * 3
        samples[ensemble] = sample
        output.extend(engine.step_frame(samples, frontend.RESET_INCREMENTS))
    x = np.array([complex(i, q) for i, q in output])[2000:]
    n = np.arange(2000, 2000 + len(x))
    reference = np.exp(2j * np.pi * frequency / OUTPUT_RATE * n)
    return np.vdot(reference, x) / len(x) / (16 * amplitude)


def test_front_end_passes_an_in_band_tone_at_unity_gain():
    gain = tone_gain(0.5e6)
    assert abs(abs(gain) - 1.0) < 0.01


# CORRELATION

def planted_feedback(ref, phase_degrees, lag):
    turn = np.exp(1j * np.radians(phase_degrees))
    fb = [(0, 0)] * 256
    for n in range(256 - lag):
        y = complex(*ref[n]) * turn / 16
        fb[n + lag] = (int(round(y.real)), int(round(y.imag)))
    return fb


def test_correlation_finds_a_planted_lag_in_every_quadrant():
    ref = random_snapshot(1)
    for phase in (0, 90, 180, 270):
        fb = planted_feedback(ref, phase, 23)
        correction = signed_pair(loop_gain_word(phase))
        lag, real, imag = adapt.correlate(ref, fb, *correction)
        assert lag == 23 and real > 360 and abs(imag) < 24


def test_correlation_without_correction_reports_the_loop_phase():
    ref = random_snapshot(2)
    lag, real, imag = adapt.correlate(ref, planted_feedback(ref, 90, 7), 0x4000, 0)
    assert lag == 7 and abs(real) < 24 and imag > 360


# LMS

def loop_error_power(ref, tables, amplifier, correction):
    fb = []
    for n in range(256):
        history = [ref[n - m] if n >= m else (0, 0) for m in range(3)]
        fb.append(amplifier.observe(n, predistorter.predistort(history, tables, 3, False)))
    errors = [adapt.loop_error(ref[n], fb[n], correction) for n in range(4, 192)]
    return fb, np.mean([e_i * e_i + e_q * e_q for e_i, e_q in errors])


def test_lms_reduces_the_error_of_a_compressing_amplifier():
    ref = random_snapshot(3)
    tables = adapt.initial_tables(3)
    amplifier = Amplifier(compression=0.4, phase_degrees=90)
    correction = signed_pair(loop_gain_word(90))
    powers = []
    for _ in range(4):
        fb, power = loop_error_power(ref, tables, amplifier, correction)
        powers.append(power)
        adapt.lms_update(tables, ref, fb, 0, correction, 16, 3)
    assert powers[-1] < 0.5 * powers[0]


# PREDISTORTER

def test_full_scale_sample_takes_the_top_entry():
    p = predistorter.squared_magnitude(0x7FF0, 0x7FF0)
    assert predistorter.table_index(p) == (511, 128)
    assert predistorter.nearest_entry(p) == 511


# PORT MODEL

def test_dac_follows_the_combined_sample_thirteen_cycles_later():
    rng = np.random.default_rng(4)
    samples = [[(int(i), int(q)) for i, q in rng.integers(-600, 600, size=(64, 2))] for _ in range(3)]
    model = MaroonDpd(release_edge=4, sources=[Source(s) for s in samples])
    model.run_until(model.core_zero + 1400)
    zero = model.core_zero
    nonzero = 0
    for n in range(260, 600):
        x_i, x_q = model.x[n]
        expected = predistorter.bypass_output(x_i, x_q)
        assert model.dac_trace[zero + 2 * n + 13] == expected
        assert model.dac_trace[zero + 2 * n + 14] == expected
        nonzero += expected != (0, 0)
    assert nonzero > 300


def test_sources_that_never_stop_transfer_once_a_frame():
    samples = [[(1, 1)] * 8 for _ in range(3)]
    model = MaroonDpd(release_edge=5, sources=[Source(s) for s in samples])
    start = model.core_zero + 400
    model.run_until(start + 4000)
    for e in range(3):
        transfers = sum(1 for k in range(start, start + 4000)
                        if (model.in_lines[k] >> (25 * e + 24)) & 1 and model.out_lines[k][2][e])
        assert transfers == 100
