import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mca_model as mca  # noqa: E402
import synthesis as syn  # noqa: E402

SEEDS = 8
STRONG = 6000.0
PILOT_LAST = mca.PILOTS - 1
FILL_BINS = mca.POINTS - mca.PILOTS
FILL_SCALE = 1150                  # round(2^16 / 57)
FILL_SHIFT = 16


def db(value):
    return 10 * math.log10(max(value, 1e-9))


def sinr_db(result):
    sinr, _, _ = mca.window_figures(result.s0, result.s1, result.s2, result.floor)
    return db(max(sinr, 1) / 256)


# EDGE FILL VARIANTS
def edge_fill(first, last):
    """Bins 200 to 255, a ramp from LS(199) back towards LS(0), per component."""
    step = (np.asarray(first, dtype=np.int64) - np.asarray(last, dtype=np.int64)) * FILL_SCALE
    j = np.arange(1, FILL_BINS + 1, dtype=np.int64)[:, None]
    return last + ((step * j) >> FILL_SHIFT)


def edge_fill_bank(ls):
    ls = np.asarray(ls, dtype=np.int64)
    bank = mca.load_bank(ls)
    bank[mca.PILOTS:] = edge_fill(ls[0], ls[PILOT_LAST])
    return bank


def averaged_fill(count):
    """Edge fill between the means of the first and the last count pilots."""
    shift = count.bit_length() - 1

    def loader(ls):
        ls = np.asarray(ls, dtype=np.int64)
        bank = mca.load_bank(ls)
        first = np.sum(ls[:count], axis=0) >> shift
        last = np.sum(ls[mca.PILOTS - count:], axis=0) >> shift
        bank[mca.PILOTS:] = edge_fill(first, last)
        return bank

    return loader


def taper(length, depth):
    """Raised cosine from depth up to 1 over the first and last length LS values."""
    window = np.ones(mca.PILOTS)
    k = np.arange(length)
    rise = depth + (1 - depth) * np.sin(np.pi * (k + 0.5) / (2 * length)) ** 2
    window[:length] = rise
    window[mca.PILOTS - length:] = rise[::-1]
    return window


def process_tapered(memories, cell_id, tag, window, thresh=0x40):
    """The contract's chain with the LS tapered before the forward transform.

    The inverse's estimate is divided by the window again before the
    cancellation, so that the cell's own spectrum is removed.
    """
    s0, s1 = mca.pilot_signs(cell_id, tag)
    group = mca.pilot_group(cell_id, tag)
    banks = []
    for memory in memories:
        ls = mca.ls_estimate(mca.read_pilots(memory, group), s0, s1)
        tapered = np.round(ls * window[:, None]).astype(np.int64)
        banks.append(mca.forward_transform(mca.load_bank(tapered)))

    power = sum(mca.tap_powers(bank) for bank in banks)
    floor = mca.noise_floor(power)
    limit = mca.threshold(floor, thresh)
    mask = mca.head_mask(power, limit)
    keep = mca.kept_taps(mask)

    estimates = []
    for memory, bank in zip(memories, banks):
        estimate = mca.inverse_transform(bank, keep)[:mca.PILOTS]
        estimate = np.round(estimate / window[:, None]).astype(np.int64)
        mca.cancel(memory, group, estimate, s0, s1)
        estimates.append(estimate)

    return mca.CellResult(power, floor, limit, mask, keep, estimates,
                          mca.cell_metrics(power, floor, mask))


def loaded(loader):
    return lambda memories, cell_id, tag: mca.process_cell(memories, cell_id, tag, 0x40,
                                                           loader=loader)


def tapered(length, depth):
    window = taper(length, depth)
    return lambda memories, cell_id, tag: process_tapered(memories, cell_id, tag, window)


ATTEMPTS = {
    "contract": loaded(mca.load_bank),
    "fill": loaded(edge_fill_bank),
    "mean 4": loaded(averaged_fill(4)),
    "mean 8": loaded(averaged_fill(8)),
    "mean 16": loaded(averaged_fill(16)),
    "taper 16": tapered(16, 0.2),
    "taper 32": tapered(32, 0.1),
}

VARIANTS = {
    "plan (head taps)": dict(rule=mca.KEEP_HEAD),
    "contract (mirror)": dict(rule=mca.KEEP_MIRROR),
    "every tap kept": dict(rule=mca.KEEP_ALL),
    "mirror, edge fill": dict(rule=mca.KEEP_MIRROR, loader=edge_fill_bank),
}

