"""Test cases for the prx_top testbench, generated from the reference model.

Every folder under tests/cases/ is written by this script from fixed seeds,
and the same run of the script always gives the same files:

    python3 model/gen_cases.py

workload    R=1, S=1, P=512, K=4, N=4 per direction, pulses alternating in
            direction at the minimum spacing plus 200 idle cycles, corrected.
            Checks UPDATES, UPDATE_CYCLES and raw readback of positions 0 to 3
            and 508 to 511.
nco_phase   IF whose period does not divide the pulse period, hot-S22 offsets
            and delays differing per receiver, NCO resets between pulses and
            on pulse cycles, R=3, S=4, P=16, saturating CIC shift, raw only.
rate16      R=16, S=2, P=8, SHIFT=16, alternating directions with very
            different tones, corrected.
spacing     R=1, S=1, P=16, K=5: pulses at exactly the minimum spacing, and
            pulses refused for coming one cycle early, on the next cycle, in
            flight, with ENABLE low, into a complete direction and while the
            engine reads. Two corrected points.
settings    New receiver and timing settings written with RX_COMMIT during
            point 1, which keeps its own settings, and used by point 2.
terms       Point 1 waits closed for TERM_COMMIT, point 2 reuses the terms
            with a second TERM_COMMIT, and terms rewritten during point 2's
            engine run apply to point 3 only.
leakage     R=2, S=8, P=32, N=2, corrected, with directivity and crosstalk
            about 45 times the tracking terms, so the engine's first
            subtraction of each ratio cancels and its rounding shows in S.

The testbench replays each folder with $readmemh. Each case is also
replayed on the model with register writes landing up to 300 cycles late,
and with a fast and a slow engine, and must give the same outcome.
"""

import math
import pathlib
import sys

import numpy as np

import prx_model as model


ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

ENGINE_MARGIN = 200
TAIL = 64
FULL_SCALE = 32767

# Register access and engine timings that every case must be immune to.
# The first is nominal and writes the files.
TIMINGS = (
    dict(access_cycles=46, mid_delay=0, engine_cycles_per_position=96),
    dict(access_cycles=1, mid_delay=0, engine_cycles_per_position=2),
    dict(access_cycles=30, mid_delay=150, engine_cycles_per_position=50),
    dict(access_cycles=60, mid_delay=300, engine_cycles_per_position=96),
    dict(access_cycles=60, mid_delay=300, engine_cycles_per_position=2),
)


# REGISTER HELPERS

def receiver_words(receiver, freq, offset, delay):
    base = model.REG_RECEIVER + 0x40 * receiver
    writes = [(base + i, (freq >> (8 * i)) & 0xFF) for i in range(4)]
    writes += [(base + 4 + i, (offset >> (8 * i)) & 0xFF) for i in range(4)]
    writes.append((base + 0x08, delay))
    return writes


def timing_words(rate, gate_len, positions, shift):
    base = model.REG_BROADCAST
    return [(base + 0x10, rate - 1), (base + 0x11, gate_len - 1), (base + 0x12, (positions - 1) & 0xFF),
            (base + 0x13, (positions - 1) >> 8), (base + 0x14, shift)]


def term_words(values):
    writes = []
    for k, value in enumerate(values):
        word0, word1 = model.encode_term(value)
        writes += [(model.REG_TERM + 2 * k, word0), (model.REG_TERM + 2 * k + 1, word1)]
    return writes


def random_terms(seed):
    """A well-conditioned set of twelve terms, by the order of the term registers."""
    rng = np.random.RandomState(seed)

    def polar(low, high):
        return complex(np.exp(1j * rng.uniform(-math.pi, math.pi))) * rng.uniform(low, high)

    values = []
    for _ in range(2):
        directivity = polar(0.01, 0.08)
        source_match = polar(0.03, 0.15)
        reflection = polar(0.7, 1.0)
        crosstalk = polar(0.0005, 0.004)
        load_match = polar(0.03, 0.15)
        transmission = polar(0.6, 1.0)
        values += [directivity, source_match, 1 / reflection, crosstalk, load_match, 1 / transmission]
    return values


