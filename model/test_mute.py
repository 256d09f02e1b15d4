import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import adapt
import predistorter
import registers
from amplifier import Amplifier
from gen_cases import (ABORT, ADAPT, AUTO, CAPTURE, COMMAND, CONTROL, EVENTS, INIT_DONE, IRQ_ENABLE, MUTE,
                       SNAPSHOT_VALID, STATUS, Plan, busiest_entries, sources, table_address)
from maroon_dpd import CORE_RESET, MaroonDpd

UNITY_WORD = 0x4000_0000


def block(release_edge, seed=5):
    rng = np.random.default_rng(seed)
    model = MaroonDpd(release_edge=release_edge, fb_offset=release_edge % 2, sources=sources(rng, 1024),
                      amplifier=Amplifier(compression=0.2, delay=6))
    return Plan(model)


def ready(release_edge, seed=5):
    plan = block(release_edge, seed)
    plan.after_init()
    plan.write(IRQ_ENABLE, EVENTS)
    return plan


def capture(plan):
    plan.command(CAPTURE)
    plan.wait_irq(2000)
    plan.idle(8)
    plan.write(STATUS, EVENTS)


def sample_start(model, cycle):
    """Edge that starts the DAC sample shown in `cycle`: samples start in the phase-B cycles."""
    return cycle if model.core_cycle(cycle) % 2 == 1 else cycle - 1


def muted_span(model, on, off):
    """Cycles whose sample starts at or after edge on + 2 and before the first one at or after off + 2."""
    return [k for k in range(on, off + 8) if on + 2 <= sample_start(model, k) < sample_start(model, off + 3)]


def events_after(model, edge):
    return [name for at, name in model.engine.event_log if at > edge]


# REGISTER

def test_mute_is_read_write_and_resets_to_zero():
    plan = ready(4)
    plan.read(CONTROL, expect=0)
    plan.write(CONTROL, 0xFFFF_FFFF)
    plan.read(CONTROL, expect=AUTO | MUTE)
    plan.write(CONTROL, AUTO)
    plan.read(CONTROL, expect=AUTO)


def test_mute_keeps_its_value_on_a_write_with_wstrb0_low():
    plan = ready(4)
    plan.write(CONTROL, MUTE, wstrb=0xE)
    plan.read(CONTROL, expect=0)
    plan.write(CONTROL, MUTE)
    plan.write(CONTROL, 0, wstrb=0xE)
    plan.read(CONTROL, expect=MUTE)
    plan.write(CONTROL, 0, wstrb=0x1)
    plan.read(CONTROL, expect=0)


def test_command_response_while_muted():
    bank = registers.RegisterFile()
    bank.values["CONTROL"] = MUTE
    core = registers.CoreStatus(init_done=True, snapshot_valid=True)
    for bits in (CAPTURE, ADAPT, CAPTURE | ADAPT):
        assert bank.command_response(bits, 0xF, core) == (registers.SLVERR, None)
    assert bank.command_response(ABORT, 0xF, core) == (registers.OKAY, (0, 0, 1))
    assert bank.command_response(ABORT | CAPTURE | ADAPT, 0xF, core) == (registers.OKAY, (0, 0, 1))
    assert bank.command_response(CAPTURE, 0xE, core) == (registers.OKAY, None)
    bank.values["CONTROL"] = 0
    assert bank.command_response(ADAPT, 0xF, core) == (registers.OKAY, (0, 1, 0))


# DAC