CHANNELS = {
    "flat": [(0.0, 1.0)],
    "two-path": [(0.0, math.sqrt(0.5)), (5.0, 1j * math.sqrt(0.5))],
}


def group_power(memories, group):
    return sum(float(np.sum(mca.read_pilots(m, group).astype(float) ** 2)) for m in memories)


def grids_for(transmitters, noise_db, rng):
    grids = []
    for _ in range(4):
        grid = np.zeros(mca.SUBCARRIERS, dtype=complex)
        for cell_id, tag, paths, amplitude in transmitters:
            phase = np.exp(2j * np.pi * rng.uniform())
            grid += syn.cell_grid(cell_id, tag, [(d, g * phase) for d, g in paths], amplitude)
        if noise_db is not None:
            grid += syn.noise(rng, STRONG ** 2 * 10 ** (noise_db / 10))
        grids.append(grid)
    return [mca.capture_symbol(syn.quantize(g)) for g in grids]


# SINR CEILING
def ceiling_float():
    """Leakage ceiling of a path on tap 0 with exact arithmetic."""
    spectrum = np.zeros(mca.POINTS, dtype=complex)
    spectrum[:mca.PILOTS] = 1.0
    power = 4 * np.abs(np.fft.ifft(spectrum)) ** 2
    floor = np.mean(power[mca.FLOOR_FIRST:mca.FLOOR_LAST + 1])
    kept = power[:mca.HEAD_TAPS] > floor * 4
    signal = np.sum(power[:mca.HEAD_TAPS][kept] - floor)
    return floor, signal, int(np.sum(kept)), db(signal / floor / 256)


def report_ceiling():
    print("SINR ceiling, noise-free single path, pilot magnitude 6,000")
    floor, signal, kept, value = ceiling_float()
    total = 4 * mca.PILOTS / mca.POINTS
    print(f"  exact arithmetic, tap 0: floor {db(floor / total):.1f} dB below the total "
          f"power, {kept} head taps kept, ceiling {value:.2f} dB")
    tag = mca.make_tag(0, 0)
    for delay in (0.0, 0.5, 3.0, 10.0, 40.0):
        readings = []
        for seed in range(SEEDS):
            rng = np.random.default_rng(seed)
            memories = grids_for([(9, tag, [(delay, 1.0)], STRONG)], None, rng)
            result = mca.process_cell(memories, 9, tag, 0x40)
            readings.append(sinr_db(result))
        print(f"  model, path on tap {delay:4.1f}: {np.mean(readings):.2f} dB "
              f"({min(readings):.2f} to {max(readings):.2f}), K {result.kept}")


def report_sinr_reading(loader=mca.load_bank, label="contract"):
    print(f"SINR read against true SINR ({label}), one path on tap 3, noise on the pilots only")
    tag = mca.make_tag(4, 0)
    group = mca.pilot_group(33, tag)
    for true_db in (-5, 0, 5, 10, 15, 20, 25, 30, None):
        readings = []
        for seed in range(SEEDS):
            rng = np.random.default_rng(seed)
            grids = []
            for _ in range(4):
                grid = syn.cell_grid(33, tag, [(3.0, np.exp(2j * np.pi * rng.uniform()))], 3000.0)
                if true_db is not None:
                    noise = np.zeros(mca.SUBCARRIERS, dtype=complex)
                    noise[group::6] = syn.noise(rng, 3000.0 ** 2 * 10 ** (-true_db / 10), mca.PILOTS)
                    grid += noise
                grids.append(mca.capture_symbol(syn.quantize(grid)))
            readings.append(sinr_db(mca.process_cell(grids, 33, tag, 0x40, loader=loader)))
        label = "noise-free" if true_db is None else f"{true_db:+d} dB"
        print(f"  true {label:>10}: read {np.mean(readings):6.2f} dB, spread {np.std(readings):.2f} dB")


