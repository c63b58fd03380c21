# ============================================================================
# test_model.py    Tests of the suppressor reference model
# ============================================================================

import math
import pathlib
import sys
import time

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import fkns_model as model  # noqa: E402

EDGE = model.EDGE


def complex_frames(rng, count, amplitude):
    re = rng.integers(-amplitude, amplitude + 1, size=(count, EDGE))
    im = rng.integers(-amplitude, amplitude + 1, size=(count, EDGE))
    return re, im


def unity_profile():
    return np.full(model.SLOTS, model.profile_entry(0, 0, 1), dtype=np.int64)


# ============================================================================
# FFT64
# ============================================================================

def recipe_fft64(points, shifts):
    """Scalar transcription of the stage recipe, kept apart from the vectorized model."""
    def rnd(v, s):
        if s == 1:
            v = (v + ((v >> 1) & 1)) >> 1
        elif s:
            v = (v + (1 << (s - 1))) >> s
        return max(-32768, min(32767, v))

    def rot(x, m):
        c = model.round_half_away(16384 * math.cos(2 * math.pi * m / 64))
        s = model.round_half_away(-16384 * math.sin(2 * math.pi * m / 64))
        xr, xi = x
        return (max(-32768, min(32767, (xr * c - xi * s + 8192) >> 14)),
                max(-32768, min(32767, (xr * s + xi * c + 8192) >> 14)))

    a = [tuple(int(v) for v in p) for p in points]
    for t in range(3):
        length = 64 >> (2 * t)
        q = length // 4
        for b in range(0, 64, length):
            for n in range(q):
                x0, x1, x2, x3 = a[b + n], a[b + n + q], a[b + n + 2 * q], a[b + n + 3 * q]
                s = shifts[2 * t]
                s0 = (rnd(x0[0] + x2[0], s), rnd(x0[1] + x2[1], s))
                d0 = (rnd(x0[0] - x2[0], s), rnd(x0[1] - x2[1], s))
                s1 = (rnd(x1[0] + x3[0], s), rnd(x1[1] + x3[1], s))
                d1 = (rnd(x1[0] - x3[0], s), rnd(x1[1] - x3[1], s))
                s = shifts[2 * t + 1]
                y0 = (rnd(s0[0] + s1[0], s), rnd(s0[1] + s1[1], s))
                y1 = (rnd(s0[0] - s1[0], s), rnd(s0[1] - s1[1], s))
                y2 = (rnd(d0[0] + d1[1], s), rnd(d0[1] - d1[0], s))
                y3 = (rnd(d0[0] - d1[1], s), rnd(d0[1] + d1[0], s))
                if t < 2:
                    step = 64 // length
                    y1, y2, y3 = rot(y1, 2 * n * step), rot(y2, n * step), rot(y3, 3 * n * step)
                a[b + n], a[b + n + q], a[b + n + 2 * q], a[b + n + 3 * q] = y0, y1, y2, y3
    rev = [int(f"{k:06b}"[::-1], 2) for k in range(64)]
    return [a[rev[k]] for k in range(64)]


def recipe_inverse(points):
    swapped = [(im, re) for re, im in points]
    return [(im, re) for re, im in recipe_fft64(swapped, model.INVERSE_SHIFTS)]


def test_fft64_matches_stage_recipe():
    rng = np.random.default_rng(11)
    for amplitude in (3, 300, 20000, 32767):
        re, im = complex_frames(rng, 6, amplitude)
        if amplitude == 32767:
            re[0], im[0] = -32768, -32768
        for frame in range(6):
            points = list(zip(re[frame], im[frame]))
            assert model.fft64(points).tolist() == [list(p) for p in recipe_fft64(points, model.FORWARD_SHIFTS)]
            assert model.fft64(points, inverse=True).tolist() == [list(p) for p in recipe_inverse(points)]