def raw_reads(directions, receivers, positions):
    return [("r", model.raw_address(d, r, c, p), None)
            for d in directions for r in receivers for c in (0, 1) for p in positions]


# STIMULUS

class Stimulus:
    def __init__(self, seed, noise):
        self.seed = seed
        self.noise = noise
        self.pulses = []
        self.resets = []
        self.tones = []

    def pulse(self, cycle, direction, reset=False):
        self.pulses.append((cycle, direction))
        if reset:
            self.resets.append(cycle)

    def reset(self, cycle):
        self.resets.append(cycle)

    def tone(self, receiver, first, last, freq, phase, amplitude):
        """Integer tone on one lane, phase given in turns at sample first."""
        self.tones.append((receiver, first, last, freq, round(phase * 2 ** 32) & model.MASK32, amplitude))

    def render(self, length):
        pulse = np.zeros(length, dtype=np.int64)
        direction = np.zeros(length, dtype=np.int64)
        reset = np.zeros(length, dtype=np.int64)
        for cycle, value in self.pulses:
            pulse[cycle] = 1
            direction[cycle] = value
        reset[self.resets] = 1

        rng = np.random.RandomState(self.seed)
        adc = rng.randint(-self.noise, self.noise + 1, size=(4, length)).astype(np.int64)
        cosine, _ = model.sincos_table()
        for receiver, first, last, freq, phase, amplitude in self.tones:
            first, last = max(first, 0), min(last, length)
            step = np.arange(last - first, dtype=np.int64)
            angle = ((phase + freq * step) & model.MASK32) >> 14
            adc[receiver, first:last] += (amplitude * cosine[angle]) >> 15
        assert np.all(np.abs(adc) <= FULL_SCALE), "converter lane clips"
        return pulse, direction, reset, adc


def span(gate_delay, positions, gate_len, rate):
    return (gate_delay + positions * gate_len) * rate


def last_write(cycle, gate_delay, positions, gate_len, rate):
    return cycle + span(gate_delay, positions, gate_len, rate) + model.WRITE_LATENCY


def min_spacing(gate_delay, positions, gate_len, rate):
    return span(gate_delay, positions, gate_len, rate) + model.WRITE_LATENCY + 1


def pulsed_tones(stimulus, cycle, amplitudes, phases, freqs, length, lead=64):
    for receiver in range(4):
        stimulus.tone(receiver, cycle - lead, cycle + length, freqs[receiver], phases[receiver],
                      amplitudes[receiver])


# Amplitudes by direction and receiver (a1, b1, a2, b2) for corrected
# cases: the driven port's incident wave is largest.
FORWARD = (12000, 4500, 700, 7000)
REVERSE = (600, 6500, 11000, 4000)


def quarter_phases(direction, extra):
    """Tone phases for an IF of a quarter of the sample rate.

    At R = 1 and S = 1 a wave is one converter sample, so the phase is kept
    0.6 to 0.95 rad away from every zero crossing to keep the waves large.
    """
    quarters = ((0, 1, 3, 2), (2, 3, 1, 0))[direction]
    return [0.095 + 0.25 * quarters[r] + extra * r for r in range(4)]


def latest_landing(mid):
    return model.Core(**TIMINGS[-1]).landings(mid)[-1]


# CASES

