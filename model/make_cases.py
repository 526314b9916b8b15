import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mca_model as mca  # noqa: E402
import synthesis as syn  # noqa: E402

# Word 6 and 7 of sizes.hex extend the case format: STATUS and SYMBOLS as
# the bench must read them over the ring once the last result word is in.
SIZES_WORDS = 8

# Scheduling bounds. A cell takes at most 2,688 cycles; 3,000 leaves room for
# the top's own turn-around, so a symbol's processing has surely started by
# the time we count from.
CELL_CYCLES_BOUND = 3000
CELL_CYCLES = 2700
SWAP_CYCLES_BOUND = 100
NEXT_SYMBOL_DELAY = 5000
IDLE_AFTER_COMMIT = 1000

CASES_FOLDER = os.path.join("tests", "cases")
C24_FOLDER = os.path.join(CASES_FOLDER, "c24")

# REVIEW SYMBOL OF THE SINR CASE
REVIEW_TAG = 0x34                  # slot 6, symbol 4
REVIEW_STRONG = 5
REVIEW_WEAK = 17                   # same shift as cell 5
RANK_PAIR = 10


# SYMBOL DESCRIPTIONS
class Symbol:
    """One symbol of the four streams.

    `grids` holds the four antennas' complex resource elements; they are
    quantized to stream words when the case is written.
    """

    def __init__(self, tag, grids=None, words=None, gap=None, tags=None):
        self.tag = tag
        self.grids = grids
        self.words = words
        self.gap = gap
        self.tags = tags or [tag] * 4

    def antenna_words(self, antenna):
        if self.words is not None:
            return self.words[antenna]
        return syn.quantize(self.grids[antenna])


def air_symbol(tag, transmitters, noise_power, rng):
    """Sum of cells through their channels plus noise, per antenna.

    transmitters holds (cell_id, amplitude, paths per antenna, load).
    noise_power is a scalar or a per-subcarrier array.
    """
    grids = []
    for antenna in range(4):
        grid = np.zeros(mca.SUBCARRIERS, dtype=complex)
        for cell_id, amplitude, paths, load in transmitters:
            grid += syn.cell_grid(cell_id, tag, paths[antenna], amplitude, load, rng)
        power = np.broadcast_to(np.asarray(noise_power, dtype=float), (mca.SUBCARRIERS,))
        grid += np.sqrt(power) * syn.noise(rng, 1.0)
        grids.append(grid)
    return Symbol(tag, grids=grids)


def data_symbol(tag, rng, amplitude=3000.0):
    """A non-reference symbol of random QPSK, which the block drops."""
    grids = [amplitude * syn.qpsk(rng, mca.SUBCARRIERS) for _ in range(4)]
    return Symbol(tag, grids=grids)


def fixed_symbol(tag, words):
    return Symbol(tag, words=[np.asarray(words, dtype=np.int64)] * 4)


def list_config(cell_ids, ctrl, num_cells, thresh=0x40, acc_len=1):
    slots = [(False, 0)] * num_cells
    for slot, cell_id in cell_ids.items():
        slots[slot] = (True, cell_id)
    return mca.ConfigSet(ctrl=ctrl, thresh=thresh, acc_len=acc_len, slots=slots)


# TIMING
def schedule(symbols, cells_per_symbol):
    """Stream words with gaps, and the expected cycle count of the case.

    Reference symbols start NEXT_SYMBOL_DELAY after the latest cycle at which
    the previous one can have started processing, unless they carry a gap of
    their own. Other symbols follow the reference symbol before them without a
    gap.
    """
    cycle = 0
    last_start = None
    last_end = 0
    expected_end = 0
    gaps = []
    for symbol in symbols:
        gap = 0
        if mca.is_reference_tag(symbol.tag):
            if last_start is not None:
                gap = max(0, last_start + NEXT_SYMBOL_DELAY - cycle)
            if symbol.gap is not None:
                gap = symbol.gap
            start = cycle + gap
            captured = start + mca.SUBCARRIERS
            last_start = max(captured, last_end) + SWAP_CYCLES_BOUND
            last_end = last_start + cells_per_symbol * CELL_CYCLES_BOUND
            expected_end = max(captured, expected_end) + cells_per_symbol * CELL_CYCLES
        elif last_start is not None and cycle + mca.SUBCARRIERS > last_start + NEXT_SYMBOL_DELAY:
            raise ValueError("a dropped symbol overlaps the next reference symbol")
        gaps.append(gap)
        cycle += gap + mca.SUBCARRIERS
    return gaps, IDLE_AFTER_COMMIT + max(cycle, expected_end)