# CANCELLATION
def report_depth():
    print("Cancellation depth, noise-free cell, pilot power after over before (dB)")
    tag = mca.make_tag(2, 4)
    group = mca.pilot_group(101, tag)
    for channel, paths in CHANNELS.items():
        figures = []
        for name, variant in VARIANTS.items():
            depths = []
            for seed in range(SEEDS):
                memories = grids_for([(101, tag, paths, STRONG)], None, np.random.default_rng(seed))
                before = group_power(memories, group)
                mca.process_cell(memories, 101, tag, 0x40, **variant)
                depths.append(db(group_power(memories, group) / before))
            figures.append(f"{name} {np.mean(depths):.1f}")
        print(f"  {channel:9}: " + ", ".join(figures))


def report_second_cell():
    print("Weak cell of the same shift 20 dB below, noise at -30 dB, strong cell first")
    tag = mca.make_tag(8, 0)
    strong_id = 30
    weak_id = 66
    weak_paths = [(7.0, 1.0)]
    for channel, paths in CHANNELS.items():
        alone = []
        for seed in range(SEEDS):
            rng = np.random.default_rng(seed)
            memories = grids_for([(weak_id, tag, weak_paths, STRONG / 10)], -30.0, rng)
            alone.append(sinr_db(mca.process_cell(memories, weak_id, tag, 0x40)))
        figures = [f"alone {np.mean(alone):.1f}"]
        # Keeping every tap would cancel the weak cell along with the strong one.
        variants = [(name, v) for name, v in VARIANTS.items() if v["rule"] != mca.KEEP_ALL]
        for name, variant in [("no cancellation", None)] + variants:
            readings = []
            for seed in range(SEEDS):
                rng = np.random.default_rng(seed)
                memories = grids_for([(strong_id, tag, paths, STRONG),
                                      (weak_id, tag, weak_paths, STRONG / 10)], -30.0, rng)
                if variant is not None:
                    mca.process_cell(memories, strong_id, tag, 0x40, **variant)
                    weak = mca.process_cell(memories, weak_id, tag, 0x40, **variant)
                else:
                    weak = mca.process_cell(memories, weak_id, tag, 0x40)
                readings.append(sinr_db(weak))
            figures.append(f"{name} {np.mean(readings):.1f}")
        print(f"  {channel:9}: " + ", ".join(figures))


# CANCELLATION ATTEMPTS
def attempt_depth(process, paths):
    tag = mca.make_tag(2, 4)
    group = mca.pilot_group(101, tag)
    depths = []
    for seed in range(SEEDS):
        memories = grids_for([(101, tag, paths, STRONG)], None, np.random.default_rng(seed))
        before = group_power(memories, group)
        process(memories, 101, tag)
        depths.append(db(group_power(memories, group) / before))
    return np.mean(depths)


def attempt_delays(process, delay):
    tag = mca.make_tag(2, 4)
    figures = []
    for seed in range(SEEDS):
        memories = grids_for([(101, tag, [(delay, 1.0)], STRONG)], None, np.random.default_rng(seed))
        result = process(memories, 101, tag)
        _, mean, rms = mca.window_figures(result.s0, result.s1, result.s2, result.floor)
        figures.append((mean / 256, rms / 256))
    return np.mean(figures, axis=0)


def attempt_absent(process, delay):
    """Cell 17 is listed but not sent, and read after cell 5 of its shift.

    Cell 5 sits 30 dB above the noise on its pilot group. A reading of 0
    counts as 1 (-24.1 dB) in the mean.
    """
    tag = mca.make_tag(0, 0)
    group = mca.pilot_group(5, tag)
    readings = []
    for seed in range(SEEDS):
        rng = np.random.default_rng(seed)
        memories = []
        for _ in range(4):
            grid = syn.cell_grid(5, tag, [(delay, np.exp(2j * np.pi * rng.uniform()))], STRONG)
            grid[group::6] += syn.noise(rng, STRONG ** 2 * 10 ** (-30.0 / 10), mca.PILOTS)
            memories.append(mca.capture_symbol(syn.quantize(grid)))
        process(memories, 5, tag)
        readings.append(sinr_db(process(memories, 17, tag)))
    return np.mean(readings)


