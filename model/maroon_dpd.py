from dataclasses import dataclass

try:
    import adapt
    import frontend
    import predistorter
    import registers
    from amplifier import Amplifier
except ImportError:
    from model import adapt, frontend, predistorter, registers
    from model.amplifier import Amplifier

DAC_LATENCY = 13
BYPASS_SLOTS = 255
FB_POP_EDGES = 4

# Bench time in ps. Core edge k is at k P + P/2 and the inputs of cycle k change at k P + 3P/4.
CORE_PERIOD_PS = 12207

# AXI OPERATION CODES
WRITE = 1
READ = 2
WAIT_IRQ = 3
IRQ_LOW = 4

# EVENT KINDS
CORE_RESET = 1
FB_RESET = 2
FB_STOP = 3


def edge_time(k):
    """Bench time of core edge k in ps."""
    return k * CORE_PERIOD_PS + CORE_PERIOD_PS / 2


@dataclass
class AxiOp:
    kind: int
    issue: int
    address: int = 0
    data: int = 0
    wstrb: int = 0xF
    check: int = 1
    resp: int = 0
    mask: int = 0
    limit: int = 0
    overlap: bool = False     # issued without waiting for the other channel
    wanted: int = 0xFFFFFFFF  # read data bits that the case compares
    handshake: int = None     # absolute edge
    done: int = None          # absolute edge of the response handshake
    memory: bool = False
    host: bool = False
    valid_cycle: int = None   # control cycle in which the master raises its valids
    ready: int = None         # control edge that raises the ready
    response: int = None      # control edge that raises bvalid or rvalid
    address_delay: int = 0    # control cycles from the issue to awvalid or arvalid
    data_delay: int = 0       # control cycles from the issue to wvalid
    hold: int = 0             # response edges seen with bready or rready low
    lost: bool = False        # dropped by a core reset before its response was taken

    def word(self):
        return ((self.issue & 0xFFFFFFFF) << 96) | (self.kind << 92) | (self.check << 88) | (self.resp << 86) \
            | (int(self.overlap) << 84) | (self.wstrb << 80) | ((self.address & 0xFFFF) << 64) \
            | ((self.data & 0xFFFFFFFF) << 32) | (self.mask & 0xFFFFFFFF)

    def timing_word(self):
        """Valid delays, response hold and the bench cycle in which the response valid is first seen."""
        seen = 0
        if self.kind in (WRITE, READ) and not self.lost and self.response is not None:
            seen = 2 * self.response + 3 - self.issue
        return (seen << 16) | (self.data_delay << 12) | (self.address_delay << 8) | self.hold


# A reset pin changes a quarter period after its core edge, or with an offset at offset/64 of a period.
OFFSET_STEPS = 64


@dataclass
class Event:
    kind: int
    cycle: int
    length: int
    offset: int = 0

    def word(self):
        return (self.cycle << 32) | (self.kind << 24) | (self.offset << 16) | (self.length & 0xFFFF)

    def pin_times(self):
        """Fall and rise of a reset pin in ps. The reset from time 0 falls at once."""
        delay = CORE_PERIOD_PS / 4 if self.offset == 0 else self.offset * CORE_PERIOD_PS / OFFSET_STEPS
        fall = edge_time(self.cycle) + delay if self.cycle > 0 else 0
        return fall, edge_time(self.cycle + self.length) + delay

    def covers(self, cycle):
        return self.cycle <= cycle and (self.length == 0 or cycle < self.cycle + self.length)


class Source:
    """An ensemble source that offers samples from a list while its valid pattern allows.

    The source holds its sample while valid is high and ready is low. Without valid the pins carry the
    inverted next sample, so a block that ignores valid shows up at once.
    """

    def __init__(self, samples, valid=None):
        self.samples = samples
        self.valid = valid if valid is not None else (lambda cycle: True)
        self.position = 0

    def pins(self, cycle):
        i, q = self.samples[self.position % len(self.samples)]
        if self.valid(cycle):
            return True, i, q
        return False, ~i & 0xFFF, ~q & 0xFFF

    def accept(self):
        self.position += 1


