import math

import numpy as np


# WORD FORMATS

MASK32 = (1 << 32) - 1
MASK33 = (1 << 33) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# SINCOS

ATAN = [math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20 + 0.5) for i in range(16)]
CORDIC_X0 = 79590
SINCOS_LIMIT = 32767


def sincos(angle):
    quadrant = angle >> 16
    x, y, z = CORDIC_X0, 0, (angle & 0xFFFF) << 2
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        x, y, z = signed(x, 20), signed(y, 20), signed(z, 22)
    c0 = max(-SINCOS_LIMIT, min(SINCOS_LIMIT, (x + 2) >> 2))
    s0 = max(-SINCOS_LIMIT, min(SINCOS_LIMIT, (y + 2) >> 2))
    return ((c0, s0), (-s0, c0), (-c0, -s0), (s0, -c0))[quadrant]


def wrap_array(values, bits):
    half = 1 << (bits - 1)
    return ((values + half) & ((1 << bits) - 1)) - half


_sincos_table = None


def sincos_table():
    """Cosine and sine of every 18-bit angle, computed exactly as sincos()."""
    global _sincos_table
    if _sincos_table is None:
        angle = np.arange(1 << 18, dtype=np.int64)
        quadrant = angle >> 16
        x = np.full(angle.shape, CORDIC_X0, dtype=np.int64)
        y = np.zeros(angle.shape, dtype=np.int64)
        z = (angle & 0xFFFF) << 2
        for i in range(16):
            up = z >= 0
            x, y, z = (np.where(up, x - (y >> i), x + (y >> i)),
                       np.where(up, y + (x >> i), y - (x >> i)),
                       np.where(up, z - ATAN[i], z + ATAN[i]))
            x, y, z = wrap_array(x, 20), wrap_array(y, 20), wrap_array(z, 22)
        c0 = np.clip((x + 2) >> 2, -SINCOS_LIMIT, SINCOS_LIMIT)
        s0 = np.clip((y + 2) >> 2, -SINCOS_LIMIT, SINCOS_LIMIT)
        cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c0, -s0, -c0], s0)
        sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s0, c0, -s0], -c0)
        _sincos_table = (cosine, sine)
    return _sincos_table


# CIC DECIMATOR

def cic_decimate(samples, rate):
    """Order-4 CIC with 33-bit wrapping registers, cleared before samples[0]."""
    value = np.asarray(samples, dtype=np.int64) & MASK33
    for _ in range(4):
        value = np.cumsum(value) & MASK33
    value = value[rate - 1::rate]
    for _ in range(4):
        value = (value - np.concatenate(([0], value[:-1]))) & MASK33
    return wrap_array(value, 33)


def cic_impulse_response(rate):
    response = np.ones(1, dtype=np.int64)
    for _ in range(4):
        response = np.convolve(response, np.ones(rate, dtype=np.int64))
    return response


# RECEIVER PARTITION

CONFIG_WIDTHS = {
    0x00: 8, 0x01: 8, 0x02: 8, 0x03: 8,          # FREQ
    0x04: 8, 0x05: 8, 0x06: 8, 0x07: 8,          # OFFSET
    0x08: 7,                                     # DELAY
    0x10: 4, 0x11: 6, 0x12: 8, 0x13: 1, 0x14: 5,  # RATE, GATE_LEN, POSITIONS, SHIFT
}
CONFIG_ACTIVE = 0x20
CONFIG_COMMIT = 0x3F