def stream_words(symbols, gaps, antenna):
    words = []
    tags = []
    iq = []
    for symbol, gap in zip(symbols, gaps):
        values = symbol.antenna_words(antenna)
        for index, value in enumerate(values):
            word_gap = gap if index == 0 else 0
            tag = symbol.tags[antenna]
            words.append((word_gap << 40) | (tag << 32) | int(value))
            tags.append(tag)
            iq.append(int(value))
    return words, np.array(tags), np.array(iq, dtype=np.int64)


# WRITING
def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_case(name, symbols, ring_writes, root, num_cells=mca.NUM_CELLS):
    registers = mca.RegisterFile(num_cells)
    committed = [c for c in (registers.write(a, d) for a, d in ring_writes) if c is not None]
    final = committed[-1]
    cells_per_symbol = len(final.valid_slots())
    gaps, cycles = schedule(symbols, cells_per_symbol)

    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    lines = None
    for antenna in range(4):
        words, _, _ = stream_words(symbols, gaps, antenna)
        write_hex(os.path.join(folder, f"ant{antenna}.hex"), words, 14)
        lines = len(words)
    config_words = [(address << 8) | data for address, data in ring_writes]
    write_hex(os.path.join(folder, "config.hex"), config_words, 4)

    # Expected words come from the files as written, so that the bench and
    # the model read the same stimulus.
    streams = []
    for antenna in range(4):
        words = read_hex(os.path.join(folder, f"ant{antenna}.hex"))
        tags = np.array([(w >> 32) & 0xFF for w in words])
        iq = np.array([w & 0xFFFFFFFF for w in words], dtype=np.int64)
        streams.append((tags, iq))
    writes = [(w >> 8, w & 0xFF) for w in read_hex(os.path.join(folder, "config.hex"))]
    block = mca.Block(cells=num_cells)
    expected = mca.run_case(streams, writes, block)
    write_hex(os.path.join(folder, "expect.hex"), expected, 16)

    sizes = [lines, len(config_words), len(expected), block.symbols, cells_per_symbol,
             IDLE_AFTER_COMMIT, block.status, block.symbols & 0xFF]
    assert len(sizes) == SIZES_WORDS
    write_hex(os.path.join(folder, "sizes.hex"), sizes, 8)
    return block, expected, cycles


# CASES
def unit_paths(rng, delays, antennas=4):
    """Paths of equal power and random phase at fixed delays, same at every antenna."""
    result = []
    for _ in range(antennas):
        phases = np.exp(2j * np.pi * rng.uniform(0, 1, len(delays)))
        gains = phases / np.sqrt(len(delays))
        result.append(list(zip(delays, gains)))
    return result


def case_workload(rng, num_cells, listed=None):
    cell_ids = [0, 1, 2, 3, 4, 503, 6, 7, 13, 9, 100, 77, 12, 255, 301, 18,
                256, 419, 392, 500, 327, 20, 44, 5]
    slots = rng.permutation(num_cells)
    level_db = np.linspace(0.0, -30.0, num_cells)
    reference = 3000.0
    transmitters = []
    for cell_id, level in zip(cell_ids, level_db):
        paths = [syn.random_paths(rng, int(rng.integers(1, 4)), 40.0) for _ in range(4)]
        transmitters.append((cell_id, reference * 10 ** (level / 20), paths, 0.1))
    noise_power = reference ** 2 * 10 ** (-35.0 / 10)

    listed_ids = cell_ids[:listed or num_cells]
    config = list_config({int(slot): cell_id for slot, cell_id in zip(slots, listed_ids)},
                         ctrl=mca.CTRL_ENABLE | mca.CTRL_PROFILE, num_cells=num_cells, acc_len=2)
    symbols = [
        data_symbol(mca.make_tag(5, 6), rng),
        air_symbol(mca.make_tag(6, 0), transmitters, noise_power, rng),
        data_symbol(mca.make_tag(6, 1), rng),
        air_symbol(mca.make_tag(6, 4), transmitters, noise_power, rng),
    ]
    return symbols, mca.config_writes(config)


def case_workload23(rng, num_cells):
    # The workload's symbols and set, with the slot of its weakest cell left
    # invalid. That cell stays on air, unlisted.
    return case_workload(rng, num_cells, listed=num_cells - 1)


