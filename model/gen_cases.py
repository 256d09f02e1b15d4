import copy
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import adapt
import frontend
import registers
from amplifier import Amplifier, loop_gain_word
import predistorter
from maroon_dpd import (CORE_PERIOD_PS, CORE_RESET, DAC_LATENCY, FB_RESET, FB_STOP, WRITE as WRITE_OPERATION,
                        Event, MaroonDpd, Source)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

FULL = 0xFFFFFFFF
SAMPLE_RATE = 2.048e6
BAND_EDGE = 0.768e6

# REGISTER ADDRESSES
ID = 0x00
CONFIG = 0x04
CONTROL = 0x08
COMMAND = 0x0C
STATUS = 0x10
IRQ_ENABLE = 0x14
LOOP_GAIN = 0x18
MU_SHIFT = 0x1C
THRESHOLD = 0x20
CORR_LAG = 0x24
CORR_COUNTS = 0x28
ROT_INC0 = 0x2C
ROT_INC1 = 0x30
ROT_INC2 = 0x34
UNDERFLOW = 0x38

CAPTURE = 1
ADAPT = 2
ABORT = 4

AUTO = 1 << registers.AUTO
MUTE = 1 << registers.MUTE

BUSY = 1 << registers.BUSY
INIT_DONE = 1 << registers.INIT_DONE
SNAPSHOT_VALID = 1 << registers.SNAPSHOT_VALID
CAPTURE_DONE = 1 << registers.CAPTURE_DONE
ADAPT_DONE = 1 << registers.ADAPT_DONE
NO_LOCK = 1 << registers.NO_LOCK
TIMEOUT = 1 << registers.TIMEOUT
FB_RESET_EVENT = 1 << registers.FB_RESET
ABORTED = 1 << registers.ABORTED
TABLES_CHANGED = 1 << registers.TABLES_CHANGED
EVENTS = registers.EVENT_MASK

ADAPT_CYCLES = 2 * (adapt.LMS_START_SLOT + 2 * adapt.LMS_STEPS)


def table_address(tap, entry):
    return registers.TABLE_BASE + registers.TABLE_STRIDE * tap + 4 * entry


# STIMULUS

def ofdm(rng, count, level_dbfs=-12.0, tones=96):
    """Sum of random tones inside the ensemble band, 12-bit, at the given RMS level."""
    frequencies = rng.uniform(-BAND_EDGE, BAND_EDGE, tones) / SAMPLE_RATE
    phases = rng.uniform(0, 2 * np.pi, tones)
    n = np.arange(count)[:, None]
    signal = np.exp(1j * (2 * np.pi * frequencies[None, :] * n + phases[None, :])).sum(axis=1)
    signal *= 2048 * 10 ** (level_dbfs / 20) / np.sqrt(np.mean(np.abs(signal) ** 2))
    i = np.clip(np.round(signal.real), -2048, 2047).astype(int)
    q = np.clip(np.round(signal.imag), -2048, 2047).astype(int)
    return list(zip(i.tolist(), q.tolist()))


def sources(rng, count, level_dbfs=-12.0, valid=(None, None, None)):
    return [Source(ofdm(rng, count, level_dbfs), valid[e]) for e in range(3)]


# AXI SEQUENCE

class Plan:
    """Issues AXI operations one after another on a model, each at the earliest even cycle allowed."""

    def __init__(self, model):
        self.model = model
        self.next = model.ctrl_release

    def _issue(self, at):
        cycle = max(self.next, self.model.last_done + 2)
        if at is not None:
            if at < cycle:
                raise ValueError("operation wanted at %d, earliest %d" % (at, cycle))
            cycle = at
        return cycle + (cycle % 2)

    def _after(self, op, gap):
        self.next = op.done + 2 + gap
        return op

    def read(self, address, mask=FULL, at=None, gap=0, expect=None, **timing):
        op = self.model.read(self._issue(at), address, mask, **timing)
        if expect is not None and (op.data != expect & op.mask or op.resp != registers.OKAY):
            raise ValueError("read of 0x%04X at %d gives 0x%08X/%d, wanted 0x%08X"
                             % (address, op.issue, op.data, op.resp, expect))
        return self._after(op, gap)

    def write(self, address, data, wstrb=0xF, at=None, gap=0, expect=registers.OKAY, **timing):
        op = self.model.write(self._issue(at), address, data, wstrb, **timing)
        if expect is not None and op.resp != expect:
            raise ValueError("write of 0x%04X at %d answers %d" % (address, op.issue, op.resp))
        return self._after(op, gap)

    def fails(self, address, data=None, wstrb=0xF, at=None):
        """A write (data given) or read that must answer SLVERR."""
        if data is None:
            op = self.model.read(self._issue(at), address)
        else:
            op = self.model.write(self._issue(at), address, data, wstrb)
        if op.resp != registers.SLVERR:
            raise ValueError("access to 0x%04X at %d did not answer SLVERR" % (address, op.issue))
        return self._after(op, 0)

    def start_write(self, address, data, wstrb=0xF, at=None, overlap=False, **timing):
        """A write that is issued and left running, at `at` beside the other channel when `overlap` is set."""
        issue = at if overlap else self._issue(at)
        return self.model.start_write(issue, address, data, wstrb, overlap=overlap, **timing)

    def start_read(self, address, mask=FULL, at=None, overlap=False, **timing):
        issue = at if overlap else self._issue(at)
        return self.model.start_read(issue, address, mask, overlap=overlap, **timing)

    def finish(self, *ops):
        for op in ops:
            self.model.complete(op)
        self.next = max(op.done for op in ops) + 2

    def wait_irq(self, limit, at=None):
        op = self.model.wait_irq(self._issue(at), limit)
        return self._after(op, 0)

    def irq_low(self, at=None):
        op = self.model.irq_low(self._issue(at))
        return self._after(op, 0)

    def idle(self, cycles):
        self.next = max(self.next, self.model.last_done + 2) + cycles

    def until(self, cycle):
        self.next = max(self.next, cycle)

    def command(self, bits, at=None, expect=registers.OKAY):
        op = self.write(COMMAND, bits, at=at, expect=expect)
        return op, self.slot_after(op)

    def slot_after(self, op):
        """Command slot of a COMMAND write: the first slot boundary at or after edge h + 2."""
        core = op.handshake + 2 - self.model.core_zero
        return (core + 1) // 2

    def slot_cycle(self, slot):
        return self.model.core_zero + 2 * slot

    def command_in_slot(self, bits, slot):
        """A COMMAND write issued so that its command slot is `slot`."""
        handshake = self.model.core_zero + 2 * slot - 2
        issue = handshake - 4 - (handshake % 2)
        op, landed = self.command(bits, at=issue)
        if landed != slot:
            raise ValueError("command meant for slot %d lands in slot %d" % (slot, landed))
        return op

    def handshake_for_slot(self, slot):
        """The ctrl_clk edge h whose first slot boundary at or after h + 2 starts `slot`."""
        boundary = self.slot_cycle(slot)
        return boundary - 2 - boundary % 2

    def write_in_slot(self, address, data, slot, expect=registers.OKAY):
        """A register write whose handshake h makes `slot` the command slot of a command written at h."""
        handshake = self.handshake_for_slot(slot)
        op = self.write(address, data, at=handshake - 4, expect=expect)
        if op.handshake != handshake:
            raise ValueError("write meant for edge %d handshakes at %d" % (handshake, op.handshake))
        return op

    def after_init(self):
        self.until(self.model.core_zero + 2 * 2 * adapt.INIT_SLOTS + 4)

    def read_tables(self, entries):
        for tap, entry in entries:
            self.read(table_address(tap, entry))

    def read_snapshots(self, indices):
        for index in indices:
            self.read(registers.REF_SNAPSHOT_BASE + 4 * index)
            self.read(registers.FB_SNAPSHOT_BASE + 4 * index)


def touched_entries(model, first_slot, limit=48):
    """Table entries written by the engine from a slot on, at most `limit`, in order of first write."""
    seen = []
    for slot, tap, entry, value in model.engine.table_writes:
        if slot >= first_slot and (tap, entry) not in seen:
            seen.append((tap, entry))
    return seen[:limit]


# CASE FILES

def write_case(name, model, flags=2, window=(0, 0)):
    model.run_until(max(model.cycle, model.last_done + 64, window[1] + 40))
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    events = [event for event in model.events[1:]]
    feedback = model.fb_words[:model.fb_needed]
    edges = [] if model.fb_edges is None else model.fb_edges[:model.fb_next_edge + 4]
    param = [model.cycle, len(feedback), model.fb_offset, len(model.ops), len(events), flags,
             model.release_edge, window[0], window[1], len(model.ops), len(edges)] + [0] * 5

    def dump(file, words, digits):
        with open(os.path.join(folder, file), "w") as handle:
            for word in words:
                handle.write("%0*x\n" % (digits, word))

    dump("param.hex", param, 8)
    dump("in.hex", model.in_lines, 19)
    out = []
    for check_ready, check_dac, ready, dac_valid, dac in model.out_lines:
        word = (check_ready << 33) | (check_dac << 32) | (ready[2] << 31) | (ready[1] << 30) | (ready[0] << 29)
        word |= (dac_valid << 28) | ((dac[0] & 0x3FFF) << 14) | (dac[1] & 0x3FFF)
        out.append(word)
    dump("out.hex", out, 9)
    dump("fb.hex", [((i & 0xFFF) << 12) | (q & 0xFFF) for i, q in feedback], 6)
    dump("axi.hex", [op.word() for op in model.ops], 32)
    dump("evt.hex", [event.word() for event in events], 16)
    dump("timing.hex", [op.timing_word() for op in model.ops], 8)
    if edges:
        dump("fbclk.hex", edges, 8)
    return param


def figures(model, window):
    start, end = window
    transfers = [0, 0, 0]
    for k in range(start, end):
        line = model.in_lines[k]
        ready = model.out_lines[k][2]
        for e in range(3):
            if (line >> (25 * e + 24)) & 1 and ready[e]:
                transfers[e] += 1
    valid = sum(model.out_lines[k][3] for k in range(start, end))
    return (end - start) / min(transfers), (end - start) / valid


