import math

import numpy as np

# SIZES
NUM_CELLS = 12                     # mca_top
NUM_CELLS_C24 = 24                 # the derivative mca_top_c24
SUBCARRIERS = 1200
PILOTS = 200
POINTS = 256
STAGES = 8
HEAD_TAPS = 128
FLOOR_FIRST = 160
FLOOR_LAST = 223
WRAP_TAPS = 32
BUFFER_WORDS = 1024
GOLD_ADVANCE = 1620
MAX_CELL_ID = 503

SAT16 = 32767
SINR_MAX = (1 << 23) - 1
WORD32_MAX = (1 << 32) - 1
RECORD_TYPE = 0xA
SHIFTS = 6

# REGISTERS
REG_ID = 0x00
REG_CTRL = 0x01
REG_THRESH = 0x02
REG_ACC_LEN = 0x03
REG_COMMIT = 0x04
REG_STATUS = 0x05
REG_SYMBOLS = 0x06
REG_CELLS = 0x07
REG_CELL_BASE = 0x10

CTRL_ENABLE = 0x01
CTRL_PROFILE = 0x02

STATUS_DUPLICATE = 0x01
STATUS_RANGE = 0x02
STATUS_SHORT = 0x04
STATUS_LONG = 0x08
STATUS_TAG_MISMATCH = 0x10
STATUS_APPLIED = 0x20
STATUS_COMMIT_LOST = 0x40

# Keep rules of the inverse transform's first stage. "mirror" is the contract;
# the other two serve the signal notes only.
KEEP_HEAD = "head"
KEEP_MIRROR = "mirror"
KEEP_ALL = "all"


def sat16(values):
    return np.clip(values, -SAT16, SAT16)


def bitrev8(value):
    result = 0
    for bit in range(STAGES):
        result = (result << 1) | ((value >> bit) & 1)
    return result


BITREV = np.array([bitrev8(address) for address in range(POINTS)], dtype=np.int64)


# TAG FIELDS
def tag_slot(tag):
    return (tag >> 3) & 0x1F


def tag_symbol(tag):
    return tag & 0x7


def make_tag(slot, symbol):
    return ((slot & 0x1F) << 3) | (symbol & 0x7)


def is_reference_tag(tag):
    return tag_symbol(tag) in (0, 4) and tag_slot(tag) <= 19


# IQ WORDS
def split_iq(words):
    words = np.asarray(words, dtype=np.int64) & 0xFFFFFFFF
    i = (words >> 16) & 0xFFFF
    q = words & 0xFFFF
    i = np.where(i >= 0x8000, i - 0x10000, i)
    q = np.where(q >= 0x8000, q - 0x10000, q)
    return np.stack([i, q], axis=-1)


def join_iq(values):
    values = np.asarray(values, dtype=np.int64)
    return ((values[..., 0] & 0xFFFF) << 16) | (values[..., 1] & 0xFFFF)


# GOLD SEQUENCE
# The 31-bit state holds x(n) in bit 0 up to x(n + 30) in bit 30.
def _x1_step(state):
    feedback = ((state >> 3) ^ state) & 1
    return (state >> 1) | (feedback << 30)


def _x2_step(state):
    feedback = ((state >> 3) ^ (state >> 2) ^ (state >> 1) ^ state) & 1
    return (state >> 1) | (feedback << 30)


def _advance(step, state, count):
    for _ in range(count):
        state = step(state)
    return state


# The advance is linear over GF(2): x1 lands on a constant, x2 on a fixed
# matrix times c_init, one column per c_init bit.
X1_ADVANCED = _advance(_x1_step, 1, GOLD_ADVANCE)
X2_ADVANCE_COLUMNS = [_advance(_x2_step, 1 << bit, GOLD_ADVANCE) for bit in range(31)]


def c_init(cell_id, slot, symbol):
    return 1024 * (7 * (slot + 1) + symbol + 1) * (2 * cell_id + 1) + 2 * cell_id + 1


def x2_advanced(init):
    state = 0
    for bit in range(31):
        if (init >> bit) & 1:
            state ^= X2_ADVANCE_COLUMNS[bit]
    return state


def gold_bits(cell_id, slot, symbol, count=2 * PILOTS):
    """c(20) .. c(20 + count - 1) of the cell's sequence in one symbol."""
    x1 = X1_ADVANCED
    x2 = x2_advanced(c_init(cell_id, slot, symbol))
    bits = np.zeros(count, dtype=np.int64)
    for n in range(count):
        bits[n] = (x1 ^ x2) & 1
        x1 = _x1_step(x1)
        x2 = _x2_step(x2)
    return bits


