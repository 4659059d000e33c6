# ----------------------------------------------------------------------------
# trk_model.py
# Bit-exact reference model of the tracking engine
# ----------------------------------------------------------------------------

import math
from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

NUM_CHANNELS      = 8
BLOCKS            = 4
BEATS_PER_SAMPLE  = 16
SAMPLES_PER_BEAT  = 8
SAMPLES_PER_BLOCK = 64
BEATS_PER_BLOCK   = BEATS_PER_SAMPLE * SAMPLES_PER_BLOCK
BEATS_PER_CHANNEL = BEATS_PER_BLOCK * BLOCKS
MEMORY_WORDS      = 512
CODE_LENGTH       = 1023
CODE_SAMPLES      = 4096
BIN_UNITS         = 1 << 14
MASK16            = 0xFFFF
MASK32            = 0xFFFFFFFF

ID_VALUE          = 0x5A54524B
ADDRESS_ID        = 0x000
ADDRESS_CONTROL   = 0x001
ADDRESS_STATUS    = 0x002
ADDRESS_CHANNELS  = 0x003
ADDRESS_PARAMS    = 0x004
ADDRESS_CHANNEL   = 0x100
ADDRESS_MEMORY    = 0x1000


# ---- Integer helpers --------------------------------------------------------

def rne(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    round_up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + round_up


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def sat16(value):
    return saturate(value, 16)


def sat24(value):
    return saturate(value, 24)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_complex(real, imag):
    return ((int(imag) & MASK16) << 16) | (int(real) & MASK16)


def unpack_complex(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def bitrev6(index):
    return int(f"{index:06b}"[::-1], 2)


# ---- Samples ----------------------------------------------------------------

def decode_beats(beats):
    beats = np.asarray(beats, dtype=np.int64)
    nibbles = (beats[..., None] >> (4 * np.arange(SAMPLES_PER_BEAT))) & 0xF
    sample_i = (1 + 2 * ((nibbles >> 1) & 1)) * (1 - 2 * (nibbles & 1))
    sample_q = (1 + 2 * ((nibbles >> 3) & 1)) * (1 - 2 * ((nibbles >> 2) & 1))
    return sample_i, sample_q


def encode_beats(sample_i, sample_q):
    sample_i = np.asarray(sample_i, dtype=np.int64).reshape(-1, SAMPLES_PER_BEAT)
    sample_q = np.asarray(sample_q, dtype=np.int64).reshape(-1, SAMPLES_PER_BEAT)
    nibbles = ((sample_i < 0).astype(np.int64)
               | ((np.abs(sample_i) == 3).astype(np.int64) << 1)
               | ((sample_q < 0).astype(np.int64) << 2)
               | ((np.abs(sample_q) == 3).astype(np.int64) << 3))
    return (nibbles << (4 * np.arange(SAMPLES_PER_BEAT))).sum(axis=1).astype(np.uint32)


# ---- C/A code ---------------------------------------------------------------

G1_TAPS = (3, 10)
G2_TAPS = (2, 3, 6, 8, 9, 10)


def shift_register_sequence(taps):
    stages = [1] * 10
    chips = []
    for _ in range(CODE_LENGTH):
        chips.append(stages[9])
        feedback = 0
        for tap in taps:
            feedback ^= stages[tap - 1]
        stages = [feedback] + stages[:9]
    return np.array(chips, dtype=np.int64)


G1 = shift_register_sequence(G1_TAPS)
G2 = shift_register_sequence(G2_TAPS)


@lru_cache(maxsize=None)
def ca_code(g2_delay):
    chip_index = np.arange(CODE_LENGTH)
    code = G1 ^ G2[(chip_index - g2_delay) % CODE_LENGTH]
    code.setflags(write=False)
    return code


def code_chips(sample_index, g2_delay):
    sample_index = np.asarray(sample_index, dtype=np.int64) % CODE_SAMPLES
    return ca_code(g2_delay)[(CODE_LENGTH * sample_index) >> 12]


# ---- Carrier ----------------------------------------------------------------

CARRIER_COS = np.array([round(31 * math.cos(2 * math.pi * i / 16)) for i in range(16)], dtype=np.int64)
CARRIER_SIN = np.array([round(31 * math.sin(2 * math.pi * i / 16)) for i in range(16)], dtype=np.int64)


def carrier_index(phase):
    return ((phase + (1 << 27)) & MASK32) >> 28


# ---- Channel state ----------------------------------------------------------

@dataclass
class ChannelState:
    carrier_phase: int = 0
    frequency: int = 0
    code_phase: int = 0
    block_phase: int = 0
    sum_i: int = 0
    sum_q: int = 0

    def words(self):
        sum_i = self.sum_i & 0xFFFFFF
        sum_q = self.sum_q & 0xFFFFFF
        return [
            self.carrier_phase & MASK32,
            (self.frequency & 0xFFFFF) | (self.code_phase << 20),
            self.block_phase | ((sum_i & MASK16) << 16),
            (sum_i >> 16) | (sum_q << 8),
        ]

    def write_word(self, index, value):
        words = self.words()
        words[index] = value & MASK32
        self.carrier_phase = words[0]
        self.frequency = to_signed(words[1], 20)
        self.code_phase = words[1] >> 20
        self.block_phase = words[2] & MASK16
        self.sum_i = to_signed((words[2] >> 16) | ((words[3] & 0xFF) << 16), 24)
        self.sum_q = to_signed(words[3] >> 8, 24)


# ---- Compressor -------------------------------------------------------------

def compress_beat(state, beat, g2_delay):
    wiped = []
    for k in range(SAMPLES_PER_BEAT):
        nibble = (beat >> (4 * k)) & 0xF
        sample_i = (3 if nibble & 2 else 1) * (-1 if nibble & 1 else 1)
        sample_q = (3 if nibble & 8 else 1) * (-1 if nibble & 4 else 1)

        sample_index = (state.code_phase + k) % CODE_SAMPLES
        chip = ca_code(g2_delay)[(CODE_LENGTH * sample_index) >> 12]
        sign = -1 if chip else 1

        phase = (state.carrier_phase + k * (state.frequency << 5)) & MASK32
        index = carrier_index(phase)
        cos = int(CARRIER_COS[index])
        sin = int(CARRIER_SIN[index])
        wiped.append((sign * (sample_i * cos + sample_q * sin), sign * (sample_q * cos - sample_i * sin)))

    state.carrier_phase = (state.carrier_phase + (state.frequency << 8)) & MASK32
    state.code_phase = (state.code_phase + SAMPLES_PER_BEAT) % CODE_SAMPLES
    return wiped


def compress_block(state, beats, g2_delay):
    beat_count = len(beats)
    sample = np.arange(beat_count * SAMPLES_PER_BEAT, dtype=np.int64)

    # wipe-off of every sample
    sample_i, sample_q = decode_beats(beats)
    sample_i = sample_i.reshape(-1)
    sample_q = sample_q.reshape(-1)
    sign = 1 - 2 * code_chips(state.code_phase + sample, g2_delay)
    phase = (state.carrier_phase + sample * (state.frequency << 5)) & MASK32
    index = carrier_index(phase)
    cos = CARRIER_COS[index]
    sin = CARRIER_SIN[index]
    wiped_i = sign * (sample_i * cos + sample_q * sin)
    wiped_q = sign * (sample_q * cos - sample_i * sin)

    # 128-sample sums
    per_sample = BEATS_PER_SAMPLE * SAMPLES_PER_BEAT
    compressed_i = wiped_i.reshape(-1, per_sample).sum(axis=1)
    compressed_q = wiped_q.reshape(-1, per_sample).sum(axis=1)

    state.carrier_phase = (state.carrier_phase + beat_count * (state.frequency << 8)) & MASK32
    state.code_phase = (state.code_phase + beat_count * SAMPLES_PER_BEAT) % CODE_SAMPLES
    return compressed_i, compressed_q


# ---- FFT --------------------------------------------------------------------

TWIDDLE_R = np.array([round(32767 * math.cos(2 * math.pi * m / 64)) for m in range(32)], dtype=np.int64)
TWIDDLE_I = np.array([-round(32767 * math.sin(2 * math.pi * m / 64)) for m in range(32)], dtype=np.int64)
BIT_REVERSED = np.array([bitrev6(k) for k in range(64)])


def fft_passes(real, imag):
    x_r = np.array(real, dtype=np.int64)
    x_i = np.array(imag, dtype=np.int64)
    index = np.arange(64)
    passes = []
    for p in range(6):
        span = 32 >> p
        top = index[(index & span) == 0]
        bottom = top + span
        exponent = (top % span) << p
        a_r, a_i = x_r[top], x_i[top]
        b_r, b_i = x_r[bottom], x_i[bottom]

        d_r = a_r - b_r
        d_i = a_i - b_i
        t_r = d_r * TWIDDLE_R[exponent] - d_i * TWIDDLE_I[exponent]
        t_i = d_r * TWIDDLE_I[exponent] + d_i * TWIDDLE_R[exponent]

        x_r[top] = sat16(rne(a_r + b_r, 1))
        x_i[top] = sat16(rne(a_i + b_i, 1))
        x_r[bottom] = sat16(rne(t_r, 16))
        x_i[bottom] = sat16(rne(t_i, 16))
        passes.append((x_r.copy(), x_i.copy()))
    return passes


def fft_bins(real, imag):
    out_r, out_i = fft_passes(real, imag)[-1]
    return out_r[BIT_REVERSED], out_i[BIT_REVERSED]


# ---- CORDIC -----------------------------------------------------------------

CORDIC_ANGLES = tuple(math.floor(65536 * math.atan(2.0 ** -n) / (2 * math.pi) + 0.5) for n in range(16))
CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * n)) for n in range(16))