# MUTE

def first_muted_sample(model, handshake):
    """Start edge of the first DAC sample that a CONTROL write at edge `handshake` reaches."""
    edge = handshake + 2
    return edge + (edge - model.core_zero + 1) % 2


def mute_value(model, on):
    return (model.registers.values["CONTROL"] & AUTO) | (MUTE if on else 0)


def check_visible(model, handshake):
    """The samples on both sides of the first one that a MUTE write reaches must be nonzero without the mute, so
    that the DAC shows a mute or unmute that acts one sample early or late."""
    n = (first_muted_sample(model, handshake) - model.core_zero - DAC_LATENCY) // 2
    if (0, 0) in (model.dac.get(n - 1, (0, 0)), model.dac.get(n, (0, 0))):
        raise ValueError("MUTE written at edge %d meets a zero DAC sample" % handshake)


def set_mute(plan, on):
    """CONTROL.MUTE written with AUTO kept."""
    op = plan.write(CONTROL, mute_value(plan.model, on))
    check_visible(plan.model, op.handshake)
    return op


def mute_with_status(plan, delay, slot=None):
    """MUTE set, and beside it a STATUS read that handshakes `delay` cycles after the write. A command that the
    MUTE ends shows ABORTED in a read at h + 4, and not yet in one at h + 2. With `slot` the write makes it the
    abort slot."""
    model = plan.model
    at = None if slot is None else plan.handshake_for_slot(slot) - 4
    write = plan.start_write(CONTROL, mute_value(model, True), at=at)
    read = plan.start_read(STATUS, at=write.issue + delay, overlap=True)
    plan.finish(write, read)
    if read.handshake != write.handshake + delay or (slot is not None and write.handshake != at + 4):
        raise ValueError("MUTE write at %d and STATUS read at %d" % (write.handshake, read.handshake))
    if bool(read.data & ABORTED) != (delay >= 4):
        raise ValueError("STATUS read at %d gives 0x%08X" % (read.handshake, read.data))
    check_visible(model, write.handshake)


def mute_window(plan, cycles=240):
    set_mute(plan, True)
    plan.read(STATUS)
    plan.idle(cycles)
    set_mute(plan, False)
    plan.idle(40)


def snapshot_boundary(plan, c0, ca, before):
    """Reference words of the slots on either side of an abort at slot ca. The word of slot ca - 1 is new, and
    the word of slot ca must still hold the capture before, given as `before`."""
    model = plan.model
    new = model.x.get(ca - 1, (0, 0))
    if before[ca - c0 - 1] == new or before[ca - c0] == model.x.get(ca, (0, 0)):
        raise ValueError("reference words around slot %d match the capture before" % ca)
    plan.read(registers.REF_SNAPSHOT_BASE + 4 * (ca - c0 - 1))
    plan.read(registers.REF_SNAPSHOT_BASE + 4 * (ca - c0))


def busiest_entries(model, count=2, slots=1000):
    """Pairs of adjacent tap 0 entries that the recent combined samples interpolate between most often."""
    indices = {}
    for n in range(max(model.x) - slots, max(model.x)):
        x = model.x.get(n, (0, 0))
        k = predistorter.table_index(predistorter.squared_magnitude(x[0], x[1]))[0]
        indices[k] = indices.get(k, 0) + 1
    busiest = sorted(indices, key=lambda k: -indices[k])[:count]
    return sorted({entry for k in busiest for entry in (k, min(k + 1, 511))})


def mute_registers(plan):
    """CONTROL.MUTE reads back, and a write with wstrb[0] low leaves it."""
    plan.read(CONTROL, expect=0)
    plan.write(CONTROL, MUTE, wstrb=0xE)
    plan.read(CONTROL, expect=0)
    plan.idle(40)
    set_mute(plan, True)
    plan.read(CONTROL, expect=MUTE)
    plan.write(CONTROL, 0, wstrb=0xE)
    plan.read(CONTROL, expect=MUTE)
    plan.idle(40)
    plan.write(CONTROL, 0xFFFF_FFFF)
    plan.read(CONTROL, expect=AUTO | MUTE)
    op = plan.write(CONTROL, ~MUTE & FULL, wstrb=0x1)
    check_visible(plan.model, op.handshake)
    plan.read(CONTROL, expect=AUTO)
    plan.write(CONTROL, 0)
    plan.idle(40)


def mute_commands(plan):
    """CAPTURE and ADAPT answer SLVERR while muted, every other COMMAND write OKAY, and none starts anything.
    ADAPT after the unmute runs, and MUTE then ends it in the correlation. Needs SNAPSHOT_VALID."""
    plan.write(IRQ_ENABLE, EVENTS)
    plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID)
    set_mute(plan, True)
    for bits in (CAPTURE, ADAPT, CAPTURE | ADAPT):
        plan.write(COMMAND, bits, expect=registers.SLVERR)
        plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID)
    plan.write(COMMAND, CAPTURE, wstrb=0xE)
    for bits in (0, ABORT, ABORT | CAPTURE, ABORT | ADAPT):
        plan.write(COMMAND, bits)
    plan.idle(8)
    plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID)
    plan.irq_low()
    set_mute(plan, False)

    op, a0 = plan.command(ADAPT)
    plan.read(STATUS, expect=BUSY | INIT_DONE | SNAPSHOT_VALID)
    plan.until(plan.slot_cycle(a0 + 30))
    mute_with_status(plan, 2)
    plan.wait_irq(100)
    plan.read(STATUS, expect=INIT_DONE | ABORTED)
    plan.write(STATUS, EVENTS)
    plan.idle(40)
    plan.read(STATUS, expect=INIT_DONE)
    plan.irq_low()
    set_mute(plan, False)
    plan.fails(COMMAND, ADAPT)


def mute_table_write(plan):
    """Host table writes while muted answer OKAY and show at the DAC once unmuted."""
    set_mute(plan, True)
    entries = busiest_entries(plan.model)
    for entry in entries:
        plan.write(table_address(0, entry), 0x2000_0000)
    plan.read(table_address(0, entries[0]), expect=0x2000_0000)
    plan.idle(60)
    set_mute(plan, False)
    plan.idle(400)
    for entry in entries:
        plan.write(table_address(0, entry), 0x4000_0000)


def capture_muted(plan, slot, abort_first=False):
    """A capture that MUTE ends at slot c0 + `slot`, and an ABORT written right after it that finds the engine
    idle. With `abort_first` the ABORT comes first and the MUTE finds the engine idle. The reference words on
    either side of the abort slot show that slot exactly, so the snapshot before must be full. Returns with MUTE
    set and the events cleared."""
    before = list(plan.model.engine.ref)
    op, c0 = plan.command(CAPTURE)
    plan.read(STATUS, expect=BUSY | INIT_DONE)
    if abort_first:
        plan.until(plan.slot_cycle(c0 + slot) - 12)
        op, ca = plan.command(ABORT)
        set_mute(plan, True)
    else:
        ca = c0 + slot
        plan.write_in_slot(CONTROL, (plan.model.registers.values["CONTROL"] & AUTO) | MUTE, ca)
        plan.command(ABORT)
    plan.wait_irq(100)
    plan.read(STATUS, expect=INIT_DONE | ABORTED)
    plan.write(STATUS, EVENTS)
    plan.idle(40)
    plan.read(STATUS, expect=INIT_DONE)
    plan.irq_low()
    snapshot_boundary(plan, c0, ca, before)
    plan.fails(COMMAND, ADAPT)


def adapt_muted(plan, slot, abort_after=False):
    """An adaptation that MUTE ends at slot a0 + `slot`, on a new full snapshot. Returns a0, with MUTE set."""
    capture(plan)
    plan.write(STATUS, EVENTS)
    op, a0 = plan.command(ADAPT)
    plan.until(plan.slot_cycle(a0 + slot) - 40)
    plan.write_in_slot(CONTROL, MUTE, a0 + slot)
    if abort_after:
        plan.command(ABORT)
    return a0


def mute_aborts(plan):
    """MUTE against a capture, the correlation and LMS, alone and beside an ABORT. The engine must be idle with
    IRQ_ENABLE at EVENTS, LOOP_GAIN matching the loop, and a full snapshot from an earlier capture."""
    model = plan.model

    # capture, ABORT and MUTE in both orders
    capture_muted(plan, 100)
    set_mute(plan, False)
    capture(plan)
    plan.write(STATUS, EVENTS)
    capture_muted(plan, 60, abort_first=True)
    set_mute(plan, False)

    # correlation
    capture(plan)
    plan.write(STATUS, EVENTS)
    corr = model.engine.corr
    op, a0 = plan.command(ADAPT)
    plan.until(plan.slot_cycle(a0 + 40))
    mute_with_status(plan, 4)
    plan.wait_irq(100)
    plan.read(STATUS, expect=INIT_DONE | ABORTED)
    plan.read(CORR_LAG)
    plan.read(CORR_COUNTS)
    plan.write(STATUS, EVENTS)
    plan.read_tables([(0, 0), (0, 30), (1, 30), (2, 60)])
    set_mute(plan, False)

    # decision slot: no step runs, and the correlation results stay those of the adaptation before
    a0 = adapt_muted(plan, adapt.LMS_START_SLOT)
    if adapt.correlate(model.engine.ref, model.engine.fb, *model.engine.loop_gain) == corr:
        raise ValueError("the muted search would load the results that it must keep")
    plan.wait_irq(100)
    plan.read(STATUS, expect=INIT_DONE | ABORTED)
    plan.read(CORR_LAG)
    plan.read(CORR_COUNTS)
    plan.write(STATUS, EVENTS)
    set_mute(plan, False)
    plan.idle(200)

    # LMS: the step read in the slot before the abort slot writes in the abort slot, and the ABORT written
    # right after the MUTE finds the engine idle
    a0 = adapt_muted(plan, adapt.LMS_START_SLOT + 41, abort_after=True)
    plan.wait_irq(100)
    plan.read(STATUS, expect=INIT_DONE | ABORTED | TABLES_CHANGED)
    plan.read(CORR_LAG)
    plan.read(CORR_COUNTS)
    plan.write(STATUS, EVENTS)
    plan.idle(40)
    plan.read(STATUS, expect=INIT_DONE)
    plan.read_tables(touched_entries(model, a0, limit=24))
    set_mute(plan, False)
    plan.idle(400)


