try:
    from predistorter import join_gain, nearest_entry, saturate, split_gain, squared_magnitude
except ImportError:
    from model.predistorter import join_gain, nearest_entry, saturate, split_gain, squared_magnitude


SNAPSHOT_WORDS = 256
LAGS = 64
PAIRS = 192
LMS_STEPS = 188
FIRST_SAMPLE = 4
UNITY = 0x4000

CAPTURE_SLOTS = 1024
LMS_START_SLOT = 8192
ADAPT_SLOTS = LMS_START_SLOT + 2 * LMS_STEPS
INIT_SLOTS = 256

EVENTS = ("CAPTURE_DONE", "ADAPT_DONE", "NO_LOCK", "TIMEOUT", "FB_RESET", "ABORTED", "TABLES_CHANGED")


# TABLE INITIALIZATION

def initial_word(tap):
    return join_gain(UNITY, 0) if tap == 0 else 0


def initial_tables(taps):
    return [[initial_word(m)] * 512 for m in range(taps)]


def snapshot_word(sample):
    return join_gain(sample[0], sample[1])


def merge_bytes(old, new, wstrb):
    """The entry after a host write: strobed bytes from the write, the others kept."""
    mask = 0
    for byte in range(4):
        if (wstrb >> byte) & 1:
            mask |= 0xFF << (8 * byte)
    return (old & ~mask) | (new & mask)


# CORRELATION

def quadrant(loop_gain_i, loop_gain_q):
    if abs(loop_gain_i) >= abs(loop_gain_q):
        return 0 if loop_gain_i >= 0 else 2
    return 1 if loop_gain_q > 0 else 3


def sign_bits(sample):
    return int(sample[0] < 0), int(sample[1] < 0)


def turn(bits, q):
    b_i, b_q = bits
    if q == 1:
        return 1 - b_q, b_i
    if q == 2:
        return 1 - b_i, 1 - b_q
    if q == 3:
        return b_q, 1 - b_i
    return b_i, b_q


def agree(u, v):
    return 1 if u == v else -1


def lag_counts(ref, fb, q, lag):
    real = 0
    imag = 0
    for n in range(PAIRS):
        r_i, r_q = sign_bits(ref[n])
        f_i, f_q = turn(sign_bits(fb[n + lag]), q)
        real += agree(r_i, f_i) + agree(r_q, f_q)
        imag += agree(r_i, f_q) - agree(r_q, f_i)
    return real, imag


def correlate(ref, fb, loop_gain_i, loop_gain_q):
    q = quadrant(loop_gain_i, loop_gain_q)
    best = None
    for lag in range(LAGS):
        real, imag = lag_counts(ref, fb, q, lag)
        if best is None or abs(real) + abs(imag) > abs(best[1]) + abs(best[2]):
            best = (lag, real, imag)
    return best


# LMS

def loop_error(x, y, loop_gain):
    c_i, c_q = loop_gain
    cy_i = (c_i * y[0] - c_q * y[1]) >> 10
    cy_q = (c_i * y[1] + c_q * y[0]) >> 10
    return saturate(x[0] - cy_i, 16), saturate(x[1] - cy_q, 16)


def update_term(e, u, mu_shift):
    d_i = saturate((e[0] * u[0] + e[1] * u[1]) >> mu_shift, 16)
    d_q = saturate((e[1] * u[0] - e[0] * u[1]) >> mu_shift, 16)
    return d_i, d_q


def lms_step(tables, ref, fb, lag, loop_gain, mu_shift, taps, step):
    n = FIRST_SAMPLE + step
    e = loop_error(ref[n], fb[n + lag], loop_gain)
    writes = []
    for m in range(taps):
        u = ref[n - m]
        k = nearest_entry(squared_magnitude(u[0], u[1]))
        d = update_term(e, u, mu_shift)
        g_i, g_q = split_gain(tables[m][k])
        writes.append((m, k, join_gain(saturate(g_i + d[0], 16), saturate(g_q + d[1], 16))))

    # every tap reads before any tap writes, as in one phase-B read
    for m, k, value in writes:
        tables[m][k] = value
    return writes


def lms_update(tables, ref, fb, lag, loop_gain, mu_shift, taps, steps=None):
    if steps is None:
        steps = LMS_STEPS
    return [lms_step(tables, ref, fb, lag, loop_gain, mu_shift, taps, i) for i in range(steps)]