def case_workload():
    rate, gate_len, positions, gate_delay, average = 1, 1, 512, 4, 4
    freq = 0x41234567
    tone = 1 << 30
    delays = (0, 2, 5, 3)
    setup = [("r", model.REG_ID, None), ("r", model.REG_GATE_DELAY, None)]
    for r in range(4):
        setup += [("w", a, d) for a, d in receiver_words(r, freq, 0, delays[r])]
    setup += [("w", a, d) for a, d in timing_words(rate, gate_len, positions, 0)]
    setup += [("w", model.REG_AVG_COUNT, average - 1), ("w", model.REG_GATE_DELAY, gate_delay)]
    setup += [("w", a, d) for a, d in term_words(random_terms(11))]
    setup += [("w", model.REG_TERM_COMMIT, 1), ("w", model.REG_RX_COMMIT, 1),
              ("w", model.REG_CONTROL, model.ENABLE | model.CORRECT), ("r", model.REG_STATUS, None),
              ("r", model.REG_RECEIVER + 0x40 + 0x08, None), ("r", model.REG_RECEIVER + 0x40 + 0x28, None)]

    # Each lane's tone is a little above a quarter of the sample rate, so
    # it drifts by under 0.06 turn across one pulse.
    stimulus = Stimulus(seed=101, noise=24)
    spacing = min_spacing(gate_delay, positions, gate_len, rate) + 200
    window = span(gate_delay, positions, gate_len, rate) + 16
    for index in range(2 * average):
        cycle = 64 + index * spacing
        direction = index % 2
        stimulus.pulse(cycle, direction, reset=True)
        freqs = [tone + (r << 17) for r in range(4)]
        amplitudes = (FORWARD, REVERSE)[direction]
        pulsed_tones(stimulus, cycle, amplitudes, quarter_phases(direction, 0.003), freqs, window)
    length = last_write(cycle, gate_delay, positions, gate_len, rate) + TAIL

    check = [("r", model.REG_STATUS, None), ("r", model.REG_UPDATES, None),
             ("r", model.REG_UPDATE_CYCLES, None), ("r", model.REG_REFUSED, None),
             ("r", model.REG_PULSE_COUNT, None), ("r", model.REG_RECEIVER + 0x40 + 0x28, None)]
    check += raw_reads((0, 1), range(4), list(range(4)) + list(range(508, 512)))
    return setup, stimulus, length, [], check


def case_nco_phase():
    rate, gate_len, positions, gate_delay, average, shift = 3, 4, 16, 4, 4, 3
    freq = 0x3C6EF372
    offsets = (0x00000000, 0x0051EB85, 0xFF8A3D71, 0x00C49BA6)
    delays = (3, 17, 0, 29)
    setup = [("r", model.REG_ID, None)]
    for r in range(4):
        setup += [("w", a, d) for a, d in receiver_words(r, freq, offsets[r], delays[r])]
    setup += [("w", a, d) for a, d in timing_words(rate, gate_len, positions, shift)]
    setup += [("w", model.REG_AVG_COUNT, average - 1), ("w", model.REG_GATE_DELAY, gate_delay),
              ("w", model.REG_RX_COMMIT, 1), ("w", model.REG_CONTROL, model.ENABLE),
              ("r", model.REG_STATUS, None), ("r", model.REG_RECEIVER + 0xC0 + 0x04 + 2, None)]

    # Continuous tones, each on its own receiver's NCO frequency (b1 a
    # little off it). a2 is loud enough to saturate the 18-bit scaling.
    stimulus = Stimulus(seed=202, noise=16)
    spacings = (311, 257, 402, 633, 248, 517, 290)
    directions = (0, 0, 1, 0, 1, 1, 0, 1)
    cycles = [100]
    for spacing in spacings:
        cycles.append(cycles[-1] + spacing)
    assert min(spacings) == min_spacing(gate_delay, positions, gate_len, rate)
    length = last_write(cycles[-1], gate_delay, positions, gate_len, rate) + TAIL
    amplitudes = (9000, 16000, 28000, 5000)
    for r in range(4):
        tone_freq = (freq + offsets[r] + (1 << 20 if r == 1 else 0)) & model.MASK32
        stimulus.tone(r, 0, length, tone_freq, 0.07 + 0.21 * r, amplitudes[r])

    resets_on_pulse = {0, 3}
    for index, (cycle, direction) in enumerate(zip(cycles, directions)):
        stimulus.pulse(cycle, direction, reset=index in resets_on_pulse)
    stimulus.reset(cycles[0] + 230)
    stimulus.reset(cycles[4] - 1)
    stimulus.reset(cycles[5] + 1)
    stimulus.reset(cycles[6] + 100)
    stimulus.reset(cycles[7] - 37)

    check = [("r", model.REG_STATUS, None), ("r", model.REG_PULSE_COUNT, None),
             ("r", model.REG_UPDATES, None), ("r", model.REG_UPDATE_CYCLES, None),
             ("r", model.REG_REFUSED, None), ("r", model.REG_RECEIVER + 0xC0 + 0x24 + 2, None)]
    check += raw_reads((0, 1), range(4), range(positions))
    check += [("w", model.REG_CONTROL, model.ENABLE | model.CLEAR_POINT), ("r", model.REG_PULSE_COUNT, None),
              ("r", model.REG_STATUS, None), ("r", model.REG_CONTROL, None)]
    return setup, stimulus, length, [], check