def mute_auto(plan):
    """MUTE in the wait of automatic mode and in an automatic capture. CONTROL.AUTO must be set, the engine
    idle with IRQ_ENABLE at EVENTS, and the snapshot full."""
    model = plan.model

    # wait
    op, c0 = plan.command(CAPTURE)
    plan.until(plan.slot_cycle(c0 + 700))
    plan.read(STATUS, expect=BUSY | INIT_DONE | SNAPSHOT_VALID)
    if model.engine.mode != "wait":
        raise ValueError("automatic capture at slot %d is not waiting at slot %d" % (c0, c0 + 700))
    mute_with_status(plan, 4, slot=c0 + 800)
    plan.wait_irq(100)
    plan.read(STATUS, expect=INIT_DONE | ABORTED)
    plan.write(STATUS, EVENTS)
    plan.until(plan.slot_cycle(c0 + 1024) + 200)
    plan.read(STATUS, expect=INIT_DONE)
    plan.irq_low()
    plan.read_tables([(0, 0), (0, 40), (1, 40), (2, 100)])
    set_mute(plan, False)
    plan.fails(COMMAND, ADAPT)
    plan.idle(200)

    # capture, after the full capture that the wait ended
    capture_muted(plan, 70)
    set_mute(plan, False)
    plan.idle(200)


def on_sample_boundary(model):
    """True when every ctrl_clk edge starts a phase-B cycle, and so a DAC sample."""
    return model.core_zero % 2 == 1


def core_reset(plan, earliest, boundary, length=9):
    """rst_n low for `length` cycles from the first cycle at or after `earliest` after which ctrl_clk edges start
    DAC samples (`boundary`) or fall inside them. Runs the model to the control release."""
    model = plan.model
    cycle = earliest + (earliest + length + 2 - int(boundary)) % 2
    model.add_event(CORE_RESET, cycle, length)
    model.run_until(cycle + length + 1)
    plan.until(model.ctrl_release)
    if on_sample_boundary(model) != boundary:
        raise ValueError("reset at %d gives the wrong release cycle" % cycle)


def mute_resets(plan):
    """rst_n while muted restarts the block unmuted, and MUTE through the table initialization leaves it to run.
    Each reset moves h to the other place in a DAC sample."""
    model = plan.model

    set_mute(plan, True)
    plan.idle(100)
    core_reset(plan, plan.next, not on_sample_boundary(model))
    plan.read(CONTROL, at=model.ctrl_release, expect=0)
    plan.write(CONTROL, MUTE)
    plan.read(STATUS, expect=BUSY)
    plan.fails(COMMAND, CAPTURE)
    plan.fails(table_address(0, 5))
    plan.read(CONTROL, expect=MUTE)
    init_done(plan)
    plan.read(STATUS, expect=INIT_DONE)
    plan.read_tables([(0, 0), (0, 255), (0, 511), (1, 7), (2, 300)])
    set_mute(plan, False)
    plan.idle(100)
    mute_window(plan)

    set_mute(plan, True)
    plan.idle(100)
    core_reset(plan, plan.next, not on_sample_boundary(model))
    plan.read(CONTROL, at=model.ctrl_release, expect=0)
    plan.read(STATUS, expect=BUSY)
    init_done(plan)
    plan.idle(100)
    mute_window(plan)


# RUNS

def case_workload():
    rng = np.random.default_rng(11)
    model = MaroonDpd(release_edge=4, fb_offset=0, sources=sources(rng, 1024))
    frames = 104
    start = model.core_zero + 40 * 8
    window = (start, start + 40 * frames)
    model.run_until(window[1] + 40)
    return model, 3, window


def held_until(first, second):
    """True when `second` was taken only after the response of `first` rose."""
    return second.ready > first.response


def meeting(plan):
    """Reads and writes issued beside each other on the two channels."""

    # table write and read of one entry in the same cycle
    write = plan.start_write(table_address(0, 22), 0x2800_0400)
    read = plan.start_read(table_address(0, 22), at=write.issue, overlap=True)
    plan.finish(write, read)
    if read.data != 0x2800_0400 or not held_until(write, read):
        raise ValueError("table read beside its write at %d gives 0x%08X" % (write.issue, read.data))

    # register read while a table write runs
    write = plan.start_write(table_address(1, 23), 0x0C00_F400)
    read = plan.start_read(ID, at=write.issue + 2, overlap=True)
    plan.finish(write, read)
    taken_at_once = read.ready == read.valid_cycle and write.ready < read.ready <= write.response
    if read.data != registers.ID_VALUE or not taken_at_once:
        raise ValueError("ID read beside the table write at %d was held" % write.issue)

    # table read while a table write runs
    write = plan.start_write(table_address(2, 24), 0x1000_2000)
    read = plan.start_read(table_address(2, 24), at=write.issue + 2, overlap=True)
    plan.finish(write, read)
    if read.data != 0x1000_2000 or not held_until(write, read):
        raise ValueError("table read at %d was not held behind the write" % read.issue)

    # table write while a table read runs
    read = plan.start_read(table_address(0, 22))
    write = plan.start_write(table_address(0, 22), 0x2000_0000, at=read.issue + 2, overlap=True)
    plan.finish(read, write)
    if read.data != 0x2800_0400 or not held_until(read, write):
        raise ValueError("table write at %d was not held behind the read" % write.issue)
    plan.read(table_address(0, 22), expect=0x2000_0000)

    # register write and read of one register at the same edge
    old = plan.model.registers.values["LOOP_GAIN"]
    write = plan.start_write(LOOP_GAIN, 0x2345_6789)
    read = plan.start_read(LOOP_GAIN, at=write.issue, overlap=True)
    plan.finish(write, read)
    if read.data != old or read.handshake != write.handshake:
        raise ValueError("LOOP_GAIN read beside its write at %d gives 0x%08X" % (write.issue, read.data))
    plan.read(LOOP_GAIN, expect=0x2345_6789)
    plan.write(LOOP_GAIN, old)


def case_host():
    rng = np.random.default_rng(12)
    gap_start = 2400
    gap_end = 2800
    valid = (lambda cycle: not 1210 <= cycle < 1310, lambda cycle: not 1655 <= cycle < 1715,
             lambda cycle: not gap_start <= cycle < gap_end)
    model = MaroonDpd(release_edge=5, fb_offset=1, sources=sources(rng, 1024, valid=valid),
                      amplifier=Amplifier(delay=5))
    plan = Plan(model)

    # first control cycle after reset, during the initialization
    plan.fails(table_address(0, 0))
    for address in (ID, CONFIG, CONTROL, COMMAND, STATUS, IRQ_ENABLE, LOOP_GAIN, MU_SHIFT, THRESHOLD,
                    CORR_LAG, CORR_COUNTS, ROT_INC0, ROT_INC1, ROT_INC2, UNDERFLOW):
        plan.read(address)
    plan.fails(COMMAND, CAPTURE)
    plan.fails(table_address(1, 3), 0x1234_5678)
    plan.fails(0x003C)
    plan.fails(0x0100)
    plan.fails(0x3800)
    plan.fails(0xFFFC)
    plan.irq_low()

    # register write and read back
    plan.after_init()
    plan.read(STATUS, expect=INIT_DONE)
    for address, value in ((CONTROL, 0xFFFF_FFFF), (IRQ_ENABLE, 0xFFFF_FFFF), (LOOP_GAIN, 0x1234_ABCD),
                           (MU_SHIFT, 0xFFFF_FFE3), (THRESHOLD, 0x0000_FF55)):
        plan.write(address, value)
        plan.read(address)
    plan.write(LOOP_GAIN, 0x5555_AAAA, wstrb=0x6)
    plan.read(LOOP_GAIN)
    plan.write(LOOP_GAIN, 0x1111_1111, wstrb=0)
    plan.read(LOOP_GAIN)
    plan.read(LOOP_GAIN + 3)
    plan.write(LOOP_GAIN, 0x4000_0000)
    plan.write(CONTROL, 0)
    plan.write(MU_SHIFT, 24, wstrb=0x1)
    plan.write(THRESHOLD, 96)
    plan.read(MU_SHIFT)
    for address in (ID, CONFIG, CORR_LAG, CORR_COUNTS):
        plan.fails(address, 0xFFFF_FFFF)
        plan.read(address)
    plan.fails(0x0040, 1)
    plan.write(COMMAND, 0)
    plan.write(COMMAND, CAPTURE, wstrb=0)
    plan.write(COMMAND, ABORT)
    plan.read(STATUS, expect=INIT_DONE)
    plan.fails(COMMAND, ADAPT)
    plan.irq_low()

    # tables after the initialization
    plan.read_tables([(0, 0), (0, 1), (0, 2), (0, 255), (0, 510), (0, 511), (1, 0), (1, 511), (2, 0), (2, 257)])
    plan.fails(table_address(3, 0))
    plan.fails(table_address(3, 0), 0x4000_0000)
    plan.fails(registers.REF_SNAPSHOT_BASE, 1)
    plan.fails(registers.FB_SNAPSHOT_BASE + 4 * 255, 1)

    # host table writes during traffic
    plan.write(table_address(0, 20), 0x5000_0800)
    plan.read(table_address(0, 20))
    plan.write(table_address(0, 21), 0x3000_F800)
    plan.write(table_address(1, 40), 0x0400_FC00)
    plan.write(table_address(2, 41), 0x1234_5678, wstrb=0x9)
    plan.read(table_address(2, 41))
    plan.read(table_address(1, 40))
    plan.write(table_address(0, 511), 0x3F00_0000)
    plan.read(table_address(0, 511))

    # reads and writes that meet
    meeting(plan)

    # rotator increment changes
    plan.write(ROT_INC1, 64)
    plan.read(ROT_INC1)
    plan.idle(200)
    plan.write(ROT_INC0, 0x1FF, wstrb=0x3)
    plan.write(ROT_INC2, 300)
    plan.idle(200)

    # byte strobes on the 9-bit registers
    for address in (THRESHOLD, ROT_INC0, ROT_INC1, ROT_INC2):
        plan.write(address, 0x0000_01FF)
        plan.write(address, 0, wstrb=0x2)
        plan.read(address)
        plan.write(address, 0x0000_0100, wstrb=0x1)
        plan.read(address)
        plan.write(address, 0x0000_0103)
        plan.read(address)
    plan.write(THRESHOLD, 96)
    plan.write(ROT_INC0, 0x1FF)
    plan.write(ROT_INC1, 64)
    plan.write(ROT_INC2, 300)
    plan.idle(200)

    # underflow counts after a gap in ensemble 2
    plan.until(gap_end + 200)
    plan.read(UNDERFLOW)
    plan.write(UNDERFLOW, 0, wstrb=0)
    plan.read(UNDERFLOW)
    plan.write(UNDERFLOW, 0)
    plan.read(UNDERFLOW, expect=0)

    # capture done, W1C and interrupt
    plan.write(IRQ_ENABLE, CAPTURE_DONE)
    capture, c0 = plan.command(CAPTURE)
    plan.fails(COMMAND, CAPTURE)
    plan.fails(COMMAND, ADAPT)
    plan.fails(table_address(0, 20))
    plan.fails(table_address(0, 20), 0)
    plan.fails(registers.REF_SNAPSHOT_BASE)
    plan.read(STATUS, expect=BUSY | INIT_DONE)
    plan.irq_low()
    plan.wait_irq(2000)
    plan.idle(8)
    plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID | CAPTURE_DONE)
    plan.write(STATUS, ~CAPTURE_DONE & FULL)
    plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID | CAPTURE_DONE)
    plan.write(STATUS, CAPTURE_DONE)
    plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID)
    plan.irq_low()
    plan.read_snapshots([0, 1, 128, 255])
    plan.write(ROT_INC0, 405)

    # DAC mute, with h on a DAC sample boundary
    if not on_sample_boundary(model):
        raise ValueError("host: ctrl_clk edges fall inside DAC samples")
    mute_registers(plan)
    mute_window(plan)
    mute_table_write(plan)
    mute_commands(plan)
    return model, 2, (0, 0)