def test_fft64_forward_against_numpy():
    # Five halving stages and two twiddle stages round by at most 0.5 LSB each, 3.5 LSB
    # in all; the coefficient error adds well under one LSB on random data at this level.
    rng = np.random.default_rng(12)
    re, im = complex_frames(rng, 4000, 8000)
    out_re, out_im = model.fft64_batch(re, im)
    reference = np.fft.fft(re + 1j * im, axis=1) / 32
    error = max(np.abs(out_re - reference.real).max(), np.abs(out_im - reference.imag).max())
    print(f"FFT64 forward: {error:.1f} LSB")
    assert error <= 4.0


def test_fft64_inverse_against_numpy():
    # The inverse is the unnormalized inverse DFT halved, numpy's ifft times 32. Only the
    # first stage shifts, so earlier roundings grow by four in each later stage pair and the
    # worst case is about 47 LSB. Random data cancels most of it, so 16 LSB is held.
    rng = np.random.default_rng(13)
    re, im = complex_frames(rng, 4000, 1000)
    out_re, out_im = model.fft64_batch(re, im, inverse=True)
    reference = np.fft.ifft(re + 1j * im, axis=1) * 32
    error = max(np.abs(out_re - reference.real).max(), np.abs(out_im - reference.imag).max())
    print(f"FFT64 inverse: {error:.1f} LSB")
    assert error <= 16.0


def test_fft64_rejects_wide_input():
    with pytest.raises(ValueError):
        model.fft64([(32768, 0)] + [(0, 0)] * 63)


def test_fft64_order():
    assert model.fft64_order("natural") == list(range(64))
    mirrored = model.fft64_order("mirrored")
    assert sorted(mirrored) == list(range(64))
    assert mirrored[:6] == [0, 32, 1, 63, 2, 62]
    assert mirrored[-2:] == [31, 33]
    for m in range(1, 32):
        assert mirrored[2 * m] == m and mirrored[2 * m + 1] == 64 - m


# ============================================================================
# Window
# ============================================================================

def test_window():
    weights = model.window_weights()
    assert weights[0] == 0 and weights[32] == 32768 and weights[16] == 16384
    for n in range(1, 64):
        assert weights[n] == weights[64 - n]
        assert abs(weights[n] - 32768 * (0.5 - 0.5 * math.cos(2 * math.pi * n / 64))) <= 0.5
    for value in (32767, -32768):
        xw = model.window_tile(np.full((64, 64), value))
        assert xw[32, 32] == value and np.abs(xw).max() == abs(value)
        assert np.array_equal(xw, xw.T)
    assert xw[0, 0] == 0 and np.all(xw[:, 0] == 0)


# ============================================================================
# Forward 2-D transform and slot map
# ============================================================================

def test_slot_map_covers_every_bin_once():
    bins = [b for e in range(model.SLOTS) for b in model.entry_bins(e)]
    assert len(bins) == len(set(bins)) == 2050
    everything = set(bins) | {((-f) % 64, (-k) % 64) for f, k in bins}
    assert len(everything) == 4096
    assert model.entry_bins(0) == [(0, 0), (0, 32)]
    assert model.entry_bins(1) == [(32, 0), (32, 32)]
    assert model.entry_bins(4 * 33 + 1) == [(2, 63)]


def test_forward_tile_against_fft2():
    # The row pass leaves at most 2.6 LSB per component, the split adds 0.5 and the column
    # pass doubles the incoming error at most, then adds its own 2.6, so 8 LSB bounds every
    # bin.
    rng = np.random.default_rng(14)
    for amplitude in (500, 8000):
        xw = model.window_tile(rng.integers(-amplitude, amplitude + 1, size=(64, 64)))
        slot_re, slot_im = model.forward_tile(xw)
        reference = np.fft.fft2(xw) / 1024
        checked = 0
        worst = 0.0
        for e in range(model.SLOTS):
            bins = model.entry_bins(e)
            if len(bins) == 2:
                errors = (slot_re[e] - reference[bins[0]].real, slot_im[e] - reference[bins[1]].real)
            else:
                errors = (slot_re[e] - reference[bins[0]].real, slot_im[e] - reference[bins[0]].imag)
            worst = max(worst, *map(abs, errors))
            checked += len(bins)
        print(f"forward 2-D, amplitude {amplitude}: {worst:.1f} LSB")
        assert worst <= 8.0
        assert checked == 2050