def case_rate16():
    rate, gate_len, positions, gate_delay, average, shift = 16, 2, 8, 4, 3, 16
    freq = 0x1D89D89E
    delays = (2, 0, 5, 7)
    setup = [("r", model.REG_ID, None)]
    for r in range(4):
        setup += [("w", a, d) for a, d in receiver_words(r, freq, 0, delays[r])]
    setup += [("w", a, d) for a, d in timing_words(rate, gate_len, positions, shift)]
    setup += [("w", model.REG_AVG_COUNT, average - 1), ("w", model.REG_GATE_DELAY, gate_delay)]
    setup += [("w", a, d) for a, d in term_words(random_terms(33))]
    setup += [("w", model.REG_TERM_COMMIT, 1), ("w", model.REG_RX_COMMIT, 1),
              ("w", model.REG_CONTROL, model.ENABLE | model.CORRECT), ("r", model.REG_STATUS, None)]

    # Each direction's signal holds until 40 cycles before the next pulse,
    # so the CIC history at every wake is the other direction's. The
    # reverse signal is detuned and carries a strong tone far out of band.
    stimulus = Stimulus(seed=303, noise=20)
    minimum = min_spacing(gate_delay, positions, gate_len, rate)
    cycles = [100]
    for extra in (3, 0, 11, 0, 5):
        cycles.append(cycles[-1] + minimum + extra)
    length = last_write(cycles[-1], gate_delay, positions, gate_len, rate) + TAIL
    bounds = [cycle - 40 for cycle in cycles] + [length]
    for index, cycle in enumerate(cycles):
        direction = index % 2
        stimulus.pulse(cycle, direction, reset=True)
        for r in range(4):
            first, last = bounds[index], bounds[index + 1]
            if direction == 0:
                stimulus.tone(r, first, last, freq, 0.11 + 0.17 * r, FORWARD[r])
            else:
                stimulus.tone(r, first, last, freq + (1 << 22), 0.62 - 0.13 * r, REVERSE[r])
                stimulus.tone(r, first, last, freq + 0x30A3D70A, 0.3 * r, 9000)

    check = [("r", model.REG_STATUS, None), ("r", model.REG_UPDATES, None),
             ("r", model.REG_UPDATE_CYCLES, None), ("r", model.REG_REFUSED, None),
             ("r", model.REG_PULSE_COUNT, None)]
    check += raw_reads((0, 1), range(4), range(4))
    return setup, stimulus, length, [], check