def adaptation(plan, limit=ADAPT_CYCLES + 600, during=()):
    """ADAPT on a valid snapshot, waiting for its interrupt.

    The results are also read at the slots after a0 given in `during`, where they must still hold the
    values of the adaptation before.
    """
    op, a0 = plan.command(ADAPT)
    plan.read(STATUS, expect=BUSY | INIT_DONE | SNAPSHOT_VALID)
    plan.fails(table_address(0, 0))
    for slot in during:
        plan.until(plan.slot_cycle(a0 + slot))
        plan.read(CORR_LAG)
        plan.read(CORR_COUNTS)
    plan.wait_irq(limit)
    plan.idle(8)
    return a0


def capture(plan, limit=2000):
    op, c0 = plan.command(CAPTURE)
    plan.wait_irq(limit)
    plan.idle(8)
    return c0


def results(plan, status):
    plan.read(STATUS, expect=status)
    plan.read(CORR_LAG)
    plan.read(CORR_COUNTS)
    plan.write(STATUS, EVENTS)
    plan.irq_low()


def case_adapt():
    rng = np.random.default_rng(13)
    model = MaroonDpd(release_edge=4, fb_offset=0, sources=sources(rng, 1024),
                      amplifier=Amplifier(gain=1.0, compression=0.3, delay=9))
    plan = Plan(model)
    plan.after_init()
    plan.write(MU_SHIFT, 16)
    plan.write(IRQ_ENABLE, EVENTS)
    capture(plan)
    plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID | CAPTURE_DONE)
    plan.write(STATUS, CAPTURE_DONE)
    plan.read_snapshots([0, 5, 200])
    a0 = adaptation(plan, during=(3000, 8000))
    results(plan, INIT_DONE | SNAPSHOT_VALID | ADAPT_DONE)
    plan.read_tables(touched_entries(model, a0) + [(0, 0), (1, 300), (2, 511)])
    return model, 2, (0, 0)


def two_corrections(phase, wrong_status):
    rng = np.random.default_rng(14 + phase)
    model = MaroonDpd(release_edge=4, fb_offset=phase % 2, sources=sources(rng, 1024),
                      amplifier=Amplifier(gain=1.0, compression=0.2, phase_degrees=phase, delay=12))
    plan = Plan(model)
    plan.after_init()
    plan.write(MU_SHIFT, 17)
    plan.write(IRQ_ENABLE, EVENTS)
    capture(plan)
    plan.write(STATUS, EVENTS)
    adaptation(plan)
    results(plan, wrong_status)
    plan.read_tables([(0, 0), (0, 40), (1, 40), (2, 100)])
    plan.write(LOOP_GAIN, loop_gain_word(phase))
    a0 = adaptation(plan, during=(100, 6000))
    results(plan, INIT_DONE | SNAPSHOT_VALID | ADAPT_DONE)
    plan.read_tables(touched_entries(model, a0, limit=24))
    return model


def case_phase90():
    return two_corrections(90, INIT_DONE | SNAPSHOT_VALID | NO_LOCK), 2, (0, 0)


def case_phase180():
    return two_corrections(180, INIT_DONE | SNAPSHOT_VALID | NO_LOCK), 2, (0, 0)


def case_phase45():
    rng = np.random.default_rng(45)
    amplifier = Amplifier(gain=1.0, compression=0.2, phase_degrees=45, delay=3)
    model = MaroonDpd(release_edge=6, fb_offset=1, sources=sources(rng, 1024), amplifier=amplifier)
    plan = Plan(model)
    plan.after_init()
    plan.write(MU_SHIFT, 17)
    plan.write(IRQ_ENABLE, EVENTS)
    capture(plan)
    plan.write(STATUS, EVENTS)
    adaptation(plan)
    results(plan, INIT_DONE | SNAPSHOT_VALID | ADAPT_DONE)
    plan.write(LOOP_GAIN, loop_gain_word(45))
    a0 = adaptation(plan)
    results(plan, INIT_DONE | SNAPSHOT_VALID | ADAPT_DONE)
    plan.read_tables(touched_entries(model, a0, limit=16))

    # loop phase moves to 270 degrees before the next capture
    amplifier.phase_changes[len(model.fb_words) + 4] = 270
    plan.idle(40)
    plan.write(LOOP_GAIN, loop_gain_word(270))
    capture(plan)
    plan.write(STATUS, EVENTS)
    a0 = adaptation(plan)
    results(plan, INIT_DONE | SNAPSHOT_VALID | ADAPT_DONE)
    plan.read_tables(touched_entries(model, a0, limit=16))
    return model, 2, (0, 0)


def case_auto():
    rng = np.random.default_rng(16)
    model = MaroonDpd(release_edge=5, fb_offset=0, sources=sources(rng, 1024),
                      amplifier=Amplifier(gain=0.9, compression=0.25, phase_degrees=-20, delay=20))
    plan = Plan(model)
    plan.after_init()
    plan.write(MU_SHIFT, 16)
    plan.write(LOOP_GAIN, loop_gain_word(-20, 0.9))
    plan.write(IRQ_ENABLE, EVENTS)
    plan.write(CONTROL, 1)
    op, c0 = plan.command(CAPTURE)
    plan.read(STATUS, expect=BUSY | INIT_DONE)
    plan.until(plan.slot_cycle(c0 + 600))
    plan.read(STATUS, expect=BUSY | INIT_DONE | SNAPSHOT_VALID)
    plan.fails(COMMAND, CAPTURE)
    plan.irq_low()
    plan.wait_irq(2 * 1024 + ADAPT_CYCLES)
    plan.idle(8)
    results(plan, INIT_DONE | SNAPSHOT_VALID | ADAPT_DONE)
    plan.read_tables(touched_entries(model, c0 + 1024, limit=32))

    # MUTE in automatic mode, with h on a DAC sample boundary
    if not on_sample_boundary(model):
        raise ValueError("auto: ctrl_clk edges fall inside DAC samples")
    mute_window(plan)
    mute_auto(plan)
    return model, 2, (0, 0)


