from collections import deque

ENTRIES = 512
UNITY = 0x4000
P_MAX = (1 << 31) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def split_gain(word):
    return signed(word >> 16, 16), signed(word, 16)


def join_gain(gain_i, gain_q):
    return ((gain_i & 0xFFFF) << 16) | (gain_q & 0xFFFF)


def squared_magnitude(i, q):
    return min(i * i + q * q, P_MAX)


def table_index(p):
    k = (p >> 22) & 0x1FF
    f = (p >> 14) & 0xFF
    return k, f


def nearest_entry(p):
    return min(ENTRIES - 1, ((p >> 22) & 0x1FF) + ((p >> 21) & 1))


def interpolated_gain(table, k, f):
    low_i, low_q = split_gain(table[k])
    high_i, high_q = split_gain(table[min(k + 1, ENTRIES - 1)])
    gain_i = low_i + ((f * (high_i - low_i)) >> 8)
    gain_q = low_q + ((f * (high_q - low_q)) >> 8)
    return gain_i, gain_q


def bank_addresses(k):
    # Bank 0 holds the even entries, bank 1 the odd ones. At k = 511 the bank 0 address wraps to 0
    # and its data is not used.
    return ((k >> 1) + (k & 1)) & 0xFF, k >> 1


def tap_gain(table, x, bypass, tap):
    if bypass:
        return (UNITY, 0) if tap == 0 else (0, 0)
    k, f = table_index(squared_magnitude(x[0], x[1]))
    return interpolated_gain(table, k, f)


def tap_product(x, gain):
    x_i, x_q = x
    gain_i, gain_q = gain
    return x_i * gain_i - x_q * gain_q, x_i * gain_q + x_q * gain_i


def round_output(total):
    return saturate((total + (1 << 15)) >> 16, 14)


def predistort(x_history, tables, taps, bypass):
    sum_i = 0
    sum_q = 0
    for m in range(taps):
        gain = tap_gain(tables[m], x_history[m], bypass, m)
        product_i, product_q = tap_product(x_history[m], gain)
        sum_i += product_i
        sum_q += product_q
    return round_output(sum_i), round_output(sum_q)


def bypass_output(i, q):
    return round_output(i * UNITY), round_output(q * UNITY)


class Predistorter:
    """Slot model of the forward path.

    step_slot is called once for every slot n with x(n), the sample that the E0 register loads at the
    end of cycle 2n. It returns the value that the DAC register loads at the end of cycle 2n + 12, which
    dac_i and dac_q show in cycles 2n + 13 and 2n + 14. tables must be the contents that the forward read
    of that sample sees, that is every write made in the phase-B cycle of slot n + 1 or earlier.
    init_done_at_e3 is init_done in cycle 2n + 3. Samples before the first call count as zero, and
    the DAC shows 0 in cycles 0 to 12.
    """

    LATENCY = 12

    def __init__(self, taps=3):
        self.taps = taps
        self.history = deque([(0, 0)] * taps, maxlen=taps)

    def reset(self):
        self.history = deque([(0, 0)] * self.taps, maxlen=self.taps)

    def step_slot(self, x, tables, init_done_at_e3):
        self.history.appendleft((x[0], x[1]))
        return predistort(list(self.history), tables, self.taps, not init_done_at_e3)