def case_spacing():
    rate, gate_len, positions, gate_delay, average = 1, 1, 16, 5, 4
    freq = 0x3F0A3D71
    tone = 1 << 30
    delays = (1, 0, 3, 2)
    setup = [("r", model.REG_ID, None)]
    for r in range(4):
        setup += [("w", a, d) for a, d in receiver_words(r, freq, 0, delays[r])]
    setup += [("w", a, d) for a, d in timing_words(rate, gate_len, positions, 0)]
    setup += [("w", model.REG_AVG_COUNT, average - 1), ("w", model.REG_GATE_DELAY, gate_delay)]
    setup += [("w", a, d) for a, d in term_words(random_terms(44))]
    setup += [("w", model.REG_TERM_COMMIT, 1), ("w", model.REG_RX_COMMIT, 1),
              ("w", model.REG_CONTROL, model.ENABLE | model.CORRECT), ("r", model.REG_STATUS, None)]

    stimulus = Stimulus(seed=404, noise=12)
    minimum = min_spacing(gate_delay, positions, gate_len, rate)
    window = span(gate_delay, positions, gate_len, rate) + 8
    mid = []

    def accepted(cycle, direction):
        stimulus.pulse(cycle, direction, reset=True)
        pulsed_tones(stimulus, cycle, (FORWARD, REVERSE)[direction],
                     quarter_phases(direction, 0.0005 * (len(stimulus.pulses) % 8)), [tone] * 4, window, lead=16)
        return cycle

    # point 1, with refusals in between
    cycle = accepted(100, 0)
    stimulus.pulse(cycle + minimum - 1, 0)
    cycle = accepted(cycle + minimum, 0)
    stimulus.pulse(cycle + 1, 1)
    stimulus.pulse(cycle + 30, 1)
    cycle = accepted(cycle + minimum, 1)
    cycle = accepted(cycle + minimum, 0)
    cycle = accepted(cycle + minimum, 0)
    stimulus.pulse(cycle + minimum, 0)
    cycle = accepted(cycle + 2 * minimum, 1)

    # ENABLE low for one pulse
    mid.append((cycle + 100, model.REG_CONTROL, model.CORRECT))
    stimulus.pulse(cycle + 800, 1)
    mid.append((cycle + 1200, model.REG_CONTROL, model.ENABLE | model.CORRECT))
    cycle = accepted(cycle + 2000, 1)
    cycle = accepted(cycle + minimum, 1)
    point_end = last_write(cycle, gate_delay, positions, gate_len, rate)

    # refused while the engine reads, then point 2 at the minimum spacing
    stimulus.pulse(point_end + 10, 0)
    mid.append((point_end + 400, model.REG_TERM_COMMIT, 1))
    start = point_end + 96 * positions + ENGINE_MARGIN
    for index in range(2 * average):
        cycle = accepted(start + index * minimum, index % 2)
    length = last_write(cycle, gate_delay, positions, gate_len, rate) + TAIL

    check = [("r", model.REG_STATUS, None), ("r", model.REG_REFUSED, None),
             ("r", model.REG_UPDATES, None), ("r", model.REG_UPDATE_CYCLES, None),
             ("r", model.REG_PULSE_COUNT, None)]
    check += raw_reads((0, 1), range(4), list(range(4)) + list(range(12, 16)))
    check += [("w", model.REG_REFUSED, 0), ("r", model.REG_REFUSED, None),
              ("w", model.REG_STATUS, model.STATUS_REFUSED), ("r", model.REG_STATUS, None)]
    return setup, stimulus, length, mid, check