def case_abort():
    rng = np.random.default_rng(17)
    model = MaroonDpd(release_edge=4, fb_offset=1, sources=sources(rng, 1024),
                      amplifier=Amplifier(gain=1.0, compression=0.3, delay=6))
    plan = Plan(model)
    plan.after_init()
    plan.write(MU_SHIFT, 15)
    plan.write(IRQ_ENABLE, EVENTS)

    # during a capture
    op, c0 = plan.command(CAPTURE)
    plan.until(plan.slot_cycle(c0 + 100))
    plan.command(ABORT)
    plan.wait_irq(100)
    plan.idle(8)
    plan.read(STATUS, expect=INIT_DONE | ABORTED)
    plan.write(STATUS, EVENTS)
    plan.fails(COMMAND, ADAPT)

    # during the correlation
    capture(plan)
    plan.write(STATUS, EVENTS)
    op, a0 = plan.command(ADAPT)
    plan.until(plan.slot_cycle(a0 + 40))
    plan.command(ABORT)
    plan.wait_irq(100)
    plan.idle(8)
    plan.read(STATUS, expect=INIT_DONE | ABORTED)
    plan.write(STATUS, EVENTS)
    plan.read_tables([(0, 0), (0, 30), (1, 30), (2, 60)])

    # during LMS
    capture(plan)
    plan.write(STATUS, EVENTS)
    op, a0 = plan.command(ADAPT)
    plan.until(plan.slot_cycle(a0 + adapt.LMS_START_SLOT + 60) - 10)
    plan.command(ABORT)
    plan.wait_irq(100)
    plan.idle(8)
    plan.read(STATUS, expect=INIT_DONE | ABORTED | TABLES_CHANGED)
    plan.read(CORR_LAG)
    plan.read(CORR_COUNTS)
    plan.write(STATUS, EVENTS)
    plan.read_tables(touched_entries(model, a0, limit=40))

    # in the decision slot
    # A wrong loop phase makes this search end with other counts and without a lock, so that both the
    # kept results and the missing NO_LOCK can be seen.
    plan.write(LOOP_GAIN, loop_gain_word(90))
    capture(plan)
    plan.write(STATUS, EVENTS)
    op, a0 = plan.command(ADAPT)
    plan.until(plan.slot_cycle(a0 + 4000))
    plan.read(CORR_COUNTS)
    plan.command_in_slot(ABORT, a0 + adapt.LMS_START_SLOT)
    plan.wait_irq(100)
    plan.idle(8)
    plan.read(STATUS, expect=INIT_DONE | ABORTED)
    plan.read(CORR_LAG)
    plan.read(CORR_COUNTS)
    plan.write(STATUS, EVENTS)
    plan.irq_low()
    plan.read_tables([(0, 0), (0, 30), (1, 30), (2, 60)])

    # MUTE, with h inside a DAC sample
    if on_sample_boundary(model):
        raise ValueError("abort: ctrl_clk edges start DAC samples")
    plan.write(LOOP_GAIN, 0x4000_0000)
    mute_window(plan)
    capture(plan)
    plan.write(STATUS, EVENTS)
    mute_aborts(plan)
    return model, 2, (0, 0)


def case_fbstop():
    rng = np.random.default_rng(18)
    model = MaroonDpd(release_edge=4, fb_offset=1, sources=sources(rng, 1024),
                      amplifier=Amplifier(gain=1.0, compression=0.1, delay=4))
    plan = Plan(model)
    plan.after_init()
    plan.write(IRQ_ENABLE, EVENTS)
    op, c0 = plan.command(CAPTURE)
    stop = plan.slot_cycle(c0 + 120) + 1
    model.add_event(FB_STOP, stop, 2 * 1024 + 200)
    plan.until(plan.slot_cycle(c0 + 1024) - 60)
    plan.read(STATUS, expect=BUSY | INIT_DONE)
    plan.irq_low()
    plan.wait_irq(200)
    plan.idle(8)
    plan.read(STATUS, expect=INIT_DONE | TIMEOUT)
    plan.write(STATUS, EVENTS)
    plan.command(ABORT)
    plan.idle(20)
    plan.read(STATUS, expect=INIT_DONE)
    plan.irq_low()
    plan.read_tables([(0, 0), (0, 50), (0, 511), (1, 50), (2, 50)])
    plan.fails(COMMAND, ADAPT)

    # feedback clock back
    plan.until(stop + 2 * 1024 + 300)
    capture(plan)
    plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID | CAPTURE_DONE)
    return model, 2, (0, 0)


def case_resets():
    rng = np.random.default_rng(19)
    model = MaroonDpd(release_edge=4, fb_offset=0, sources=sources(rng, 2048),
                      amplifier=Amplifier(gain=1.0, compression=0.1, delay=8))
    plan = Plan(model)
    length = 9

    # core reset alone in mid-traffic
    cycle = model.core_zero + 1500 + 3
    model.add_event(CORE_RESET, cycle, length)
    plan.until(cycle - 40)
    plan.read(LOOP_GAIN)
    plan.write(ROT_INC1, 200)
    model.run_until(cycle + length + 1)
    plan.until(model.ctrl_release)
    plan.fails(table_address(0, 0), at=model.ctrl_release)
    plan.read(ROT_INC1)
    plan.read(STATUS)
    plan.after_init()
    plan.write(IRQ_ENABLE, EVENTS)

    # feedback reset alone, at a different offset in each capture
    for offset in range(8):
        op, c0 = plan.command(CAPTURE)
        cycle = plan.slot_cycle(c0 + 40 + 13 * offset) + offset
        model.add_event(FB_RESET, cycle, length)
        plan.wait_irq(2 * 40 + 26 * offset + 100)
        ready = cycle + length + 1
        plan.read(LOOP_GAIN, at=ready + ready % 2)
        plan.idle(8)
        plan.read(STATUS, expect=INIT_DONE | FB_RESET_EVENT)
        plan.write(STATUS, EVENTS)
        plan.idle(60)
    capture(plan)
    plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID | CAPTURE_DONE)
    plan.write(STATUS, EVENTS)

    # both resets together during a capture
    op, c0 = plan.command(CAPTURE)
    cycle = plan.slot_cycle(c0 + 90) + 1
    model.add_event(CORE_RESET, cycle, length)
    model.add_event(FB_RESET, cycle, length)
    model.run_until(cycle + length + 1)
    plan.until(model.ctrl_release)
    plan.read(STATUS, at=model.ctrl_release)
    plan.read(IRQ_ENABLE)
    plan.after_init()
    plan.read(STATUS, expect=INIT_DONE)
    plan.write(IRQ_ENABLE, EVENTS)
    capture(plan)
    plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID | CAPTURE_DONE)

    # MUTE through two more resets
    mute_window(plan)
    mute_resets(plan)
    return model, 2, (0, 0)


def fullscale_attempt(seed):
    rng = np.random.default_rng(seed)
    model = MaroonDpd(release_edge=4, fb_offset=0, sources=sources(rng, 1024, level_dbfs=-2.0),
                      amplifier=Amplifier(gain=1.0, compression=0.15, delay=10))
    plan = Plan(model)
    plan.after_init()
    plan.write(MU_SHIFT, 18)
    plan.write(IRQ_ENABLE, EVENTS)
    capture(plan)
    plan.write(STATUS, EVENTS)
    a0 = adaptation(plan)
    written = {(tap, entry) for slot, tap, entry, value in model.engine.table_writes if slot >= a0}
    if any((m, 0) in written or (m, 511) not in written for m in range(model.taps)):
        return None
    results(plan, INIT_DONE | SNAPSHOT_VALID | ADAPT_DONE)
    entries = [(m, 0) for m in range(model.taps)] + [(m, 511) for m in range(model.taps)]
    plan.read_tables(entries + touched_entries(model, a0, limit=16))
    return model


def case_fullscale():
    # Seeds are tried in order until no snapshot sample falls on entry 0, so entry 0 must stay as initialized.
    for seed in range(20, 40):
        model = fullscale_attempt(seed)
        if model is not None:
            return model, 2, (0, 0)
    raise ValueError("fullscale: no seed leaves entry 0 alone")


# FREE-RUNNING FEEDBACK CLOCK

FB_PERIOD_PS = 2 * CORE_PERIOD_PS
EDGE_GUARD_PS = 4


def clear_of_core_events(time):
    """Moves an fb_clk edge at least EDGE_GUARD_PS away from every quarter of the core period, where the bench
    places core edges and input changes. The two simulators may order a coincident pair either way."""
    quarter = CORE_PERIOD_PS / 4
    nearest = round(time / quarter) * quarter
    if abs(time - nearest) >= EDGE_GUARD_PS:
        return int(round(time))
    if time >= nearest:
        return int(math.ceil(nearest + EDGE_GUARD_PS))
    return int(math.floor(nearest - EDGE_GUARD_PS))


def free_clock(first_ps, segments):
    """Rising fb_clk edges from first_ps. Each segment (end in ps, frequency offset in ppm) holds up to its end."""
    edges = []
    time = float(first_ps)
    for end, ppm in segments:
        period = FB_PERIOD_PS / (1.0 + ppm * 1e-6)
        while time < end:
            edges.append(clear_of_core_events(time))
            time += period
    return edges


def snapshot_check(plan, indices=(0, 1, 2, 127, 254, 255)):
    for index in indices:
        plan.read(registers.FB_SNAPSHOT_BASE + 4 * index)
    plan.read(registers.REF_SNAPSHOT_BASE + 4 * indices[-1])


def clock_sweep(seed, segments, first_ps, rounds):
    """Captures and feedback resets while fb_clk drifts against core_clk."""
    rng = np.random.default_rng(seed)
    model = MaroonDpd(release_edge=4, sources=sources(rng, 2048),
                      amplifier=Amplifier(gain=1.0, compression=0.1, delay=5),
                      fb_edges=free_clock(first_ps, segments))
    plan = Plan(model)
    plan.after_init()
    plan.write(IRQ_ENABLE, EVENTS)
    length = 9
    for index in range(rounds):
        if index % 3 == 2:
            # feedback reset in a capture, then a capture from the first cycle after it
            op, c0 = plan.command(CAPTURE)
            cycle = plan.slot_cycle(c0 + 30 + 7 * (index % 5)) + index % 2
            model.add_event(FB_RESET, cycle, length)
            plan.wait_irq(400)
            plan.read(STATUS, expect=INIT_DONE | FB_RESET_EVENT)
            plan.write(STATUS, EVENTS)
        elif index % 3 == 1:
            # feedback reset between captures, capture command in the first cycle after it
            cycle = plan.next + 6 + index % 2
            model.add_event(FB_RESET, cycle, length)
            rise = cycle + length
            plan.command(CAPTURE, at=rise + rise % 2)
            plan.wait_irq(2000)
            plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID | CAPTURE_DONE)
            plan.write(STATUS, EVENTS)
            snapshot_check(plan)
        else:
            capture(plan)
            plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID | CAPTURE_DONE)
            plan.write(STATUS, EVENTS)
            snapshot_check(plan)
        plan.idle(2 * int(rng.integers(0, 40)))
    return model