class Receiver:
    def __init__(self, delay_depth):
        self.delay_depth = delay_depth
        self.staging = {address: 0 for address in CONFIG_WIDTHS}
        self.active = dict(self.staging)
        self.armed = False
        self.phase = 0
        self.phase_sample = -1

    def write(self, address, data):
        if address in CONFIG_WIDTHS:
            self.staging[address] = data & ((1 << CONFIG_WIDTHS[address]) - 1)
        elif address == CONFIG_COMMIT:
            self.armed = True

    def read(self, address):
        if address in CONFIG_WIDTHS:
            return self.staging[address]
        if address - CONFIG_ACTIVE in CONFIG_WIDTHS:
            return self.active[address - CONFIG_ACTIVE]
        return 0

    def setting(self, name):
        active = self.active
        if name == "freq":
            return sum(active[i] << (8 * i) for i in range(4))
        if name == "offset":
            return sum(active[4 + i] << (8 * i) for i in range(4))
        if name == "delay":
            return min(active[0x08], self.delay_depth - 1)
        if name == "rate":
            return active[0x10] + 1
        if name == "gate_len":
            return active[0x11] + 1
        if name == "positions":
            return ((active[0x13] << 8) | active[0x12]) + 1
        if name == "shift":
            return active[0x14]
        raise KeyError(name)

    def advance(self, last_sample, resets):
        """Phase of every sample up to last_sample, with the active words."""
        step = (self.setting("freq") + self.setting("offset")) & MASK32
        phases = []
        for sample in range(self.phase_sample + 1, last_sample + 1):
            self.phase = 0 if sample in resets else (self.phase + step) & MASK32
            phases.append(self.phase)
        self.phase_sample = max(self.phase_sample, last_sample)
        return np.array(phases, dtype=np.int64)

    def wake(self, wake, resets):
        self.advance(wake - 1, resets)
        if self.armed:
            self.active = dict(self.staging)
            self.armed = False

    def waves(self, adc, wake, gate_delay, resets):
        rate = self.setting("rate")
        gate_len = self.setting("gate_len")
        positions = self.setting("positions")
        span = (gate_delay + positions * gate_len) * rate

        # delay
        source = np.arange(wake, wake + span) - self.setting("delay")
        inside = (source >= 0) & (source < len(adc))
        x = np.zeros(span, dtype=np.int64)
        x[inside] = adc[source[inside]]

        # NCO and mixer
        cosine, sine = sincos_table()
        phase = self.advance(wake + span - 1, resets)
        assert len(phase) == span, "pulse windows overlap"
        angle = phase >> 14
        mixed_i = (x * cosine[angle]) >> 15
        mixed_q = (x * -sine[angle]) >> 15

        # CIC, shift and gate
        result = []
        for mixed in (mixed_i, mixed_q):
            scaled = np.clip(cic_decimate(mixed, rate) >> self.setting("shift"), -(1 << 17), (1 << 17) - 1)
            gated = scaled[gate_delay:].reshape(positions, gate_len).sum(axis=1)
            assert np.all(np.abs(gated) < 1 << 23)
            result.append(gated)
        return result


# TERMS AND CORRECTION

def decode_term(word0, word1):
    real = signed(word0, 18)
    imag = signed(word1, 18)
    exponent = signed(word0 >> 24, 8)
    return complex(real, imag) * 2.0 ** (exponent - 17)


def encode_term(value):
    """Nearest term format words to a complex value, mantissa normalized."""
    largest = max(abs(value.real), abs(value.imag))
    exponent = math.frexp(largest)[1]
    while True:
        scale = 2.0 ** (17 - exponent)
        real = math.floor(value.real * scale + 0.5)
        imag = math.floor(value.imag * scale + 0.5)
        if max(abs(real), abs(imag)) < 1 << 17:
            break
        exponent += 1
    assert -128 <= exponent <= 127
    word0 = ((exponent & 0xFF) << 24) | (real & 0x3FFFF)
    return word0, imag & 0x3FFFF


def correct(a1f, b1f, b2f, a2r, b1r, b2r, terms):
    """Twelve-term correction in product form, in double precision."""
    edf, esf, rerf, exf, elf, retf, edr, esr, rerr, exr, elr, retr = terms
    n11 = (b1f - edf * a1f) * rerf
    n21 = (b2f - exf * a1f) * retf
    n22 = (b2r - edr * a2r) * rerr
    n12 = (b1r - exr * a2r) * retr
    u1 = a1f + esf * n11
    u2 = a2r + esr * n22
    x = n21 * n12
    da = u1 * u2 - elf * elr * x
    s11 = (n11 * u2 - elf * x) / da
    s21 = n21 * (a2r + (esr - elf) * n22) / da
    s12 = n12 * (a1f + (esf - elr) * n11) / da
    s22 = (n22 * u1 - elr * x) / da
    return (s11, s21, s12, s22), abs(da) / abs(u1 * u2)