def pilot_signs(cell_id, tag):
    bits = gold_bits(cell_id, tag_slot(tag), tag_symbol(tag))
    s0 = 1 - 2 * bits[0::2]
    s1 = 1 - 2 * bits[1::2]
    return s0, s1


def pilot_group(cell_id, tag):
    shift = 0 if tag_symbol(tag) == 0 else 3
    return (shift + cell_id % 6) % 6


# CAPTURE MAPPING
def buffer_address(subcarrier):
    group = subcarrier % 6
    pilot = subcarrier // 6
    return 100 * group + pilot // 2, pilot % 2


def capture_symbol(iq_words):
    """Symbol buffer as 1,024 words of two 32-bit halves, from 1,200 stream words."""
    iq_words = np.asarray(iq_words, dtype=np.int64)
    if iq_words.shape != (SUBCARRIERS,):
        raise ValueError("a captured symbol has exactly 1,200 words")
    memory = np.zeros((BUFFER_WORDS, 2), dtype=np.int64)
    address, half = buffer_address(np.arange(SUBCARRIERS))
    memory[address, half] = iq_words & 0xFFFFFFFF
    return memory


def buffer_word(memory, address):
    return (int(memory[address, 1]) << 32) | int(memory[address, 0])


def read_pilots(memory, group):
    """The group's 200 pilots as (I, Q) rows, pilot m in row m."""
    words = memory[100 * group:100 * group + 100].reshape(-1)
    return split_iq(words)


def write_pilots(memory, group, values):
    memory[100 * group:100 * group + 100] = join_iq(values).reshape(100, 2)


# LEAST-SQUARES ESTIMATE
def ls_estimate(received, s0, s1, saturation=None):
    y_i = received[:, 0]
    y_q = received[:, 1]
    ls = np.stack([(s0 * y_i + s1 * y_q) >> 1, (s0 * y_q - s1 * y_i) >> 1], axis=-1)
    _count_saturation(saturation, ("ls", 0), ls)
    return sat16(ls)


# TWIDDLES
def _round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