def case_fbppm():
    # +100 ppm for 10,500 cycles moves the fb_clk edges across a whole core period, and -100 ppm moves them back.
    half = 10500 * CORE_PERIOD_PS
    model = clock_sweep(41, [(half, 100), (2 * half + 800 * CORE_PERIOD_PS, -100)], 2 * CORE_PERIOD_PS + 1700, 40)
    return model, 2, (0, 0)


def case_fbcoarse():
    # 4% slow, then 4% fast: the edges cross a core period about every 25 fb_clk cycles.
    part = 5000 * CORE_PERIOD_PS
    model = clock_sweep(42, [(part, -40000), (3 * part, 40000)], 2 * CORE_PERIOD_PS + 5000, 24)
    return model, 2, (0, 0)


# AXI STALLS AND MEETINGS

STORED_REGISTERS = (CONTROL, IRQ_ENABLE, LOOP_GAIN, MU_SHIFT, THRESHOLD, ROT_INC0, ROT_INC1, ROT_INC2)
READABLE_REGISTERS = (ID, CONFIG, CONTROL, COMMAND, STATUS, IRQ_ENABLE, LOOP_GAIN, MU_SHIFT, THRESHOLD, CORR_LAG,
                      CORR_COUNTS, ROT_INC0, ROT_INC1, ROT_INC2, UNDERFLOW)
ENTRIES = [(0, 0), (0, 1), (0, 255), (0, 256), (1, 37), (1, 511), (2, 2), (2, 510)]


def random_timing(rng, hold_max=12):
    """Valid delays in either order and a response hold, each zero a third of the time."""
    timing = {}
    for key, top in (("address_delay", 6), ("data_delay", 6), ("hold", hold_max)):
        timing[key] = 0 if rng.random() < 0.33 else int(rng.integers(1, top + 1))
    return timing


def random_address(rng, registers_only=False):
    if registers_only or rng.random() < 0.55:
        return int(rng.choice(STORED_REGISTERS + (STATUS, UNDERFLOW, ID)))
    tap, entry = ENTRIES[int(rng.integers(len(ENTRIES)))]
    return table_address(tap, entry)


def random_traffic(plan, rng, count):
    for _ in range(count):
        address = random_address(rng)
        data = int(rng.integers(0, 1 << 32))
        wstrb = int(rng.integers(0, 16))
        choice = rng.random()
        if address == ID:
            plan.read(address, **random_timing(rng))
        elif choice < 0.35:
            plan.write(address, data, wstrb=wstrb, expect=None, **random_timing(rng))
        elif choice < 0.6:
            timing = random_timing(rng)
            timing.pop("data_delay")
            plan.read(address, **timing)
        else:
            # a write and a read of one address meet, issued up to three control cycles apart in either order
            stagger = 2 * int(rng.integers(-3, 4))
            write_timing = random_timing(rng)
            read_timing = random_timing(rng)
            read_timing.pop("data_delay")
            if stagger >= 0:
                write = plan.start_write(address, data, wstrb=wstrb, **write_timing)
                read = plan.start_read(address, at=write.issue + stagger, overlap=True, **read_timing)
            else:
                read = plan.start_read(address, **read_timing)
                write = plan.start_write(address, data, wstrb=wstrb, at=read.issue - stagger, overlap=True,
                                         **write_timing)
            plan.finish(write, read)


def engine_meeting(plan, rng, offsets):
    """A table read against a CAPTURE command and then against the ABORT that ends it, at each offset in control
    cycles (negative: the read is issued first), and a table write a few cycles after each command."""
    for offset in offsets:
        entry = table_address(2, 60 + (offset % 16))
        for bits in (CAPTURE, ABORT):
            if offset >= 0:
                command = plan.start_write(COMMAND, bits)
                read = plan.start_read(entry, at=command.issue + 2 * offset, overlap=True, hold=offset % 3)
            else:
                read = plan.start_read(entry, hold=-offset % 3)
                command = plan.start_write(COMMAND, bits, at=read.issue - 2 * offset, overlap=True)
            plan.finish(command, read)
            plan.idle(2 * (abs(offset) % 8))
            plan.write(entry, int(rng.integers(0, 1 << 32)), expect=None)
            plan.idle(16)
        plan.read(STATUS, expect=INIT_DONE | ABORTED)
        plan.write(STATUS, EVENTS)
        plan.read(entry)


def strobes(plan, rng):
    for wstrb in range(16):
        address = table_address(1, 200 + wstrb)
        plan.write(address, int(rng.integers(0, 1 << 32)), wstrb=wstrb, **random_timing(rng, 3))
        plan.read(address)
    for wstrb in range(16):
        plan.write(LOOP_GAIN, int(rng.integers(0, 1 << 32)), wstrb=wstrb)
        plan.read(LOOP_GAIN)
    for address in (IRQ_ENABLE, MU_SHIFT, CONTROL):
        for wstrb in (0x1, 0x2, 0x4, 0x8, 0xE):
            plan.write(address, FULL, wstrb=wstrb)
            plan.read(address)
            plan.write(address, 0)
    plan.write(IRQ_ENABLE, EVENTS)

    # STATUS events sit in byte 1, and COMMAND bits in byte 0
    plan.command(CAPTURE)
    plan.command(ABORT)
    plan.idle(16)
    for wstrb in (0x1, 0x4, 0x8, 0xD, 0x0):
        plan.write(STATUS, EVENTS, wstrb=wstrb)
        plan.read(STATUS, expect=INIT_DONE | ABORTED)
    plan.write(STATUS, EVENTS, wstrb=0x2)
    plan.read(STATUS, expect=INIT_DONE)
    for wstrb in (0x2, 0x4, 0x8, 0xE):
        plan.write(COMMAND, CAPTURE, wstrb=wstrb)
        plan.read(STATUS, expect=INIT_DONE)
    plan.write(LOOP_GAIN, 0x4000_0000)
    plan.write(CONTROL, 0)


def case_axi():
    rng = np.random.default_rng(31)
    model = MaroonDpd(release_edge=4, fb_offset=1, sources=sources(rng, 1024),
                      amplifier=Amplifier(gain=1.0, compression=0.1, delay=7))
    plan = Plan(model)

    # table reads across the end of the initialization, one control cycle later in each
    plan.until(plan.slot_cycle(adapt.INIT_SLOTS) - 48)
    for offset in range(12):
        plan.read(table_address(offset % 3, 5), gap=2 * (offset % 2), hold=offset % 3)
    plan.after_init()
    plan.write(IRQ_ENABLE, EVENTS)

    strobes(plan, rng)
    random_traffic(plan, rng, 140)
    plan.write(CONTROL, 0)
    plan.write(IRQ_ENABLE, EVENTS)
    plan.write(STATUS, EVENTS)
    engine_meeting(plan, rng, [offset for offset in range(-6, 14) if offset != 0])
    plan.read_tables(ENTRIES)
    return model, 2, (0, 0)


MEETINGS = (
    (LOOP_GAIN, 0x2468_ACE0, table_address(0, 3)),
    (COMMAND, CAPTURE, table_address(1, 4)),
    (ID, 0x1234_5678, registers.REF_SNAPSHOT_BASE + 4 * 5),
    (STATUS, EVENTS, table_address(2, 6)),
)


def case_meet(meetings=MEETINGS):
    """A register write and a table or snapshot read issued in one cycle, so that both handshakes fall on one
    edge. The register write is answered at once and the read goes to the core."""
    rng = np.random.default_rng(32)
    model = MaroonDpd(release_edge=4, fb_offset=0, sources=sources(rng, 1024),
                      amplifier=Amplifier(gain=1.0, compression=0.1, delay=7))
    plan = Plan(model)
    plan.after_init()
    for register, data, memory in meetings:
        write = plan.start_write(register, data)
        read = plan.start_read(memory, at=write.issue, overlap=True)
        plan.finish(write, read)
        plan.idle(20)
        plan.read(STATUS)
        plan.write(COMMAND, ABORT)
        plan.idle(16)
        plan.write(STATUS, EVENTS)
        plan.read(memory)
        plan.read(register)
    return model, 2, (0, 0)


# RESETS IN EVERY CYCLE OF A TRANSFER

LENGTH = 9


def scramble(plan, rng, table):
    """Random contents in two stored registers and, before a table transfer, one table entry. The reset must
    undo them all."""
    touched = []
    for address in rng.choice(STORED_REGISTERS, size=2, replace=False):
        plan.write(int(address), int(rng.integers(0, 1 << 32)))
        touched.append(int(address))
    if not table:
        return touched, None
    tap, entry = int(rng.integers(0, 3)), int(rng.integers(0, 512))
    plan.write(table_address(tap, entry), int(rng.integers(0, 1 << 32)))
    return touched, table_address(tap, entry)


def init_done(plan):
    """Waits for the end of the table initialization after a core reset."""
    plan.until(plan.model.core_zero + 2 * adapt.INIT_SLOTS + 8)


def reset_kinds(kind):
    return {"core": (CORE_RESET,), "both": (CORE_RESET, FB_RESET), "fb": (FB_RESET,)}[kind]


def lifetime(plan, start):
    """Cycles from the issue of a transfer to the edge that completes it, taken on a copy of the model."""
    probe = copy.deepcopy(plan)
    op = start(probe, None)
    probe.model.complete(op)
    return op.done - op.issue


def reset_in_transfer(plan, rng, kind, start, offset, table):
    """One transfer with a reset from `offset` cycles after its issue, then an access in the first cycle after."""
    model = plan.model
    init_done(plan)
    touched, entry = scramble(plan, rng, table) if kind != "fb" else ([], None)
    op = start(plan, None)
    cycle = op.issue + offset
    for event in reset_kinds(kind):
        model.add_event(event, cycle, LENGTH)
    if kind == "fb":
        # The control domain runs on, so the transfer completes. A register read beside a write goes in the
        # first cycle after the release, and after a read once the read has completed.
        rise = cycle + LENGTH
        if op.kind == WRITE_OPERATION:
            other = plan.start_read(LOOP_GAIN, at=rise + rise % 2, overlap=True)
            plan.finish(op, other)
        else:
            plan.finish(op)
            plan.read(LOOP_GAIN, at=max(rise + rise % 2, plan.next + plan.next % 2))
        return
    model.run_until(cycle + LENGTH + 1)
    model.complete(op)
    plan.until(model.ctrl_release)
    if table:
        plan.fails(table_address(0, 0), at=model.ctrl_release)
    else:
        plan.read(touched[0], at=model.ctrl_release)
    plan.read(touched[1])
    plan.read(STATUS)
    if table:
        init_done(plan)
        plan.read(entry)


