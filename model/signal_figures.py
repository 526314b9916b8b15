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


def db(value):
    return 10 * math.log10(max(value, 1e-9))


def sinr_db(result):
    sinr, _, _ = mca.window_figures(result.s0, result.s1, result.s2, result.floor)
    return db(max(sinr, 1) / 256)


def edge_fill_bank(ls):
    """Bins 200 to 255 ramp linearly from LS(199) back to LS(0)."""
    bank = mca.load_bank(ls)
    first = ls[0].astype(float)
    last = ls[PILOT_LAST].astype(float)
    for j in range(mca.POINTS - mca.PILOTS):
        weight = (j + 1) / (mca.POINTS - mca.PILOTS + 1)
        bank[mca.PILOTS + j] = np.round(last + (first - last) * weight).astype(np.int64)
    return bank


PILOT_LAST = mca.PILOTS - 1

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


# SCALING AND SATURATION
def report_scaling():
    print("Word bounds and saturation")
    tap_bound = mca.PILOTS / mca.POINTS * 32768
    per_antenna = tap_bound ** 2
    print(f"  tap magnitude at most {tap_bound:.0f}, P_k at most {per_antenna:.3e} "
          f"(2^{math.log2(per_antenna):.2f}), P at most 2^{math.log2(4 * per_antenna):.2f}")
    energy = 4 * mca.PILOTS * 32768 ** 2 / mca.POINTS
    print(f"  all taps of one cell, four antennas, at most {energy:.3e} (2^{math.log2(energy):.2f})")

    cases = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    for case in ("fullscale", "workload"):
        streams = []
        for antenna in range(4):
            with open(os.path.join(cases, case, f"ant{antenna}.hex")) as handle:
                words = [int(line, 16) for line in handle if line.strip()]
            streams.append((np.array([(w >> 32) & 0xFF for w in words]),
                            np.array([w & 0xFFFFFFFF for w in words], dtype=np.int64)))
        with open(os.path.join(cases, case, "config.hex")) as handle:
            writes = [(int(line, 16) >> 8, int(line, 16) & 0xFF) for line in handle if line.strip()]
        block = mca.Block()
        mca.run_case(streams, writes, block)
        counts = {f"{kind} {stage}": n for (kind, stage), n in sorted(block.saturation.items()) if n}
        print(f"  case {case}: clamped components {counts or 'none'}")


REPORTS = {
    "ceiling": report_ceiling,
    "reading": report_sinr_reading,
    "fill": lambda: report_sinr_reading(edge_fill_bank, "edge fill"),
    "depth": report_depth,
    "second": report_second_cell,
    "scaling": report_scaling,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="*", default=list(REPORTS))
    for name in parser.parse_args().reports:
        REPORTS[name]()


if __name__ == "__main__":
    main()