def flat_cell_words(cell_id, tag, values):
    """Pilot words whose LS estimate is exactly values[antenna] on every pilot."""
    s0, s1 = mca.pilot_signs(cell_id, tag)
    words = []
    for value_i, value_q in values:
        pilots = np.stack([value_i * s0 - value_q * s1, value_i * s1 + value_q * s0], axis=-1)
        words.append(pilots[:, 0] + 1j * pilots[:, 1])
    return words


def flat_cell_power(value):
    ls = np.tile(np.asarray(value, dtype=np.int64), (mca.PILOTS, 1))
    return mca.tap_powers(mca.forward_transform(mca.load_bank(ls)))


def power_rsrp(power, thresh):
    floor = mca.noise_floor(power)
    mask = mca.head_mask(power, mca.threshold(floor, thresh))
    return mca.cell_metrics(power, floor, mask)[0]


def flat_values_for(rsrp, thresh):
    """Four per-antenna LS constants whose flat cell reports exactly this RSRP.

    The transform's rounding leaves no closed form, so we search. Three
    antennas of about equal size bring the RSRP 3,000 to 12,000 short of the
    goal, and a small fourth constant is tried over a square until the RSRP
    is hit, for one base after another.
    """
    unit = power_rsrp(flat_cell_power((1000, 0)), thresh) / 1000 ** 2
    share = math.isqrt(int(rsrp / unit / 6))
    for drop in range(4 * share):
        for drop_i in range(drop + 1):
            values = [(share, share), (share + 1, share - 1),
                      (share + 2 - drop_i, share - 2 - drop + drop_i)]
            base = sum(flat_cell_power(value) for value in values)
            gap = rsrp - power_rsrp(base, thresh)
            if gap > 12000:
                raise ValueError(f"no flat cell found with RSRP {rsrp}")
            if gap < 3000:
                continue
            radius = math.isqrt(int(gap / unit)) + 8
            for i in range(radius + 1):
                for q in range(radius + 1):
                    if power_rsrp(base + flat_cell_power((i, q)), thresh) == rsrp:
                        return values + [(i, q)]
    raise ValueError(f"no flat cell found with RSRP {rsrp}")


def review_symbol(tag, rng):
    """A strong flat cell, a cell 20 dB weaker of the same shift, noise 30 dB below.

    Cell 10 is written without noise so that its LS estimate is a constant
    per antenna, and the constants are picked so that its RSRP is the strong
    cell's with bit 2 inverted.
    """
    strong = 6000.0
    noise_power = np.full(mca.SUBCARRIERS, strong ** 2 * 10 ** (-30.0 / 10))
    noise_power[mca.pilot_group(RANK_PAIR, tag)::6] = 0.0
    transmitters = [(REVIEW_STRONG, strong, unit_paths(rng, [0.0]), 0.0),
                    (REVIEW_WEAK, strong / 10, unit_paths(rng, [7.0]), 0.0)]
    symbol = air_symbol(tag, transmitters, noise_power, rng)

    memories = [mca.capture_symbol(syn.quantize(grid)) for grid in symbol.grids]
    strong_rsrp = mca.process_cell(memories, REVIEW_STRONG, tag, 0x40).s0
    # Cell 10 sits in the lower slot and must hold the smaller RSRP of the
    # pair. An inversion on only one side of the rank's compare then swaps the
    # pair as well.
    if not strong_rsrp & 4:
        raise ValueError("the strong cell's RSRP has bit 2 clear; move cell 10 to slot 1")
    target = strong_rsrp ^ 4
    pilots = syn.pilot_subcarriers(RANK_PAIR, tag)
    values = flat_values_for(target, 0x40)
    for grid, words in zip(symbol.grids, flat_cell_words(RANK_PAIR, tag, values)):
        grid[pilots] = words

    memories = [mca.capture_symbol(syn.quantize(grid)) for grid in symbol.grids]
    if mca.process_cell(memories, RANK_PAIR, tag, 0x40).s0 != target:
        raise ValueError("cell 10 misses its RSRP in the written symbol")
    return symbol