def case_settings():
    first = dict(rate=2, gate_len=3, positions=10, gate_delay=6, average=3, shift=4, freq=0x2E147AE1,
                 offsets=(0, 0, 0x00346DC6, 0x00346DC6), delays=(4, 1, 7, 2))
    second = dict(rate=4, gate_len=2, positions=6, gate_delay=5, average=2, shift=8, freq=0x1999999A,
                  offsets=(0x00100000, 0, 0, 0xFFF00000), delays=(0, 6, 3, 9))

    def settings_writes(point):
        writes = []
        for r in range(4):
            writes += receiver_words(r, point["freq"], point["offsets"][r], point["delays"][r])
        writes += timing_words(point["rate"], point["gate_len"], point["positions"], point["shift"])
        writes += [(model.REG_AVG_COUNT, point["average"] - 1), (model.REG_GATE_DELAY, point["gate_delay"])]
        return writes

    setup = [("r", model.REG_ID, None)]
    setup += [("w", a, d) for a, d in settings_writes(first)]
    setup += [("w", a, d) for a, d in term_words(random_terms(55))]
    setup += [("w", model.REG_TERM_COMMIT, 1), ("w", model.REG_RX_COMMIT, 1),
              ("w", model.REG_CONTROL, model.ENABLE | model.CORRECT), ("r", model.REG_STATUS, None)]

    stimulus = Stimulus(seed=505, noise=16)

    def run_point(point, start, spacing, count, skip_reset=()):
        timing = (point["gate_delay"], point["positions"], point["gate_len"], point["rate"])
        assert spacing >= min_spacing(*timing)
        window = span(*timing) + 16
        for index in range(count):
            cycle = start + index * spacing
            direction = index % 2
            stimulus.pulse(cycle, direction, reset=index not in skip_reset)
            freqs = [(point["freq"] + offset) & model.MASK32 for offset in point["offsets"]]
            phases = [0.05 + 0.19 * r + 0.31 * direction for r in range(4)]
            pulsed_tones(stimulus, cycle, (FORWARD, REVERSE)[direction], phases, freqs, window)
        return last_write(cycle, *timing)

    # point 1, with the next point's settings written during its pulses
    start = 100
    end = run_point(first, start, 520, 2 * first["average"], skip_reset=(3,))
    writes = settings_writes(second) + [(model.REG_RX_COMMIT, 1)]
    mid = [(start + 300 + 50 * index, address, data) for index, (address, data) in enumerate(writes)]
    mid.append((end + 300, model.REG_TERM_COMMIT, 1))
    writes_done = latest_landing(mid)

    # point 2
    start = max(end + 96 * first["positions"] + ENGINE_MARGIN, writes_done + 300)
    end = run_point(second, start, 300, 2 * second["average"])
    length = end + TAIL

    check = [("r", model.REG_STATUS, None), ("r", model.REG_UPDATES, None),
             ("r", model.REG_UPDATE_CYCLES, None), ("r", model.REG_REFUSED, None),
             ("r", model.REG_PULSE_COUNT, None), ("r", model.REG_AVG_COUNT, None),
             ("r", model.REG_GATE_DELAY, None)]
    check += [("r", model.REG_RECEIVER + 0x40 * r + 0x20 + a, None) for r in range(4) for a in (0x00, 0x07, 0x08)]
    check += [("r", model.REG_BROADCAST + 0x20 + a, None) for a in (0x10, 0x11, 0x12, 0x13, 0x14)]
    check += raw_reads((0, 1), range(4), range(first["positions"]))
    return setup, stimulus, length, mid, check


def case_terms():
    rate, gate_len, positions, gate_delay, average = 1, 2, 16, 4, 2
    freq = 1 << 30
    delays = (0, 1, 2, 3)
    setup = [("r", model.REG_ID, None)]
    for r in range(4):
        setup += [("w", a, d) for a, d in receiver_words(r, freq, 0, delays[r])]
    setup += [("w", a, d) for a, d in timing_words(rate, gate_len, positions, 0)]

    # GATE_DELAY below 4 acts as 4
    setup += [("w", model.REG_AVG_COUNT, average - 1), ("w", model.REG_GATE_DELAY, 1)]
    setup += [("w", a, d) for a, d in term_words(random_terms(66))]
    setup += [("w", model.REG_RX_COMMIT, 1), ("w", model.REG_CONTROL, model.ENABLE | model.CORRECT),
              ("r", model.REG_STATUS, None)]

    stimulus = Stimulus(seed=606, noise=16)
    spacing = min_spacing(gate_delay, positions, gate_len, rate) + 10
    window = span(gate_delay, positions, gate_len, rate) + 8
    engine_read = 96 * positions

    def run_point(start, extra):
        for index in range(2 * average):
            cycle = start + index * spacing
            direction = index % 2
            stimulus.pulse(cycle, direction, reset=True)
            pulsed_tones(stimulus, cycle, (FORWARD, REVERSE)[direction], quarter_phases(direction, extra),
                         [freq] * 4, window)
        return last_write(cycle, gate_delay, positions, gate_len, rate)

    # point 1 waits closed for its term commit
    end = run_point(100, 0.001)
    stimulus.pulse(end + 100, 0)
    mid = [(end + 400, model.REG_TERM_COMMIT, 1)]
    engine_start = latest_landing(mid)

    # point 2, committed again with the same terms
    mid.append((engine_start + 500, model.REG_TERM_COMMIT, 1))
    end = run_point(engine_start + engine_read + ENGINE_MARGIN, 0.004)

    # new terms during point 2's engine run, for point 3
    writes = term_words(random_terms(67)) + [(model.REG_TERM_COMMIT, 1)]
    mid += [(end + 300 + 50 * index, address, data) for index, (address, data) in enumerate(writes)]
    writes_done = latest_landing(mid)
    end = run_point(max(end + engine_read + ENGINE_MARGIN, writes_done + 300), 0.007)
    length = end + TAIL

    check = [("r", model.REG_STATUS, None), ("r", model.REG_REFUSED, None),
             ("r", model.REG_UPDATES, None), ("r", model.REG_UPDATE_CYCLES, None),
             ("r", model.REG_PULSE_COUNT, None)]
    check += [("r", model.REG_TERM + k, None) for k in range(24)]
    check += raw_reads((0, 1), range(4), range(2))
    return setup, stimulus, length, mid, check