def test_real_sequences_stay_apart():
    # Content in f = 0 and f = 32 only, the two real sequences packed in one column.
    rng = np.random.default_rng(15)
    pulse = np.arange(64)[:, None]
    low = rng.integers(-6000, 6001, size=64)
    high = rng.integers(-6000, 6001, size=64)
    xw = low[None, :] + np.where(pulse % 2 == 0, 1, -1) * high[None, :]
    slots = model.forward_tile(xw)

    # kill f = 0, pass f = 32 and the rest
    profile = unity_profile()
    for e in range(model.SLOTS):
        if model.entry_bins(e)[0][0] == 0:
            profile[e] = model.profile_entry(0, 0, 0)
    gained, _ = model.gain_tile(slots, model.NoiseState(), profile, model.FiberConfig())
    out = model.inverse_tile(*gained)

    spectrum = np.fft.fft2(out)
    source = np.fft.fft2(xw)
    low_left = np.sum(np.abs(spectrum[0]) ** 2) / np.sum(np.abs(source[0]) ** 2)
    high_kept = np.sum(np.abs(spectrum[32]) ** 2) / np.sum(np.abs(source[32]) ** 2)
    assert low_left < 1e-4
    assert abs(10 * math.log10(high_kept)) < 0.05


# ============================================================================
# Gain pass
# ============================================================================

def recipe_gain(slots, state, profile, config):
    """Scalar transcription of the per-bin gain rule."""
    slot_re, slot_im = [list(map(int, part)) for part in slots]
    out_re, out_im = list(slot_re), list(slot_im)
    noise = [int(v) for v in state.values]
    s, ps, t = config.noise_shift, config.power_shift, state.count
    first = t == 0

    def one(v_re, v_im, b, word):
        p = min(65535, (v_re * v_re + v_im * v_im) >> ps)
        d = 0 if s == 0 else (((t % 65536) * 40503 + b * 28657) % 65536) >> (16 - s)
        n = p if first else noise[b] + ((p - noise[b] + d) >> s)
        if n == 0:
            q = 0
        elif n >= 16 * p:
            q = 65535
        else:
            q = n * 4096 // p
        beta, floor, passing = word & 0xFFFF, (word >> 16) & 0x7FFF, word >> 31
        t15 = (beta * q) >> 9
        g = 0 if t15 >= 32768 else 32768 - t15
        noise[b] = n
        return max(floor, g) if passing else floor

    for e in range(model.SLOTS):
        word = int(profile[e])
        if e < 2:
            g_re = one(slot_re[e], 0, e, word)
            g_im = one(slot_im[e], 0, 2048 + e, word)
        else:
            g_re = g_im = one(slot_re[e], slot_im[e], e, word)
        out_re[e] = (slot_re[e] * g_re + 16384) >> 15
        out_im[e] = (slot_im[e] * g_im + 16384) >> 15
    return (out_re, out_im), noise


def random_profile(rng):
    beta = rng.integers(0, 1 << 16, size=model.SLOTS)
    floor = rng.integers(0, 1 << 15, size=model.SLOTS)
    passing = rng.integers(0, 2, size=model.SLOTS)
    return (passing << 31) | (floor << 16) | beta


def test_gain_matches_rule():
    rng = np.random.default_rng(16)
    for noise_shift, power_shift, count in ((0, 0, 0), (4, 0, 1), (15, 3, 17), (10, 15, 5), (1, 7, 30)):
        slots = tuple(rng.integers(-32768, 32768, size=model.SLOTS) >> rng.integers(0, 15) for _ in range(2))
        state = model.NoiseState(rng.integers(0, 65536, size=model.BINS), count)
        profile = random_profile(rng)
        config = model.FiberConfig(noise_shift, power_shift)
        before = state.values.copy()
        (out_re, out_im), new_state = model.gain_tile(slots, state, profile, config)
        (ref_re, ref_im), ref_noise = recipe_gain(slots, state, profile, config)
        assert out_re.tolist() == ref_re and out_im.tolist() == ref_im
        assert new_state.values.tolist() == ref_noise
        assert new_state.count == count + 1
        assert np.array_equal(state.values, before)