def case_sinr(rng, num_cells):
    # Zero data. In the SINR symbols the noise lies on each cell's own pilot
    # group only, so cells 5 and 10 see exactly the SINR they are given; cell
    # 17 is sent in the review symbol only.
    cells = {0: RANK_PAIR, 1: REVIEW_STRONG, 2: REVIEW_WEAK}
    amplitude = 3000.0
    targets = [(-5.0, 0.0), (10.0, 20.0), (30.0, None)]
    paths = {REVIEW_STRONG: unit_paths(rng, [2.0]), RANK_PAIR: unit_paths(rng, [0.0, 7.0])}
    symbols = []
    for number, pair in enumerate(targets):
        tag = mca.make_tag(3 + 2 * number, 0)
        noise_power = np.zeros(mca.SUBCARRIERS)
        for cell_id, sinr_db in zip(paths, pair):
            if sinr_db is not None:
                group = mca.pilot_group(cell_id, tag)
                noise_power[group::6] = amplitude ** 2 * 10 ** (-sinr_db / 10)
        transmitters = [(cell_id, amplitude, cell_paths, 0.0) for cell_id, cell_paths in paths.items()]
        symbols.append(air_symbol(tag, transmitters, noise_power, rng))

    # The review symbol goes third, so that the last symbol's order shows the
    # rank of the pair that it sets.
    symbols.insert(2, review_symbol(REVIEW_TAG, rng))
    config = list_config(cells, ctrl=mca.CTRL_ENABLE, num_cells=num_cells, acc_len=1)
    return symbols, mca.config_writes(config)


def full_scale_pilots(cell_id, tag, pattern):
    words = np.zeros(mca.SUBCARRIERS, dtype=np.int64)
    s0, s1 = mca.pilot_signs(cell_id, tag)
    if pattern == "matched":
        i = np.where(s0 < 0, -32768, 32767)
        q = np.where(s1 < 0, -32768, 32767)
    elif pattern == "edge":
        # LS of -32,766 in I on even pilots and in Q on odd pilots. Forward stage 0
        # pairs pilots m and m + 128, so it halves sums of both components to
        # -32,766, one above its lower clamp, where a clamp set even a little
        # higher would act.
        even = np.arange(mca.PILOTS) % 2 == 0
        value_i = np.where(even, -32766, 0)
        value_q = np.where(even, 0, -32766)
        i = value_i * s0 - value_q * s1
        q = value_i * s1 + value_q * s0
    else:
        i = np.full(mca.PILOTS, -32768)
        q = np.full(mca.PILOTS, -32768)
    words[syn.pilot_subcarriers(cell_id, tag)] = mca.join_iq(np.stack([i, q], axis=-1))
    return words


def case_fullscale(rng, num_cells):
    # Two cells of one shift, so the second reads what the first one's
    # saturated cancellation left.
    cells = {0: 14, 1: 20}
    symbols = []
    tag = mca.make_tag(1, 0)
    symbols.append(fixed_symbol(tag, full_scale_pilots(14, tag, "matched")))
    tag = mca.make_tag(1, 4)
    symbols.append(fixed_symbol(tag, full_scale_pilots(14, tag, "corner")))
    tag = mca.make_tag(2, 0)
    symbols.append(fixed_symbol(tag, np.zeros(mca.SUBCARRIERS, dtype=np.int64)))
    tag = mca.make_tag(2, 4)
    symbols.append(fixed_symbol(tag, full_scale_pilots(14, tag, "edge")))
    config = list_config(cells, ctrl=mca.CTRL_ENABLE | mca.CTRL_PROFILE, num_cells=num_cells, acc_len=1)
    return symbols, mca.config_writes(config)


def case_config(rng, num_cells):
    # Above 16 slots the sets reach into the upper slots, whose numbers need
    # bit 4 of the record's slot field.
    upper = num_cells > 16
    amplitude = 3000.0
    empty = list_config({}, ctrl=mca.CTRL_ENABLE, num_cells=num_cells)
    repeated = list_config({0: 17, 1: 40, 22 if upper else 2: 17}, ctrl=mca.CTRL_ENABLE | mca.CTRL_PROFILE,
                           num_cells=num_cells, thresh=0x10, acc_len=4)
    out_of_range = list_config({0: 17, 19 if upper else 3: 510}, ctrl=mca.CTRL_ENABLE | mca.CTRL_PROFILE,
                               num_cells=num_cells, thresh=0x10, acc_len=4)
    valid = list_config({0: 17, 13 if upper else 3: 40, 21 if upper else 9: 211}, ctrl=mca.CTRL_ENABLE,
                        num_cells=num_cells, acc_len=1)
    writes = []
    for config in (empty, repeated, out_of_range, valid):
        writes += mca.config_writes(config)

    transmitters = []
    for cell_id, level_db in ((17, 0.0), (40, -6.0), (211, -12.0), (6, -3.0)):
        paths = [syn.random_paths(rng, 2, 30.0) for _ in range(4)]
        transmitters.append((cell_id, amplitude * 10 ** (level_db / 20), paths, 0.0))
    noise_power = amplitude ** 2 * 10 ** (-25.0 / 10)
    symbols = [air_symbol(mca.make_tag(11, 4), transmitters, noise_power, rng)]
    return symbols, writes