# HOST ADDRESS

def host_target(word_address):
    region = (word_address >> 8) & 0x3F
    if 0x04 <= region <= 0x0B:
        return "table", (word_address >> 9) - 2, word_address & 0x1FF
    if region == 0x0C:
        return "ref", 0, word_address & 0xFF
    if region == 0x0D:
        return "fb", 0, word_address & 0xFF
    return "none", 0, 0


# CYCLE MODEL

class AdaptEngine:
    """Core-cycle model of dpd_adapt_engine.

    Call clock() once for each core cycle from cycle 0 on, with the values that
    the engine's inputs hold during that cycle. It returns the outputs during
    that cycle and then applies the edge at its end. Table writes are logged in
    table_writes as (slot, tap, entry, (i, q)) and applied to tables in the
    slot of the write, so a caller can read tables slot by slot.
    """

    def __init__(self, taps=3):
        self.taps = taps
        self.reset()

    def reset(self):
        self.cycle = 0
        self.tables = [[None] * 512 for _ in range(self.taps)]
        self.ref = [None] * SNAPSHOT_WORDS
        self.fb = [None] * SNAPSHOT_WORDS
        self.init_done = False
        self.mode = "idle"
        self.start = 0
        self.auto = False
        self.ref_count = 0
        self.fb_count = 0
        self.snapshot_valid = False
        self.loop_gain = (UNITY, 0)
        self.mu_shift = 0
        self.threshold = 0
        self.pending_corr = None
        self.corr = (0, 0, 0)
        self.cmd_seen = 0
        self.cmd_ack = 0
        self.host_seen = 0
        self.host_ack = 0
        self.host_captured = None
        self.host_rdata = 0
        self.host_error = False
        self.write_due = None
        self.events = [0] * len(EVENTS)
        self.table_writes = []
        self.event_log = []

    def busy(self):
        return not self.init_done or self.mode != "idle" or self.write_due is not None

    def outputs(self):
        return {
            "busy": self.busy(),
            "init_done": self.init_done,
            "snapshot_valid": self.snapshot_valid,
            "cmd_ack_toggle": self.cmd_ack,
            "host_ack_toggle": self.host_ack,
            "host_rdata": self.host_rdata,
            "host_error": self.host_error,
            "corr": self.corr,
            "event_toggle": list(self.events),
        }

    def _write(self, slot, tap, entry, value):
        self.tables[tap][entry] = value
        self.table_writes.append((slot, tap, entry, value))

    def _raise(self, name, edge):
        self.events[EVENTS.index(name)] ^= 1
        self.event_log.append((edge, name))

    def clock(self, comb=(0, 0), fb_pop=None, fb_reset_seen=False,
              cmd_toggle=0, cmd_capture=False, cmd_adapt=False, cmd_abort=False,
              host_req_toggle=0, host_write=False, host_addr=0, host_wdata=0, host_wstrb=0xF,
              cfg_auto=False, loop_gain=(UNITY, 0), mu_shift=24, threshold=96, mute=False):
        t = self.cycle
        phase_b = t & 1
        slot = t >> 1
        count = t - self.start
        busy = self.busy()
        out = self.outputs()
        requests = []

        # table port, phase A only
        if not phase_b:
            if not self.init_done:
                for m in range(self.taps):
                    for bank in range(2):
                        self._write(slot, m, 2 * slot + bank, initial_word(m))
                        requests.append((2 * m + bank, "write", slot, initial_word(m)))
            elif self.write_due is not None and self.write_due[0] == t:
                for m, k, value in self.write_due[1]:
                    self._write(slot, m, k, value)
                    requests.append((2 * m + (k & 1), "write", k >> 1, value))
                self.write_due = None
            elif self.mode == "adapt" and count >= 2 * LMS_START_SLOT:
                step = (count - 2 * LMS_START_SLOT) // 4
                if (count & 3) == 0 and step < LMS_STEPS:
                    lag = self.pending_corr[0]
                    writes = lms_step([list(tap) for tap in self.tables], self.ref, self.fb, lag,
                                      self.loop_gain, self.mu_shift, self.taps, step)
                    for m, k, value in writes:
                        requests.append((2 * m + (k & 1), "read", k >> 1, None))
                    self.write_due = (t + 2, writes)

        # host access presented
        host_presented = None
        if not phase_b and self.host_seen != self.host_ack and self.host_captured is None:
            kind, tap, index = host_target(host_addr)
            if busy or kind == "none" or (kind != "table" and host_write) or tap >= self.taps:
                host_presented = (True, 0)
            elif kind == "table" and host_write:
                value = merge_bytes(self.tables[tap][index], host_wdata, host_wstrb)
                self._write(slot, tap, index, value)
                requests.append((2 * tap + (index & 1), "write", index >> 1, value))
                host_presented = (False, 0)
            elif kind == "table":
                requests.append((2 * tap + (index & 1), "read", index >> 1, None))
                host_presented = (False, self.tables[tap][index])
            else:
                snapshot = self.ref if kind == "ref" else self.fb
                entry = snapshot[index]
                host_presented = (False, None if entry is None else snapshot_word(entry))
        out["table_requests"] = requests

        # EDGE AT THE END OF CYCLE t
        edge = t + 1
        ended = None
        next_mode = self.mode

        if not self.init_done and t == 2 * INIT_SLOTS - 1:
            self.init_done = True

        if self.mode == "capture":
            if phase_b and self.ref_count < SNAPSHOT_WORDS:
                self.ref[self.ref_count] = comb
                self.ref_count += 1
            if fb_pop is not None and count >= 1 and self.fb_count < SNAPSHOT_WORDS:
                self.fb[self.fb_count] = fb_pop
                self.fb_count += 1
            full = self.ref_count == SNAPSHOT_WORDS and self.fb_count == SNAPSHOT_WORDS
            if fb_reset_seen:
                ended = ("FB_RESET", "idle")
            elif full and self.auto:
                ended = (None, "adapt" if count == 2 * CAPTURE_SLOTS - 1 else "wait")
            elif full:
                ended = ("CAPTURE_DONE", "idle")
            elif count == 2 * CAPTURE_SLOTS - 1:
                ended = ("TIMEOUT", "idle")
        elif self.mode == "wait":
            if count == 2 * CAPTURE_SLOTS - 1:
                ended = (None, "adapt")
        elif self.mode == "adapt":
            if count == 2 * LMS_START_SLOT - 1:
                self.pending_corr = correlate(self.ref, self.fb, *self.loop_gain)
                self.corr = self.pending_corr
                if not self.pending_corr[1] > self.threshold:
                    ended = ("NO_LOCK", "idle")
            elif count == 2 * ADAPT_SLOTS - 1:
                ended = ("ADAPT_DONE", "idle")

        # command slot boundary
        aborting = False
        if phase_b and self.cmd_seen != self.cmd_ack:
            self.cmd_ack ^= 1
            if cmd_abort:
                aborting = True
            elif cmd_capture and not busy:
                next_mode = "capture"
                self.start = edge
                self.auto = bool(cfg_auto)
                self.ref_count = 0
                self.fb_count = 0
                self.snapshot_valid = False
            elif cmd_adapt and not busy and self.snapshot_valid:
                next_mode = "adapt"
                self.start = edge

        # abort, or MUTE seen at a slot boundary
        if phase_b and mute:
            aborting = True
        if aborting and self.mode != "idle":
            if self.mode == "adapt" and count == 2 * LMS_START_SLOT - 1:
                self.corr = out["corr"]
            changed = self.mode == "adapt" and count > 2 * LMS_START_SLOT
            ended = ("ABORTED", "idle")
            self.snapshot_valid = False
            if changed:
                self._raise("TABLES_CHANGED", edge)

        if ended is not None:
            name, next_mode = ended
            if name is not None:
                self._raise(name, edge)
            if name in ("CAPTURE_DONE", None) and self.mode == "capture":
                self.snapshot_valid = True
            if next_mode == "adapt":
                self.start = edge
        if next_mode == "adapt" and (self.mode != "adapt"):
            self.loop_gain = loop_gain
            self.mu_shift = mu_shift
            self.threshold = threshold
        self.mode = next_mode

        # host answer one cycle after the macro edge
        if self.host_captured is not None:
            self.host_error, self.host_rdata = self.host_captured
            self.host_ack ^= 1
            self.host_captured = None
        if host_presented is not None:
            self.host_captured = host_presented

        self.cmd_seen = cmd_toggle
        self.host_seen = host_req_toggle
        self.cycle = edge
        return out
