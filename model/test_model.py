import copy
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import adapt
import frontend
import gen_cases
import predistorter
import registers
from amplifier import Amplifier, loop_gain_word
from maroon_dpd import CORE_PERIOD_PS, FB_RESET, FB_STOP, MaroonDpd, Source, edge_time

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


# REGISTERS AT THE PORTS

def plan_for(release_edge, valid=(None, None, None), fb_edges=None):
    rng = np.random.default_rng(6)
    model = MaroonDpd(release_edge=release_edge, sources=gen_cases.sources(rng, 1024, valid=valid),
                      amplifier=Amplifier(compression=0.1, delay=5), fb_edges=fb_edges)
    plan = gen_cases.Plan(model)
    plan.after_init()
    return plan


def clear_beside_pop(release_edge, distance, wstrb=0xF):
    """Counts before and after an UNDERFLOW write with its handshake `distance` edges before an empty pop."""
    plan = plan_for(release_edge, valid=(lambda cycle: False, None, None))
    model = plan.model
    plan.idle(100)
    before = plan.read(gen_cases.UNDERFLOW).data
    frame = (plan.next - model.core_zero) // 40 + 2
    pop = model.core_zero + 40 * frame + frontend.POP_CYCLE[0] + 1
    op = plan.write(gen_cases.UNDERFLOW, 0, wstrb=wstrb, at=pop - distance - 4)
    assert op.handshake == pop - distance
    return before, plan.read(gen_cases.UNDERFLOW).data


@pytest.mark.parametrize("release_edge, distance", [(5, 3), (5, 1), (5, -1), (4, 2), (4, 0), (4, -2)])
def test_underflow_clear_keeps_the_empty_pops_from_its_edge_on(release_edge, distance):
    before, after = clear_beside_pop(release_edge, distance)
    assert before > 1
    assert after == (1 if distance >= 0 else 0)


def test_underflow_write_without_strobes_keeps_the_counts():
    before, after = clear_beside_pop(4, 0, wstrb=0)
    assert after > before > 1


@pytest.mark.parametrize("release_edge", [4, 5])
@pytest.mark.parametrize("earlier", [0, 2])
def test_status_read_after_the_end_shows_busy_low_with_the_outcome(release_edge, earlier):
    plan = plan_for(release_edge)
    model = plan.model
    plan.write(gen_cases.IRQ_ENABLE, gen_cases.EVENTS)
    op, c0 = plan.command(gen_cases.CAPTURE)
    model.add_event(FB_STOP, plan.slot_cycle(c0) + 1, 0)
    end = plan.slot_cycle(c0 + adapt.CAPTURE_SLOTS)
    first = end + 2 - end % 2
    read = plan.read(gen_cases.STATUS, at=first - earlier - 4)
    assert read.handshake == first - earlier
    if earlier:
        assert read.data == gen_cases.BUSY | gen_cases.INIT_DONE
    else:
        assert read.data == gen_cases.INIT_DONE | gen_cases.TIMEOUT
    model.run_until(first + 2)
    assert model.irq_trace[first - 1] == 0 and model.irq_trace[first] == 1


def test_status_read_at_the_first_edge_after_the_end_shows_the_event():
    plan = plan_for(5)
    op, c0 = plan.command(gen_cases.CAPTURE)
    plan.until(plan.slot_cycle(c0 + 100))
    write = plan.start_write(gen_cases.COMMAND, gen_cases.ABORT)
    read = plan.start_read(gen_cases.STATUS, at=write.issue + 4, overlap=True)
    plan.finish(write, read)
    assert plan.slot_cycle(plan.slot_after(write)) == write.handshake + 3
    assert read.data == gen_cases.INIT_DONE | gen_cases.ABORTED


@pytest.mark.parametrize("before", [1, 2])
def test_word_popped_after_fb_rst_n_falls_was_written_before_the_fall(before):
    edges = gen_cases.free_clock(2 * CORE_PERIOD_PS + 3000, [(8000 * CORE_PERIOD_PS, -38441)])
    plan = plan_for(4, fb_edges=edges)
    model = plan.model
    plan.write(gen_cases.IRQ_ENABLE, gen_cases.EVENTS)
    op, c0 = plan.command(gen_cases.CAPTURE)
    fill = gen_cases.filling_edge(model)
    probe = copy.deepcopy(model)
    probe.run_until(fill)
    index, word = probe.fb_popped
    model.add_event(FB_RESET, fill - before, 9, 5)
    fall = model.events[-1].pin_times()[0]
    plan.wait_irq(2000)

    # the fb_clk edge after the input register took the word writes it
    assert edges[index + 2] < fall < edge_time(fill)
    engine = model.engine
    assert engine.fb[255] == word != (0, 0)
    last = [name for edge, name in engine.event_log][-1]
    assert (last, engine.snapshot_valid) == (("CAPTURE_DONE", True) if before == 1 else ("FB_RESET", False))


def test_table_write_changes_only_the_strobed_bytes():
    plan = plan_for(4)
    address = gen_cases.table_address(1, 14)
    plan.write(address, 0x015B_2F73)
    plan.write(address, 0xFEA4_D08C, wstrb=0xC)
    assert plan.read(address).data == 0xFEA4_2F73
    plan.write(address, 0x1234_5678, wstrb=0x3)
    assert plan.read(address).data == 0xFEA4_5678
    plan.write(address, 0x5824_7E7E, wstrb=0)
    assert plan.read(address).data == 0xFEA4_5678
    write = plan.write(gen_cases.table_address(3, 14), 0x5824_7E7E, wstrb=0, expect=registers.SLVERR)
    assert write.resp == registers.SLVERR
