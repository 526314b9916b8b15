import numpy as np

import mca_model as mca

# Subcarrier spacings per delay tap: the pilots repeat every 6 subcarriers and
# the transform has 256 points, so one tap is 1/(1536 x 15 kHz).
SUBCARRIERS_PER_TAP_PERIOD = 6 * mca.POINTS


def subcarrier_frequency(subcarrier):
    """Offset from the carrier in subcarriers; the stream skips the DC carrier."""
    subcarrier = np.asarray(subcarrier)
    return np.where(subcarrier < 600, subcarrier - 600, subcarrier - 599)


def channel_response(paths, subcarrier=None):
    """Frequency response of paths given as (delay in taps, complex gain)."""
    if subcarrier is None:
        subcarrier = np.arange(mca.SUBCARRIERS)
    frequency = subcarrier_frequency(subcarrier)
    response = np.zeros(len(frequency), dtype=complex)
    for delay, gain in paths:
        response += gain * np.exp(-2j * np.pi * frequency * delay / SUBCARRIERS_PER_TAP_PERIOD)
    return response


def pilot_subcarriers(cell_id, tag):
    return 6 * np.arange(mca.PILOTS) + mca.pilot_group(cell_id, tag)


def pilot_values(cell_id, tag):
    """Port-0 pilots of unit magnitude."""
    s0, s1 = mca.pilot_signs(cell_id, tag)
    return (s0 + 1j * s1) / np.sqrt(2)


def qpsk(rng, count):
    return (rng.choice([-1, 1], count) + 1j * rng.choice([-1, 1], count)) / np.sqrt(2)


def cell_grid(cell_id, tag, paths, amplitude, load=0.0, rng=None):
    """One cell's resource elements at one antenna, before noise.

    Pilots have magnitude `amplitude`. With `load` above 0, every other
    subcarrier carries QPSK data at `load` times the pilot power.
    """
    response = channel_response(paths)
    grid = np.zeros(mca.SUBCARRIERS, dtype=complex)
    if load > 0:
        grid = amplitude * np.sqrt(load) * qpsk(rng, mca.SUBCARRIERS) * response
    pilots = pilot_subcarriers(cell_id, tag)
    grid[pilots] = amplitude * pilot_values(cell_id, tag) * response[pilots]
    return grid


def noise(rng, power, count=mca.SUBCARRIERS):
    scale = np.sqrt(power / 2)
    return scale * (rng.standard_normal(count) + 1j * rng.standard_normal(count))


def quantize(grid):
    """16-bit I and Q stream words, rounded and clipped to the two's complement range."""
    i = np.clip(np.round(grid.real), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(grid.imag), -32768, 32767).astype(np.int64)
    return mca.join_iq(np.stack([i, q], axis=-1))


def random_paths(rng, count, max_delay, spread_db=10.0):
    """A short multipath channel of unit mean power, first path at the given delay range."""
    delays = np.sort(rng.uniform(0, max_delay, count))
    delays -= delays[0] - rng.uniform(0, 4)
    decay = 10 ** (-spread_db * delays / max(max_delay, 1) / 10)
    gains = np.sqrt(decay) * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    gains /= np.sqrt(np.sum(np.abs(gains) ** 2))
    return list(zip(delays, gains))