def test_real_bins_get_own_gains():
    # Four real bins with their own power, noise value and profile entry.
    slot_re = np.zeros(model.SLOTS, dtype=np.int64)
    slot_im = np.zeros(model.SLOTS, dtype=np.int64)
    values = np.zeros(model.BINS, dtype=np.int64)
    profile = unity_profile()
    profile[0] = model.profile_entry(4096, 1000, 1)
    profile[1] = model.profile_entry(2048, 0, 1)
    cases = {0: (100, 30000, 0), 2048: (200, 5000, 0), 1: (-150, 60000, 1), 2049: (90, 100, 1)}
    for b, (v, n, _) in cases.items():
        values[b] = n
    slot_re[0], slot_im[0], slot_re[1], slot_im[1] = (cases[b][0] for b in (0, 2048, 1, 2049))
    state = model.NoiseState(values, 1)
    config = model.FiberConfig(noise_shift=1)
    (out_re, out_im), new_state = model.gain_tile((slot_re, slot_im), state, profile, config)

    gains = {}
    for b, (v, n, entry) in cases.items():
        p = v * v
        d = ((1 * 40503 + b * 28657) % 65536) >> 15
        n = n + ((p - n + d) >> 1)
        q = 65535 if n >= 16 * p else n * 4096 // p
        beta, floor = (4096, 1000) if entry == 0 else (2048, 0)
        t15 = beta * q >> 9
        gains[b] = max(floor, 0 if t15 >= 32768 else 32768 - t15)
        assert new_state.values[b] == n
    assert len(set(gains.values())) == 4
    assert out_re[0] == (100 * gains[0] + 16384) >> 15
    assert out_im[0] == (200 * gains[2048] + 16384) >> 15
    assert out_re[1] == (-150 * gains[1] + 16384) >> 15
    assert out_im[1] == (90 * gains[2049] + 16384) >> 15


def test_real_bins_keep_own_noise():
    # Steady magnitudes of random sign in the four real bins: each estimate settles on its own power.
    rng = np.random.default_rng(17)
    state = model.NoiseState()
    config = model.FiberConfig(noise_shift=2)
    profile = unity_profile()
    levels = {0: 30, 2048: 90, 1: 150, 2049: 250}
    for _ in range(100):
        slot_re = np.zeros(model.SLOTS, dtype=np.int64)
        slot_im = np.zeros(model.SLOTS, dtype=np.int64)
        signs = rng.choice([-1, 1], size=4)
        slot_re[0], slot_im[0], slot_re[1], slot_im[1] = signs * [levels[b] for b in (0, 2048, 1, 2049)]
        _, state = model.gain_tile((slot_re, slot_im), state, profile, config)
    for b, level in levels.items():
        assert state.values[b] == level ** 2


def test_divider_range():
    cases = [
        (1000, 1000, 4096),
        (15999, 1000, 65531),
        (16000, 1000, 65535),
        (15, 1, 61440),
        (16, 1, 65535),
        (1, 1, 4096),
        (5, 0, 65535),
        (65535, 0, 65535),
        (0, 0, 0),
        (0, 700, 0),
        (65535, 65535, 4096),
        (1, 65535, 0),
    ]
    for noise, power, expected in cases:
        assert model.quotient(noise, power) == expected, (noise, power)
    rng = np.random.default_rng(18)
    noise = rng.integers(0, 65536, size=20000)
    power = rng.integers(0, 65536, size=20000) >> rng.integers(0, 16, size=20000)
    q = model.quotient(noise, power)
    for n, p, value in zip(noise[:2000], power[:2000], q[:2000]):
        if n == 0:
            assert value == 0
        elif n >= 16 * p:
            assert value == 65535
        else:
            assert value == (int(n) << 12) // int(p) and value < 65536