def report_attempts():
    print(f"Cancellation attempts, pilot magnitude 6,000, mean of {SEEDS} seeds")
    print("  contract: zero fill; fill: edge fill from LS(0) and LS(199); mean M: edge fill")
    print("  from the means of the first and last M pilots; taper T: raised cosine on the")
    print("  first and last T LS values, from 0.2 (T = 16) or 0.1 (T = 32)")
    rows = [("depth flat (dB)", attempt_depth, CHANNELS["flat"]),
            ("depth two-path (dB)", attempt_depth, CHANNELS["two-path"])]
    rows += [(f"depth tap {delay} (dB)", attempt_depth, [(float(delay), 1.0)])
             for delay in (3, 10, 40, 80, 120)]
    rows += [(f"mean / rms tap {delay}", attempt_delays, float(delay)) for delay in (10, 40, 80)]
    rows += [(f"absent after tap {delay} (dB)", attempt_absent, float(delay)) for delay in (0, 10, 40)]
    print(f"  {'':26}" + "".join(f"{name:>12}" for name in ATTEMPTS))
    for label, measure, argument in rows:
        texts = []
        for process in ATTEMPTS.values():
            value = measure(process, argument)
            texts.append(f"{value[0]:.1f} / {value[1]:.1f}" if np.ndim(value) else f"{value:.1f}")
        print(f"  {label:26}" + "".join(f"{text:>12}" for text in texts), flush=True)


# BENCH CASES
CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def case_inputs(case):
    streams = []
    for antenna in range(4):
        with open(os.path.join(CASES, case, f"ant{antenna}.hex")) as handle:
            words = [int(line, 16) for line in handle if line.strip()]
        streams.append((np.array([(w >> 32) & 0xFF for w in words]),
                        np.array([w & 0xFFFFFFFF for w in words], dtype=np.int64)))
    with open(os.path.join(CASES, case, "config.hex")) as handle:
        writes = [(int(line, 16) >> 8, int(line, 16) & 0xFF) for line in handle if line.strip()]
    return streams, writes


def records(words):
    """(header, metrics, delays, profile words) of each record."""
    index = 0
    while index < len(words):
        length = 67 if words[index] & 1 else 3
        yield words[index], words[index + 1], words[index + 2], words[index + 3:index + length]
        index += length


def report_review():
    print("Review symbol of the sinr case (tag 0x34), weak cell 17")
    for name, loader in (("contract", mca.load_bank), ("edge fill", edge_fill_bank)):
        words = mca.run_case(*case_inputs("sinr"), mca.Block(loader=loader))
        for number, (header, metrics, _, _) in enumerate(records(words)):
            if (header >> 33) & 0xFF == 0x34 and (header >> 41) & 0x1FF == 17:
                sinr = metrics & mca.SINR_MAX
                print(f"  {name:9}: record {number}, place {(header >> 50) & 0x1F}, "
                      f"sinr_q8 {sinr} ({db(sinr / 256):.2f} dB)")


# SCALING AND SATURATION
def report_scaling():
    print("Word bounds and saturation")
    tap_bound = mca.PILOTS / mca.POINTS * 32768
    per_antenna = tap_bound ** 2
    print(f"  tap magnitude at most {tap_bound:.0f}, P_k at most {per_antenna:.3e} "
          f"(2^{math.log2(per_antenna):.2f}), P at most 2^{math.log2(4 * per_antenna):.2f}")
    energy = 4 * mca.PILOTS * 32768 ** 2 / mca.POINTS
    print(f"  all taps of one cell, four antennas, at most {energy:.3e} (2^{math.log2(energy):.2f})")

    for case in ("fullscale", "workload"):
        block = mca.Block()
        words = mca.run_case(*case_inputs(case), block)
        counts = {f"{kind} {stage}": n for (kind, stage), n in sorted(block.saturation.items()) if n}
        print(f"  case {case}: clamped components {counts or 'none'}")
        largest = max(metrics >> 23 for _, metrics, _, _ in records(words))
        profile = max((word >> half) & 0xFFFFFFFF for *_, profile_words in records(words)
                      for word in profile_words for half in (0, 32))
        print(f"  case {case}: largest S0 {largest:,} (2^{math.log2(max(largest, 1)):.3f}), "
              f"largest profile word {profile:,}")


REPORTS = {
    "ceiling": report_ceiling,
    "reading": report_sinr_reading,
    "fill": lambda: report_sinr_reading(edge_fill_bank, "edge fill"),
    "depth": report_depth,
    "second": report_second_cell,
    "attempts": report_attempts,
    "scaling": report_scaling,
    "review": report_review,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="*", default=list(REPORTS))
    for name in parser.parse_args().reports:
        REPORTS[name]()


if __name__ == "__main__":
    main()
