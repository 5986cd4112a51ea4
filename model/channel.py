import numpy as np

from tables import COSINE, HB_CENTRE, HB_COEFFICIENTS, SINE
from timeline import Timeline

CHANNEL_LATENCY = 12
WRITE_EFFECT = 2
WINDOW = 4096
UPDATE_DELAY = 16

REG_NCO_FCW = 0
REG_AGC_CTRL = 1
REG_AGC_GAIN = 2
REG_AGC_LIMITS = 3
REG_AGC_T2 = 4
REG_AGC_STATUS = 5
REG_INFO = 6


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_pair(adc):
    adc = np.asarray(adc, dtype=np.int64)
    x0 = adc & 0x3FF
    x1 = (adc >> 10) & 0x3FF
    return np.where(x0 >= 512, x0 - 1024, x0), np.where(x1 >= 512, x1 - 1024, x1)


# DATAPATH UP TO THE HALF-BAND

def nco_phases(fcw):
    fcw = np.asarray(fcw, dtype=np.uint64)
    modulus = np.uint64(1 << 32)
    accumulated = np.zeros(len(fcw), dtype=np.uint64)
    accumulated[1:] = np.cumsum(np.uint64(2) * fcw, dtype=np.uint64)[:-1]
    phase0 = accumulated % modulus
    phase1 = (phase0 + fcw) % modulus
    return phase0, phase1


def mix(samples, phase):
    index = (phase >> np.uint64(22)).astype(np.int64)
    cosine = COSINE[index]
    sine = SINE[index]
    return (samples * cosine) >> 6, (-(samples * sine)) >> 6


def halfband(m0, m1, taps):
    coefficients = HB_COEFFICIENTS[taps]
    count = len(m0)
    pad = 2 * taps
    m0 = np.concatenate((np.zeros(pad, dtype=np.int64), m0))
    m1 = np.concatenate((np.zeros(pad, dtype=np.int64), m1))
    n = np.arange(count) + pad
    acc = HB_CENTRE * m0[n + 1 - taps]
    for j, c in enumerate(coefficients, start=1):
        acc = acc + c * (m1[n - taps + j] + m1[n - taps + 1 - j])
    return np.clip(acc >> 14, -2048, 2047)


def baseband(adc, fcw, taps):
    """Half-band outputs of both rails for instants 0..len(adc)-1."""
    x0, x1 = split_pair(adc)
    phase0, phase1 = nco_phases(fcw)
    i0, q0 = mix(x0, phase0)
    i1, q1 = mix(x1, phase1)
    return halfband(i0, i1, taps), halfband(q0, q1, taps)


# GAIN AND REQUANTIZER

def apply_gain(hb, gain):
    return max(-511, min(511, (hb * gain) >> 6))


def code4(g):
    return max(-8, min(7, g >> 5)) & 0xF


def code2(g, k2):
    return (2 if g < 0 else 0) | (1 if abs(g) >= 32 * k2 else 0)


def k2_from_histogram(histogram, limit):
    tail = 0
    tails = [0] * 16
    for k in range(15, -1, -1):
        tail += histogram[k]
        tails[k] = tail
    for k in range(1, 16):
        if tails[k] <= limit:
            return k
    return 15


# CHANNEL

