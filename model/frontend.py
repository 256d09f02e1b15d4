from collections import deque

try:
    from coefficients import (INTERP5, INTERP5_FRACTION, SINE, STAGE1, STAGE1_FRACTION, STAGE2,
                              STAGE2_FRACTION)
except ImportError:
    from model.coefficients import (INTERP5, INTERP5_FRACTION, SINE, STAGE1, STAGE1_FRACTION, STAGE2,
                                    STAGE2_FRACTION)

FRAME = 40
SLOTS_PER_FRAME = 20
POP_CYCLE = (11, 19, 27)
SLOT_OFFSET = 28
LATENCY_FRAMES = 1
INCREMENT_CYCLE = 38
RESET_INCREMENTS = (405, 0, 107)
FIFO_DEPTH = 4


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def slot_of(frame, index):
    return SLOTS_PER_FRAME * frame + SLOT_OFFSET + index


def increment_frame(cycle):
    """First frame whose pops are rotated with a value that appears on rot_inc in this cycle."""
    return -((INCREMENT_CYCLE - cycle) // FRAME)


def latency(ensemble):
    """Cycles from the pop edge of frame f to the edge that loads x(20 f + SLOT_OFFSET)."""
    return 2 * SLOT_OFFSET - POP_CYCLE[ensemble]


# ARITHMETIC OF EACH STAGE

def sine(phase):
    quadrant = (phase >> 7) & 3
    index = phase & 127
    if quadrant == 0:
        return SINE[index]
    if quadrant == 1:
        return SINE[128 - index]
    if quadrant == 2:
        return -SINE[index]
    return -SINE[128 - index]


def cosine(phase):
    return sine((phase + 128) & 511)


def rotate(sample, phase):
    c = cosine(phase)
    s = sine(phase)
    i, q = sample
    rounding = 1 << 14
    out_i = saturate((i * c - q * s + rounding) >> 15, 16)
    out_q = saturate((i * s + q * c + rounding) >> 15, 16)
    return out_i, out_q


def stage1_filter(history):
    # history[0] is x(m), history[15] is x(m-15)
    total_i = 1 << (STAGE1_FRACTION - 5)
    total_q = 1 << (STAGE1_FRACTION - 5)
    for k in range(8):
        a = history[k]
        b = history[15 - k]
        total_i += STAGE1[k] * (a[0] + b[0])
        total_q += STAGE1[k] * (a[1] + b[1])
    shift = STAGE1_FRACTION - 4
    return saturate(total_i >> shift, 16), saturate(total_q >> shift, 16)


def stage2_filter(history):
    # history[0] is u(n), history[5] is u(n-5)
    total_i = 1 << (STAGE2_FRACTION - 1)
    total_q = 1 << (STAGE2_FRACTION - 1)
    for k in range(3):
        a = history[k]
        b = history[5 - k]
        total_i += STAGE2[k] * (a[0] + b[0])
        total_q += STAGE2[k] * (a[1] + b[1])
    return saturate(total_i >> STAGE2_FRACTION, 16), saturate(total_q >> STAGE2_FRACTION, 16)


def interp5_filter(history, phase):
    # history[0] is s(j), history[9] is s(j-9); the output is z(5j + phase)
    total_i = 1 << (INTERP5_FRACTION - 1)
    total_q = 1 << (INTERP5_FRACTION - 1)
    for k in range(10):
        coefficient = INTERP5[5 * k + phase]
        total_i += coefficient * history[k][0]
        total_q += coefficient * history[k][1]
    return saturate(total_i >> INTERP5_FRACTION, 16), saturate(total_q >> INTERP5_FRACTION, 16)


# FRONT END

class FrontEnd:
    """Halfband engine, rotator and interpolator by five, one frame per call.

    Ensemble e is popped at the end of cycle 40 f + POP_CYCLE[e] of frame f. step_frame takes the three
    samples popped in frame f, zero on underflow, and returns the 20 samples of frame f + LATENCY_FRAMES,
    x(n) for n = 20 (f + 1) + i, i = 0 to 19. x(n) is loaded into E0 at the end of cycle 2 n. The pops
    of frame f reach x(n) from n = 20 f + SLOT_OFFSET on, and x(n) is 0 for n below SLOT_OFFSET.

    The increments for frame f are the values on rot_inc0 to rot_inc2 in cycle 40 f + INCREMENT_CYCLE.
    They apply to every rotation of the samples popped in frame f. Each phase accumulator starts at 0.
    """

    def __init__(self):
        zero = (0, 0)
        self.stage1 = [deque([zero] * 16, maxlen=16) for _ in range(3)]
        self.stage2 = [deque([zero] * 6, maxlen=6) for _ in range(3)]
        self.phase = [0, 0, 0]
        self.interp5 = deque([zero] * 10, maxlen=10)
        self.early = [zero] * (SLOT_OFFSET - SLOTS_PER_FRAME * LATENCY_FRAMES)

    def halfband(self, ensemble, sample):
        first = self.stage1[ensemble]
        first.appendleft(sample)
        even = stage1_filter(first)
        odd = (first[7][0] << 4, first[7][1] << 4)

        second = self.stage2[ensemble]
        outputs = []
        for word in (even, odd):
            second.appendleft(word)
            outputs.append(stage2_filter(second))
            outputs.append(second[2])
        return outputs

    def step_frame(self, samples, increments):
        """Pops of frame f in, x(20 (f + 1) + i) for i = 0 to 19 out."""
        late = self.combine(samples, increments)
        split = len(late) - len(self.early)
        frame = self.early + late[:split]
        self.early = late[split:]
        return frame

    def combine(self, samples, increments):
        """Pops of frame f in, x(20 f + SLOT_OFFSET + i) for i = 0 to 19 out."""
        rotated = []
        for e in range(3):
            words = []
            for word in self.halfband(e, samples[e]):
                words.append(rotate(word, self.phase[e]))
                self.phase[e] = (self.phase[e] + increments[e]) & 511
            rotated.append(words)

        combined = []
        for k in range(4):
            total_i = rotated[0][k][0] + rotated[1][k][0] + rotated[2][k][0]
            total_q = rotated[0][k][1] + rotated[1][k][1] + rotated[2][k][1]
            self.interp5.appendleft((saturate(total_i, 16), saturate(total_q, 16)))
            for phase in range(5):
                combined.append(interp5_filter(self.interp5, phase))
        return combined


# ENSEMBLE INPUT

class EnsembleInput:
    """One ensemble FIFO, stepped once a cycle from cycle 0."""

    def __init__(self):
        self.words = deque()
        self.ready = False
        self.sample = (0, 0)
        self.underflow_count = 0
        self.underflow_before = False  # empty pop at the edge before

    def step(self, valid, word, pop, clear):
        """Edge at the end of this cycle. Outputs are read before the call.

        `clear` is high at the one edge after the UNDERFLOW write's handshake edge, and the count then keeps
        the empty pops of both edges.
        """
        accepted = valid and self.ready
        underflow = pop and not self.words
        if pop:
            self.sample = self.words.popleft() if self.words else (0, 0)
        if accepted:
            self.words.append(word)
        if clear:
            self.underflow_count = int(self.underflow_before) + int(underflow)
        elif underflow:
            self.underflow_count = min(255, self.underflow_count + 1)
        self.underflow_before = underflow
        self.ready = len(self.words) < FIFO_DEPTH
        return accepted