def cordic_vectoring(x, y):
    x <<= 4
    y <<= 4
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for n in range(16):
        if y >= 0:
            x, y, z = x + (y >> n), y - (x >> n), z + CORDIC_ANGLES[n]
        else:
            x, y, z = x - (y >> n), y + (x >> n), z - CORDIC_ANGLES[n]
    return z & MASK16


def cordic_rotation(x, y, theta):
    z = to_signed(theta, 16)
    if z >= 16384 or z < -16384:
        x, y, z = -x, -y, to_signed(z - 32768, 16)
    for n in range(16):
        if z >= 0:
            x, y, z = x - (y >> n), y + (x >> n), z - CORDIC_ANGLES[n]
        else:
            x, y, z = x + (y >> n), y - (x >> n), z + CORDIC_ANGLES[n]
    return x, y


# ---- Estimator --------------------------------------------------------------

@dataclass
class Estimate:
    peak_bin: int
    peak_power: int
    peak: tuple
    offset: int
    phase: int
    frequency_estimate: int


def interpolate_offset(left, middle, right):
    n_r = left[0] - right[0]
    n_i = left[1] - right[1]
    d_r = 2 * middle[0] - left[0] - right[0]
    d_i = 2 * middle[1] - left[1] - right[1]
    numerator = n_r * d_r + n_i * d_i
    denominator = d_r * d_r + d_i * d_i
    if denominator == 0:
        return 0
    quotient = min((abs(numerator) << 16) // denominator, 32767)
    return -quotient if numerator < 0 else quotient


def estimate(bins_r, bins_i, frequency, forced_peak_bin=None):
    bins = [(int(r), int(i)) for r, i in zip(bins_r, bins_i)]
    power = [r * r + i * i for r, i in bins]
    if forced_peak_bin is None:
        peak_bin = power.index(max(power))
    else:
        peak_bin = forced_peak_bin

    left = bins[(peak_bin - 1) % 64]
    middle = bins[peak_bin]
    right = bins[(peak_bin + 1) % 64]
    offset = interpolate_offset(left, middle, right)

    signed_bin = peak_bin - 64 if peak_bin >= 32 else peak_bin
    frequency_estimate = frequency + signed_bin * BIN_UNITS + (offset >> 2)
    return Estimate(peak_bin, power[peak_bin], middle, offset, cordic_vectoring(*middle), frequency_estimate)


# ---- Stitcher ---------------------------------------------------------------

def stitch(peak, offset, block_phase, sum_i, sum_q):
    theta = -(block_phase + ((offset * 63) >> 7)) & MASK16
    x, y = cordic_rotation(peak[0] << 8, peak[1] << 8, theta)
    return sat24(sum_i + x), sat24(sum_q + y), (block_phase + offset) & MASK16


def process_block(samples_r, samples_i, state, first_block, forced_peak_bin=None):
    passes = fft_passes(samples_r, samples_i)
    out_r, out_i = passes[-1]
    result = estimate(out_r[BIT_REVERSED], out_i[BIT_REVERSED], state.frequency, forced_peak_bin)
    if first_block:
        state.block_phase, state.sum_i, state.sum_q = 0, 0, 0
    state.sum_i, state.sum_q, state.block_phase = stitch(
        result.peak, result.offset, state.block_phase, state.sum_i, state.sum_q)
    return passes, result


# ---- Engine -----------------------------------------------------------------

@dataclass
class ChannelResult:
    peak_bin: int = 0
    peak_power: int = 0
    frequency_estimate: int = 0
    block_phases: list = field(default_factory=lambda: [0] * BLOCKS)


@dataclass
class BlockRecord:
    channel: int
    block: int
    samples: tuple
    passes: list
    estimate: Estimate
    state_words: list


class Engine:

    def __init__(self, num_channels=NUM_CHANNELS, forced_peak_bins=None):
        self.num_channels = num_channels
        self.channels = num_channels
        self.states = [ChannelState() for _ in range(num_channels)]
        self.g2_delays = [0] * num_channels
        self.results = [ChannelResult() for _ in range(num_channels)]
        self.memories = np.zeros((6, MEMORY_WORDS), dtype=np.int64)
        self.done = False
        self.records = []

        # The peak search is bypassed only to build the single-bin reference of a split peak.
        self.forced_peak_bins = dict(forced_peak_bins or {})

    # register map
    def write_register(self, address, value):
        value &= MASK32
        if address == ADDRESS_CONTROL:
            raise ValueError("START is issued through run()")
        if address == ADDRESS_CHANNELS:
            if not 1 <= (value & 0xF) <= self.num_channels:
                raise ValueError(f"CHANNELS {value & 0xF} out of range")
            self.channels = value & 0xF
            return
        if ADDRESS_MEMORY <= address < ADDRESS_MEMORY + 6 * MEMORY_WORDS:
            offset = address - ADDRESS_MEMORY
            self.memories[offset >> 9, offset & 0x1FF] = value
            return
        channel, offset = self._channel_register(address)
        if offset < 4:
            self.states[channel].write_word(offset, value)
        elif offset == 4:
            self.g2_delays[channel] = value & 0x3FF
        else:
            raise ValueError(f"register 0x{address:03x} is read-only")

    def read_register(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_CONTROL:
            return 0
        if address == ADDRESS_STATUS:
            return 2 if self.done else 0
        if address == ADDRESS_CHANNELS:
            return self.channels
        if address == ADDRESS_PARAMS:
            return self.num_channels
        if ADDRESS_MEMORY <= address < ADDRESS_MEMORY + 6 * MEMORY_WORDS:
            offset = address - ADDRESS_MEMORY
            return int(self.memories[offset >> 9, offset & 0x1FF])
        channel, offset = self._channel_register(address)
        result = self.results[channel]
        if offset < 4:
            return self.states[channel].words()[offset]
        if offset == 4:
            return self.g2_delays[channel]
        if offset == 5:
            return result.peak_bin
        if offset == 6:
            return result.peak_power
        if offset == 7:
            return result.frequency_estimate & MASK32
        return result.block_phases[offset - 8]

    def _channel_register(self, address):
        channel, offset = divmod(address - ADDRESS_CHANNEL, 16)
        if address < ADDRESS_CHANNEL or channel >= self.num_channels or offset > 11:
            raise ValueError(f"address 0x{address:03x} is not mapped")
        return channel, offset

    # snapshot
    def run(self, beats):
        beats = np.asarray(beats, dtype=np.int64)
        if len(beats) != self.channels * BEATS_PER_CHANNEL:
            raise ValueError(f"{len(beats)} beats for {self.channels} channels")
        self.done = False
        for channel in range(self.channels):
            start = channel * BEATS_PER_CHANNEL
            self.run_channel(channel, beats[start:start + BEATS_PER_CHANNEL])
        self.done = True

    def run_channel(self, channel, beats):
        state = self.states[channel]
        result = self.results[channel]
        region = channel * SAMPLES_PER_BLOCK + np.arange(SAMPLES_PER_BLOCK)
        for block in range(BLOCKS):
            block_beats = beats[block * BEATS_PER_BLOCK:(block + 1) * BEATS_PER_BLOCK]
            samples_r, samples_i = compress_block(state, block_beats, self.g2_delays[channel])
            self.memories[block, region] = [pack_complex(r, i) for r, i in zip(samples_r, samples_i)]

            # the FFT reads back the stored 16-bit words
            stored = [unpack_complex(int(word)) for word in self.memories[block, region]]
            samples_r = [r for r, _ in stored]
            samples_i = [i for _, i in stored]
            passes, block_estimate = process_block(samples_r, samples_i, state, block == 0,
                                                   self.forced_peak_bins.get(channel))
            for p, (out_r, out_i) in enumerate(passes):
                memory = 4 if p % 2 == 0 else 5
                self.memories[memory, region] = [pack_complex(r, i) for r, i in zip(out_r, out_i)]

            result.peak_bin = block_estimate.peak_bin
            result.peak_power = block_estimate.peak_power
            result.frequency_estimate = block_estimate.frequency_estimate
            result.block_phases[block] = block_estimate.phase
            self.records.append(BlockRecord(channel, block, (samples_r, samples_i), passes,
                                            block_estimate, state.words()))

    def sample_memory(self, block):
        return [int(word) for word in self.memories[block]]

    def spectrum_a(self):
        return [int(word) for word in self.memories[4]]

    def spectrum_b(self):
        return [int(word) for word in self.memories[5]]

    def record(self, channel, block):
        return next(r for r in self.records if r.channel == channel and r.block == block)