def polar_value(magnitude, degrees):
    return magnitude * complex(np.exp(1j * math.radians(degrees)))


def case_leakage():
    rate, gate_len, positions, gate_delay, average, shift = 2, 8, 32, 4, 2, 2
    freq = 0x2A3D70A4
    delay = 3

    # Directivity and crosstalk are about 45 times the tracking terms, so
    # b1 - EDF a1 and b2 - EXF a1 (and their reverse pair) cancel to a few
    # percent, and a rounding error in the subtracted product shows up about
    # 45 times larger in S. Match terms stay small, so |DA| is close to |U1 U2|.
    terms = [polar_value(0.9, 40), polar_value(0.06, -70), polar_value(50, 15),
             polar_value(0.8, -120), polar_value(0.05, 100), polar_value(56, -30),
             polar_value(0.85, 160), polar_value(0.07, 20), polar_value(52, -60),
             polar_value(0.75, 75), polar_value(0.04, -140), polar_value(60, 90)]
    edf, _, rerf, exf, _, retf, edr, _, rerr, exr, _, retr = terms
    s11, s21, s12, s22 = polar_value(0.35, 60), polar_value(0.8, -45), polar_value(0.8, -45), polar_value(0.3, -100)

    # lane ratios to the driven port's incident wave, by receiver a1, b1, a2, b2
    forward = (1, edf + s11 / rerf, 0.06, exf + s21 / retf)
    reverse = (0.05, exr + s12 / retr, 1, edr + s22 / rerr)

    setup = [("r", model.REG_ID, None)]
    for r in range(4):
        setup += [("w", a, d) for a, d in receiver_words(r, freq, 0, delay)]
    setup += [("w", a, d) for a, d in timing_words(rate, gate_len, positions, shift)]
    setup += [("w", model.REG_AVG_COUNT, average - 1), ("w", model.REG_GATE_DELAY, gate_delay)]
    setup += [("w", a, d) for a, d in term_words(terms)]
    setup += [("w", model.REG_TERM_COMMIT, 1), ("w", model.REG_RX_COMMIT, 1),
              ("w", model.REG_CONTROL, model.ENABLE | model.CORRECT), ("r", model.REG_STATUS, None)]

    # The tones sit a little off the NCO, so the waves turn by about an
    # eighth of a turn across the pulse and every position differs.
    stimulus = Stimulus(seed=707, noise=8)
    spacing = min_spacing(gate_delay, positions, gate_len, rate) + 20
    window = span(gate_delay, positions, gate_len, rate) + 16
    tone = (freq + (1 << 20)) & model.MASK32
    for index in range(2 * average):
        cycle = 100 + index * spacing
        direction = index % 2
        stimulus.pulse(cycle, direction, reset=True)
        ratios = (forward, reverse)[direction]
        incident = 12000 if direction == 0 else 11000
        start = 0.13 + 0.29 * index
        amplitudes = [round(abs(ratio) * incident) for ratio in ratios]
        phases = [start + np.angle(ratio) / (2 * math.pi) for ratio in ratios]
        pulsed_tones(stimulus, cycle, amplitudes, phases, [tone] * 4, window)
    length = last_write(cycle, gate_delay, positions, gate_len, rate) + TAIL

    check = [("r", model.REG_STATUS, None), ("r", model.REG_PULSE_COUNT, None),
             ("r", model.REG_REFUSED, None), ("r", model.REG_UPDATES, None)]
    check += raw_reads((0, 1), range(4), (0, 31))
    return setup, stimulus, length, [], check