@pytest.mark.parametrize("release_edge, on_boundary", [(4, False), (5, True)])
def test_dac_is_zero_from_the_first_sample_at_or_after_h_plus_2(release_edge, on_boundary):
    plan = ready(release_edge)
    model = plan.model
    on = plan.write(CONTROL, MUTE)
    plan.idle(200)
    off = plan.write(CONTROL, 0)
    model.run_until(off.handshake + 100)
    assert (sample_start(model, on.handshake) == on.handshake) == on_boundary

    span = muted_span(model, on.handshake, off.handshake)
    first = on.handshake + (2 if on_boundary else 3)
    last = off.handshake + (2 if on_boundary else 3)
    assert span == list(range(first, last))
    zero = model.core_zero
    for k in range(on.handshake - 20, off.handshake + 40):
        shown = model.dac[(k - zero - 13) // 2]
        assert model.dac_trace[k] == ((0, 0) if k in span else shown)
    for k in (first - 1, first, last - 1, last):
        assert model.dac[(k - zero - 13) // 2] != (0, 0)


def test_output_resumes_with_latency_12_after_unmute():
    plan = ready(5)
    model = plan.model
    plan.write(CONTROL, MUTE)
    plan.idle(300)
    off = plan.write(CONTROL, 0)
    model.run_until(off.handshake + 400)
    zero = model.core_zero
    resumed = [n for n in model.x if off.handshake + 2 <= zero + 2 * n + 13 < off.handshake + 380]
    assert len(resumed) > 150
    for n in resumed:
        # E0 loads x(n) at the end of cycle 2n, and the DAC register 12 edges later
        expected = predistorter.bypass_output(*model.x[n])
        assert model.dac_trace[zero + 2 * n + 13] == expected
        assert model.dac_trace[zero + 2 * n + 14] == expected
    assert sum(model.dac_trace[zero + 2 * n + 13] != (0, 0) for n in resumed) > 150


# COMMANDS ENDED BY MUTE

def command_phase(release_edge, phase, end):
    """Runs a command to `phase` and ends it with `end` ("mute" or "abort") written so that its slot is ca.
    Returns the plan, ca, the handshake edge and the engine state before."""
    plan = ready(release_edge)
    model = plan.model
    if phase == "wait":
        plan.write(CONTROL, AUTO)
    if phase in ("correlation", "decision", "lms"):
        capture(plan)
    op, start = plan.command(ADAPT if phase in ("correlation", "decision", "lms") else CAPTURE)
    writes = len(model.engine.table_writes)
    ca = start + {"capture": 100, "wait": 800, "correlation": 40, "decision": adapt.LMS_START_SLOT,
                  "lms": adapt.LMS_START_SLOT + 41}[phase]
    model.run_until(plan.slot_cycle(ca) - 40)
    before = {"corr": model.engine.corr, "writes": writes, "mode": model.engine.mode}
    if end == "mute":
        op = plan.write_in_slot(CONTROL, (AUTO if phase == "wait" else 0) | MUTE, ca)
    else:
        op = plan.write_in_slot(COMMAND, ABORT, ca)
    model.run_until(plan.slot_cycle(ca) + 2 * 1100)
    return plan, ca, op.handshake, before


PHASES = ["capture", "wait", "correlation", "decision", "lms"]


@pytest.mark.parametrize("release_edge", [4, 5])
@pytest.mark.parametrize("phase", PHASES)
def test_mute_ends_a_command_as_an_abort_written_at_h(phase, release_edge):
    muted, ca, h, before = command_phase(release_edge, phase, "mute")
    aborted, ca_abort, h_abort, _ = command_phase(release_edge, phase, "abort")
    assert (ca, h) == (ca_abort, h_abort)
    for plan in (muted, aborted):
        engine = plan.model.engine
        assert engine.event_log == aborted.model.engine.event_log
        assert engine.table_writes == aborted.model.engine.table_writes
        assert (engine.corr, engine.snapshot_valid, engine.mode) == (aborted.model.engine.corr, False, "idle")

    model = muted.model
    edge = muted.slot_cycle(ca) - model.core_zero
    assert "ABORTED" in [name for at, name in model.engine.event_log if at == edge]
    assert events_after(model, edge) == []
    assert before["mode"] == {"capture": "capture", "wait": "wait"}.get(phase, "adapt")
    writes = len(model.engine.table_writes) - before["writes"]
    if phase == "lms":
        # steps 0 to 20 read before ca, and step 20 writes in slot ca
        assert writes == 21 * model.taps
        assert "TABLES_CHANGED" in [name for at, name in model.engine.event_log if at == edge]
    else:
        assert writes == 0
        assert "TABLES_CHANGED" not in [name for at, name in model.engine.event_log]
    if phase in ("decision", "correlation"):
        assert model.engine.corr == before["corr"]


def test_no_adaptation_follows_a_wait_that_mute_ended():
    plan, ca, h, before = command_phase(5, "wait", "mute")
    model = plan.model
    assert before["mode"] == "wait"
    assert model.engine.mode == "idle"
    assert not model.engine.busy()
    assert not any(slot >= ca for slot, tap, entry, value in model.engine.table_writes)


@pytest.mark.parametrize("mute_first", [True, False])
def test_mute_and_abort_end_a_capture_once(mute_first):
    plan = ready(4)
    model = plan.model
    op, c0 = plan.command(CAPTURE)
    plan.until(plan.slot_cycle(c0 + 50))
    if mute_first:
        first = plan.write(CONTROL, MUTE)
        plan.command(ABORT)
    else:
        first = plan.command(ABORT)[0]
        plan.write(CONTROL, MUTE)
    model.run_until(plan.slot_cycle(c0 + 400))
    ca = (first.handshake + 3 - model.core_zero) // 2
    assert [entry for entry in model.engine.event_log if entry[0] > 2 * c0] == [(2 * ca, "ABORTED")]


def test_abort_after_mute_in_lms_keeps_the_steps_of_the_mute_slot():
    plan = ready(4)
    model = plan.model
    capture(plan)
    op, a0 = plan.command(ADAPT)
    writes = len(model.engine.table_writes)
    ca = a0 + adapt.LMS_START_SLOT + 41
    plan.write_in_slot(CONTROL, MUTE, ca)
    plan.command(ABORT)
    model.run_until(plan.slot_cycle(ca) + 200)
    assert len(model.engine.table_writes) - writes == 21 * model.taps
    assert [name for at, name in model.engine.event_log if at >= 2 * a0] == ["TABLES_CHANGED", "ABORTED"]


def test_capture_and_adapt_answer_slverr_while_muted():
    plan = ready(5)
    model = plan.model
    capture(plan)
    plan.write(CONTROL, MUTE)
    acknowledged = model.engine.cmd_ack
    for bits in (CAPTURE, ADAPT, CAPTURE | ADAPT):
        plan.write(COMMAND, bits, expect=registers.SLVERR)
    plan.idle(20)
    plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID)
    assert model.engine.cmd_ack == acknowledged
    for bits in (0, ABORT, ABORT | CAPTURE, ABORT | ADAPT):
        plan.write(COMMAND, bits)
    plan.idle(20)
    plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID)
    assert model.engine.cmd_ack != acknowledged
    assert model.engine.mode == "idle" and model.engine.snapshot_valid
    plan.write(CONTROL, 0)
    plan.command(ADAPT)
    plan.idle(20)
    plan.read(STATUS)
    assert model.engine.mode == "adapt"