# TOP

ID_VALUE = 0x50525801

REG_ID = 0x0000
REG_CONTROL = 0x0001
REG_STATUS = 0x0002
REG_AVG_COUNT = 0x0003
REG_GATE_DELAY = 0x0004
REG_REFUSED = 0x0005
REG_PULSE_COUNT = 0x0006
REG_TERM_COMMIT = 0x0007
REG_RX_COMMIT = 0x0008
REG_UPDATES = 0x0009
REG_UPDATE_CYCLES = 0x000A
REG_ENGINE_CYCLES = 0x000B
REG_TERM = 0x0020
REG_RECEIVER = 0x0100
REG_BROADCAST = 0x0200
REG_RAW = 0x8000

ENABLE = 1 << 0
CORRECT = 1 << 1
CLEAR_POINT = 1 << 2

STATUS_PULSE_BUSY = 1 << 0
STATUS_ENGINE_BUSY = 1 << 1
STATUS_POINT_CLOSED = 1 << 2
STATUS_RX_COMMIT_PENDING = 1 << 3
STATUS_TERM_COMMIT_PENDING = 1 << 4
STATUS_REFUSED = 1 << 8
STATUS_READBACK_REFUSED = 1 << 9
STATUS_POINT_DONE = 1 << 10

RECEIVERS = ("a1", "b1", "a2", "b2")
WRITE_LATENCY = 43       # sync_pulse cycle to the last update, beyond (K + P*S) * R


def bank_of(direction, receiver, position):
    return 4 * direction + (receiver + position) % 4


def raw_address(direction, receiver, component, position):
    return REG_RAW + 0x1000 * direction + 0x400 * receiver + 0x200 * component + position