class MaroonDpd:
    """Port model of maroon_dpd in absolute bench cycles.

    Cycle k of the bench lies between core_clk edges k and k + 1, and ctrl_clk rises at the even edges.
    Calls advance the model in time order: the AXI calls run it until their response is known, and
    run_until() runs it to a given cycle. Every bench file is built from the lists that it keeps.
    """

    def __init__(self, taps=3, release_edge=4, fb_offset=0, sources=None, amplifier=None, events=(), fb_edges=None):
        self.taps = taps
        self.release_edge = release_edge
        self.fb_offset = fb_offset
        self.fb_edges = fb_edges          # rising fb_clk edge times in ps, None for the locked clock
        self.fb_next_edge = 0
        self.sources = sources
        self.amplifier = amplifier if amplifier is not None else Amplifier()
        self.events = [Event(CORE_RESET, 0, release_edge)] + list(events)
        self.cycle = 0

        self.in_lines = []
        self.out_lines = []
        self.dac_trace = []
        self.irq_trace = []
        self.fb_words = []
        self.fb_needed = 0
        self.ops = []
        self.log = []

        self.last_done = -2
        self.channels = {WRITE: None, READ: None}
        self.channel_done = {WRITE: -2, READ: -2}
        self.channel_free = {WRITE: 0, READ: 0}
        self.waiting = None
        self._core_reset(0)

    # EVENTS

    def add_event(self, kind, cycle, length, offset=0):
        if cycle <= self.cycle:
            raise ValueError("event at cycle %d lies in the past" % cycle)
        if kind == FB_STOP and self.fb_edges is not None:
            raise ValueError("a clock stop needs the locked feedback clock")
        if offset and (kind != FB_RESET or offset % (OFFSET_STEPS // 4) == 0 or not 0 < offset < OFFSET_STEPS):
            raise ValueError("offset %d of a kind %d event" % (offset, kind))
        self.events.append(Event(kind, cycle, length, offset))

    def _pin_low(self, kind, cycle):
        return any(event.kind == kind and event.covers(cycle) for event in self.events)

    def _resets_low_at(self, time):
        """Either reset pin low at `time` in ps, as the fb_clk reset synchronizer sees them."""
        for event in self.events:
            if event.kind in (CORE_RESET, FB_RESET):
                fall, rise = event.pin_times()
                if fall <= time < rise:
                    return True
        return False

    def _fb_clock_runs(self, j):
        """A stop holds fb_clk low from the first fb edge after the start of its cycle, for its length."""
        for event in self.events:
            if event.kind == FB_STOP:
                first = (event.cycle - self.fb_offset) // 2
                if j >= first and (event.length == 0 or j < first + (event.length + 1) // 2):
                    return False
        return True

    # RESET OF THE CORE AND CONTROL DOMAINS

    def _core_reset(self, cycle):
        length = max(event.length for event in self.events if event.kind == CORE_RESET and event.cycle == cycle)
        rise = cycle + length
        self.core_zero = rise + 2
        first_ctrl = rise + 1 if (rise + 1) % 2 == 0 else rise + 2
        self.ctrl_release = first_ctrl + 2
        self.log.append((cycle, "core reset, cycle 0 at %d, control from %d" % (self.core_zero, self.ctrl_release)))

        self.frontend = frontend.FrontEnd()
        self.inputs = [frontend.EnsembleInput() for _ in range(3)]
        self.x = {}
        self.e0 = (0, 0)
        self.dac = {}
        self.forward = predistorter.Predistorter(self.taps)
        self.engine = adapt.AdaptEngine(self.taps)

        self.registers = registers.RegisterFile(taps=self.taps)
        self.rot_history = [(-1, self.registers.configuration()["rot_inc"])]
        self.mute_history = [(cycle, 0)]
        self.event_seen = [0] * 7
        self.irq = 0
        self.cmd_toggle = 0
        self.cmd_bits = (0, 0, 0)
        self.host_req_toggle = 0
        self.host_write = 0
        self.host_addr = 0
        self.host_wdata = 0
        self.host_wstrb = 0
        self.underflow_clear = 0
        self.fb_pops = {}
        self.fb_popped = None
        self.fb_input = None
        self.fb_sync_edges = 0

        # The bench drops an operation whose response is not taken by the edge that starts this cycle.
        if self.waiting is not None:
            raise ValueError("interrupt operation in flight at the core reset of cycle %d" % cycle)
        for op in self.channels.values():
            if op is not None and (op.done is None or op.done > cycle):
                op.lost = True
                op.done = cycle
                op.check = 0
                op.resp = 0
                op.data = 0
                op.mask = 0
                self.channel_done[op.kind] = cycle
                self.last_done = max(self.last_done, cycle)
        self.channels = {WRITE: None, READ: None}
        self.channel_free = {WRITE: 0, READ: 0}

    def core_running(self, cycle):
        return cycle >= self.core_zero

    def ctrl_running(self, cycle):
        return cycle >= self.ctrl_release

    def core_cycle(self, cycle):
        return cycle - self.core_zero

    def fb_reset_seen(self, cycle):
        """The feedback reset pin through the two core registers of its synchronizer."""
        if cycle < self.core_zero + 2:
            return True
        for event in self.events:
            if event.kind == FB_RESET and event.cycle + 2 <= cycle < event.cycle + event.length + 2:
                return True
        return False

    # ONE ABSOLUTE CYCLE

    def _fb_edges_in(self, k):
        """Feedback edges of the free-running clock in cycle k, split at the input change of the cycle."""
        early = []
        late = []
        start = k * CORE_PERIOD_PS + CORE_PERIOD_PS / 2
        change = start + CORE_PERIOD_PS / 4
        end = start + CORE_PERIOD_PS
        while self.fb_next_edge < len(self.fb_edges) and self.fb_edges[self.fb_next_edge] < end:
            time = self.fb_edges[self.fb_next_edge]
            if time <= start:
                raise ValueError("feedback edge %d at %d ps lies before cycle %d" % (self.fb_next_edge, time, k))
            (early if time < change else late).append(self.fb_next_edge)
            self.fb_next_edge += 1
        return early, late

    def step(self):
        k = self.cycle
        early = late = ()
        change = edge_time(k) + CORE_PERIOD_PS / 4
        falls = sorted(event.pin_times()[0] for event in self.events if event.kind == FB_RESET and event.cycle == k)
        if self.fb_edges is not None:
            early, late = self._fb_edges_in(k)
            previous_dac = self.dac_trace[-1] if self.dac_trace else (0, 0)
            for j in early:
                falls = self._fb_resets_before(k, falls, self.fb_edges[j])
                self._fb_edge(k, j, previous_dac, self.fb_edges[j])
        falls = self._fb_resets_before(k, falls, change)
        for event in self.events:
            if event.kind == CORE_RESET and event.cycle == k and k > 0:
                self._core_reset(k)

        # outputs of cycle k
        running = self.core_running(k)
        t = self.core_cycle(k)
        if running and t >= DAC_LATENCY and not self.dac_muted(k):
            dac = self.dac[(t - DAC_LATENCY) // 2]
        else:
            dac = (0, 0)
        dac_valid = int(running and t % 2 == 1)
        ready = [int(running and ensemble.ready) for ensemble in self.inputs]
        self.dac_trace.append(dac)
        self.irq_trace.append(self.irq if self.ctrl_running(k) else 0)
        self.out_lines.append((1, 1, ready, dac_valid, dac))

        # ensemble pins of cycle k
        pins = [source.pins(k) for source in self.sources]
        line = 0
        for e in range(3):
            valid, i, q = pins[e]
            line |= ((int(valid) << 24) | ((i & 0xFFF) << 12) | (q & 0xFFF)) << (25 * e)
        self.in_lines.append(line)
        for e in range(3):
            if pins[e][0] and ready[e]:
                self.sources[e].accept()

        # feedback edge in the middle of cycle k, or the free-running edges after the inputs changed
        if self.fb_edges is not None:
            for j in late:
                falls = self._fb_resets_before(k, falls, self.fb_edges[j])
                self._fb_edge(k, j, dac, self.fb_edges[j])
        elif (k - 1 - self.fb_offset) >= 0 and (k - 1 - self.fb_offset) % 2 == 0:
            time = edge_time(k) + CORE_PERIOD_PS / 2
            falls = self._fb_resets_before(k, falls, time)
            self._fb_edge(k, (k - 1 - self.fb_offset) // 2, dac, time)
        self._fb_resets_before(k, falls, edge_time(k + 1))

        # edge k + 1
        engine_out = None
        underflow = [ensemble.underflow_count for ensemble in self.inputs]
        if running:
            engine_out = self._core_edge(k, t, pins)
        self.fb_popped = self.fb_pops.pop(k + 1, None)
        if (k + 1) % 2 == 0 and self.ctrl_running(k + 1):
            self._ctrl_edge(k + 1, engine_out, underflow)
        self.cycle += 1

    # MUTE

    def muted_after(self, edge):
        """CONTROL.MUTE as the control register holds it after absolute edge `edge`."""
        for change, value in reversed(self.mute_history):
            if change <= edge:
                return value
        return 0

    def dac_muted(self, cycle):
        """The DAC register loads the sample shown in `cycle` at edge E, the start of its phase-B cycle, from the
        core's copy of MUTE, which took the control register at edge E - 1."""
        start = cycle - (self.core_cycle(cycle) + 1) % 2
        return self.muted_after(start - 2)

    # FEEDBACK CROSSING

    def _fb_resets_before(self, k, falls, time):
        """Applies the falls of fb_rst_n in cycle k that come before `time` and returns the others."""
        for fall in falls:
            if fall < time:
                self._fb_reset(k)
        return [fall for fall in falls if fall >= time]

    def _fb_reset(self, k):
        # The write side stops at once, and the read side clears at the end of cycle k + 2, so the pops of
        # the next two edges still happen. The FIFO words are kept, so they carry words written before the fall.
        self.fb_pops = {edge: word for edge, word in self.fb_pops.items() if edge <= k + 2}
        self.fb_input = None
        self.fb_sync_edges = 0

    def _fb_edge(self, k, j, dac, time):
        """fb_clk edge j in cycle k at `time` in ps."""
        word = self.amplifier.observe(j, dac)
        self.fb_words.append(word)
        if not self._fb_clock_runs(j):
            return
        if self._resets_low_at(time):
            self.fb_sync_edges = 0
            self.fb_input = None
            return
        if self.fb_sync_edges < 2:
            self.fb_sync_edges += 1
            return
        if self.fb_input is not None:
            self.fb_pops[k + FB_POP_EDGES] = self.fb_input
        self.fb_input = (j - 1, self.fb_words[j - 1]) if j >= 1 else (-1, (0, 0))

    # CORE DOMAIN

    def _increments(self, frame):
        cycle = self.core_zero + 40 * frame + frontend.INCREMENT_CYCLE
        values = self.rot_history[0][1]
        for edge, rot in self.rot_history:
            if edge <= cycle:
                values = rot
        return values

    def _core_edge(self, k, t, pins):
        frame_cycle = t % 40
        for e in range(3):
            valid, i, q = pins[e]
            word = (predistorter.signed(i, 12), predistorter.signed(q, 12))
            pop = frame_cycle == frontend.POP_CYCLE[e]
            self.inputs[e].step(valid, word, pop, bool(self.underflow_clear))
        self.underflow_clear = 0

        if frame_cycle == 39:
            frame = t // 40
            samples = [self.inputs[e].sample for e in range(3)]
            first = frontend.SLOTS_PER_FRAME * (frame + frontend.LATENCY_FRAMES)
            for index, sample in enumerate(self.frontend.step_frame(samples, self._increments(frame))):
                self.x[first + index] = sample

        # Feedback words matter only while a capture runs. The last one taken bounds the feedback file.
        popped = None
        if self.fb_popped is not None:
            index, popped = self.fb_popped
            if getattr(self.engine, "mode", "capture") == "capture":
                self.fb_needed = max(self.fb_needed, index + 1)

        # adaptation engine, with the inputs of cycle t
        config = self.registers.configuration()
        loop_gain = (predistorter.signed(config["loop_gain_i"], 16), predistorter.signed(config["loop_gain_q"], 16))
        out = self.engine.clock(
            comb=self.e0, fb_pop=popped, fb_reset_seen=self.fb_reset_seen(k),
            cmd_toggle=self.cmd_toggle, cmd_capture=bool(self.cmd_bits[0]), cmd_adapt=bool(self.cmd_bits[1]),
            cmd_abort=bool(self.cmd_bits[2]),
            host_req_toggle=self.host_req_toggle, host_write=bool(self.host_write), host_addr=self.host_addr,
            host_wdata=self.host_wdata, host_wstrb=self.host_wstrb,
            cfg_auto=bool(config["auto"]), loop_gain=loop_gain, mu_shift=config["mu_shift"],
            threshold=config["threshold"], mute=bool(self.muted_after(k - 1)))

        # E0 loads x(n) at the end of cycle 2n
        if t % 2 == 0:
            self.e0 = self.x.get(t // 2, (0, 0))

        # forward read of x(n) sees every write up to the phase-B cycle of slot n + 1
        if t % 2 == 0 and t >= 2:
            n = t // 2 - 1
            self.dac[n] = self.forward.step_slot(self.x.get(n, (0, 0)), self.engine.tables, n >= BYPASS_SLOTS)
        return out

    # CONTROL DOMAIN

    def _status(self, out, underflow, raising):
        return registers.CoreStatus(
            busy=out["busy"], init_done=out["init_done"], snapshot_valid=out["snapshot_valid"],
            corr_lag=out["corr"][0], corr_real=out["corr"][1], corr_imag=out["corr"][2],
            underflow=tuple(underflow),
            command_in_flight=self.cmd_toggle != out["cmd_ack_toggle"], raising=raising)

    def _ctrl_edge(self, edge, out, underflow):
        """Control edge at absolute edge `edge`, with the core outputs of the cycle before it."""
        raised = 0
        for index in range(7):
            if out["event_toggle"][index] != self.event_seen[index]:
                raised |= 1 << (8 + index)
        status = self._status(out, underflow, raised)
        clear, underflow_clear = self._slave_edge(edge, out, status)
        self.event_seen = list(out["event_toggle"])
        self.registers.events &= ~clear
        self.registers.raise_events(raised)
        self.irq = self.registers.irq()
        self.underflow_clear = underflow_clear

        op = self.waiting
        if op is not None and self.irq:
            op.done = edge
            self.waiting = None

    # AXI SLAVE
    #
    # Control edge t is absolute edge 2 t + 2, the end of control cycle t, which spans absolute cycles 2 t and
    # 2 t + 1. The timing functions of registers count in these control cycles and edges.

    def _memory_free(self, other, t):
        """First control cycle in which a table or snapshot access may be taken beside `other`, None while
        the other channel's table or snapshot access runs."""
        if other is None or not other.memory or other.ready is None or other.ready >= t:
            return 0
        if other.response is None:
            return None
        return registers.memory_free_cycle(other.response)

    def _may_start(self, op, t, memory_free):
        if op is None or op.ready is not None:
            return False
        if not op.memory:
            memory_free = 0
        if memory_free is None:
            return False
        free = max(self.channel_free[op.kind], memory_free)
        return registers.ready_edge(op.valid_cycle, free) <= t

    def _respond(self, op, t):
        op.response = t
        op.done = 2 * registers.response_handshake_edge(t, t + 1 + op.hold) + 2
        self.channel_done[op.kind] = op.done
        self.last_done = max(self.last_done, op.done)

    def _slave_edge(self, edge, out, status):
        t = edge // 2 - 1
        clear = 0
        underflow_clear = 0

        # channels whose response has been taken
        for kind, op in self.channels.items():
            if op is not None and op.response is not None and op.response < t:
                self.channels[kind] = None
                taken = registers.response_handshake_edge(op.response, op.response + 1 + op.hold)
                self.channel_free[kind] = registers.channel_free_cycle(taken)
        write = self.channels[WRITE]
        read = self.channels[READ]

        # answers of the core
        for op in (write, read):
            if op is not None and op.host and op.response is None and op.handshake < edge:
                if out["host_ack_toggle"] == self.host_req_toggle:
                    error = out["host_error"]
                    op.resp = registers.SLVERR if error else registers.OKAY
                    if op.kind == READ:
                        data = 0 if error else out["host_rdata"]
                        if data is None:
                            op.mask = 0
                            data = 0
                        op.data = data
                    self._respond(op, t)

        # one table or snapshot access at a time, the write first when both wait
        write_start = self._may_start(write, t, self._memory_free(read, t))
        read_free = self._memory_free(write, t)
        if write_start and write.memory:
            read_free = None
        read_start = self._may_start(read, t, read_free)

        # handshakes, the read first, since it returns the value from before a write at the same edge
        if read is not None and read.ready is not None and read.handshake is None:
            if registers.handshake_edge(read.ready) == t:
                read.handshake = edge
                self._read_handshake(read, status)
        if write is not None and write.ready is not None and write.handshake is None:
            if registers.handshake_edge(write.ready) == t:
                write.handshake = edge
                clear, underflow_clear = self._write_handshake(write, status)

        if write_start:
            write.ready = t
        if read_start:
            read.ready = t
        return clear, underflow_clear

    def _write_handshake(self, op, status):
        address = op.address & 0xFFFC
        clear = 0
        underflow_clear = 0
        if registers.is_memory_address(address):
            if registers.goes_to_core(address, True, self.taps):
                self._host_request(op, True, op.data, op.wstrb)
                return clear, underflow_clear
            op.resp = registers.SLVERR
        else:
            if address == registers.BY_NAME["STATUS"].address:
                clear = op.data & registers.strobe_mask(op.wstrb) & registers.EVENT_MASK
                op.resp = registers.OKAY
            else:
                events = self.registers.events
                response, effects = self.registers.write(address, op.data, op.wstrb, status)
                self.registers.events = events
                op.resp = response
                if "command" in effects:
                    self.cmd_toggle ^= 1
                    self.cmd_bits = effects["command"]
                    op.command = effects["command"]
                if "underflow_clear" in effects:
                    underflow_clear = 1
                if address in (0x2C, 0x30, 0x34) and response == registers.OKAY:
                    self.rot_history.append((op.handshake, self.registers.configuration()["rot_inc"]))
                if address == registers.BY_NAME["CONTROL"].address:
                    self.mute_history.append((op.handshake, self.registers.muted()))
        self._respond(op, registers.register_response_edge(op.handshake // 2 - 1))
        return clear, underflow_clear

    def _read_handshake(self, op, status):
        address = op.address & 0xFFFC
        if registers.is_memory_address(address):
            if registers.goes_to_core(address, False, self.taps):
                self._host_request(op, False, 0, 0)
                return
            op.resp = registers.SLVERR
            op.data = 0
        else:
            value, response = self.registers.read_value(address, status)
            op.resp = response
            op.data = value if response == registers.OKAY else 0
        self._respond(op, registers.register_response_edge(op.handshake // 2 - 1))

    def _host_request(self, op, write, data, wstrb):
        op.host = True
        self.host_req_toggle ^= 1
        self.host_write = int(write)
        self.host_addr = (op.address >> 2) & 0x3FFF
        self.host_wdata = data
        self.host_wstrb = wstrb

    # TIME

    def run_until(self, cycle):
        while self.cycle < cycle:
            self.step()

    # AXI OPERATIONS

    def issue(self, op):
        """Runs the model to the issue cycle of `op` and hands it to the master without waiting for it.

        An operation with `overlap` set needs only its own channel to be free, every other one needs the
        operations before it to be complete.
        """
        if op.issue % 2:
            raise ValueError("issue cycle %d is not a ctrl_clk cycle" % op.issue)
        if op.issue < self.cycle:
            raise ValueError("operation at %d lies in the past (model at %d)" % (op.issue, self.cycle))
        if self.ops and op.issue < self.ops[-1].issue:
            raise ValueError("operation at %d issued before the one before it, at %d" % (op.issue, self.ops[-1].issue))
        if op.overlap and op.kind not in (WRITE, READ):
            raise ValueError("only a write or a read can overlap")
        self.run_until(op.issue)

        if op.overlap:
            running = self.channels[op.kind]
            if self.waiting is not None or (running is not None and running.done is None):
                raise ValueError("operation at %d issued while its channel is busy" % op.issue)
            if op.issue < self.channel_done[op.kind] + 2:
                raise ValueError("operation at %d issued before its channel completed at %d"
                                 % (op.issue, self.channel_done[op.kind]))
        else:
            if self.outstanding():
                raise ValueError("operation at %d issued before the ones before it completed" % op.issue)
            if op.issue < self.last_done + 2:
                raise ValueError("operation at %d issued before the one before it completed at %d"
                                 % (op.issue, self.last_done))
        if not self.ctrl_running(op.issue) or self._pin_low(CORE_RESET, op.issue):
            raise ValueError("operation at %d issued in a control reset" % op.issue)
        if op.kind not in (WRITE, READ) and any(
                event.kind == CORE_RESET and op.issue <= event.cycle <= op.issue + 16 for event in self.events[1:]):
            raise ValueError("interrupt operation at %d meets a control reset" % op.issue)

        self.ops.append(op)
        if op.kind in (WRITE, READ):
            op.memory = registers.is_memory_address(op.address)
            delay = max(op.address_delay, op.data_delay) if op.kind == WRITE else op.address_delay
            op.valid_cycle = op.issue // 2 + delay
            self.channels[op.kind] = op
        elif op.kind == WAIT_IRQ:
            if self.irq_trace[-1]:
                op.done = op.issue
                self.last_done = max(self.last_done, op.done)
            else:
                self.waiting = op
        return op

    def outstanding(self):
        return self.waiting is not None or any(op is not None and op.done is None for op in self.channels.values())

    def complete(self, op):
        """Runs the model until `op` has completed."""
        limit = op.issue + (op.limit if op.kind == WAIT_IRQ else 100000)
        while op.done is None:
            if self.cycle > limit:
                raise ValueError("irq not high within %d cycles of %d" % (op.limit, op.issue))
            self.run_until(self.cycle + 1)
        self.last_done = max(self.last_done, op.done)
        if op.kind == READ:
            if op.resp == registers.OKAY:
                op.mask &= op.wanted
            op.data &= op.mask
        return op

    def _start(self, op):
        return self.complete(self.issue(op))

    def write(self, issue, address, data, wstrb=0xF, check=1, overlap=False, **timing):
        return self._start(AxiOp(WRITE, issue, address, data, wstrb, check=check, overlap=overlap, **timing))

    def read(self, issue, address, mask=0xFFFFFFFF, overlap=False, **timing):
        return self._start(AxiOp(READ, issue, address, check=3, mask=0xFFFFFFFF, wanted=mask, overlap=overlap,
                                 **timing))

    def start_write(self, issue, address, data, wstrb=0xF, overlap=False, **timing):
        return self.issue(AxiOp(WRITE, issue, address, data, wstrb, overlap=overlap, **timing))

    def start_read(self, issue, address, mask=0xFFFFFFFF, overlap=False, **timing):
        return self.issue(AxiOp(READ, issue, address, check=3, mask=0xFFFFFFFF, wanted=mask, overlap=overlap,
                                **timing))

    def wait_irq(self, issue, limit):
        return self._start(AxiOp(WAIT_IRQ, issue, data=limit, check=0, wstrb=0, limit=limit))

    def irq_low(self, issue):
        self.run_until(issue + 1)
        if self.irq_trace[issue]:
            raise ValueError("irq is high at %d" % issue)
        op = AxiOp(IRQ_LOW, issue, check=0, wstrb=0)
        if self.outstanding() or op.issue < self.last_done + 2:
            raise ValueError("operation at %d issued before the one before it completed" % op.issue)
        op.done = issue
        self.ops.append(op)
        self.last_done = issue
        return op