# INITIALIZATION, HOST ACCESS AND RESET

def test_table_initialization_runs_while_muted():
    plans = [block(4), block(4)]
    muted, plain = plans
    muted.write(CONTROL, MUTE, at=muted.model.ctrl_release)
    for plan in plans:
        plan.after_init()
        plan.read(STATUS)
    assert muted.model.engine.table_writes == plain.model.engine.table_writes
    assert muted.model.engine.init_done and not muted.model.engine.busy()
    start = muted.model.ctrl_release + 8
    end = muted.model.core_zero + 2 * 2 * adapt.INIT_SLOTS
    assert all(muted.model.dac_trace[k] == (0, 0) for k in range(start, end))
    assert sum(plain.model.dac_trace[k] != (0, 0) for k in range(start, end)) > 300


def test_host_table_write_while_muted_shows_once_unmuted():
    plans = [ready(5), ready(5), ready(5)]
    entries = None
    for muted, written, plan in zip((True, False, True), (True, True, False), plans):
        plan.until(2000)
        if entries is None:
            entries = busiest_entries(plan.model)
        if muted:
            plan.write(CONTROL, MUTE)
        if written:
            for entry in entries:
                plan.write(table_address(0, entry), 0x2000_0000)
            plan.read(table_address(0, entries[0]), expect=0x2000_0000)
        plan.until(2600)
        off = plan.write(CONTROL, 0)
        plan.model.run_until(3400)
    resumed = off.handshake + 4
    traces = [plan.model.dac_trace[resumed:] for plan in plans]
    assert traces[0] == traces[1]
    assert sum(a != b for a, b in zip(traces[0], traces[2])) > 20
    assert plans[0].model.engine.tables == plans[1].model.engine.tables


def test_rst_n_clears_mute():
    plan = ready(4)
    model = plan.model
    plan.write(CONTROL, MUTE)
    cycle = plan.next + 40
    model.add_event(CORE_RESET, cycle, 9)
    model.run_until(cycle + 10)
    plan.until(model.ctrl_release)
    plan.read(CONTROL, at=model.ctrl_release, expect=0)
    plan.after_init()
    model.run_until(model.core_zero + 1400)
    zero = model.core_zero
    for n in range(260, 600):
        assert model.dac_trace[zero + 2 * n + 13] == predistorter.bypass_output(*model.x[n])