def transfers(rng):
    def register_write(plan, at):
        return plan.start_write(LOOP_GAIN, 0x1357_9BDF, at=at, address_delay=2, hold=2)

    def register_read(plan, at):
        return plan.start_read(THRESHOLD, at=at, address_delay=1, hold=3)

    def table_write(plan, at):
        return plan.start_write(table_address(1, 77), 0x0ACE_1234, at=at, data_delay=2, hold=2)

    def table_read(plan, at):
        return plan.start_read(table_address(0, 77), at=at, hold=2)

    def snapshot_read(plan, at):
        return plan.start_read(registers.FB_SNAPSHOT_BASE + 4 * 9, at=at, hold=1)

    return [(register_write, False), (register_read, False), (table_write, True), (table_read, True),
            (snapshot_read, True)]


def reset_axi_case(seed, kinds):
    rng = np.random.default_rng(seed)
    model = MaroonDpd(release_edge=4, fb_offset=seed % 2, sources=sources(rng, 2048),
                      amplifier=Amplifier(gain=1.0, compression=0.1, delay=6))
    plan = Plan(model)
    plan.after_init()
    for start, table in transfers(rng):
        span = lifetime(plan, start)
        for offset in range(1, span + 2):
            for kind in kinds:
                reset_in_transfer(plan, rng, kind, start, offset, table)
    return model


def case_resetaxi():
    return reset_axi_case(51, ("core", "fb")), 2, (0, 0)


def case_resetboth():
    return reset_axi_case(52, ("both",)), 2, (0, 0)


def edge_cycle(model, after):
    """Cycle that holds the first fb_clk edge after cycle `after`."""
    start = after * CORE_PERIOD_PS + CORE_PERIOD_PS / 2
    time = next(edge for edge in model.fb_edges if edge > start)
    return int((time - CORE_PERIOD_PS / 2) // CORE_PERIOD_PS)


def reset_fifo_case(seed, phase):
    """Each reset kind starts in each of the eight cycles that follow an fb_clk edge, which covers every stage of
    a word's crossing: input register, FIFO write, the three pointer registers and the pop. fb_clk is locked at
    twice the core period, with its edges `phase` of a core period after a core edge."""
    rng = np.random.default_rng(seed)
    first = 2 * CORE_PERIOD_PS + CORE_PERIOD_PS / 2 + phase * CORE_PERIOD_PS
    model = MaroonDpd(release_edge=4, sources=sources(rng, 2048),
                      amplifier=Amplifier(gain=1.0, compression=0.1, delay=5),
                      fb_edges=free_clock(first, [(70000 * CORE_PERIOD_PS, 0)]))
    plan = Plan(model)
    plan.after_init()
    plan.write(IRQ_ENABLE, EVENTS)
    for kind in ("fb", "core", "both"):
        for offset in range(8):
            if kind == "fb":
                # in a capture, then a capture from the first cycle after the release
                op, c0 = plan.command(CAPTURE)
                cycle = edge_cycle(model, plan.slot_cycle(c0 + 20 + offset)) + offset
                model.add_event(FB_RESET, cycle, LENGTH)
                rise = cycle + LENGTH
                plan.wait_irq(200)
                plan.command(CAPTURE, at=rise + rise % 2)
                plan.read(STATUS, expect=BUSY | INIT_DONE | FB_RESET_EVENT)
                plan.write(STATUS, FB_RESET_EVENT)
            else:
                touched, entry = scramble(plan, rng, True)
                cycle = edge_cycle(model, plan.next + 4) + offset
                for event in reset_kinds(kind):
                    model.add_event(event, cycle, LENGTH)
                model.run_until(cycle + LENGTH + 1)
                plan.until(model.ctrl_release)
                plan.read(touched[0], at=model.ctrl_release)
                plan.read(touched[1])
                plan.read(STATUS)
                init_done(plan)
                plan.read(entry)
                plan.write(IRQ_ENABLE, EVENTS)
                plan.command(CAPTURE)
            plan.wait_irq(2000)
            plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID | CAPTURE_DONE)
            plan.write(STATUS, EVENTS)
            snapshot_check(plan, (0, 1, 128, 255))
    return model


def case_fifoearly():
    # fb_clk edges a tenth of a period after the core edge, ahead of the reset pins' change at a quarter
    return reset_fifo_case(61, 0.1), 2, (0, 0)


def case_fifolate():
    return reset_fifo_case(62, 0.6), 2, (0, 0)


# UNDERFLOW CLEAR BESIDE A POP

def clear_beside_pop(plan, ensemble, distance, wstrb=0xF):
    """An UNDERFLOW write whose handshake edge h lies `distance` core edges before an empty pop of `ensemble`
    (after it when negative), with the counts read before and after."""
    model = plan.model
    plan.read(UNDERFLOW)
    earliest = max(plan.next, model.last_done + 2) + 4 + distance
    pop_cycle = frontend.POP_CYCLE[ensemble]
    frame = -(-(earliest - model.core_zero - pop_cycle - 1) // 40)
    pop = model.core_zero + 40 * frame + pop_cycle + 1
    h = pop - distance
    if h % 2:
        raise ValueError("handshake edge %d is no ctrl_clk edge" % h)
    op = plan.write(UNDERFLOW, 0, wstrb=wstrb, at=h - 4)
    if op.handshake != h:
        raise ValueError("UNDERFLOW write meant for edge %d handshakes at %d" % (h, op.handshake))
    before = model.inputs[ensemble].underflow_count
    read = plan.read(UNDERFLOW)
    count = (read.data >> (8 * ensemble)) & 0xFF
    if wstrb and count != int(h <= pop):
        raise ValueError("count %d after a clear at edge %d beside the pop at %d" % (count, h, pop))
    if not wstrb and count < 2:
        raise ValueError("count %d after a write without strobes, %d before" % (count, before))
    plan.idle(80)


def clears_beside_pops(plan):
    """Each ensemble without a source pops an empty FIFO in every frame. Clears with h from three edges before
    its pop to two after it, as the ctrl_clk parity allows."""
    distances = (3, 1, -1) if on_sample_boundary(plan.model) else (2, 0, -2)
    for ensemble in (0, 1):
        for distance in distances:
            clear_beside_pop(plan, ensemble, distance)
    clear_beside_pop(plan, 0, distances[1], wstrb=0)


def case_underflow():
    rng = np.random.default_rng(71)
    valid = (lambda cycle: False, lambda cycle: False, None)
    model = MaroonDpd(release_edge=5, fb_offset=1, sources=sources(rng, 1024, valid=valid),
                      amplifier=Amplifier(gain=1.0, compression=0.1, delay=5))
    plan = Plan(model)
    plan.after_init()
    clears_beside_pops(plan)
    core_reset(plan, plan.next, not on_sample_boundary(model))
    init_done(plan)
    clears_beside_pops(plan)
    return model, 2, (0, 0)


# STATUS AT THE END OF A COMMAND

def outcome_edge(model, name, limit=20000):
    """Absolute edge at which the running command ends with `name`, found on a copy of the model."""
    probe = copy.deepcopy(model)
    logged = len(probe.engine.event_log)
    for _ in range(limit):
        probe.step()
        ended = [edge for edge, event in probe.engine.event_log[logged:] if event == name]
        if ended:
            return probe.core_zero + ended[0]
    raise ValueError("no %s within %d cycles of cycle %d" % (name, limit, model.cycle))


def first_edge_after(edge):
    return edge + 2 - edge % 2


def status_at_end(plan, name, expect):
    """A STATUS read with its handshake at the first ctrl_clk edge after the command's end."""
    h = first_edge_after(outcome_edge(plan.model, name))
    read = plan.read(STATUS, at=h - 4, expect=expect)
    if read.handshake != h:
        raise ValueError("STATUS read meant for edge %d handshakes at %d" % (h, read.handshake))
    plan.write(STATUS, EVENTS)


def abort_with_status(plan, delay):
    """ABORT, and beside it a STATUS read at h + `delay`. The abort slot starts at h + 2 or h + 3, so the read at
    h + 4 is the first after the end and the read at h + 2 the last before it."""
    write = plan.start_write(COMMAND, ABORT)
    read = plan.start_read(STATUS, at=write.issue + delay, overlap=True)
    plan.finish(write, read)
    end = plan.slot_cycle(plan.slot_after(write))
    if read.handshake != write.handshake + delay or first_edge_after(end) != write.handshake + 4:
        raise ValueError("ABORT at %d ends at %d, STATUS read at %d" % (write.handshake, end, read.handshake))
    if read.data != (INIT_DONE | ABORTED if delay == 4 else BUSY | INIT_DONE):
        raise ValueError("STATUS read at %d gives 0x%08X" % (read.handshake, read.data))
    plan.write(STATUS, EVENTS)


def outcomes_with_status(plan, adaptation_end):
    """Each outcome read in STATUS at the first ctrl_clk edge after its edge, an abort also at the last edge before
    it, and an adaptation that ends with `adaptation_end`."""
    model = plan.model

    # TIMEOUT, with fb_clk stopped
    op, c0 = plan.command(CAPTURE)
    stop = plan.slot_cycle(c0) + 1
    model.add_event(FB_STOP, stop, 2 * 1024 + 200)
    status_at_end(plan, "TIMEOUT", INIT_DONE | TIMEOUT)
    plan.until(stop + 2 * 1024 + 300)

    # ABORTED, read at the last edge before the end and at the first after it
    for delay in (2, 4):
        op, c0 = plan.command(CAPTURE)
        plan.until(plan.slot_cycle(c0 + 100))
        abort_with_status(plan, delay)

    # FB_RESET, seen at each parity
    for parity in (0, 1):
        op, c0 = plan.command(CAPTURE)
        model.add_event(FB_RESET, plan.slot_cycle(c0 + 60) + parity, LENGTH)
        status_at_end(plan, "FB_RESET", INIT_DONE | FB_RESET_EVENT)
        plan.idle(40)

    # CAPTURE_DONE
    plan.command(CAPTURE)
    status_at_end(plan, "CAPTURE_DONE", INIT_DONE | SNAPSHOT_VALID | CAPTURE_DONE)

    # NO_LOCK or ADAPT_DONE
    event = {"NO_LOCK": NO_LOCK, "ADAPT_DONE": ADAPT_DONE}[adaptation_end]
    if adaptation_end == "NO_LOCK":
        # R(d*) is at most 384, so no search locks above this threshold
        plan.write(THRESHOLD, 511)
    plan.command(ADAPT)
    status_at_end(plan, adaptation_end, INIT_DONE | SNAPSHOT_VALID | event)
    plan.write(THRESHOLD, 96)


def case_status():
    rng = np.random.default_rng(72)
    model = MaroonDpd(release_edge=5, fb_offset=0, sources=sources(rng, 1024),
                      amplifier=Amplifier(gain=1.0, compression=0.2, delay=6))
    plan = Plan(model)
    plan.after_init()
    if not on_sample_boundary(model):
        raise ValueError("status: the first part needs ctrl_clk edges on odd core edges")
    outcomes_with_status(plan, "NO_LOCK")
    core_reset(plan, plan.next, False)
    init_done(plan)
    outcomes_with_status(plan, "ADAPT_DONE")
    return model, 2, (0, 0)


# FEEDBACK WORD AFTER A FALL OF FB_RST_N

SLOW_FB_PERIOD_PS = 25390
PIN_GUARD_PS = 50


def filling_edge(model, limit=3000):
    """Edge that pops the last feedback word of the running capture, found on a copy of the model. The reference
    snapshot must be full by then."""
    probe = copy.deepcopy(model)
    started = False
    for _ in range(limit):
        probe.step()
        engine = probe.engine
        started = started or engine.mode == "capture"
        if started and engine.fb_count == adapt.SNAPSHOT_WORDS:
            if engine.ref_count != adapt.SNAPSHOT_WORDS:
                raise ValueError("the feedback snapshot fills first, at %d" % (probe.cycle - 1))
            return probe.cycle - 1
    raise ValueError("no full feedback snapshot within %d cycles of %d" % (limit, model.cycle))


def fb_reset_at_fill(plan, before, offset):
    """fb_rst_n falls in core cycle P - `before`, offset/64 of a period after its edge, where P is the edge that
    pops the capture's last feedback word. The fall in cycle P - 1 is seen after the filling cycle, so the
    capture completes with that word. The fall in cycle P - 2 is seen in it, which ends the capture with
    FB_RESET."""
    model = plan.model
    op, c0 = plan.command(CAPTURE)
    fill = filling_edge(model)
    event = Event(FB_RESET, fill - before, LENGTH, offset)
    for time in event.pin_times():
        if any(abs(edge - time) < PIN_GUARD_PS for edge in model.fb_edges):
            raise ValueError("fb_rst_n at %d ps meets an fb_clk edge" % time)
    model.add_event(FB_RESET, fill - before, LENGTH, offset)
    plan.wait_irq(2000)
    if before == 1:
        word = model.engine.fb[adapt.SNAPSHOT_WORDS - 1]
        if model.engine.fb_count != adapt.SNAPSHOT_WORDS or word in (None, (0, 0)):
            raise ValueError("capture at slot %d holds no observed last word" % c0)
        plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID | CAPTURE_DONE)
    else:
        plan.read(STATUS, expect=INIT_DONE | FB_RESET_EVENT)
    plan.write(STATUS, EVENTS)
    plan.read(registers.FB_SNAPSHOT_BASE + 4 * 255)
    plan.read(registers.FB_SNAPSHOT_BASE + 4 * 254)

    # the next capture after the release
    plan.idle(20)
    capture(plan)
    plan.read(STATUS, expect=INIT_DONE | SNAPSHOT_VALID | CAPTURE_DONE)
    plan.write(STATUS, EVENTS)
    snapshot_check(plan, (0, 1, 254, 255))