CASE_BUILDERS = {
    "workload": case_workload,
    "nco_phase": case_nco_phase,
    "rate16": case_rate16,
    "spacing": case_spacing,
    "settings": case_settings,
    "terms": case_terms,
    "leakage": case_leakage,
}


# MODEL REPLAY


def replay(setup, pins, mid, check, timing):
    core = model.Core(**timing)

    def perform(operations):
        accesses = []
        for kind, address, data in operations:
            if kind == "w":
                core.write(address, data)
                accesses.append((1, address, data))
            else:
                accesses.append((2, address, core.read(address)))
        return accesses

    outcome = dict(setup=perform(setup))
    core.run(*pins, mid=mid)
    outcome["check"] = perform(check)
    outcome["results"] = core.results
    outcome["pulses"] = [(cycle, direction) for cycle, direction, _ in core.pulses]
    return outcome, core


def build_case(name):
    setup, stimulus, length, mid, check = CASE_BUILDERS[name]()
    pins = stimulus.render(length)
    assert all(cycle + 1 < length for cycle, _, _ in mid), "register write after the stimulus"
    outcome, core = replay(setup, pins, mid, check, TIMINGS[0])
    for timing in TIMINGS[1:]:
        other, _ = replay(setup, pins, mid, check, timing)
        for key in outcome:
            assert other[key] == outcome[key], f"{name}: {key} depends on {timing}"
    if outcome["results"]:
        assert core.smallest_wave >= 4096, f"{name}: a wave is below 2^12"
        assert core.smallest_condition >= 2.0 ** -4, f"{name}: DA is ill-conditioned"
    return format_case(pins, mid, outcome)


# FILES

def format_access(op, address, data):
    return f"{op:01x}{address:04x}{data & model.MASK32:08x}"


def format_case(pins, mid, outcome):
    pulse, direction, reset, adc = pins
    files = {}
    files["setup.hex"] = [format_access(*access) for access in outcome["setup"]] + [format_access(0, 0, 0)]
    files["check.hex"] = [format_access(*access) for access in outcome["check"]] + [format_access(0, 0, 0)]

    control = (pulse << 2) | (direction << 1) | reset
    lanes = adc & 0xFFFF
    stim = [f"{len(pulse):017x}"]
    for cycle in range(len(pulse)):
        stim.append(f"{control[cycle]:01x}" + "".join(f"{lanes[r, cycle]:04x}" for r in range(4)))
    files["stim.hex"] = stim

    files["mid.hex"] = [f"{cycle:08x}{address:04x}{data:08x}" for cycle, address, data in mid]
    files["mid.hex"].append("ffffffff" + "0" * 12)

    results = []
    for parameter, last, position, value in outcome["results"]:
        real = math.floor(value.real * 2 ** 24 + 0.5)
        imag = math.floor(value.imag * 2 ** 24 + 0.5)
        assert max(abs(real), abs(imag)) < 1 << 31, "result out of range"
        flags = (int(last) << 2) | parameter
        results.append(f"{flags:02x}{position:04x}{real & model.MASK32:08x}{imag & model.MASK32:08x}")
    files["results.hex"] = results + ["f" * 22]
    return {name: "\n".join(lines) + "\n" for name, lines in files.items()}


def build_all():
    return {name: build_case(name) for name in CASE_BUILDERS}


def main():
    for name, files in build_all().items():
        folder = CASES / name
        folder.mkdir(parents=True, exist_ok=True)
        for file_name, text in files.items():
            (folder / file_name).write_text(text)
        print(f"{name}: " + ", ".join(f"{file_name} {text.count(chr(10))} lines"
                                      for file_name, text in files.items()))


if __name__ == "__main__":
    sys.exit(main())
