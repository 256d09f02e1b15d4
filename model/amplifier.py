import cmath
import math
from collections import deque

DAC_FULL_SCALE = 8192
FB_FULL_SCALE = 2048


def quantize12(value):
    return max(-2048, min(2047, int(math.floor(value + 0.5))))


class Amplifier:
    """Power amplifier and observation receiver as the feedback input sees them.

    With z the DAC output normalized to its full scale, the receiver gives
    y = gain * z * (1 - compression * |z|^2), turned by the loop phase and delayed by `delay` feedback
    samples, on the 12-bit scale of fb_i and fb_q. A loop phase given per feedback word index in
    `phase_changes` takes over from that word on.
    """

    def __init__(self, gain=1.0, compression=0.0, phase_degrees=0.0, delay=0, phase_changes=None):
        self.gain = gain
        self.compression = compression
        self.phase_degrees = phase_degrees
        self.phase_changes = dict(phase_changes or {})
        self.line = deque([0j] * delay)

    def response(self, z):
        return self.gain * z * (1.0 - self.compression * abs(z) ** 2)

    def observe(self, index, dac):
        if index in self.phase_changes:
            self.phase_degrees = self.phase_changes[index]
        z = complex(dac[0], dac[1]) / DAC_FULL_SCALE
        self.line.append(z)
        z = self.line.popleft()
        y = self.response(z) * cmath.exp(1j * math.radians(self.phase_degrees)) * FB_FULL_SCALE
        return quantize12(y.real), quantize12(y.imag)


def loop_gain_word(phase_degrees, gain=1.0):
    """LOOP_GAIN value that undoes a loop phase and gain: C = 16 / gain at the opposite phase."""
    correction = 16.0 / gain * cmath.exp(-1j * math.radians(phase_degrees)) * 1024
    c_i = max(-32768, min(32767, int(round(correction.real))))
    c_q = max(-32768, min(32767, int(round(correction.imag))))
    return ((c_i & 0xFFFF) << 16) | (c_q & 0xFFFF)