def case_fbword():
    rng = np.random.default_rng(73)
    ppm = (FB_PERIOD_PS / SLOW_FB_PERIOD_PS - 1) * 1e6
    model = MaroonDpd(release_edge=4, sources=sources(rng, 2048),
                      amplifier=Amplifier(gain=1.0, compression=0.1, delay=5),
                      fb_edges=free_clock(2 * CORE_PERIOD_PS + 3000, [(16000 * CORE_PERIOD_PS, ppm)]))
    plan = Plan(model)
    plan.after_init()
    plan.write(IRQ_ENABLE, EVENTS)
    # offset 5 is 0.95 ns after the edge and 59 is 0.95 ns before the next one
    for before in (1, 2):
        for offset in (5, 59):
            fb_reset_at_fill(plan, before, offset)
    return model, 2, (0, 0)


# TABLE WRITE STROBES

def case_strobes():
    rng = np.random.default_rng(74)
    model = MaroonDpd(release_edge=4, fb_offset=0, sources=sources(rng, 1024),
                      amplifier=Amplifier(gain=1.0, compression=0.1, delay=7))
    plan = Plan(model)

    # during the initialization
    plan.fails(table_address(1, 14), 0xFEA4_D08C, wstrb=0xC)
    plan.fails(table_address(2, 176), 0x5824_7E7E, wstrb=0)
    plan.after_init()
    plan.write(IRQ_ENABLE, EVENTS)

    # one half, the other half, no strobe
    plan.write(table_address(1, 14), 0x015B_2F73)
    plan.write(table_address(1, 14), 0xFEA4_D08C, wstrb=0xC)
    plan.read(table_address(1, 14), expect=0xFEA4_2F73)
    plan.write(table_address(1, 14), 0x3C1E_0A55, wstrb=0x3, data_delay=2, hold=1)
    plan.read(table_address(1, 14), expect=0xFEA4_0A55)
    plan.write(table_address(2, 176), 0xA7DB_8F81)
    plan.write(table_address(2, 176), 0x5824_7E7E, wstrb=0, address_delay=1)
    plan.read(table_address(2, 176), expect=0xA7DB_8F81)

    # single bytes and byte pairs
    entry = table_address(0, 300)
    plan.write(entry, 0x1122_3344)
    for wstrb in (0x1, 0x2, 0x4, 0x8, 0x5, 0xA, 0x6, 0x9, 0xE, 0x7):
        plan.write(entry, int(rng.integers(0, 1 << 32)), wstrb=wstrb)
        plan.read(entry)

    # taps at or above TAPS
    plan.fails(table_address(3, 14), 0xFEA4_D08C, wstrb=0xC)
    plan.fails(table_address(3, 14), 0x5824_7E7E, wstrb=0)

    # tap 0 entries that the signal uses, so the DAC shows each half
    entries = busiest_entries(model)
    for entry in entries:
        plan.write(table_address(0, entry), 0x3C00_0800)
    plan.idle(200)
    for entry in entries:
        plan.write(table_address(0, entry), 0x4400_0000, wstrb=0xC)
    plan.idle(200)
    for entry in entries:
        plan.write(table_address(0, entry), 0xC000_F800, wstrb=0x3)
    plan.idle(200)
    for entry in entries:
        plan.write(table_address(0, entry), 0, wstrb=0)
    plan.read(table_address(0, entries[0]), expect=0x4400_F800)
    plan.idle(200)

    # a strobed write and a read of the entry issued in one cycle
    write = plan.start_write(table_address(1, 14), 0x0000_1234, wstrb=0x3)
    read = plan.start_read(table_address(1, 14), at=write.issue, overlap=True)
    plan.finish(write, read)
    if read.data != 0xFEA4_1234:
        raise ValueError("read beside the strobed write gives 0x%08X" % read.data)

    # while the engine is busy
    op, c0 = plan.command(CAPTURE)
    plan.fails(table_address(1, 14), 0x7777_7777, wstrb=0xC)
    plan.fails(table_address(1, 14), 0x7777_7777, wstrb=0)
    plan.wait_irq(2000)
    plan.write(STATUS, EVENTS)
    plan.read(table_address(1, 14), expect=0xFEA4_1234)
    plan.idle(100)
    return model, 2, (0, 0)


RUNS = {
    "workload": case_workload,
    "host": case_host,
    "adapt": case_adapt,
    "phase90": case_phase90,
    "phase180": case_phase180,
    "phase45": case_phase45,
    "auto": case_auto,
    "abort": case_abort,
    "fbstop": case_fbstop,
    "resets": case_resets,
    "fullscale": case_fullscale,
    "axi": case_axi,
    "meet": case_meet,
    "fbppm": case_fbppm,
    "fbcoarse": case_fbcoarse,
    "resetaxi": case_resetaxi,
    "resetboth": case_resetboth,
    "fifoearly": case_fifoearly,
    "fifolate": case_fifolate,
    "underflow": case_underflow,
    "status": case_status,
    "fbword": case_fbword,
    "strobes": case_strobes,
}


def main(names):
    for name in names or RUNS:
        model, flags, window = RUNS[name]()
        param = write_case(name, model, flags, window)
        line = "%-10s %6d cycles %5d fb words %4d AXI operations %2d events" % (name, param[0], param[1], param[3],
                                                                             param[4])
        if flags & 1:
            line += "  %.3f cycles per ensemble sample, %.3f per DAC sample" % figures(model, window)
        print(line)


if __name__ == "__main__":
    main(sys.argv[1:])