def test_gain_edges():
    beta = 2 * 4096
    assert model.gain_value(4096, beta, 0, 1) == 0
    assert model.gain_value(2048, beta, 0, 1) == 0
    assert model.gain_value(1024, beta, 0, 1) == 16384
    assert model.gain_value(65535, 1, 0, 1) == 32768 - (65535 >> 9)
    assert model.gain_value(0, 65535, 7, 1) == 32768
    assert model.gain_value(65535, 65535, 700, 1) == 700
    assert model.gain_value(0, 0, 700, 0) == 700
    assert model.apply_gain(-32768, 32768) == -32768
    assert model.apply_gain(32767, 32768) == 32767
    assert model.apply_gain(-3, 16384) == -1


# ============================================================================
# Noise estimate
# ============================================================================

def capped_mean(mean):
    """Mean of min(65535, floor(X)) for X exponential with the given mean."""
    ratio = math.exp(-1 / mean)
    return ratio * (1 - ratio ** 65535) / (1 - ratio)


def stationary_run(mean, noise_shift, tiles, bins, seed):
    rng = np.random.default_rng(seed)
    noise = None
    done = 0
    while done < tiles:
        counts = np.arange(done, min(done + 4096, tiles))
        block = np.minimum(65535, np.floor(rng.exponential(mean, (counts.size, bins.size)))).astype(np.int64)
        offsets = model.dither(bins[None, :], counts[:, None], noise_shift)
        for power, offset in zip(block, offsets):
            noise = model.noise_update(noise, power, offset, noise_shift, noise is None)
        done += counts.size
    return 10 * np.log10(noise / capped_mean(mean))


CONVERGENCE_BINS = np.arange(0, model.BINS, 8)
CONVERGENCE_TILES = 12 << 15


def test_noise_converges_at_shift_15():
    # A well-dithered estimate at shift 15 has a relative spread of about 0.004, so every
    # bin must end within 0.5 dB of the mean after twelve time constants.
    error = stationary_run(20000, 15, CONVERGENCE_TILES, CONVERGENCE_BINS, 19)
    print(f"shift 15, mean 20000: per-bin error {error.min():+.3f} to {error.max():+.3f} dB")
    assert np.abs(error).max() < 0.5


def test_noise_converges_at_shift_15_low_level():
    # Mean power 1,000 is far below the dither range of 2^15, so each bin needs the dither
    # values spread evenly over its tiles. The 16-bit tile count gives every value twice in
    # 65,536 tiles.
    error = stationary_run(1000, 15, CONVERGENCE_TILES, CONVERGENCE_BINS, 20)
    print(f"shift 15, mean 1000: per-bin error {error.min():+.3f} to {error.max():+.3f} dB")
    assert np.abs(error).max() < 0.5


def test_noise_step_response():
    # Shift 3: the mean over bins closes 1 - (7/8)^k of a 10 dB step after k tiles.
    rng = np.random.default_rng(21)
    bins = np.arange(model.BINS)
    shift = 3
    low, high = 2000, 20000
    noise = None
    for t in range(300):
        power = np.floor(rng.exponential(low, bins.size)).astype(np.int64)
        noise = model.noise_update(noise, power, model.dither(bins, t, shift), shift, noise is None)
    start = noise.mean()
    target = capped_mean(high)
    for k in range(1, 61):
        power = np.minimum(65535, np.floor(rng.exponential(high, bins.size))).astype(np.int64)
        noise = model.noise_update(noise, power, model.dither(bins, 300 + k, shift), shift, False)
        if k in (4, 8, 16):
            expected = target - (target - start) * (1 - 2 ** -shift) ** k
            assert abs(noise.mean() / expected - 1) < 0.03, k
    assert abs(10 * math.log10(noise.mean() / target)) < 0.5