# SHARED PILOTS
# Levels per subcarrier against the noise. The pilots lie below the noise, so
# a listed cell that is not sent keeps no tap even where cells of its shift
# are on air.
SHIFT_NOISE = 3000.0
SHIFT_STRONG = (5, -3.0, 0.0)      # cell ID, level in dB, path delay in taps
SHIFT_THIRD = (23, -8.0, 2.0)      # shift 5


def shift_case(rng, cells, sent, tags, ctrl, num_cells):
    """Two symbols of the given cells, each on one path; the first runs in slot order.

    cells maps slot to (cell ID, level in dB, delay). Only the IDs in `sent`
    are on air.
    """
    config = list_config({slot: cell_id for slot, (cell_id, _, _) in cells.items()}, ctrl=ctrl,
                         num_cells=num_cells)
    transmitters = [(cell_id, SHIFT_NOISE * 10 ** (level / 20), unit_paths(rng, [delay]), 0.0)
                    for cell_id, level, delay in cells.values() if cell_id in sent]
    symbols = [air_symbol(tag, transmitters, SHIFT_NOISE ** 2, rng) for tag in tags]
    return symbols, mca.config_writes(config)


def case_shift_same(rng, num_cells):
    # Cell 17 follows cell 5 of its shift in both symbols, and cell 10 of
    # shift 4 comes between them once the RSRPs rank the cells.
    cells = {0: SHIFT_STRONG, 1: (17, -13.0, 7.0), 2: (10, -6.0, 3.0)}
    return shift_case(rng, cells, {5, 17, 10}, [mca.make_tag(8, 0), mca.make_tag(8, 4)],
                      mca.CTRL_ENABLE | mca.CTRL_PROFILE, num_cells)


def case_shift_apart(rng, num_cells):
    # The weak cell 16 is of shift 4, and cell 23 of shift 5 follows cell 5.
    cells = {0: SHIFT_STRONG, 1: (16, -13.0, 7.0), 2: SHIFT_THIRD}
    return shift_case(rng, cells, {5, 16, 23}, [mca.make_tag(9, 4), mca.make_tag(10, 0)],
                      mca.CTRL_ENABLE, num_cells)


def case_shift_absent(rng, num_cells):
    # Cell 11 of shift 5 is listed in slot 0 but never sent, so it goes
    # first in the first symbol and keeps no tap, and last in the second.
    cells = {0: (11, 0.0, 0.0), 1: SHIFT_STRONG, 2: SHIFT_THIRD}
    return shift_case(rng, cells, {5, 23}, [mca.make_tag(12, 0), mca.make_tag(12, 4)],
                      mca.CTRL_ENABLE, num_cells)


def record_headers(words):
    headers = []
    position = 0
    while position < len(words):
        headers.append(words[position])
        position += 67 if words[position] & 1 else 3
    return headers


