import filecmp
import math
import os
import subprocess
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mca_model as mca  # noqa: E402
import signal_figures as figures  # noqa: E402
import synthesis as syn  # noqa: E402


# INDEPENDENT REFERENCES
def standard_c(cell_id, slot, symbol, length):
    """c(n) straight from the standard's recursion, lists and modulo 2."""
    n_c = 1600
    init = 2 ** 10 * (7 * (slot + 1) + symbol + 1) * (2 * cell_id + 1) + 2 * cell_id + 1
    x1 = [0] * (length + n_c + 31)
    x2 = [0] * (length + n_c + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (init // 2 ** i) % 2
    for n in range(length + n_c):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return [(x1[n + n_c] + x2[n + n_c]) % 2 for n in range(length)]


def standard_pilots(cell_id, slot, symbol, n_rb=100, n_rb_max=110):
    """QPSK signs of the 2 x n_rb pilots: r(m') with m' = m + n_rb_max - n_rb."""
    c = standard_c(cell_id, slot, symbol, 2 * 2 * n_rb_max)
    offset = n_rb_max - n_rb
    return [(1 - 2 * c[2 * (m + offset)], 1 - 2 * c[2 * (m + offset) + 1]) for m in range(2 * n_rb)]


def float_chain(grids, cell_id, tag, thresh, rule):
    """Floating-point LS, transforms and mask for one cell; returns the residual pilots."""
    signs = standard_pilots(cell_id, tag >> 3, tag & 7)
    pilot = np.array([complex(a, b) for a, b in signs])
    group = ((0 if tag & 7 == 0 else 3) + cell_id % 6) % 6
    received = [grid[group::6] for grid in grids]
    profiles = []
    for y in received:
        spectrum = np.zeros(256, dtype=complex)
        spectrum[:200] = y * np.conj(pilot) / 2
        profiles.append(np.fft.ifft(spectrum))
    power = sum(np.abs(p) ** 2 for p in profiles)
    floor = np.mean(power[160:224])
    keep = np.zeros(256, dtype=bool)
    keep[:128] = power[:128] > floor * thresh / 16
    if rule == "mirror":
        keep[224:] = keep[32:0:-1]
    residual = []
    for y, profile in zip(received, profiles):
        estimate = np.fft.fft(np.where(keep, profile, 0))[:200]
        residual.append(y - estimate * pilot)
    return residual


def group_power(memories, group):
    total = 0.0
    for memory in memories:
        for address in range(100 * group, 100 * group + 100):
            for half in range(2):
                word = int(memory[address, half])
                i = (word >> 16) & 0xFFFF
                q = word & 0xFFFF
                i -= 0x10000 if i & 0x8000 else 0
                q -= 0x10000 if q & 0x8000 else 0
                total += i * i + q * q
    return total


def db(value):
    return 10 * math.log10(value)


def read_sinr_db(result):
    sinr, _, _ = mca.window_figures(result.s0, result.s1, result.s2, result.floor)
    return db(max(sinr, 1) / 256)


def antenna_grids(cell_id, tag, paths, amplitude, noise_db=None, rng=None, noise_group=None):
    grids = []
    for antenna in range(4):
        grid = syn.cell_grid(cell_id, tag, paths[antenna], amplitude)
        if noise_db is not None:
            power = amplitude ** 2 * 10 ** (noise_db / 10)
            noise = syn.noise(rng, power)
            if noise_group is not None:
                mask = np.zeros(mca.SUBCARRIERS)
                mask[noise_group::6] = 1
                noise = noise * mask
            grid = grid + noise
        grids.append(grid)
    return grids


def memories_of(grids):
    return [mca.capture_symbol(syn.quantize(grid)) for grid in grids]


def reference_fill(first, last):
    """Bins 200 to 255 of one component, in Python integers."""
    return [last + ((first - last) * 1150 * j) // 2 ** 16 for j in range(1, 57)]


def case_inputs(case):
    folder = os.path.join(ROOT, "tests", "cases", case)
    streams = []
    for antenna in range(4):
        with open(os.path.join(folder, f"ant{antenna}.hex")) as handle:
            words = [int(line, 16) for line in handle if line.strip()]
        streams.append((np.array([(w >> 32) & 0xFF for w in words]),
                        np.array([w & 0xFFFFFFFF for w in words], dtype=np.int64)))
    with open(os.path.join(folder, "config.hex")) as handle:
        writes = [(int(line, 16) >> 8, int(line, 16) & 0xFF) for line in handle if line.strip()]
    with open(os.path.join(folder, "expect.hex")) as handle:
        expected = [int(line, 16) for line in handle if line.strip()]
    return streams, writes, expected


def header_fields(word):
    return {"slot": (word >> 55) & 0x1F, "place": (word >> 50) & 0x1F,
            "cell": (word >> 41) & 0x1FF, "tag": (word >> 33) & 0xFF}


# GOLD SEQUENCE
@pytest.mark.parametrize("cell_id", [0, 1, 5, 167, 342, 503])
@pytest.mark.parametrize("slot", [0, 7, 19])
@pytest.mark.parametrize("symbol", [0, 4])
def test_pilots_match_standard(cell_id, slot, symbol):
    s0, s1 = mca.pilot_signs(cell_id, mca.make_tag(slot, symbol))
    assert list(zip(s0.tolist(), s1.tolist())) == standard_pilots(cell_id, slot, symbol)


def test_first_pilot_uses_c20_and_c21():
    c = standard_c(0, 0, 0, 22)
    s0, s1 = mca.pilot_signs(0, mca.make_tag(0, 0))
    assert (s0[0], s1[0]) == (1 - 2 * c[20], 1 - 2 * c[21])


def test_reference_tells_the_advance_apart():
    # Negative control: a 1,600-step advance must differ on 152 of 200 pilots
    # of cell 0, slot 0, symbol 0, or the comparison above proves nothing.
    c = standard_c(0, 0, 0, 440)
    wrong = [(1 - 2 * c[2 * m], 1 - 2 * c[2 * m + 1]) for m in range(200)]
    right = standard_pilots(0, 0, 0)
    assert sum(a != b for a, b in zip(wrong, right)) == 152


@pytest.mark.parametrize("cell_id", [0, 4, 11, 503])
def test_pilot_group(cell_id):
    assert mca.pilot_group(cell_id, mca.make_tag(3, 0)) == cell_id % 6
    assert mca.pilot_group(cell_id, mca.make_tag(3, 4)) == (3 + cell_id % 6) % 6


# CAPTURE MAPPING
def test_capture_mapping():
    words = [(0x1000 + k) << 16 | (0x8000 + k) for k in range(1200)]
    memory = mca.capture_symbol(words)
    for k in range(1200):
        address = 100 * (k % 6) + (k // 6) // 2
        shift = 32 * ((k // 6) % 2)
        assert (mca.buffer_word(memory, address) >> shift) & 0xFFFFFFFF == words[k]
    for address in range(600, 1024):
        assert mca.buffer_word(memory, address) == 0


def test_pilots_read_in_subcarrier_order():
    words = [(k << 16) | (1200 - k) for k in range(1200)]
    memory = mca.capture_symbol(words)
    for group in range(6):
        pilots = mca.read_pilots(memory, group)
        assert pilots[:, 0].tolist() == list(range(group, 1200, 6))
        assert pilots[:, 1].tolist() == [1200 - k for k in range(group, 1200, 6)]


# TRANSFORMS
def test_forward_matches_float_transform():
    # Tolerance: 6 LSB per component against numpy's inverse FFT (measured 3.9).
    rng = np.random.default_rng(11)
    for _ in range(50):
        ls = rng.integers(-8000, 8001, (200, 2))
        taps = mca.taps_from_bank(mca.forward_transform(mca.load_bank(ls)))
        spectrum = np.concatenate([ls[:, 0] + 1j * ls[:, 1], np.zeros(56)])
        reference = np.fft.ifft(spectrum)
        assert np.max(np.abs(taps[:, 0] - reference.real)) <= 6
        assert np.max(np.abs(taps[:, 1] - reference.imag)) <= 6


# EDGE FILL VARIANT
@pytest.mark.parametrize("first, last", [(0, 0), (1000, 1000), (5700, 0), (0, 5700), (-32767, 32767),
                                         (32767, -32767), (1, 0), (-1, 0), (123, -4567)])
def test_fill_endpoints(first, last):
    ls = np.zeros((200, 2), dtype=np.int64)
    ls[0] = [first, last]
    ls[199] = [last, first]
    ls[1:199] = [[7, -7]]
    bank = figures.edge_fill_bank(ls)
    assert bank[:200].tolist() == ls.tolist()
    assert bank[200:, 0].tolist() == reference_fill(first, last)
    assert bank[200:, 1].tolist() == reference_fill(last, first)
    # The ramp starts one step past LS(199) and ends one step short of LS(0).
    # 1150 / 2^16 lies 0.021% above 1/57, which moves bin 255 by up to 14 LSB
    # from the exact ramp at the largest difference.
    difference = first - last
    drift = abs(difference) * 56 * (1150 / 2 ** 16 - 1 / 57)
    assert abs(bank[200, 0] - (last + difference / 57)) <= 1
    assert abs(bank[255, 0] - (first - difference / 57)) <= 1 + drift
    if first == last:
        assert np.all(bank[200:, 0] == last)


@pytest.mark.parametrize("difference", [1, 56, 57, 58, 5700, 65534])
def test_fill_is_monotone_ramp(difference):
    # Ends with the same difference give the same steps wherever they lie,
    # each the floor or the ceiling of difference x 1150 / 2^16, and the ramp
    # never turns.
    slope = difference * 1150 / 2 ** 16
    for direction in (1, -1):
        profiles = []
        for low in (-32767, -(difference // 2), 32767 - difference):
            first, last = (low + difference, low) if direction > 0 else (low, low + difference)
            steps = np.diff(figures.edge_fill(np.array([first]), np.array([last]))[:, 0])
            assert np.all(direction * steps >= 0)
            assert np.all((np.abs(steps) == math.floor(slope)) | (np.abs(steps) == math.ceil(slope)))
            profiles.append(steps)
        assert all(np.array_equal(profiles[0], steps) for steps in profiles[1:])

    # An LS that rises at a constant step is continued by a ramp back down to LS(0).
    rise = np.arange(200) * (difference // 200)
    fill = figures.edge_fill_bank(np.stack([rise, -rise], axis=-1))[200:]
    assert np.all(np.diff(fill[:, 0]) <= 0) and np.all(np.diff(fill[:, 1]) >= 0)
    assert fill[0, 0] <= rise[199] and fill[-1, 0] >= 0


def test_fill_never_saturates():
    # 1150 x 56 < 2^16, so the fill stays between LS(199) and LS(0) and needs
    # no clamp; step x j needs 33 bits with sign.
    assert 1150 * 56 < 2 ** 16
    ends = [-32767, -32766, -1, 0, 1, 32766, 32767]
    rng = np.random.default_rng(13)
    pairs = [(a, b) for a in ends for b in ends]
    pairs += [tuple(p) for p in rng.integers(-32767, 32768, (500, 2))]
    for first, last in pairs:
        fill = figures.edge_fill(np.array([first]), np.array([last]))[:, 0]
        assert min(first, last) <= fill.min() and fill.max() <= max(first, last)
        assert abs((first - last) * 1150 * 56) < 2 ** 32


def test_round_trip_with_every_tap_kept():
    # Tolerance per component: rms 25 LSB and peak 160 LSB on pilots 1 to 199,
    # 450 LSB on pilot 0. The inverse is unscaled, so the forward rounding
    # comes back 256 times larger, and the floor-rounding bias lands on pilot 0.
    rng = np.random.default_rng(12)
    for _ in range(50):
        ls = rng.integers(-8000, 8001, (200, 2))
        bank = mca.forward_transform(mca.load_bank(ls))
        estimate = mca.inverse_transform(bank, np.ones(256, dtype=bool))[:200]
        error = estimate - ls
        assert np.sqrt(np.mean(error[1:].astype(float) ** 2)) <= 25
        assert np.max(np.abs(error[1:])) <= 160
        assert np.max(np.abs(error[0])) <= 450


def test_inverse_reads_masked_taps_as_zero():
    bank = mca.forward_transform(mca.load_bank(np.full((200, 2), 1000)))
    assert not np.any(mca.inverse_transform(bank, np.zeros(256, dtype=bool)))


def test_mirror_rule():
    mask = np.zeros(128, dtype=bool)
    mask[[0, 1, 5, 32, 33, 127]] = True
    keep = mca.kept_taps(mask)
    assert sorted(np.nonzero(keep)[0].tolist()) == [0, 1, 5, 32, 33, 127, 224, 251, 255]


# CANCELLATION
@pytest.mark.parametrize("name, delays, mirror_limit, head_limit", [
    ("flat", [0.0], -24.0, -12.0),
    ("two taps", [0.0, 5.0], -24.0, -14.0),
])
def test_cancellation_depth(name, delays, mirror_limit, head_limit):
    # Depth is the group's pilot power after the cell over before it, noise
    # free, at 8,000 per pilot. Each rule must reach its limit (model:
    # flat -25.9 and -13.5 dB, two taps -27.0 and -15.9 dB) and lie within
    # 1.5 dB of a floating-point chain with the same mask rule.
    rng = np.random.default_rng(21)
    tag = mca.make_tag(2, 4)
    cell_id = 101
    paths = [[(d, np.exp(2j * np.pi * rng.uniform()) / math.sqrt(len(delays))) for d in delays]
             for _ in range(4)]
    grids = antenna_grids(cell_id, tag, paths, 8000.0)
    group = mca.pilot_group(cell_id, tag)
    for rule, limit in ((mca.KEEP_MIRROR, mirror_limit), (mca.KEEP_HEAD, head_limit)):
        memories = memories_of(grids)
        before = group_power(memories, group)
        mca.process_cell(memories, cell_id, tag, 0x40, rule)
        depth = db(group_power(memories, group) / before)
        residual = float_chain([np.round(g.real) + 1j * np.round(g.imag) for g in grids],
                               cell_id, tag, 0x40, rule)
        reference = db(sum(np.sum(np.abs(r) ** 2) for r in residual) / before)
        assert depth <= limit, (name, rule, depth)
        assert abs(depth - reference) <= 1.5, (name, rule, depth, reference)


@pytest.mark.xfail(strict=True, reason="the contract misses the depth target of -40 dB: "
                                       "-26.0 dB flat, -27.2 dB two-path")
@pytest.mark.parametrize("channel", ["flat", "two-path"])
def test_cancellation_depth_target(channel):
    # Mean over 8 seeds at 6,000 per pilot.
    depth = figures.attempt_depth(figures.ATTEMPTS["contract"], figures.CHANNELS[channel])
    assert depth <= -40.0, (channel, depth)


def test_cancellation_leaves_other_groups():
    rng = np.random.default_rng(22)
    tag = mca.make_tag(0, 0)
    grids = antenna_grids(7, tag, [[(4.0, 1.0)]] * 4, 4000.0, -10.0, rng)
    memories = memories_of(grids)
    untouched = [m.copy() for m in memories]
    mca.process_cell(memories, 7, tag, 0x40)
    group = mca.pilot_group(7, tag)
    for memory, copy in zip(memories, untouched):
        changed = np.nonzero(np.any(memory != copy, axis=1))[0]
        assert changed.min() >= 100 * group and changed.max() < 100 * group + 100


# SINR
@pytest.mark.parametrize("true_db", [-5.0, 0.0, 5.0, 10.0, 15.0, 20.0, 30.0])
def test_sinr_reading(true_db):
    # One path on tap 3, noise on the cell's own pilots only. The reading must
    # lie within 1.5 dB of the true SINR combined with the 23.0 dB leakage
    # ceiling of that channel: 1/read = 1/true + 1/ceiling.
    rng = np.random.default_rng(int(true_db) + 100)
    tag = mca.make_tag(4, 0)
    cell_id = 33
    paths = [[(3.0, np.exp(2j * np.pi * rng.uniform()))] for _ in range(4)]
    grids = antenna_grids(cell_id, tag, paths, 3000.0, -true_db, rng,
                          mca.pilot_group(cell_id, tag))
    result = mca.process_cell(memories_of(grids), cell_id, tag, 0x40)
    expected = -db(10 ** (-true_db / 10) + 10 ** (-23.0 / 10))
    assert abs(read_sinr_db(result) - expected) <= 1.5


def test_sinr_ceiling_of_tap_zero():
    # Noise-free single path on tap 0: the floor window's leakage caps the
    # reading at 21.9 dB (0.3 dB tolerance for the pilot phases).
    tag = mca.make_tag(0, 0)
    grids = antenna_grids(9, tag, [[(0.0, 1.0)]] * 4, 8000.0)
    result = mca.process_cell(memories_of(grids), 9, tag, 0x40)
    assert abs(read_sinr_db(result) - 21.9) <= 0.3


# SATURATION
def test_ls_saturation():
    received = np.array([[-32768, -32768], [-32768, -32768], [32767, -32768], [1, 0]])
    s0 = np.array([-1, 1, 1, -1])
    s1 = np.array([-1, -1, -1, 1])
    ls = mca.ls_estimate(received, s0, s1)
    # (32768, 0) clamps to 32767, (0, -32768) to -32767, and -1 >>> 1 stays -1
    assert ls.tolist() == [[32767, 0], [0, -32767], [32767, -1], [-1, -1]]


def test_forward_butterfly_clamps():
    # Stage 0 pairs address m with m + 128: a - b = (65534, -65534) at
    # twiddle 45 degrees gives 46,340 in I before the clamp.
    bank = np.zeros((256, 2), dtype=np.int64)
    bank[32] = [32767, -32767]
    bank[160] = [-32767, 32767]
    out = np.zeros((256, 2), dtype=np.int64)
    for b in range(128):
        i0 = b
        i1 = b + 128
        c = round(32767 * math.cos(2 * math.pi * b / 256))
        s = round(32767 * math.sin(2 * math.pi * b / 256))
        d = bank[i0] - bank[i1]
        out[i0] = np.clip((bank[i0] + bank[i1]) // 2, -32767, 32767)
        out[i1] = np.clip([(d[0] * c - d[1] * s) // 65536, (d[0] * s + d[1] * c) // 65536],
                          -32767, 32767)
    assert out[160].tolist() == [32767, 0]
    saturation = {}
    mca.forward_transform(bank, saturation)
    assert saturation[("forward", 0)] == 1


def test_inverse_and_cancel_clamp():
    bank = np.zeros((256, 2), dtype=np.int64)
    bank[0] = [30000, -30000]
    bank[1] = [30000, -30000]
    saturation = {}
    out = mca.inverse_transform(bank, np.ones(256, dtype=bool), saturation)
    # Taps 0 and 128 (addresses 0 and 1) add to (59,999, -60,000) on even
    # pilots and cancel on odd ones; only the first stage clamps.
    assert out[0::2].tolist() == [[32767, -32767]] * 128
    assert np.max(np.abs(out[1::2])) <= 1
    assert saturation[("inverse", 0)] == 2
    assert sum(saturation[("inverse", s)] for s in range(1, 8)) == 0

    memory = mca.capture_symbol(np.zeros(1200, dtype=np.int64))
    estimate = np.full((200, 2), 32767)
    s0 = np.ones(200, dtype=np.int64)
    s1 = np.ones(200, dtype=np.int64)
    mca.cancel(memory, 2, estimate, s0, s1)
    # E = (0, 65534), so Y' = (0, -65534) clamps to (0, -32767)
    assert mca.read_pilots(memory, 2).tolist() == [[0, -32767]] * 200


def test_full_scale_symbol_keeps_words_in_range():
    tag = mca.make_tag(1, 0)
    s0, s1 = mca.pilot_signs(14, tag)
    words = np.zeros(1200, dtype=np.int64)
    words[6 * np.arange(200) + mca.pilot_group(14, tag)] = mca.join_iq(
        np.stack([np.where(s0 < 0, -32768, 32767), np.where(s1 < 0, -32768, 32767)], axis=-1))
    memories = [mca.capture_symbol(words) for _ in range(4)]
    saturation = {}
    result = mca.process_cell(memories, 14, tag, 0x40, saturation=saturation)
    assert saturation[("ls", 0)] > 0
    assert result.power.max() < 2 ** 32
    assert result.s0 < 2 ** 32


# METRICS AND RECORDS
def test_window_figures():
    assert mca.window_figures(0, 0, 0, 0) == (mca.SINR_MAX, 0, 0)
    assert mca.window_figures(1000, 0, 0, 10) == (100, 0, 0)
    assert mca.window_figures(1 << 40, 0, 0, 1)[0] == mca.SINR_MAX
    # two taps of equal power at 2 and 4: mean 3, rms 1
    assert mca.window_figures(2, 6, 20, 1) == (2, 768, 256)


def test_metrics_subtract_floor():
    power = np.zeros(256, dtype=np.int64)
    power[[2, 3, 9]] = [500, 80, 1000]
    mask = np.zeros(128, dtype=bool)
    mask[[2, 3, 9]] = True
    assert mca.cell_metrics(power, 100, mask) == (400 + 0 + 900, 2 * 400 + 9 * 900,
                                                  4 * 400 + 81 * 900, 3)


def test_record_packing():
    words = mca.record_words(slot=13, place=2, cell_id=503, tag=0x9C, kept=128, count=8,
                             profile=True, rsrp=(1 << 41) - 1, sinr=(1 << 23) - 1,
                             mean=0xBEEF, rms=0x1234, floor=1 << 33)
    header, metrics, delays = words
    assert header >> 60 == 0xA
    assert (header >> 55) & 0x1F == 13
    assert (header >> 50) & 0x1F == 2
    assert (header >> 41) & 0x1FF == 503
    assert (header >> 33) & 0xFF == 0x9C
    assert (header >> 25) & 0xFF == 128
    assert (header >> 21) & 0xF == 8
    assert header & 0x1FFFFF == 1
    assert metrics == (1 << 64) - 1
    assert delays == (0xBEEF << 48) | (0x1234 << 32) | 0xFFFFFFFF

    flagged = mca.record_words(slot=13, place=2, cell_id=503, tag=0x9C, kept=128, count=8,
                               profile=True, rsrp=1, sinr=1, mean=0, rms=0, floor=0,
                               shared_pilots=True)[0]
    assert flagged ^ header == 0x2


def test_profile_words():
    power = np.arange(256, dtype=np.int64) + (1 << 32) - 3
    words = mca.profile_words(power)
    assert len(words) == 64
    assert words[0] == (((1 << 32) - 2) << 32) | ((1 << 32) - 3)
    assert words[1] == (0xFFFFFFFF << 32) | 0xFFFFFFFF


def test_window_length():
    window = mca.Window()
    counts = []
    for _ in range(5):
        window.add(10, 0, 0, 1, acc_len=2)
        counts.append(window.count)
    assert counts == [1, 2, 1, 2, 1]
    for acc_len, length in ((0, 1), (9, 8), (255, 8)):
        window = mca.Window()
        for _ in range(length):
            window.add(10, 0, 0, 1, acc_len)
        assert window.count == length
        window.add(10, 0, 0, 1, acc_len)
        assert window.count == 1


# CONFIGURATION
def commit(block, registers, writes):
    for address, data in writes:
        committed = registers.write(address, data)
        if committed is not None:
            block.apply(committed)


def slot_writes(slot, cell_id, valid=True):
    return [(0x10 + 2 * slot, cell_id & 0xFF), (0x11 + 2 * slot, (0x80 if valid else 0) | (cell_id >> 8))]


def test_configuration_refusal_and_clearing():
    block = mca.Block()
    registers = mca.RegisterFile()
    commit(block, registers, [(1, 1)] + slot_writes(0, 17) + slot_writes(1, 300) + [(4, 1)])
    assert block.status == mca.STATUS_APPLIED
    assert block.config.valid_slots() == [0, 1]

    block.rsrp = [50, 60] + [0] * 14
    block.windows[0].add(5, 0, 0, 1, 8)
    block.windows[1].add(5, 0, 0, 1, 8)

    commit(block, registers, slot_writes(2, 300) + [(4, 1)])
    assert block.status & mca.STATUS_DUPLICATE
    assert block.config.valid_slots() == [0, 1]

    commit(block, registers, slot_writes(2, 504) + [(4, 1)])
    assert block.status & mca.STATUS_RANGE
    assert block.config.valid_slots() == [0, 1]

    # a repeated ID in an invalid slot is no duplicate
    commit(block, registers, slot_writes(2, 300, valid=False) + slot_writes(1, 301) + [(4, 1)])
    assert block.config.slots[1] == (True, 301)
    assert block.rsrp[:2] == [50, 0]
    assert block.windows[0].count == 1 and block.windows[1].count == 0


def test_cell_order():
    block = mca.Block()
    block.config = mca.ConfigSet(ctrl=1, slots=[(True, s) for s in range(16)])
    block.rsrp = [0, 5, 9, 5, 0, 12] + [0] * 10
    assert block.cell_order()[:6] == [5, 2, 1, 3, 0, 4]


# CASES
def test_cases_are_current(tmp_path):
    # The committed cases must be what the generator writes today.
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "make_cases.py"),
                    "--root", str(tmp_path)], check=True, cwd=ROOT, capture_output=True)
    committed = os.path.join(ROOT, "tests", "cases")
    cases = sorted(d for d in os.listdir(tmp_path))
    # other generators keep their own cases in the same folder
    assert set(cases) <= set(d for d in os.listdir(committed)
                             if os.path.isdir(os.path.join(committed, d)))
    for case in cases:
        names = sorted(os.listdir(tmp_path / case))
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / case, os.path.join(committed, case),
                                                   names, shallow=False)
        assert not mismatch and not errors, (case, mismatch, errors)


def test_derivative_cases_are_current(tmp_path):
    # The derivative's folder holds generated cases alone, so both sides must
    # list the same cases and files.
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "make_cases.py"), "--cells", "24",
                    "--root", str(tmp_path)], check=True, cwd=ROOT, capture_output=True)
    committed = os.path.join(ROOT, "tests", "cases", "c24")
    cases = sorted(os.listdir(tmp_path))
    assert cases == sorted(os.listdir(committed))
    for case in cases:
        names = sorted(os.listdir(tmp_path / case))
        assert names == sorted(os.listdir(os.path.join(committed, case))), case
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / case, os.path.join(committed, case),
                                                   names, shallow=False)
        assert not mismatch and not errors, (case, mismatch, errors)


# CAPTURE CASES
def test_swap_word_records_stand_alone():
    # The bench plays the symbols of swap_word in an order of its own, so each
    # record must depend on its symbol alone. Played backwards, the records
    # come out backwards and unchanged.
    streams, writes, expected = case_inputs("swap_word")
    backwards = []
    for tags, iq in streams:
        order = np.arange(len(tags)).reshape(-1, mca.SUBCARRIERS)[::-1].reshape(-1)
        backwards.append((tags[order], iq[order]))
    records = [expected[n:n + 3] for n in range(0, len(expected), 3)]
    assert mca.run_case(backwards, writes) == [w for record in records[::-1] for w in record]


def test_tag_busy_drops_b_and_processes_c():
    # B holds another tag on antenna 3, so A, C and D are processed.
    streams, writes, expected = case_inputs("tag_busy")
    assert [header_fields(w)["tag"] for w in expected[::3]] == [0x08] * 6 + [0x10] * 6 + [0x14] * 6
    block = mca.Block()
    assert mca.run_case(streams, writes, block) == expected
    assert block.status & mca.STATUS_TAG_MISMATCH


# REVIEW SYMBOL OF THE SINR CASE
REVIEW_RECORD = 8                  # third symbol, place 2
REVIEW_BOUND = 576                 # sinr_q8, 3.5 dB


def test_review_record_is_the_weak_cell():
    # Record 8 (words 24 to 26) of the sinr case is the weak cell 17 in the
    # symbol with tag 0x34, processed after the strong cell 5 of its shift.
    # The edge fill variant meets the bound there, so the bound can be met.
    streams, writes, expected = case_inputs("sinr")
    header = header_fields(expected[3 * REVIEW_RECORD])
    assert header == {"slot": 2, "place": 2, "cell": 17, "tag": 0x34}
    strong = [header_fields(expected[3 * n]) for n in range(6, 9)]
    assert [h["cell"] for h in strong].index(5) < 2

    words = mca.run_case(streams, writes, mca.Block(loader=figures.edge_fill_bank))
    assert header_fields(words[3 * REVIEW_RECORD]) == header
    assert words[3 * REVIEW_RECORD + 1] & mca.SINR_MAX >= REVIEW_BOUND


@pytest.mark.xfail(strict=True, reason="the contract misses the weak-cell bound: sinr_q8 234 "
                                       "(-0.4 dB) against at least 576 (3.5 dB)")
def test_weak_cell_bound():
    _, _, expected = case_inputs("sinr")
    reading = expected[3 * REVIEW_RECORD + 1] & mca.SINR_MAX
    assert reading >= REVIEW_BOUND, reading


class FlippedRank(mca.Block):
    """The rank of the top with bit 2 of every compared RSRP inverted."""

    def cell_order(self):
        return sorted(self.config.valid_slots(), key=lambda slot: (-(self.rsrp[slot] ^ 4), slot))


def test_rank_pair_shows_bit_2():
    # In the symbol with tag 0x34, cells 10 (slot 0) and 5 (slot 1) report
    # RSRPs that differ only in bit 2, the smaller in the lower slot. Their
    # order in the last symbol then tells a rank with bit 2 inverted from the
    # right one, and nothing before it differs.
    streams, writes, expected = case_inputs("sinr")
    rsrp = {header_fields(expected[3 * n])["cell"]: expected[3 * n + 1] >> 23 for n in range(6, 9)}
    assert rsrp[5] - rsrp[10] == 4 and rsrp[5] >> 3 == rsrp[10] >> 3

    assert mca.run_case(streams, writes) == expected
    flipped = mca.run_case(streams, writes, FlippedRank())
    assert flipped != expected
    assert flipped[:27] == expected[:27]
    assert [header_fields(w)["cell"] for w in expected[27::3]] == [5, 10, 17]
    assert [header_fields(w)["cell"] for w in flipped[27::3]] == [10, 5, 17]


# SHARED PILOTS
STRONG = 5                         # shift 5
WEAK = 17                          # shift 5
ABSENT = 11                        # shift 5, listed but never sent
OTHER = 16                         # shift 4
SHARED_TAGS = (mca.make_tag(7, 0), mca.make_tag(7, 4))


def shared_symbol(tag, present, seed):
    """Memories of one symbol with the given cells on air, one path each.

    The pilots lie below the noise, as they often do in the field, so that a
    cell that is not sent keeps no tap although cells of its shift are on air.
    Levels are per subcarrier against the noise.
    """
    rng = np.random.default_rng(seed)
    levels = {STRONG: -3.0, OTHER: -6.0, WEAK: -13.0}
    delays = {STRONG: 0.0, OTHER: 3.0, WEAK: 7.0}
    noise = 3000.0
    grids = []
    for _ in range(4):
        grid = syn.noise(rng, noise ** 2)
        for cell_id in present:
            path = [(delays[cell_id], np.exp(2j * np.pi * rng.uniform()))]
            grid = grid + syn.cell_grid(cell_id, tag, path, noise * 10 ** (levels[cell_id] / 20))
        grids.append(grid)
    return memories_of(grids)


def shared_block(cell_ids):
    block = mca.Block()
    registers = mca.RegisterFile()
    writes = [(mca.REG_CTRL, mca.CTRL_ENABLE)]
    for slot, cell_id in enumerate(cell_ids):
        writes += slot_writes(slot, cell_id)
    commit(block, registers, writes + [(mca.REG_COMMIT, 1)])
    return block, registers


def records(words):
    """(cell ID, place, kept, flag) of each record."""
    result = []
    position = 0
    while position < len(words):
        header = words[position]
        result.append(((header >> 41) & 0x1FF, (header >> 50) & 0x1F, (header >> 25) & 0xFF,
                       (header >> 1) & 1))
        position += 67 if header & 1 else 3
    return result


@pytest.fixture(scope="module")
def slot_order_symbol():
    # First symbol after the commit, so the cells go in slot order.
    block, _ = shared_block([ABSENT, STRONG, OTHER, WEAK])
    words = block.process_symbol(shared_symbol(SHARED_TAGS[0], [STRONG, OTHER, WEAK], 31), SHARED_TAGS[0])
    return block, {cell_id: (place, kept, flag) for cell_id, place, kept, flag in records(words)}


def test_shared_pilots_first_cell_reads_0(slot_order_symbol):
    _, cells = slot_order_symbol
    assert cells[ABSENT][0] == 0 and cells[ABSENT][2] == 0


def test_shared_pilots_after_cell_without_taps_reads_0(slot_order_symbol):
    _, cells = slot_order_symbol
    assert cells[ABSENT][1] == 0
    assert cells[STRONG][:1] == (1,) and cells[STRONG][2] == 0


def test_shared_pilots_after_cell_with_taps_reads_1(slot_order_symbol):
    _, cells = slot_order_symbol
    assert cells[STRONG][1] > 0
    assert cells[WEAK][0] == 3 and cells[WEAK][2] == 1


def test_shared_pilots_other_shift_reads_0(slot_order_symbol):
    _, cells = slot_order_symbol
    assert mca.frequency_shift(OTHER) != mca.frequency_shift(STRONG)
    assert cells[OTHER][0] == 2 and cells[OTHER][1] > 0 and cells[OTHER][2] == 0


def test_shared_pilots_new_symbol_starts_from_0():
    # The strong cell keeps taps in the first symbol and leads the second on
    # its RSRP, but is not sent there and keeps none. The weak cell, after
    # it in both symbols, reads 1 and then 0.
    block, _ = shared_block([STRONG, WEAK])
    first = records(block.process_symbol(shared_symbol(SHARED_TAGS[0], [STRONG, WEAK], 32), SHARED_TAGS[0]))
    second = records(block.process_symbol(shared_symbol(SHARED_TAGS[1], [WEAK], 33), SHARED_TAGS[1]))
    assert [(c, p, f) for c, p, _, f in first] == [(STRONG, 0, 0), (WEAK, 1, 1)]
    assert first[0][2] > 0
    assert [(c, p, k == 0, f) for c, p, k, f in second] == [(STRONG, 0, True, 0), (WEAK, 1, False, 0)]


def test_shared_pilots_two_slots_of_one_id():
    # A set with one ID in two valid slots is refused whole, so the symbol
    # runs the set before it. Two IDs of one shift are the real case.
    block, registers = shared_block([STRONG, WEAK])
    commit(block, registers, slot_writes(2, WEAK) + [(mca.REG_COMMIT, 1)])
    assert block.status & mca.STATUS_DUPLICATE
    assert block.config.valid_slots() == [0, 1]
    cells = records(block.process_symbol(shared_symbol(SHARED_TAGS[0], [STRONG, WEAK], 34), SHARED_TAGS[0]))
    assert [(c, f) for c, _, _, f in cells] == [(STRONG, 0), (WEAK, 1)]


def test_shared_pilots_main_reset():
    # A reset after the first cell abandons the symbol and clears the RSRPs.
    # After the set is committed again, with the weak cell now in slot 0, the
    # cells go in slot order: the weak cell is the first of a new symbol and
    # reads 0, and the strong cell reads 1 because the weak one kept a tap.
    block, _ = shared_block([STRONG, WEAK])
    block.process_symbol(shared_symbol(SHARED_TAGS[0], [STRONG, WEAK], 35), SHARED_TAGS[0])
    cut = records(block.process_symbol(shared_symbol(SHARED_TAGS[1], [STRONG, WEAK], 36), SHARED_TAGS[1],
                                       cells=1))
    assert [(c, f) for c, _, _, f in cut] == [(STRONG, 0)]
    assert block.symbols == 1

    block.main_reset()
    assert not block.capturing() and block.rsrp == [0] * mca.NUM_CELLS
    registers = mca.RegisterFile()
    writes = [(mca.REG_CTRL, mca.CTRL_ENABLE)] + slot_writes(0, WEAK) + slot_writes(1, STRONG)
    commit(block, registers, writes + [(mca.REG_COMMIT, 1)])
    cells = records(block.process_symbol(shared_symbol(SHARED_TAGS[0], [STRONG, WEAK], 37), SHARED_TAGS[0]))
    assert cells[0][2] > 0
    assert [(c, p, f) for c, p, _, f in cells] == [(WEAK, 0, 0), (STRONG, 1, 1)]


def test_host_rule_matches_cases():
    # Every flag of every generated case equals what the host rebuilds from
    # word 0 of the records before it.
    folder = os.path.join(ROOT, "tests", "cases")
    checked = 0
    for case in sorted(os.listdir(folder)):
        path = os.path.join(folder, case, "expect.hex")
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            words = [int(line, 16) for line in handle if line.strip()]
        headers = []
        position = 0
        while position < len(words):
            headers.append(words[position])
            position += 67 if words[position] & 1 else 3
        assert [bool((h >> 1) & 1) for h in headers] == mca.host_shared_pilots(headers), case
        checked += 1
    assert checked >= 4