def test_noise_dead_zone_review_case():
    # Shift 10, a bin held at 100 and then driven by a steady 1,000 must move.
    bins = np.arange(model.BINS)
    shift = 10
    noise = model.noise_update(None, np.full(bins.size, 100), 0, shift, True)
    truncating = noise.copy()
    for t in range(1, 8 * 1024 + 1):
        noise = model.noise_update(noise, 1000, model.dither(bins, t, shift), shift, False)
        truncating = model.noise_update(truncating, 1000, 0, shift, False)
        if t == 1024:
            assert noise.min() > 600 and noise.max() < 740
    assert np.all(truncating == 100)
    assert np.all(noise <= 1000) and np.all(noise > 1000 - (1 << shift) // 16)


def test_dither_is_a_function_of_bin_and_count():
    bins = np.arange(model.BINS)
    for shift in (1, 4, 15):
        d = model.dither(bins, 5, shift)
        assert d.min() >= 0 and d.max() < 1 << shift
        assert np.array_equal(d, model.dither(bins, 5 + 65536, shift))
        assert not np.array_equal(d, model.dither(bins, 21, shift))
        assert not np.array_equal(d, model.dither(bins, 6, shift))
    assert np.all(model.dither(bins, 3, 0) == 0)

    # over the 65,536 counts every bin meets each dither value equally often
    counts = np.arange(65536)
    for b in (0, 1, 2047, 2049):
        for shift in (4, 15):
            histogram = np.bincount(model.dither(b, counts, shift), minlength=1 << shift)
            assert np.all(histogram == 1 << (16 - shift))


# ============================================================================
# Suppressor
# ============================================================================

def loaded_suppressor(rng):
    block = model.Suppressor()
    block.load_profile(model.SUBSEA, random_profile(rng))
    block.load_profile(model.HIGHWAY, random_profile(rng))
    return block


def test_same_tiles_same_outputs_whatever_happens_between():
    rng = np.random.default_rng(22)
    tiles = [rng.integers(-9000, 9001, size=(64, 64)) for _ in range(5)]
    others = [rng.integers(-9000, 9001, size=(64, 64)) for _ in range(4)]
    profiles = (random_profile(rng), random_profile(rng))

    def fresh():
        block = model.Suppressor()
        block.load_profile(model.SUBSEA, profiles[0])
        block.load_profile(model.HIGHWAY, profiles[1])
        block.write_register(model.ADDRESS_NOISE_SHIFT, 6)
        block.write_register(model.ADDRESS_FIBER_KIND, 0b00100000)
        block.set_power_shift(5, 2)
        return block

    quiet = fresh()
    plain = [quiet.process_tile(5, n, tile) for n, tile in enumerate(tiles)]

    busy = fresh()
    mixed = []
    for n, tile in enumerate(tiles):
        busy.process_tile(4, 100 + n, others[n % 4])
        busy.restart(2)
        busy.set_power_shift(3, 9)
        busy.read_register(model.ADDRESS_PROFILE_HIGHWAY + 4 * n)
        busy.process_tile(2, 200 + n, others[(n + 1) % 4])
        mixed.append(busy.process_tile(5, n, tile))
    for a, b in zip(plain, mixed):
        assert np.array_equal(a, b)
    assert busy.tile_count(5) == 5 and busy.tile_count(4) == 5 and busy.tile_count(2) == 1


def test_restart_reset_and_registers():
    rng = np.random.default_rng(23)
    block = loaded_suppressor(rng)
    tile = rng.integers(-5000, 5001, size=(64, 64))
    first = block.process_tile(0, 0, tile)
    second = block.process_tile(0, 1, tile)
    assert block.tile_count(0) == 2

    block.write_register(model.ADDRESS_NOISE_RESTART, 0b10)
    assert block.tile_count(0) == 2
    block.write_register(model.ADDRESS_NOISE_RESTART, 0b01)
    assert block.tile_count(0) == 0
    assert np.array_equal(block.process_tile(0, 2, tile), first)
    assert np.array_equal(block.process_tile(0, 3, tile), second)

    block.reset()
    assert block.read_register(model.ADDRESS_NOISE_SHIFT) == 4
    assert block.read_register(model.ADDRESS_POWER_SHIFT) == 0
    assert block.read_register(model.ADDRESS_FIBER_KIND) == 0
    assert np.array_equal(block.process_tile(0, 4, tile), first)

    # kind and power shift change the result
    block.reset()
    block.write_register(model.ADDRESS_FIBER_KIND, 0b01)
    assert not np.array_equal(block.process_tile(0, 5, tile), first)
    block.reset()
    block.write_register(model.ADDRESS_POWER_SHIFT, 0x4)
    assert not np.array_equal(block.process_tile(0, 6, tile), first)

    block.memory_test()
    with pytest.raises(ValueError):
        block.process_tile(0, 7, tile)


def test_round_trip_unity_gain():
    # The halving stages round half to even, so the forward bins carry no mean error for
    # the inverse to gather into out[0][0], and what is left is the rounding noise of a
    # 16-bit transform raised by 1,024, about 13 LSB rms with tails to about 4.5 sigma.
    rng = np.random.default_rng(24)
    worst, rms = 0, 0.0
    for amplitude in (100, 8000) * 8:
        xw = model.window_tile(rng.integers(-amplitude, amplitude + 1, size=(64, 64)))
        gained, _ = model.gain_tile(model.forward_tile(xw), model.NoiseState(), unity_profile(),
                                    model.FiberConfig())
        error = model.inverse_tile(*gained) - xw
        worst = max(worst, np.abs(error).max())
        rms = max(rms, np.sqrt(np.mean(error ** 2.0)))
    print(f"round trip at unity gain: worst {worst} LSB, rms {rms:.1f} LSB")
    assert worst <= 64
    assert rms <= 16


def test_round_trip_within_rounding_floor():
    # Transforms only, without the gain pass
    rng = np.random.default_rng(25)
    xw = model.window_tile(rng.integers(-8000, 8001, size=(64, 64)))
    error = model.inverse_tile(*model.forward_tile(xw)) - xw
    print(f"round trip of the transforms: worst {np.abs(error).max()} LSB")
    assert np.abs(error).max() <= 64


def test_one_tile_runtime():
    rng = np.random.default_rng(26)
    block = loaded_suppressor(rng)
    tile = rng.integers(-32768, 32768, size=(64, 64))
    start = time.perf_counter()
    block.process_tile(1, 0, tile)
    assert time.perf_counter() - start < 1.0


# ============================================================================
# Formats
# ============================================================================

def test_beat_and_word_formats():
    rng = np.random.default_rng(27)
    tile = rng.integers(-32768, 32768, size=(64, 64))
    beats = model.tile_to_beats(tile)
    assert len(beats) == 1024
    assert beats[17] & 0xFFFF == tile[1, 4] & 0xFFFF
    assert (beats[17] >> 48) & 0xFFFF == tile[1, 7] & 0xFFFF
    assert np.array_equal(model.beats_to_tile(beats), tile)

    slot_re = rng.integers(-32768, 32768, size=model.SLOTS)
    slot_im = rng.integers(-32768, 32768, size=model.SLOTS)
    words = model.slots_to_words(slot_re, slot_im)
    assert (words[3] >> 96) & 0xFFFF == slot_re[15] & 0xFFFF
    assert (words[3] >> 112) & 0xFFFF == slot_im[15] & 0xFFFF
    re, im = model.words_to_slots(words)
    assert np.array_equal(re, slot_re) and np.array_equal(im, slot_im)

    state = model.NoiseState(rng.integers(0, 65536, size=model.BINS), 3)
    noise, extra = model.noise_words(state)
    assert (noise[2] >> 48) & 0xFFFF == state.values[19] and extra == state.values[2048:].tolist()
    profile = model.profile_words_256(np.arange(model.SLOTS) * 3)
    assert (profile[1] >> 64) & 0xFFFFFFFF == 30


# ============================================================================
# Ingress framing
# ============================================================================

def tile_beats(fiber, tag, tile, last=True):
    words = model.tile_to_beats(tile)
    return [model.Beat(word, fiber, tag, int(last and n == 1023)) for n, word in enumerate(words)]


def test_framing():
    rng = np.random.default_rng(28)
    tiles = [rng.integers(-32768, 32768, size=(64, 64)) for _ in range(4)]

    # good, short, good
    ingress = model.Ingress()
    short = tile_beats(1, 7, tiles[1])[:500]
    short[-1].last = 1
    accepted = ingress.run(tile_beats(0, 1, tiles[0]) + short + tile_beats(0, 2, tiles[2]))
    assert [(f, t) for f, t, _ in accepted] == [(0, 1), (0, 2)]
    assert np.array_equal(accepted[0][2], tiles[0]) and np.array_equal(accepted[1][2], tiles[2])
    assert (ingress.short, ingress.long, ingress.tag_change) == (1, 0, 0)
    assert ingress.tiles_dropped == 1 and ingress.tiles_in == 2 and ingress.errors == 1

    # long: beats after 1,024 are dropped up to and including the next in_last
    ingress = model.Ingress()
    long = tile_beats(3, 9, tiles[0], last=False) + tile_beats(3, 9, tiles[1])[:40]
    long[-1].last = 1
    accepted = ingress.run(long + tile_beats(3, 10, tiles[2]))
    assert [(f, t) for f, t, _ in accepted] == [(3, 10)]
    assert np.array_equal(accepted[0][2], tiles[2])
    assert (ingress.short, ingress.long, ingress.tag_change, ingress.tiles_dropped) == (0, 1, 0, 1)

    # tag change mid-tile opens a new tile at that beat
    ingress = model.Ingress()
    beats = tile_beats(2, 4, tiles[0])[:300] + tile_beats(2, 5, tiles[3])
    accepted = ingress.run(beats)
    assert [(f, t) for f, t, _ in accepted] == [(2, 5)]
    assert np.array_equal(accepted[0][2], tiles[3])
    assert (ingress.tag_change, ingress.tiles_dropped, ingress.errors) == (1, 1, 4)

    # fiber change alone also counts
    ingress = model.Ingress()
    accepted = ingress.run(tile_beats(2, 4, tiles[0])[:10] + tile_beats(6, 4, tiles[1]))
    assert [(f, t) for f, t, _ in accepted] == [(6, 4)] and ingress.tag_change == 1

    # tag change while discarding after a long tile
    ingress = model.Ingress()
    beats = tile_beats(1, 1, tiles[0], last=False) + tile_beats(1, 1, tiles[1])[:5] + tile_beats(1, 2, tiles[2])
    accepted = ingress.run(beats)
    assert [(f, t) for f, t, _ in accepted] == [(1, 2)]
    assert (ingress.long, ingress.tag_change, ingress.tiles_dropped) == (1, 1, 1)

    # reset mid-tile: framing restarts at the next beat
    ingress = model.Ingress()
    ingress.run(tile_beats(0, 3, tiles[0])[:700])
    ingress.reset()
    accepted = ingress.run(tile_beats(0, 3, tiles[1]))
    assert [(f, t) for f, t, _ in accepted] == [(0, 3)] and np.array_equal(accepted[0][2], tiles[1])
    assert ingress.tiles_dropped == 0

    # without the reset the same beats misframe
    ingress = model.Ingress()
    accepted = ingress.run(tile_beats(0, 3, tiles[0])[:700] + tile_beats(0, 3, tiles[1]))
    assert accepted == [] and ingress.long == 1


def test_run_beats_in_order():
    rng = np.random.default_rng(29)
    block = loaded_suppressor(rng)
    reference = loaded_suppressor(np.random.default_rng(29))
    tiles = [(f, n, rng.integers(-4000, 4001, size=(64, 64))) for n, f in enumerate((0, 3, 0, 7))]
    beats = [beat for f, n, tile in tiles for beat in tile_beats(f, n, tile)]
    results = block.run_beats(beats)
    assert [(f, n) for f, n, _ in results] == [(f, n) for f, n, _ in tiles]
    for (f, n, tile), (_, _, out) in zip(tiles, results):
        assert np.array_equal(out, reference.process_tile(f, n, tile))