def check_shift_case(name, expected, named, flag):
    """Stops the generator when a case no longer shows what it is named for.

    Every record of cell `named` must read `flag`, and at least one record
    must read 1 with its earlier cell keeping taps, so that a block that never
    sets the flag fails the case too.
    """
    headers = record_headers(expected)
    cells = [((h >> 41) & 0x1FF, (h >> 50) & 0x1F, (h >> 25) & 0xFF, (h >> 1) & 1) for h in headers]
    if [f for c, _, _, f in cells if c == named] != [flag] * (len(cells) // 3):
        raise ValueError(f"{name}: cell {named} does not read {flag} in every symbol: {cells}")
    if not any(f for _, _, _, f in cells):
        raise ValueError(f"{name}: no record reads 1: {cells}")
    if name == "shift_absent" and (cells[0][0], cells[0][2]) != (11, 0):
        raise ValueError(f"{name}: cell 11 is not first with no tap kept: {cells}")


# CANCELLATION OVER A FULL LIST
# Four cells of each frequency shift, 6 dB apart, in slots drawn at random.
# Only the pilots are on air, so a cell reads nothing of the other shifts, and
# what it reads of its own shift is the cancellation residue of the cells
# before it. One listed cell is never sent.
CELLS_BY_SHIFT = [
    (6, 258, 480, 102),
    (1, 301, 415, 157),
    (2, 434, 500, 212),
    (255, 3, 327, 93),
    (256, 4, 370, 130),
    (503, 5, 419, 161),
]
CELLS_ABSENT = 434
CELLS_STEP_DB = 6.0


def case_cells(rng, num_cells):
    amplitude = 3000.0
    transmitters = []
    cell_ids = []
    for shift, row in enumerate(CELLS_BY_SHIFT):
        for step, cell_id in enumerate(row):
            level = -float(shift) - CELLS_STEP_DB * step
            paths = [syn.random_paths(rng, int(rng.integers(1, 4)), 30.0) for _ in range(4)]
            if cell_id != CELLS_ABSENT:
                transmitters.append((cell_id, amplitude * 10 ** (level / 20), paths, 0.0))
            cell_ids.append(cell_id)
    slots = rng.permutation(num_cells)
    noise_power = amplitude ** 2 * 10 ** (-40.0 / 10)
    config = list_config({int(slot): cell_id for slot, cell_id in zip(slots, cell_ids)},
                         ctrl=mca.CTRL_ENABLE | mca.CTRL_PROFILE, num_cells=num_cells, acc_len=2)
    symbols = [
        air_symbol(mca.make_tag(2, 0), transmitters, noise_power, rng),
        data_symbol(mca.make_tag(2, 1), rng),
        air_symbol(mca.make_tag(2, 4), transmitters, noise_power, rng),
    ]
    return symbols, mca.config_writes(config)


def check_cells_case(expected, num_cells):
    """Stops the generator when the case no longer cancels over a full list.

    Both symbols must carry every slot, the absent cell must keep no tap, and
    in the second symbol, which runs by RSRP, every shift must hold a record
    that reads shared_pilots 1.
    """
    headers = record_headers(expected)
    if len(headers) != 2 * num_cells:
        raise ValueError(f"cells: {len(headers)} records, expected {2 * num_cells}")
    for header in headers:
        if (header >> 41) & 0x1FF == CELLS_ABSENT and (header >> 25) & 0xFF:
            raise ValueError(f"cells: the absent cell {CELLS_ABSENT} keeps a tap")
    marked = {mca.frequency_shift((h >> 41) & 0x1FF) for h in headers[num_cells:] if (h >> 1) & 1}
    if marked != set(range(mca.SHIFTS)):
        raise ValueError(f"cells: shared_pilots reads 1 in the second symbol only for shifts {sorted(marked)}")


# CAPTURE AT A SWAP
# One cell whose ID is divisible by 6, so that in symbol 0 its pilot 0 lies on
# subcarrier 0, the first word of the symbol. The testbench plays the symbols
# in its own order and timing, and each record depends on its symbol alone.
SWAP_CELL = 42
SWAP_SLOT = 5
SWAP_SYMBOLS = 4


def case_swap_word(rng, num_cells):
    amplitude = 3000.0
    paths = [syn.random_paths(rng, 2, 20.0) for _ in range(4)]
    noise_power = amplitude ** 2 * 10 ** (-20.0 / 10)
    config = list_config({SWAP_SLOT: SWAP_CELL}, ctrl=mca.CTRL_ENABLE, num_cells=num_cells)
    symbols = [air_symbol(mca.make_tag(slot, 0), [(SWAP_CELL, amplitude, paths, 0.0)], noise_power, rng)
               for slot in range(1, SWAP_SYMBOLS + 1)]
    return symbols, mca.config_writes(config)


def swap_figures(memories, tag):
    result = mca.process_cell(memories, SWAP_CELL, tag, 0x40)
    return result.s0, result.s1, result.s2, result.kept, result.floor


def check_swap_case(symbols):
    """Stops the generator when another symbol's first word would not change a record.

    The first word of every other symbol, put into subcarrier 0 of one antenna
    or of all four, must change the cell's figures.
    """
    for symbol in symbols:
        words = [np.asarray(symbol.antenna_words(antenna)) for antenna in range(4)]
        right = swap_figures([mca.capture_symbol(w) for w in words], symbol.tag)
        for other in symbols:
            if other is symbol:
                continue
            for antennas in ((0, 1, 2, 3), (0,), (1,), (2,), (3,)):
                changed = [w.copy() for w in words]
                for antenna in antennas:
                    changed[antenna][0] = other.antenna_words(antenna)[0]
                if swap_figures([mca.capture_symbol(w) for w in changed], symbol.tag) == right:
                    raise ValueError(f"swap_word: the first word of tag {other.tag:02x} on antennas {antennas} "
                                     f"leaves the record of tag {symbol.tag:02x} unchanged")


# CAPTURES WITH UNEQUAL TAGS DURING A SYMBOL
# A takes about 16,000 cycles for its six cells. B, with another tag on
# antenna 3, and C complete while A is processed. D starts 24,000 cycles after
# the last word of A, once A has ended.
BUSY_CELLS = {0: 30, 1: 7, 2: 130, 3: 211, 4: 58, 5: 341}
BUSY_GAP = 2000                    # from the last word of A to B, and of B to C
BUSY_LATE = 17600                  # from the last word of C to D


def case_tag_busy(rng, num_cells):
    amplitude = 3000.0
    transmitters = []
    for number, cell_id in enumerate(BUSY_CELLS.values()):
        paths = [syn.random_paths(rng, 2, 30.0) for _ in range(4)]
        transmitters.append((cell_id, amplitude * 10 ** (-3.0 * number / 20), paths, 0.0))
    noise_power = amplitude ** 2 * 10 ** (-25.0 / 10)
    config = list_config(BUSY_CELLS, ctrl=mca.CTRL_ENABLE, num_cells=num_cells)

    symbols = [air_symbol(mca.make_tag(slot, symbol), transmitters, noise_power, rng)
               for slot, symbol in ((1, 0), (1, 4), (2, 0), (2, 4))]
    symbols[1].tags = [symbols[1].tag] * 3 + [mca.make_tag(7, 4)]
    for symbol, gap in zip(symbols[1:], (BUSY_GAP, BUSY_GAP, BUSY_LATE)):
        symbol.gap = gap
    return symbols, mca.config_writes(config)


SHIFT_CHECKS = {
    "shift_same": (17, 1),
    "shift_apart": (16, 0),
    "shift_absent": (5, 0),
}

CASES = {
    "workload": (case_workload, 1),
    "sinr": (case_sinr, 2),
    "fullscale": (case_fullscale, 3),
    "config": (case_config, 4),
    "shift_same": (case_shift_same, 5),
    "shift_apart": (case_shift_apart, 6),
    "shift_absent": (case_shift_absent, 7),
    "swap_word": (case_swap_word, 9),
    "tag_busy": (case_tag_busy, 10),
}

# The derivative mca_top_c24 runs the same cases over its 24 slots, and two more.
# workload23 takes the workload's seed, so that its symbols are the workload's.
CASES_C24 = dict(CASES, cells=(case_cells, 8), workload23=(case_workload23, 1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--cells", type=int, choices=(mca.NUM_CELLS, mca.NUM_CELLS_C24), default=mca.NUM_CELLS,
                        help="slots of the build: 12 for mca_top, 24 for mca_top_c24")
    parser.add_argument("--root", help=f"default {CASES_FOLDER}, or {C24_FOLDER} for 24 slots")
    options = parser.parse_args()
    derivative = options.cells == mca.NUM_CELLS_C24
    cases = CASES_C24 if derivative else CASES
    root = options.root or (C24_FOLDER if derivative else CASES_FOLDER)

    total = 0
    for name in options.cases or list(cases):
        builder, seed = cases[name]
        symbols, writes = builder(np.random.default_rng(seed), options.cells)
        block, expected, cycles = write_case(name, symbols, writes, root, options.cells)
        if name in SHIFT_CHECKS:
            check_shift_case(name, expected, *SHIFT_CHECKS[name])
        if name == "cells":
            check_cells_case(expected, options.cells)
        if name == "swap_word":
            check_swap_case(symbols)
        total += cycles
        print(f"{name}: {block.symbols} symbols, {block.cells} cells, {len(expected)} result words, "
              f"STATUS 0x{block.status:02x}, about {cycles} cycles")
    print(f"total: about {total} cycles")


if __name__ == "__main__":
    main()