class Channel:
    """One band channel, stepped once per cycle from cycle 0 (the first cycle out of reset)."""

    def __init__(self, taps, adc, writes):
        self.taps = taps
        self.writes = sorted(writes)
        self.next_write = 0

        cycles = len(adc)
        fcw = np.zeros(cycles, dtype=np.uint64)
        value = 0
        start = 0
        for cycle, register, data in self.writes:
            if register == REG_NCO_FCW and cycle < cycles:
                fcw[start:max(start, cycle)] = value
                start = max(start, cycle)
                value = data & 0xFFFFFFFF
        fcw[start:] = value
        hb_i, hb_q = baseband(adc, fcw, taps)
        self.hb_i = hb_i.tolist()
        self.hb_q = hb_q.tolist()

        self.enable = []
        self.run_start = None

        self.fcw = Timeline(0)
        self.control = Timeline(0x81)
        self.limits = Timeline(0x00F60052)
        self.t2_count = Timeline(0xAAB)
        self.gain_seen = Timeline(16)
        self.k2_seen = Timeline(3)
        self.above_seen = Timeline(0)
        self.done_seen = Timeline(0)

        self.gain = 16
        self.k2 = 3
        self.loop_enable = 1
        self.level = 8
        self.low = 82
        self.high = 246
        self.limit_t2 = 0xAAB
        self.start_run()

    def start_run(self):
        self.histogram = [0] * 16
        self.window_count = 0
        self.index = 0
        self.pending = None

    # REGISTER PORT

    def apply_writes(self, cycle):
        while self.next_write < len(self.writes) and self.writes[self.next_write][0] <= cycle:
            effect, register, data = self.writes[self.next_write]
            self.next_write += 1
            self.write(effect, register, data)

    def enabled_before(self, cycle):
        return cycle >= 1 and cycle - 1 < len(self.enable) and self.enable[cycle - 1]

    def write(self, cycle, register, data):
        data &= 0xFFFFFFFF
        gate_open = self.enabled_before(cycle)
        if register == REG_NCO_FCW:
            self.fcw.set(cycle, data)
        elif register == REG_AGC_CTRL:
            self.loop_enable = data & 1
            self.level = (data >> 4) & 0xF
            self.control.set(cycle, data & 0xF1)
        elif register == REG_AGC_GAIN:
            if not gate_open:
                self.gain = (data & 0x3FF) or 1
                self.gain_seen.set(cycle, self.gain)
        elif register == REG_AGC_LIMITS:
            self.low = data & 0x3FFF
            self.high = (data >> 16) & 0x3FFF
            self.limits.set(cycle, data & 0x3FFF3FFF)
        elif register == REG_AGC_T2:
            self.limit_t2 = data & 0x3FFF
            self.t2_count.set(cycle, self.limit_t2)
            if not gate_open:
                self.k2 = ((data >> 16) & 0xF) or 1
                self.k2_seen.set(cycle, self.k2)

    def read(self, cycle, register):
        """Values that a read strobed in this cycle may return."""
        first, last = cycle, cycle + 1
        if register == REG_NCO_FCW:
            return self.fcw.possible(first, last)
        if register == REG_AGC_CTRL:
            return self.control.possible(first, last)
        if register == REG_AGC_GAIN:
            return self.gain_seen.possible(first, last)
        if register == REG_AGC_LIMITS:
            return self.limits.possible(first, last)
        if register == REG_AGC_T2:
            return {t2 | (k2 << 16) for t2 in self.t2_count.possible(first, last)
                    for k2 in self.k2_seen.possible(first, last)}
        if register == REG_AGC_STATUS:
            return {above | (done << 16) for above in self.above_seen.possible(first, last)
                    for done in self.done_seen.possible(first, last)}
        if register == REG_INFO:
            return {(CHANNEL_LATENCY << 8) | self.taps}
        return {0}

    # INSTANTS

    def step(self, cycle, enable):
        """Give the outputs of this cycle, then record band_enable at the pin in this cycle.

        The outputs are None for an invalid instant, else the codes (i4, q4, i2, q2)."""
        self.apply_writes(cycle)
        instant = cycle - CHANNEL_LATENCY
        valid = (self.run_start is not None and instant >= 0
                 and instant - 2 * self.taps + 1 >= self.run_start)
        result = self.process(instant, cycle) if valid else None

        if enable and self.run_start is None:
            self.run_start = cycle
            self.done_seen.set(cycle, 0, cycle + CHANNEL_LATENCY)
        elif not enable and self.run_start is not None:
            self.run_start = None
            self.start_run()
        self.enable.append(1 if enable else 0)
        return result

    def process(self, instant, cycle):
        if self.pending is not None and self.index == self.pending[0]:
            _, self.gain, self.k2 = self.pending
            self.pending = None
            self.gain_seen.set(instant, self.gain, instant + CHANNEL_LATENCY)
            self.k2_seen.set(instant, self.k2, instant + CHANNEL_LATENCY)

        g_i = apply_gain(self.hb_i[instant], self.gain)
        g_q = apply_gain(self.hb_q[instant], self.gain)
        codes = (code4(g_i), code4(g_q), code2(g_i, self.k2), code2(g_q, self.k2))

        self.histogram[abs(g_i) >> 5] += 1
        self.histogram[abs(g_q) >> 5] += 1
        self.window_count += 1
        self.index += 1
        if self.window_count == WINDOW:
            self.end_window(instant, cycle)
        return codes

    def end_window(self, instant, cycle):
        above = sum(self.histogram[self.level:])
        gain = self.gain
        if self.loop_enable:
            step = max(1, gain >> 4)
            if above > self.high:
                gain = gain - step
            elif above < self.low:
                gain = gain + step
            gain = max(1, min(1023, gain))
        k2 = k2_from_histogram(self.histogram, self.limit_t2)

        apply_index = self.index + UPDATE_DELAY
        apply_instant = instant + 1 + UPDATE_DELAY
        self.pending = (apply_index, gain, k2)
        self.above_seen.set(instant + 1, above, apply_instant + CHANNEL_LATENCY)
        self.done_seen.set(instant + 1, 1, apply_instant + CHANNEL_LATENCY)
        self.histogram = [0] * 16
        self.window_count = 0
