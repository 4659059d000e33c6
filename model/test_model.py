# ----------------------------------------------------------------------------
# test_model.py
# Reference model checks against independent references
# ----------------------------------------------------------------------------

import math
from pathlib import Path

import numpy as np
import pytest

import gen_cases
import trk_model as model

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
ONE_DB_POWER = 10 ** -0.1
HALF_DB_AMPLITUDE = 10 ** (-0.5 / 20)


@pytest.fixture(scope="module")
def snapshot():
    return gen_cases.build_snapshot()


@pytest.fixture(scope="module")
def random_snapshot():
    return gen_cases.build_random_snapshot()


def tone_blocks(frequency_bins, amplitude, phase, blocks=model.BLOCKS, noise=0.0, seed=0):
    n = np.arange(blocks * model.SAMPLES_PER_BLOCK)
    tone = amplitude * np.exp(2j * np.pi * (frequency_bins * n / 64 + phase))
    if noise:
        rng = np.random.default_rng(seed)
        noise_r, noise_i = rng.normal(scale=noise, size=(2, len(n)))
        tone = tone + noise_r + 1j * noise_i
    return np.round(tone.real).astype(np.int64), np.round(tone.imag).astype(np.int64)


def run_back_end(real, imag, forced_peak_bin=None):
    state = model.ChannelState(block_phase=0x1234, sum_i=-77, sum_q=5000)
    estimates = []
    for b in range(len(real) // 64):
        block = slice(64 * b, 64 * b + 64)
        _, block_estimate = model.process_block(real[block], imag[block], state, b == 0, forced_peak_bin)
        estimates.append(block_estimate)
    return state, estimates


# ---- Samples and code -------------------------------------------------------

def test_sample_decode():
    expected = {0x0: (1, 1), 0x1: (-1, 1), 0x2: (3, 1), 0x3: (-3, 1),
                0x4: (1, -1), 0x8: (1, 3), 0xC: (1, -3), 0xF: (-3, -3)}
    for nibble, pair in expected.items():
        sample_i, sample_q = model.decode_beats([nibble << 20])
        assert (sample_i[0][5], sample_q[0][5]) == pair

    beats = np.random.default_rng(3).integers(0, 1 << 32, 256, dtype=np.int64)
    assert np.array_equal(model.encode_beats(*model.decode_beats(beats)), beats)


def octal_chips(g2_delay):
    return oct(int("".join(str(chip) for chip in model.ca_code(g2_delay)[:10]), 2))


def test_ca_code_first_chips():
    assert octal_chips(5) == "0o1440"
    assert octal_chips(139) == "0o1131"


def test_ca_code_balance_and_wrap():
    for g2_delay in (5, 6, 7, 8, 17, 18, 139, 140):
        assert model.ca_code(g2_delay).sum() == 512
    assert np.array_equal(model.ca_code(1023), model.ca_code(0))


# ---- Tables -----------------------------------------------------------------

def test_carrier_table_as_printed():
    assert list(model.CARRIER_COS) == [31, 29, 22, 12, 0, -12, -22, -29, -31, -29, -22, -12, 0, 12, 22, 29]
    assert list(model.CARRIER_SIN) == [0, 12, 22, 29, 31, 29, 22, 12, 0, -12, -22, -29, -31, -29, -22, -12]


def test_cordic_angle_table_as_printed():
    assert model.CORDIC_ANGLES == (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
    assert model.CORDIC_GAIN == pytest.approx(1.6468, abs=1e-4)


def test_state_words_round_trip():
    rng = np.random.default_rng(4)
    for _ in range(100):
        words = [int(w) for w in rng.integers(0, 1 << 32, 4)]
        state = model.ChannelState()
        for index, word in enumerate(words):
            state.write_word(index, word)
        assert state.words() == words
    assert model.to_signed(model.ChannelState(sum_i=-1, sum_q=-2).words()[3], 32) == -2 << 8 | 0xFF


# ---- Compressor -------------------------------------------------------------

def test_compressor_block_matches_beats():
    rng = np.random.default_rng(5)
    beats = rng.integers(0, 1 << 32, model.BEATS_PER_BLOCK, dtype=np.int64)
    start = model.ChannelState(carrier_phase=0xFFFF_F000, frequency=-300_001, code_phase=4090)

    state = model.ChannelState(**vars(start))
    block_i, block_q = model.compress_block(state, beats, 77)

    beat_state = model.ChannelState(**vars(start))
    wiped = [model.compress_beat(beat_state, int(beat), 77) for beat in beats]
    sums = np.array(wiped).reshape(64, 128, 2).sum(axis=1)

    assert np.array_equal(sums[:, 0], block_i)
    assert np.array_equal(sums[:, 1], block_q)
    assert (state.carrier_phase, state.code_phase) == (beat_state.carrier_phase, beat_state.code_phase)
    assert np.abs(block_i).max() < 1 << 15


# ---- FFT --------------------------------------------------------------------

def test_fft_against_numpy():
    # Six roundings of half an LSB per component give at most 4.3 LSB of complex error. The 16-bit
    # twiddles and the factor 32767/65536 add a relative error under 5.2e-5 per pass.
    rng = np.random.default_rng(6)
    for _ in range(300):
        real = rng.integers(-12000, 12001, 64)
        imag = rng.integers(-12000, 12001, 64)
        bins_r, bins_i = model.fft_bins(real, imag)
        reference = np.fft.fft(real + 1j * imag) / 64
        tolerance = 4.3 + 6 * 5.2e-5 * np.abs(real + 1j * imag).max()
        assert np.abs(bins_r + 1j * bins_i - reference).max() <= tolerance


def test_fft_scale_and_order():
    bins_r, bins_i = model.fft_bins(np.full(64, 1234), np.full(64, -321))
    assert (bins_r[0], bins_i[0]) == (1234, -321)
    assert not bins_r[1:].any() and not bins_i[1:].any()

    real, imag = tone_blocks(9, 6400, 0.0, blocks=1)
    passes = model.fft_passes(real, imag)
    out_r, out_i = passes[-1]
    power = out_r ** 2 + out_i ** 2
    assert int(np.argmax(power)) == model.bitrev6(9)
    assert math.hypot(out_r[model.bitrev6(9)], out_i[model.bitrev6(9)]) == pytest.approx(6400, abs=4)
    assert len(passes) == 6


# ---- CORDIC -----------------------------------------------------------------

def test_cordic_vectoring_against_atan2():
    # Near full scale the table rounding limits the error. Smaller inputs carry no guard bits, so
    # the truncation of each of the 16 iterations, under one unit each, is allowed for.
    rng = np.random.default_rng(7)
    for low, high, tolerance in ((16000, 32767, 4), (1000, 16000, None)):
        for _ in range(4000):
            angle = rng.uniform(0, 2 * math.pi)
            radius = rng.uniform(low, high)
            x = round(radius * math.cos(angle))
            y = round(radius * math.sin(angle))
            reference = math.atan2(y, x) / (2 * math.pi) * 65536
            error = (model.cordic_vectoring(x, y) - reference + 32768) % 65536 - 32768
            bound = tolerance or 4 + 16 * 65536 / (2 * math.pi * model.CORDIC_GAIN * radius)
            assert abs(error) <= bound


def test_cordic_rotation_against_exact():
    rng = np.random.default_rng(8)
    for _ in range(4000):
        x, y = (int(v) for v in rng.integers(-23000, 23001, 2))
        theta = int(rng.integers(0, 65536))
        rotated_x, rotated_y = model.cordic_rotation(x << 8, y << 8, theta)
        exact = complex(x, y) * 256 * model.CORDIC_GAIN * np.exp(2j * np.pi * theta / 65536)
        assert abs(complex(rotated_x, rotated_y) - exact) <= 4e-4 * abs(exact) + 64


# ---- Estimator and stitcher -------------------------------------------------

OFFSETS = [round(-0.5 + 0.05 * step, 2) for step in range(21)]


@pytest.mark.parametrize("offset", OFFSETS)
def test_offset_interpolation(offset):
    frequency = 21 + offset
    real, imag = tone_blocks(frequency, 5000, 0.27, blocks=1)
    block_estimate = model.estimate(*model.fft_bins(real, imag), frequency=0)
    estimated = block_estimate.peak_bin + block_estimate.offset / 65536
    assert abs(estimated - frequency) < 0.01


@pytest.mark.parametrize("offset", OFFSETS)
def test_coherent_sum_across_bin(offset):
    tone_phase = 0.61
    real, imag = tone_blocks(-7 + offset, 3000, tone_phase)
    state, estimates = run_back_end(real, imag)
    single = math.hypot(*estimates[0].peak)
    coherent = math.hypot(state.sum_i, state.sum_q)
    ideal = 4 * single * model.CORDIC_GAIN * 256
    assert HALF_DB_AMPLITUDE * ideal <= coherent <= ideal / HALF_DB_AMPLITUDE

    # the sum keeps the phase of the tone at the first sample of block 0
    phase_error = (math.atan2(state.sum_q, state.sum_i) / (2 * math.pi) - tone_phase + 0.5) % 1 - 0.5
    assert abs(phase_error) < 0.005


def test_split_peak_keeps_coherent_sum():
    for seed in range(100):
        real, imag = tone_blocks(30.5, 3000, 0.15, noise=60, seed=seed)
        state, estimates = run_back_end(real, imag)
        bins = [e.peak_bin for e in estimates]
        if bins == [30, 31, 30, 31] or bins == [31, 30, 31, 30]:
            break
    else:
        pytest.fail("no noise seed splits the peak")

    single_state, _ = run_back_end(real, imag, forced_peak_bin=30)
    split_power = state.sum_i ** 2 + state.sum_q ** 2
    single_power = single_state.sum_i ** 2 + single_state.sum_q ** 2
    assert split_power >= ONE_DB_POWER * single_power


def test_stitcher_block_zero_and_saturation():
    real, imag = tone_blocks(3, -12000, 0.0, blocks=1)
    peak = model.estimate(*model.fft_bins(real, imag), frequency=0).peak
    rotated = model.cordic_rotation(peak[0] << 8, peak[1] << 8, 0)

    state = model.ChannelState(block_phase=0x5555, sum_i=-(1 << 23), sum_q=(1 << 23) - 1)
    model.process_block(real, imag, state, first_block=True)
    assert (state.sum_i, state.sum_q, state.block_phase) == (rotated[0], rotated[1], 0)

    model.process_block(real, imag, state, first_block=False)
    assert state.sum_i == -(1 << 23)


def test_frequency_estimate_sign():
    real, imag = tone_blocks(-3.25, 4000, 0.4, blocks=1)
    block_estimate = model.estimate(*model.fft_bins(real, imag), frequency=1000)
    assert block_estimate.peak_bin == 61
    assert block_estimate.frequency_estimate == pytest.approx(1000 - 3.25 * model.BIN_UNITS, abs=40)


# ---- Engine -----------------------------------------------------------------

def frequency_tolerance(case):
    # The 8192 samples of a block give a bin SNR of 8192 A^2 / (2 sigma^2), less 1 dB allowed for
    # 2-bit and carrier-table losses. The offset error then has a deviation of 1 / (2 sqrt(SNR)) bin
    # at a bin centre and pi / 2 times that at a midpoint, where the peak is 3.9 dB lower.
    snr = 8192 * case.amplitude ** 2 / (2 * case.noise ** 2) * 10 ** -0.1
    deviation = 1 / (2 * math.sqrt(snr))
    if case.residual_bins % 1:
        deviation *= math.pi / 2
    return 6 * deviation * model.BIN_UNITS


def test_snapshot_peaks(snapshot):
    _, engine, _ = snapshot
    expected = {0: {5}, 1: {12, 13}, 2: {0}, 3: {63}, 4: {0}}
    for channel, bins in expected.items():
        for block in range(model.BLOCKS):
            assert engine.record(channel, block).estimate.peak_bin in bins
        assert engine.read_register(model.ADDRESS_CHANNEL + 16 * channel + 5) in bins


def test_snapshot_frequency_estimates(snapshot):
    _, engine, _ = snapshot
    for channel in range(4):
        case = gen_cases.CASES[channel]
        tolerance = frequency_tolerance(case)
        for block in range(model.BLOCKS):
            error = engine.record(channel, block).estimate.frequency_estimate - case.true_frequency
            assert abs(error) <= tolerance, (channel, block, error, tolerance)


def test_snapshot_split_peak(snapshot):
    _, engine, reference = snapshot
    bins = [engine.record(gen_cases.SPLIT_CHANNEL, b).estimate.peak_bin for b in range(model.BLOCKS)]
    assert bins[0] == bins[2] != bins[1] == bins[3]
    assert gen_cases.split_power(engine) >= ONE_DB_POWER * gen_cases.split_power(reference)


def state_of(words):
    state = model.ChannelState()
    for index, word in enumerate(words):
        state.write_word(index, word)
    return state


def test_snapshot_full_scale_saturates(snapshot):
    _, engine, _ = snapshot
    full_scale = 4
    limit = (1 << 23) - 1
    sums = [state_of(engine.record(full_scale, b).state_words).sum_i for b in range(model.BLOCKS)]
    assert 0 < sums[0] < limit
    assert sums[1:] == [limit] * 3


def test_snapshot_zero_input(snapshot):
    beats, engine, _ = snapshot
    zero_input = 5
    start = zero_input * model.BEATS_PER_CHANNEL
    assert not beats[start:start + model.BEATS_PER_CHANNEL].any()
    assert engine.record(zero_input, 0).estimate.peak_power < engine.record(0, 0).estimate.peak_power // 4


def test_repeated_snapshot_clears_on_block_zero(snapshot):
    beats, _, _ = snapshot
    engine = model.Engine()
    gen_cases.load_engine(engine, gen_cases.CASES)
    engine.run(beats)
    first_records = [(r.state_words, r.estimate) for r in engine.records]

    for channel, case in enumerate(gen_cases.CASES):
        for offset, word in enumerate(gen_cases.setup_words(case)[:2]):
            engine.write_register(model.ADDRESS_CHANNEL + 16 * channel + offset, word)
    engine.records = []
    engine.run(beats)
    assert [(r.state_words, r.estimate) for r in engine.records] == first_records


def test_memory_images(snapshot):
    _, engine, _ = snapshot
    for channel in range(model.NUM_CHANNELS):
        record = engine.record(channel, model.BLOCKS - 1)
        region = slice(64 * channel, 64 * channel + 64)
        pass_4 = [model.pack_complex(r, i) for r, i in zip(*record.passes[4])]
        pass_5 = [model.pack_complex(r, i) for r, i in zip(*record.passes[5])]
        assert engine.spectrum_a()[region] == pass_4
        assert engine.spectrum_b()[region] == pass_5
        for block in range(model.BLOCKS):
            samples = engine.record(channel, block).samples
            words = [model.pack_complex(r, i) for r, i in zip(*samples)]
            assert engine.sample_memory(block)[region] == words
            assert engine.read_register(model.ADDRESS_MEMORY + 512 * block + 64 * channel + 1) == words[1]


# ---- Random snapshot --------------------------------------------------------

def pass_0_ties(samples):
    real = np.array(samples[0], dtype=np.int64)
    imag = np.array(samples[1], dtype=np.int64)
    d_r = real[:32] - real[32:]
    d_i = imag[:32] - imag[32:]
    products = np.concatenate((d_r * model.TWIDDLE_R - d_i * model.TWIDDLE_I,
                               d_r * model.TWIDDLE_I + d_i * model.TWIDDLE_R))
    ties = products[(products & 0xFFFF) == 0x8000]
    return ties[((ties >> 16) & 1) == 0], ties[((ties >> 16) & 1) == 1]


def test_random_twiddle_ties(random_snapshot):
    _, _, engine = random_snapshot
    for block in range(model.BLOCKS):
        even, odd = pass_0_ties(engine.record(gen_cases.TIE_CHANNEL, block).samples)
        assert len(even) >= 12 and len(odd) >= 12


def test_random_peak_vectors(random_snapshot):
    _, _, engine = random_snapshot
    for channel in gen_cases.VECTOR_CHANNELS:
        for block in range(model.BLOCKS):
            record = engine.record(channel, block)
            real, imag = record.samples
            assert len(set(real)) == 1 and len(set(imag)) == 1
            assert record.estimate.peak_bin == 0 and record.estimate.offset == 0
            assert record.estimate.peak == (real[0], imag[0])


def faulty_cordic(x, y, fault):
    iteration, register, side, bit, stuck = fault
    x, y, z = x << 4, y << 4, 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for n in range(16):
        up = y >= 0
        if up:
            x, y, z = x + (y >> n), y - (x >> n), z + model.CORDIC_ANGLES[n]
        else:
            x, y, z = x - (y >> n), y + (x >> n), z - model.CORDIC_ANGLES[n]
        if n == iteration and up == side:
            value = (x, y)[register] & 0x3FFFFF
            value = value | 1 << bit if stuck else value & ~(1 << bit)
            value = model.to_signed(value, 22)
            x, y = (value, y) if register == 0 else (x, value)
    return z & model.MASK16


def test_graded_cordic_matches_model():
    rng = np.random.default_rng(9)
    x, y = rng.integers(-32768, 32768, (2, 2000))
    phase = gen_cases.cordic_states(x, y)[-1][2] & model.MASK16
    assert all(phase[k] == model.cordic_vectoring(int(x[k]), int(y[k])) for k in range(len(x)))

    faults = [(n, register, side, bit, stuck) for n in range(16) for register in (0, 1) for side in (True, False)
              for bit in range(gen_cases.CORDIC_BITS) for stuck in (0, 1)]
    revealed = gen_cases.revealed_faults(x[:20], y[:20])
    for row in rng.choice(len(faults), 300, replace=False):
        for k in range(20):
            changed = faulty_cordic(int(x[k]), int(y[k]), faults[row]) != phase[k]
            assert revealed[row, k] == changed, (faults[row], x[k], y[k])


def test_random_peak_range(random_snapshot):
    _, _, engine = random_snapshot
    magnitudes = [math.hypot(*record.estimate.peak) for record in engine.records]
    assert min(magnitudes) < 1000 and max(magnitudes) > 10000


def test_case_files_are_current(snapshot, random_snapshot):
    texts = gen_cases.case_files(*snapshot) | gen_cases.random_case_files(*random_snapshot)
    for name, text in texts.items():
        path = CASES_DIRECTORY / name
        assert path.is_file(), f"{path} is missing, run model/gen_cases.py"
        assert path.read_text() == text, f"{path} is stale, run model/gen_cases.py"