COS_TABLE = np.array([_round_half_away(32767 * math.cos(2 * math.pi * t / POINTS))
                      for t in range(POINTS // 2)], dtype=np.int64)
SIN_TABLE = np.array([_round_half_away(32767 * math.sin(2 * math.pi * t / POINTS))
                      for t in range(POINTS // 2)], dtype=np.int64)


def _stage_indices(stage, span, shift):
    butterfly = np.arange(POINTS // 2)
    i0 = (butterfly // span) * 2 * span + (butterfly % span)
    return i0, i0 + span, (butterfly % span) << shift


FORWARD_STAGES = [_stage_indices(s, 128 >> s, s) for s in range(STAGES)]
INVERSE_STAGES = [_stage_indices(s, 1 << s, STAGES - 1 - s) for s in range(STAGES)]


def _count_saturation(counts, key, values):
    if counts is not None:
        counts[key] = counts.get(key, 0) + int(np.count_nonzero(np.abs(values) > SAT16))


# FORWARD TRANSFORM
def load_bank(ls):
    bank = np.zeros((POINTS, 2), dtype=np.int64)
    bank[:PILOTS] = ls
    return bank


def forward_transform(bank, saturation=None):
    """Radix-2 DIF, natural order in, bit-reversed order out, 1/2 per stage."""
    x = np.array(bank, dtype=np.int64)
    for stage, (i0, i1, t) in enumerate(FORWARD_STAGES):
        a = x[i0]
        b = x[i1]
        total = (a + b) >> 1
        d = a - b
        c = COS_TABLE[t]
        s = SIN_TABLE[t]
        product = np.stack([(d[:, 0] * c - d[:, 1] * s) >> 16,
                            (d[:, 0] * s + d[:, 1] * c) >> 16], axis=-1)
        _count_saturation(saturation, ("forward", stage), np.concatenate([total, product]))
        out = np.empty_like(x)
        out[i0] = sat16(total)
        out[i1] = sat16(product)
        x = out
    return x


def taps_from_bank(bank):
    """Tap n of the delay profile, from bank address bitrev8(n)."""
    return bank[BITREV]


# TAP POWER
def tap_powers(bank):
    taps = taps_from_bank(bank)
    return taps[:, 0] * taps[:, 0] + taps[:, 1] * taps[:, 1]


# FLOOR, THRESHOLD AND MASK
def noise_floor(power):
    total = int(np.sum(power[FLOOR_FIRST:FLOOR_LAST + 1]))
    return total >> 6


def threshold(floor, thresh):
    return (floor * thresh) >> 4


def head_mask(power, limit):
    return power[:HEAD_TAPS] > limit


def kept_taps(mask, rule=KEEP_MIRROR):
    keep = np.zeros(POINTS, dtype=bool)
    if rule == KEEP_ALL:
        keep[:] = True
        return keep
    keep[:HEAD_TAPS] = mask
    if rule == KEEP_MIRROR:
        for j in range(1, WRAP_TAPS + 1):
            keep[POINTS - j] = mask[j]
    elif rule != KEEP_HEAD:
        raise ValueError("unknown keep rule")
    return keep


# INVERSE TRANSFORM
def inverse_transform(bank, keep, saturation=None):
    """Radix-2 DIT, bit-reversed order in, natural order out, unscaled."""
    keep_by_address = np.asarray(keep, dtype=bool)[BITREV]
    x = np.where(keep_by_address[:, None], np.asarray(bank, dtype=np.int64), 0)
    for stage, (i0, i1, t) in enumerate(INVERSE_STAGES):
        a = x[i0]
        b = x[i1]
        c = COS_TABLE[t]
        s = SIN_TABLE[t]
        p = np.stack([(b[:, 0] * c + b[:, 1] * s) >> 15,
                      (b[:, 1] * c - b[:, 0] * s) >> 15], axis=-1)
        upper = a + p
        lower = a - p
        _count_saturation(saturation, ("inverse", stage), np.concatenate([upper, lower]))
        out = np.empty_like(x)
        out[i0] = sat16(upper)
        out[i1] = sat16(lower)
        x = out
    return x


# CANCELLATION
def remodulate(estimate, s0, s1):
    h_i = estimate[:, 0]
    h_q = estimate[:, 1]
    return np.stack([h_i * s0 - h_q * s1, h_i * s1 + h_q * s0], axis=-1)


def cancel(memory, group, estimate, s0, s1, saturation=None):
    received = read_pilots(memory, group)
    residual = received - remodulate(estimate[:PILOTS], s0, s1)
    _count_saturation(saturation, ("cancel", 0), residual)
    write_pilots(memory, group, sat16(residual))


# METRICS
def cell_metrics(power, floor, mask):
    taps = np.nonzero(mask)[0]
    excess = [max(0, int(power[n]) - floor) for n in taps]
    s0 = sum(excess)
    s1 = sum(int(n) * e for n, e in zip(taps, excess))
    s2 = sum(int(n) * int(n) * e for n, e in zip(taps, excess))
    return s0, s1, s2, len(taps)


def window_figures(a0, a1, a2, af):
    sinr = SINR_MAX if af == 0 else min(SINR_MAX, a0 // af)
    if a0 == 0:
        return sinr, 0, 0
    mean = (a1 << 8) // a0
    rms = math.isqrt(max(0, ((a2 << 16) // a0) - mean * mean))
    return sinr, mean, rms


def effective_acc_len(acc_len):
    return min(8, max(1, acc_len))


class Window:
    def __init__(self):
        self.clear()

    def clear(self):
        self.a0 = 0
        self.a1 = 0
        self.a2 = 0
        self.af = 0
        self.count = 0

    def add(self, s0, s1, s2, floor, acc_len):
        # Clear on count >= length, not ==, so that a lowered ACC_LEN never
        # lets the count run past the 4-bit record field.
        if self.count >= effective_acc_len(acc_len):
            self.clear()
        self.a0 += s0
        self.a1 += s1
        self.a2 += s2
        self.af += floor
        self.count += 1

    def figures(self):
        return window_figures(self.a0, self.a1, self.a2, self.af)


# RESULT WORDS
def record_words(slot, place, cell_id, tag, kept, count, profile, rsrp, sinr,
                 mean, rms, floor, shared_pilots=False):
    header = ((RECORD_TYPE << 60) | (slot << 55) | (place << 50) | (cell_id << 41)
              | (tag << 33) | (kept << 25) | (count << 21) | (int(shared_pilots) << 1)
              | int(profile))
    metrics = (rsrp << 23) | sinr
    delays = (mean << 48) | (rms << 32) | min(WORD32_MAX, floor)
    return [header, metrics, delays]


def frequency_shift(cell_id):
    return cell_id % SHIFTS


def host_shared_pilots(headers):
    """Flags of a symbol's records as the host rebuilds them from word 0 alone.

    headers holds word 0 of the records in the order received. A record of
    place 0 starts a symbol.
    """
    flags = []
    shifts = set()
    for header in headers:
        if (header >> 50) & 0x1F == 0:
            shifts = set()
        shift = frequency_shift((header >> 41) & 0x1FF)
        flags.append(shift in shifts)
        if (header >> 25) & 0xFF:
            shifts.add(shift)
    return flags


def profile_words(power):
    head = [min(WORD32_MAX, int(p)) for p in power[:HEAD_TAPS]]
    return [(head[2 * i + 1] << 32) | head[2 * i] for i in range(HEAD_TAPS // 2)]


# ONE CELL ACROSS THE FOUR ANTENNAS
class CellResult:
    def __init__(self, power, floor, limit, mask, keep, estimates, metrics):
        self.power = power
        self.floor = floor
        self.threshold = limit
        self.mask = mask
        self.keep = keep
        self.estimates = estimates
        self.s0, self.s1, self.s2, self.kept = metrics


def process_cell(memories, cell_id, tag, thresh, rule=KEEP_MIRROR, saturation=None,
                 loader=load_bank):
    """Runs one cell on the four processing buffers and cancels it from them."""
    s0, s1 = pilot_signs(cell_id, tag)
    group = pilot_group(cell_id, tag)

    banks = []
    for memory in memories:
        ls = ls_estimate(read_pilots(memory, group), s0, s1, saturation)
        banks.append(forward_transform(loader(ls), saturation))

    power = sum(tap_powers(bank) for bank in banks)
    floor = noise_floor(power)
    limit = threshold(floor, thresh)
    mask = head_mask(power, limit)
    keep = kept_taps(mask, rule)

    estimates = []
    for memory, bank in zip(memories, banks):
        estimate = inverse_transform(bank, keep, saturation)
        cancel(memory, group, estimate, s0, s1, saturation)
        estimates.append(estimate[:PILOTS])

    return CellResult(power, floor, limit, mask, keep, estimates,
                      cell_metrics(power, floor, mask))


# CONFIGURATION
class ConfigSet:
    def __init__(self, ctrl=0, thresh=0x40, acc_len=1, slots=None, cells=NUM_CELLS):
        self.ctrl = ctrl
        self.thresh = thresh
        self.acc_len = acc_len
        self.slots = list(slots) if slots else [(False, 0)] * cells

    def valid_slots(self):
        return [slot for slot, (valid, _) in enumerate(self.slots) if valid]

    def copy(self):
        return ConfigSet(self.ctrl, self.thresh, self.acc_len, self.slots)


class RegisterFile:
    """Shadow registers of the ring domain, as the host writes them."""

    def __init__(self, cells=NUM_CELLS):
        self.cells = cells
        self.shadow = ConfigSet(cells=cells)
        self.cell_low = [0] * cells
        self.cell_high = [0] * cells

    def write(self, address, data):
        """Returns the committed set on a COMMIT write with bit 0 set, else None."""
        if address == REG_CTRL:
            self.shadow.ctrl = data & 0x03
        elif address == REG_THRESH:
            self.shadow.thresh = data
        elif address == REG_ACC_LEN:
            self.shadow.acc_len = data
        elif address == REG_COMMIT:
            if data & 1:
                return self.snapshot()
        elif REG_CELL_BASE <= address < REG_CELL_BASE + 2 * self.cells:
            slot = (address - REG_CELL_BASE) // 2
            if address & 1:
                self.cell_high[slot] = data & 0x81
            else:
                self.cell_low[slot] = data
        return None

    def snapshot(self):
        slots = [(bool(self.cell_high[s] & 0x80), ((self.cell_high[s] & 1) << 8) | self.cell_low[s])
                 for s in range(self.cells)]
        return ConfigSet(self.shadow.ctrl, self.shadow.thresh, self.shadow.acc_len, slots)


def config_writes(config):
    """Ring writes (address, data) that set a whole configuration and commit it."""
    writes = [(REG_CTRL, config.ctrl), (REG_THRESH, config.thresh), (REG_ACC_LEN, config.acc_len)]
    for slot, (valid, cell_id) in enumerate(config.slots):
        writes.append((REG_CELL_BASE + 2 * slot, cell_id & 0xFF))
        writes.append((REG_CELL_BASE + 2 * slot + 1, (0x80 if valid else 0) | ((cell_id >> 8) & 1)))
    writes.append((REG_COMMIT, 1))
    return writes


# MAIN DOMAIN
class Block:
    def __init__(self, rule=KEEP_MIRROR, loader=load_bank, cells=NUM_CELLS):
        self.rule = rule
        self.loader = loader
        self.num_cells = cells
        self.config = ConfigSet(cells=cells)
        self.windows = [Window() for _ in range(cells)]
        self.rsrp = [0] * cells
        self.status = 0
        self.symbols = 0
        self.cells = 0
        self.saturation = {}
        self.last_cells = []

    def main_reset(self):
        """rst_n: the main domain starts as from power-up. STATUS and SYMBOLS belong to the ring domain."""
        status = self.status
        symbols = self.symbols
        self.__init__(self.rule, self.loader, self.num_cells)
        self.status = status
        self.symbols = symbols

    def apply(self, candidate):
        """Checks a committed set and applies it, or refuses it whole."""
        valid_ids = [candidate.slots[s][1] for s in candidate.valid_slots()]
        refused = 0
        if len(set(valid_ids)) != len(valid_ids):
            refused |= STATUS_DUPLICATE
        if any(cell_id > MAX_CELL_ID for cell_id in valid_ids):
            refused |= STATUS_RANGE
        if refused:
            self.status |= refused
            return False

        for slot in range(self.num_cells):
            if candidate.slots[slot] != self.config.slots[slot]:
                self.windows[slot].clear()
                self.rsrp[slot] = 0
        self.config = candidate.copy()
        self.status |= STATUS_APPLIED
        return True

    def capturing(self):
        return bool(self.config.ctrl & CTRL_ENABLE) and bool(self.config.valid_slots())

    def cell_order(self):
        return sorted(self.config.valid_slots(), key=lambda slot: (-self.rsrp[slot], slot))

    def process_symbol(self, memories, tag, cells=None):
        """Processes every valid slot on one captured symbol; returns the result words.

        cells stops the symbol after that many cells, as a main reset would,
        and the symbol is then not counted.
        """
        words = []
        profile = bool(self.config.ctrl & CTRL_PROFILE)
        self.last_cells = []
        cancelled_shifts = set()
        order = self.cell_order()
        abandoned = cells is not None and cells < len(order)
        for place, slot in enumerate(order[:cells]):
            cell_id = self.config.slots[slot][1]
            shared = frequency_shift(cell_id) in cancelled_shifts
            result = process_cell(memories, cell_id, tag, self.config.thresh, self.rule,
                                  self.saturation, self.loader)
            window = self.windows[slot]
            window.add(result.s0, result.s1, result.s2, result.floor, self.config.acc_len)
            sinr, mean, rms = window.figures()
            words += record_words(slot, place, cell_id, tag, result.kept, window.count,
                                  profile, result.s0, sinr, mean, rms, result.floor, shared)
            if result.kept:
                cancelled_shifts.add(frequency_shift(cell_id))
            if profile:
                words += profile_words(result.power)
            self.rsrp[slot] = result.s0
            self.cells += 1
            self.last_cells.append((slot, cell_id, result))
        if not abandoned:
            self.symbols += 1
        return words


# STREAMS
def split_symbols(tags, iq_words):
    """Runs of equal tag in one antenna stream, as (tag, words, length)."""
    runs = []
    start = 0
    for index in range(1, len(tags) + 1):
        if index == len(tags) or tags[index] != tags[start]:
            runs.append((int(tags[start]), iq_words[start:index], index - start))
            start = index
    return runs


def captured_symbols(tags, iq_words):
    """Reference symbols that a partition captures, and the error status bits."""
    status = 0
    captures = []
    runs = split_symbols(tags, iq_words)
    for index, (tag, words, length) in enumerate(runs):
        last = index == len(runs) - 1
        if length < SUBCARRIERS and not last:
            status |= STATUS_SHORT
        if length > SUBCARRIERS:
            status |= STATUS_LONG
        if is_reference_tag(tag) and length >= SUBCARRIERS:
            captures.append((tag, np.asarray(words[:SUBCARRIERS])))
    return captures, status


def run_case(antenna_streams, ring_writes, block=None):
    """Expected res_data words of a case.

    antenna_streams holds four (tags, iq_words) pairs. ring_writes is the
    ordered list of (address, data) writes sent before the streams start;
    each commit is applied at once, because no symbol is in progress then.
    The streams must space their reference symbols so that each one is
    captured, as make_cases.py does.
    """
    block = block if block is not None else Block()
    registers = RegisterFile(block.num_cells)
    for address, data in ring_writes:
        committed = registers.write(address, data)
        if committed is not None:
            block.apply(committed)

    per_antenna = []
    for tags, iq_words in antenna_streams:
        captures, status = captured_symbols(np.asarray(tags), np.asarray(iq_words))
        block.status |= status
        per_antenna.append(captures)

    words = []
    for attempt in zip(*per_antenna):
        if not block.capturing():
            break
        tags = {tag for tag, _ in attempt}
        if len(tags) != 1:
            block.status |= STATUS_TAG_MISMATCH
            continue
        memories = [capture_symbol(words_of_antenna) for _, words_of_antenna in attempt]
        words += block.process_symbol(memories, attempt[0][0])
    return words