class Core:
    """Register, sequencer, bank and engine behaviour of prx_top.

    Register writes issued during the stimulus land after access_cycles,
    queued, and no earlier than mid_delay cycles after their request. The
    engine reads the banks for engine_cycles_per_position * P cycles. Cases
    are built so that neither figure changes their outcome.
    """

    def __init__(self, delay_depth=32, access_cycles=46, mid_delay=0, engine_cycles_per_position=96):
        self.access_cycles = access_cycles
        self.mid_delay = mid_delay
        self.engine_cycles_per_position = engine_cycles_per_position
        self.receivers = [Receiver(delay_depth) for _ in RECEIVERS]
        self.control = 0
        self.avg_count = 0
        self.gate_delay = 4
        self.timing_staging = {0x10: 0, 0x11: 0, 0x12: 0, 0x13: 0}
        self.rate, self.gate_len, self.positions, self.active_gate_delay, self.average = 1, 1, 1, 4, 1
        self.term_words = [0] * 24
        self.terms = None
        self.term_pending = False
        self.rx_pending = False
        self.counts = [0, 0]
        self.last_write = -(1 << 40)
        self.engine_reading = False
        self.read_end = None
        self.refused = 0
        self.updates = 0
        self.update_cycles = 0
        self.sticky = 0
        self.banks = [[[None] * 512 for _ in range(2)] for _ in range(8)]
        self.results = []
        self.pulses = []
        self.smallest_wave = math.inf
        self.smallest_condition = math.inf
        self.cycle = -1
        self.resets = set()
        self.adc = None

    # REGISTER ACCESS

    def write(self, address, data):
        data &= MASK32
        if address == REG_CONTROL:
            self.control = data & (ENABLE | CORRECT)
            if data & CLEAR_POINT and self.closed():
                self.counts = [0, 0]
        elif address == REG_STATUS:
            self.sticky &= ~data
        elif address == REG_AVG_COUNT:
            self.avg_count = data & 0xFF
        elif address == REG_GATE_DELAY:
            self.gate_delay = data & 0x3FF
        elif address == REG_REFUSED:
            self.refused = 0
        elif address == REG_TERM_COMMIT:
            self.term_pending = True
        elif address == REG_RX_COMMIT:
            self.rx_pending = True
            self.sequence()
        elif address == REG_UPDATES:
            self.updates = 0
        elif address == REG_UPDATE_CYCLES:
            self.update_cycles = 0
        elif REG_TERM <= address < REG_TERM + 24:
            mask = 0xFF03FFFF if (address - REG_TERM) % 2 == 0 else 0x3FFFF
            self.term_words[address - REG_TERM] = data & mask
        elif REG_RECEIVER <= address < REG_RECEIVER + 0x100:
            register = address & 0x3F
            if register < 0x10:
                self.receivers[(address >> 6) & 3].write(register, data & 0xFF)
        elif REG_BROADCAST <= address < REG_BROADCAST + 0x40:
            register = address & 0x3F
            if register < 0x15:
                for receiver in self.receivers:
                    receiver.write(register, data & 0xFF)
                if register in self.timing_staging:
                    self.timing_staging[register] = data & ((1 << CONFIG_WIDTHS[register]) - 1)

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.control
        if address == REG_STATUS:
            return self.status()
        if address == REG_AVG_COUNT:
            return self.avg_count
        if address == REG_GATE_DELAY:
            return self.gate_delay
        if address == REG_REFUSED:
            return self.refused
        if address == REG_PULSE_COUNT:
            return self.counts[0] | (self.counts[1] << 16)
        if address == REG_UPDATES:
            return self.updates & MASK32
        if address == REG_UPDATE_CYCLES:
            return self.update_cycles & MASK32
        if address == REG_ENGINE_CYCLES:
            raise ValueError("ENGINE_CYCLES depends on the engine's implementation")
        if REG_TERM <= address < REG_TERM + 24:
            return self.term_words[address - REG_TERM]
        if REG_RECEIVER <= address < REG_RECEIVER + 0x100:
            return self.receivers[(address >> 6) & 3].read(address & 0x3F)
        if REG_BROADCAST <= address < REG_BROADCAST + 0x40:
            return self.receivers[0].read(address & 0x3F)
        if REG_RAW <= address < REG_RAW + 0x2000:
            return self.raw_read(address)
        return 0

    def raw_read(self, address):
        if self.pulse_busy() or self.engine_reading:
            self.sticky |= STATUS_READBACK_REFUSED
            return 0
        direction = (address >> 12) & 1
        receiver = (address >> 10) & 3
        component = (address >> 9) & 1
        position = address & 0x1FF
        word = self.banks[bank_of(direction, receiver, position)][component][position]
        if word is None:
            raise ValueError(f"raw read of an unwritten word at {address:#06x}")
        return word

    def status(self):
        value = self.sticky
        if self.pulse_busy():
            value |= STATUS_PULSE_BUSY
        if self.engine_reading:
            value |= STATUS_ENGINE_BUSY
        if self.closed():
            value |= STATUS_POINT_CLOSED
        if self.rx_pending:
            value |= STATUS_RX_COMMIT_PENDING
        if self.term_pending:
            value |= STATUS_TERM_COMMIT_PENDING
        return value

    # SEQUENCER

    def pulse_busy(self):
        return self.cycle <= self.last_write

    def closed(self):
        return self.counts[0] == self.average and self.counts[1] == self.average

    def empty(self):
        return self.counts == [0, 0] and not self.pulse_busy() and not self.engine_reading

    def sequence(self):
        if self.engine_reading and self.cycle > self.read_end:
            self.engine_reading = False
            self.counts = [0, 0]
            self.sticky |= STATUS_POINT_DONE
        if (not self.engine_reading and self.closed() and self.control & CORRECT
                and self.term_pending and not self.pulse_busy()):
            self.start_engine()
        if self.rx_pending and self.empty():
            self.rx_pending = False
            self.rate = self.timing_staging[0x10] + 1
            self.gate_len = self.timing_staging[0x11] + 1
            self.positions = ((self.timing_staging[0x13] << 8) | self.timing_staging[0x12]) + 1
            self.active_gate_delay = max(4, self.gate_delay)
            self.average = self.avg_count + 1
            for receiver in self.receivers:
                receiver.write(CONFIG_COMMIT, 1)

    def request(self, direction):
        accepted = (self.control & ENABLE and not self.pulse_busy() and not self.engine_reading
                    and self.counts[direction] < self.average)
        if not accepted:
            self.refused = min(self.refused + 1, 0xFFFF)
            self.sticky |= STATUS_REFUSED
            return False

        first = self.counts[direction] == 0
        self.counts[direction] += 1
        wake = self.cycle + 4
        span = (self.active_gate_delay + self.positions * self.gate_len) * self.rate
        waves = []
        for receiver, adc in zip(self.receivers, self.adc):
            receiver.wake(wake, self.resets)
            timing = (receiver.setting("rate"), receiver.setting("gate_len"), receiver.setting("positions"))
            assert timing == (self.rate, self.gate_len, self.positions), "partition and top timing differ"
            waves.append(receiver.waves(adc, wake, self.active_gate_delay, self.resets))

        # bank updates
        for index, (wave_i, wave_q) in enumerate(waves):
            for position in range(self.positions):
                bank = self.banks[bank_of(direction, index, position)]
                for component, value in ((0, int(wave_i[position])), (1, int(wave_q[position]))):
                    old = 0 if first else bank[component][position]
                    bank[component][position] = (old + value) & MASK32
        self.updates += 4 * self.positions
        self.update_cycles += self.positions
        self.last_write = self.cycle + span + WRITE_LATENCY
        self.pulses.append((self.cycle, direction, waves))
        return True

    # ENGINE

    def accumulator(self, direction, receiver, position):
        bank = self.banks[bank_of(direction, receiver, position)]
        return complex(signed(bank[0][position], 32), signed(bank[1][position], 32))

    def start_engine(self):
        words = self.term_words
        self.terms = [decode_term(words[2 * k], words[2 * k + 1]) for k in range(12)]
        self.term_pending = False
        self.engine_reading = True
        self.read_end = self.cycle + self.engine_cycles_per_position * self.positions
        for position in range(self.positions):
            waves = [self.accumulator(direction, receiver, position)
                     for direction, receiver in ((0, 0), (0, 1), (0, 3), (1, 2), (1, 1), (1, 3))]
            values, condition = correct(*waves, self.terms)
            self.smallest_wave = min([self.smallest_wave] + [abs(wave) for wave in waves])
            self.smallest_condition = min(self.smallest_condition, condition)
            for parameter, value in enumerate(values):
                last = position == self.positions - 1 and parameter == 3
                self.results.append((parameter, last, position, value))

    # STIMULUS

    def landings(self, mid):
        free = -(1 << 40)
        result = []
        for cycle, _, _ in mid:
            free = max(cycle + self.mid_delay, free) + self.access_cycles
            result.append(free)
        return result

    def run(self, pulse, direction, nco_reset, adc, mid=()):
        """Replay a stimulus cycle by cycle, then run until the core is idle."""
        length = len(pulse)
        self.adc = [np.asarray(lane, dtype=np.int64) for lane in adc]
        self.resets = {int(cycle) + 4 for cycle in np.flatnonzero(nco_reset)}
        landings = self.landings(mid)
        pending = list(zip(landings, mid))
        last = max([length] + landings)
        cycle = 0
        while True:
            self.cycle = cycle
            while pending and pending[0][0] == cycle:
                _, (_, address, data) = pending.pop(0)
                self.write(address, data)
            self.sequence()
            if cycle < length and pulse[cycle]:
                self.request(int(direction[cycle]))
            if cycle >= last and not self.pulse_busy() and not self.engine_reading:
                break
            cycle += 1
