# ----------------------------------------------------------------------------
# imd_model.py  bit-exact reference model of Monarch-IMD
# ----------------------------------------------------------------------------
"""Reference model of the Monarch-IMD inter mode decision unit.

The pure functions follow the algorithm of the Monarch-IMD specification,
section 3. MonarchModel follows the port framing of the Monarch-IMD interface
description and needs no cycle timing.
"""

from collections import deque
from dataclasses import dataclass, field

from .q10_table import DIST_Q10, RATE_Q10

# ----------------------------------------------------------------------------
# Codes and sizes
# ----------------------------------------------------------------------------

BLOCK_SIZES = {
    0: (8, 8),
    1: (8, 16),
    2: (16, 8),
    3: (16, 16),
    4: (16, 32),
    5: (32, 16),
    6: (32, 32),
    7: (32, 64),
    8: (64, 32),
    9: (64, 64),
}
MAX_TX = {0: 0, 1: 0, 2: 0, 3: 1, 4: 1, 5: 1, 6: 2, 7: 2, 8: 2, 9: 2}
TX_PIXELS = (8, 16, 32)
TX_LOG2_AREA = (6, 8, 10)

REF_LAST = 0
REF_GOLDEN = 1
MODE_ZERO = 0
MODE_NEAREST = 1
MODE_NEAR = 2
MODE_NEW = 3
KERNEL_REGULAR = 0
KERNEL_SMOOTH = 1
KERNEL_SHARP = 2

EVAL_ORDER = (0, 1, 4, 2, 3, 5, 6, 7)

TILE_SOURCE = 0
TILE_LAST = 1
TILE_GOLDEN = 2
TILE_COMMAND = 3
COMMAND_START = 1
COMMAND_COMPLETE = 2

WINDOW_SIZE = 128
SUPERBLOCK_SIZE = 64
WINDOW_MARGIN = 32

XSQ_MAX = 262143
COST_MAX = 2 ** 31 - 1

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

REG_ID = 0x000
REG_CONFIG = 0x004
REG_THRESH = 0x008
REG_STATUS = 0x00C
REG_COUNTERS = 0x020

CONFIG_RESET = 0x00000FFF
THRESH_RESET = 0x00000266
CONFIG_MASK = 0x00000FFF
THRESH_MASK = 0x00000FFF
REVISION = 0x0001

RESP_OKAY = 0
RESP_SLVERR = 2

COUNTER_NAMES = (
    "jobs",
    "records",
    "evals",
    "out_of_window",
    "beats_dropped",
    "beats_discarded",
    "jobs_discarded",
    "windows_dropped",
)

WINDOW_IDLE = 0
WINDOW_LOADING = 1
WINDOW_HELD = 2

# ----------------------------------------------------------------------------
# Interpolation kernels, eighth-pel phases
# ----------------------------------------------------------------------------

KERNEL_TAPS = (
    (
        (0, 0, 0, 128, 0, 0, 0, 0),
        (-1, 3, -10, 122, 18, -6, 2, 0),
        (-1, 4, -16, 112, 37, -11, 4, -1),
        (-1, 5, -19, 97, 58, -16, 5, -1),
        (-1, 6, -19, 78, 78, -19, 6, -1),
        (-1, 5, -16, 58, 97, -19, 5, -1),
        (-1, 4, -11, 37, 112, -16, 4, -1),
        (0, 2, -6, 18, 122, -10, 3, -1),
    ),
    (
        (0, 0, 0, 128, 0, 0, 0, 0),
        (-2, -2, 29, 63, 41, 2, -3, 0),
        (-2, -3, 24, 62, 46, 5, -4, 0),
        (-1, -4, 18, 59, 51, 9, -4, 0),
        (-1, -4, 14, 55, 55, 14, -4, -1),
        (0, -4, 9, 51, 59, 18, -4, -1),
        (0, -4, 5, 46, 62, 24, -3, -2),
        (0, -3, 2, 41, 63, 29, -2, -2),
    ),
    (
        (0, 0, 0, 128, 0, 0, 0, 0),
        (-2, 5, -13, 125, 17, -6, 3, -1),
        (-4, 9, -20, 115, 37, -13, 6, -2),
        (-4, 10, -24, 100, 59, -19, 9, -3),
        (-4, 11, -23, 80, 80, -23, 11, -4),
        (-3, 9, -19, 59, 100, -24, 10, -4),
        (-2, 6, -13, 37, 115, -20, 9, -4),
        (-1, 3, -6, 17, 125, -13, 5, -2),
    ),
)


# ----------------------------------------------------------------------------
# Bit fields and clipping
# ----------------------------------------------------------------------------

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clip_pixel(value):
    return 0 if value < 0 else 255 if value > 255 else value


def round_clip(total):
    return clip_pixel((total + 64) >> 7)


def split_vector(vector):
    """Integer part (floor) and eighth-pel phase of a vector component."""
    return vector >> 3, vector & 7


def _field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# Settings from CONFIG and THRESH
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Settings:
    cand_enable: int
    smooth_en: bool
    sharp_en: bool
    skip_en: bool
    txsel_en: bool
    dc_shift: int
    ac_shift: int
    tx_shift: int


def decode_settings(config=CONFIG_RESET, thresh=THRESH_RESET):
    return Settings(
        cand_enable=_field(config, 0, 8),
        smooth_en=bool(_field(config, 8, 1)),
        sharp_en=bool(_field(config, 9, 1)),
        skip_en=bool(_field(config, 10, 1)),
        txsel_en=bool(_field(config, 11, 1)),
        dc_shift=_field(thresh, 0, 4),
        ac_shift=_field(thresh, 4, 4),
        tx_shift=_field(thresh, 8, 4),
    )


# ----------------------------------------------------------------------------
# Job words
# ----------------------------------------------------------------------------

@dataclass
class Job:
    size: int
    brow: int
    bcol: int
    dc_q: int
    ac_q: int
    rdmult: int
    candidates: dict = field(default_factory=dict)
    first: bool = False
    last: bool = False
    window: int = 0
    config: int = CONFIG_RESET
    thresh: int = THRESH_RESET

    @property
    def mask(self):
        return sum(1 << index for index in self.candidates)

    def header(self):
        return pack_header(self.size, self.brow, self.bcol, self.mask, self.dc_q, self.ac_q,
                           self.rdmult, self.first, self.last, self.window)

    def words(self):
        """Header and candidate words in port order."""
        result = [self.header()]
        for index in sorted(self.candidates):
            result.append(pack_candidate(*self.candidates[index]))
        return result


def pack_header(size, brow, bcol, mask, dc_q, ac_q, rdmult, first=False, last=False, window=0):
    limits = ((size, 16), (brow, 8), (bcol, 8), (mask, 256), (dc_q, 2048), (ac_q, 2048),
              (rdmult, 65536), (window, 16))
    for value, limit in limits:
        if not 0 <= value < limit:
            raise ValueError(f"header field {value} outside 0..{limit - 1}")
    return ((1 << 63) | (int(first) << 62) | (int(last) << 61) | (window << 57) | (size << 53)
            | (brow << 50) | (bcol << 47) | (mask << 39) | (dc_q << 28) | (ac_q << 17) | rdmult)


def pack_candidate(mv_row, mv_col, rate):
    for value in (mv_row, mv_col):
        if not -2048 <= value <= 2047:
            raise ValueError(f"vector component {value} outside 12 bits")
    if not 0 <= rate < 65536:
        raise ValueError(f"signaling rate {rate} outside 16 bits")
    return ((mv_row & 0xFFF) << 48) | ((mv_col & 0xFFF) << 36) | rate


def unpack_header(word):
    return Job(
        size=_field(word, 53, 4),
        brow=_field(word, 50, 3),
        bcol=_field(word, 47, 3),
        dc_q=_field(word, 28, 11),
        ac_q=_field(word, 17, 11),
        rdmult=_field(word, 0, 16),
        first=bool(_field(word, 62, 1)),
        last=bool(_field(word, 61, 1)),
        window=_field(word, 57, 4),
    )


def header_mask(word):
    return _field(word, 39, 8)


def unpack_candidate(word):
    return sign_extend(word >> 48, 12), sign_extend(word >> 36, 12), _field(word, 0, 16)


# ----------------------------------------------------------------------------
# Tile beats
# ----------------------------------------------------------------------------

def tile_beat(window, row, group, pixels):
    """Address and data of one 16-pixel beat, pixel i in data[8i+7:8i]."""
    if len(pixels) != 16:
        raise ValueError("a beat holds 16 pixels")
    data = 0
    for index, pixel in enumerate(pixels):
        data |= (pixel & 0xFF) << (8 * index)
    return (window << 10) | (row << 3) | group, data


def tile_command(code, number=0):
    return (TILE_COMMAND << 10), (number << 8) | code


def window_load(number, source, last, golden):
    """Beats that load one whole window: start, 2,304 pixel beats, complete.

    source is 64 rows of 64 pixels, last and golden 128 rows of 128 pixels.
    """
    beats = [tile_command(COMMAND_START, number)]
    for kind, image, groups in ((TILE_SOURCE, source, 4), (TILE_LAST, last, 8), (TILE_GOLDEN, golden, 8)):
        for row, line in enumerate(image):
            for group in range(groups):
                beats.append(tile_beat(kind, row, group, line[16 * group:16 * group + 16]))
    beats.append(tile_command(COMMAND_COMPLETE))
    return beats


# ----------------------------------------------------------------------------
# Decision record
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Record:
    found: bool = False
    ref: int = 0
    mode: int = 0
    kernel: int = 0
    tx: int = 0
    skip: bool = False
    mv_row: int = 0
    mv_col: int = 0
    cost: int = 0

    def pack(self):
        if not self.found:
            return 0
        return ((1 << 63) | (self.ref << 62) | (self.mode << 60) | (self.kernel << 58) | (self.tx << 56)
                | (int(self.skip) << 55) | ((self.mv_row & 0xFFF) << 43) | ((self.mv_col & 0xFFF) << 31)
                | min(self.cost, COST_MAX))

    @classmethod
    def unpack(cls, word):
        return cls(
            found=bool(_field(word, 63, 1)),
            ref=_field(word, 62, 1),
            mode=_field(word, 60, 2),
            kernel=_field(word, 58, 2),
            tx=_field(word, 56, 2),
            skip=bool(_field(word, 55, 1)),
            mv_row=sign_extend(word >> 43, 12),
            mv_col=sign_extend(word >> 31, 12),
            cost=_field(word, 0, 31),
        )


def unpack_record(word):
    return Record.unpack(word)


# ----------------------------------------------------------------------------
# Window check and evaluation list
# ----------------------------------------------------------------------------

def block_fits(size, bx, by):
    if size not in BLOCK_SIZES:
        return False
    width, height = BLOCK_SIZES[size]
    return bx + width <= SUPERBLOCK_SIZE and by + height <= SUPERBLOCK_SIZE


def axis_inside(block_position, length, vector):
    integer, phase = split_vector(vector)
    start = WINDOW_MARGIN + block_position
    low = start + integer - (3 if phase else 0)
    high = start + integer + length - 1 + (4 if phase else 0)
    return low >= 0 and high <= WINDOW_SIZE - 1


def candidate_inside(bx, by, width, height, mv_row, mv_col):
    return axis_inside(bx, width, mv_col) and axis_inside(by, height, mv_row)


def candidate_vector(index, candidates):
    mv_row, mv_col, _ = candidates[index]
    if index % 4 == MODE_ZERO:
        return 0, 0
    return mv_row, mv_col


def kernels_for(mode, mv_row, mv_col, settings):
    subpel = (mv_row & 7) != 0 or (mv_col & 7) != 0
    kernels = [KERNEL_REGULAR]
    if mode == MODE_NEW and subpel:
        if settings.smooth_en:
            kernels.append(KERNEL_SMOOTH)
        if settings.sharp_en:
            kernels.append(KERNEL_SHARP)
    return kernels


def plan_evaluations(job, settings):
    """(candidate, kernel) pairs in run order, and the out-of-window count."""
    if not block_fits(job.size, 8 * job.bcol, 8 * job.brow):
        return [], 0
    width, height = BLOCK_SIZES[job.size]
    plan = []
    rejected = 0
    for index in EVAL_ORDER:
        if index not in job.candidates or not (settings.cand_enable >> index) & 1:
            continue
        mv_row, mv_col = candidate_vector(index, job.candidates)
        if not candidate_inside(8 * job.bcol, 8 * job.brow, width, height, mv_row, mv_col):
            rejected += 1
            continue
        for kernel in kernels_for(index % 4, mv_row, mv_col, settings):
            plan.append((index, kernel))
    return plan, rejected


# ----------------------------------------------------------------------------
# Prediction
# ----------------------------------------------------------------------------

def filter_row(line, start, taps):
    """One horizontal output: taps over line[start .. start+7]."""
    total = 0
    for offset, tap in enumerate(taps):
        if tap:
            total += tap * line[start + offset]
    return round_clip(total)


def predict(window, bx, by, width, height, mv_row, mv_col, kernel):
    """Predicted block, height rows of width pixels, from a 128x128 window."""
    int_row, phase_row = split_vector(mv_row)
    int_col, phase_col = split_vector(mv_col)
    taps_col = KERNEL_TAPS[kernel][phase_col]
    taps_row = KERNEL_TAPS[kernel][phase_row]
    base_col = WINDOW_MARGIN + bx + int_col
    base_row = WINDOW_MARGIN + by + int_row

    if phase_row:
        rows = range(base_row - 3, base_row + height + 4)
    else:
        rows = range(base_row, base_row + height)

    horizontal = []
    for row in rows:
        line = window[row]
        if phase_col:
            horizontal.append([filter_row(line, base_col + x - 3, taps_col) for x in range(width)])
        else:
            horizontal.append(list(line[base_col:base_col + width]))

    if not phase_row:
        return horizontal

    prediction = []
    for y in range(height):
        column_rows = horizontal[y:y + 8]
        prediction.append([
            round_clip(sum(tap * column_rows[j][x] for j, tap in enumerate(taps_row) if tap))
            for x in range(width)
        ])
    return prediction


# ----------------------------------------------------------------------------
# Residual statistics, transform size and skip
# ----------------------------------------------------------------------------

def residual(source, bx, by, prediction):
    return [
        [source[by + y][bx + x] - value for x, value in enumerate(line)]
        for y, line in enumerate(prediction)
    ]


def region_sums(difference, x0, y0, width, height):
    total = 0
    squares = 0
    for line in difference[y0:y0 + height]:
        for value in line[x0:x0 + width]:
            total += value
            squares += value * value
    return total, squares


def variance(total, squares, log2_count):
    return squares - ((total * total) >> log2_count)


def block_log2(size):
    width, height = BLOCK_SIZES[size]
    return (width * height).bit_length() - 1


def choose_tx(size, sse, var, settings):
    if settings.txsel_en and sse > (var << settings.tx_shift):
        return MAX_TX[size]
    return 0


def skip_thresholds(dc_q, ac_q, settings):
    return (dc_q * dc_q) >> settings.dc_shift, (ac_q * ac_q) >> settings.ac_shift


def decide_skip(difference, width, height, tx, dc_q, ac_q, settings):
    if not settings.skip_en:
        return False
    dc_threshold, ac_threshold = skip_thresholds(dc_q, ac_q, settings)
    step = TX_PIXELS[tx]
    for y0 in range(0, height, step):
        for x0 in range(0, width, step):
            total, squares = region_sums(difference, x0, y0, step, step)
            energy = (total * total) >> TX_LOG2_AREA[tx]
            if squares - energy >= ac_threshold or energy >= dc_threshold:
                return False
    return True


# ----------------------------------------------------------------------------
# Rate-distortion model
# ----------------------------------------------------------------------------

def quotient(step, value, log2_count):
    """Clamped (step^2 << (n + 10)) / value, rounded to nearest."""
    return min(((step * step << (log2_count + 10)) + (value >> 1)) // value, XSQ_MAX)


def table_position(xsq):
    """Table index (0..48) and sixteenth fraction of a clamped quotient."""
    u = xsq + 64
    exponent = u.bit_length() - 1
    mantissa = (u >> (exponent - 2)) & 3
    fraction = (u >> (exponent - 6)) & 15
    return 4 * (exponent - 6) + mantissa, fraction


def interpolate(table, index, fraction):
    return (table[index] * (16 - fraction) + table[index + 1] * fraction + 8) >> 4


def model_part(value, quantizer, log2_count):
    """Rate (1/512 bit) and distortion of the DC or the AC part."""
    if value == 0:
        return 0, 0
    xsq = quotient(quantizer >> 3, value, log2_count)
    index, fraction = table_position(xsq)
    rate_q10 = interpolate(RATE_Q10, index, fraction)
    dist_q10 = interpolate(DIST_Q10, index, fraction)
    rate = ((rate_q10 << log2_count) + 1) >> 1
    distortion = (value * dist_q10 + 512) >> 10
    return rate, distortion


def rate_distortion(sse, var, log2_count, dc_q, ac_q, signaling_rate, skip):
    if skip:
        return signaling_rate, sse
    rate_dc, dist_dc = model_part(sse - var, dc_q, log2_count)
    rate_ac, dist_ac = model_part(var, ac_q, log2_count)
    return rate_dc + rate_ac + signaling_rate, dist_dc + dist_ac


def rd_cost(rate, distortion, rdmult):
    return ((rate * rdmult + 256) >> 9) + (distortion << 7)


# ----------------------------------------------------------------------------
# One job
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Evaluation:
    candidate: int
    kernel: int
    sum: int
    sse: int
    var: int
    tx: int
    skip: bool
    rate: int
    dist: int
    cost: int


@dataclass
class JobResult:
    record: Record
    evaluations: list
    out_of_window: int


def evaluate(job, index, kernel, settings, source, references):
    width, height = BLOCK_SIZES[job.size]
    bx = 8 * job.bcol
    by = 8 * job.brow
    mv_row, mv_col = candidate_vector(index, job.candidates)
    signaling_rate = job.candidates[index][2]

    prediction = predict(references[index // 4], bx, by, width, height, mv_row, mv_col, kernel)
    difference = residual(source, bx, by, prediction)
    total, sse = region_sums(difference, 0, 0, width, height)
    log2_count = block_log2(job.size)
    var = variance(total, sse, log2_count)
    tx = choose_tx(job.size, sse, var, settings)
    skip = decide_skip(difference, width, height, tx, job.dc_q, job.ac_q, settings)
    rate, dist = rate_distortion(sse, var, log2_count, job.dc_q, job.ac_q, signaling_rate, skip)
    cost = rd_cost(rate, dist, job.rdmult)
    return Evaluation(index, kernel, total, sse, var, tx, skip, rate, dist, cost)


def evaluate_job(job, source, last, golden):
    """Record of a started job, with every evaluation in run order."""
    settings = decode_settings(job.config, job.thresh)
    plan, rejected = plan_evaluations(job, settings)
    evaluations = [evaluate(job, index, kernel, settings, source, (last, golden)) for index, kernel in plan]

    best = None
    for item in evaluations:
        if best is None or item.cost < best.cost:
            best = item

    if best is None:
        return JobResult(Record(), evaluations, rejected)
    mv_row, mv_col = candidate_vector(best.candidate, job.candidates)
    record = Record(
        found=True,
        ref=best.candidate // 4,
        mode=best.candidate % 4,
        kernel=best.kernel,
        tx=best.tx,
        skip=best.skip,
        mv_row=mv_row,
        mv_col=mv_col,
        cost=min(best.cost, COST_MAX),
    )
    return JobResult(record, evaluations, rejected)


# ----------------------------------------------------------------------------
# Stream model
# ----------------------------------------------------------------------------

class MonarchModel:
    """Records and counters of the unit for streams of port traffic.

    Tile beats, job words, register accesses and resets are given in the order
    the testbench sends them. The two data streams are then consumed as the
    window framing forces, so no cycle timing is needed. A register write
    applies to every header given after it. A reset drops every word given
    before it that the framing has not yet consumed. The records and counters
    assume that every record has been taken at the decision port.
    """

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.source = [[0] * SUPERBLOCK_SIZE for _ in range(SUPERBLOCK_SIZE)]
        self.last = [[0] * WINDOW_SIZE for _ in range(WINDOW_SIZE)]
        self.golden = [[0] * WINDOW_SIZE for _ in range(WINDOW_SIZE)]
        self.records = []
        self.results = []
        self.reset_config()
        self.reset_core()

    # Resets

    def reset_core(self):
        """Core reset: queues, window state, framing and counters. Memories stay."""
        self.tile_queue = deque()
        self.window_state = WINDOW_IDLE
        self.window_id = 0
        self.window_in_use = False
        self.window_open = False
        self.discarding = False
        self.hunting = True
        self.assembling = None
        self.expected = []
        self.complete_jobs = deque()
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def reset_config(self):
        self.config = CONFIG_RESET
        self.thresh = THRESH_RESET

    # Register bank

    def register_write(self, address, data, strobe=0xF):
        address &= 0xFFC
        byte_mask = sum(0xFF << (8 * lane) for lane in range(4) if (strobe >> lane) & 1)
        if address == REG_CONFIG:
            self.config = ((self.config & ~byte_mask) | (data & byte_mask)) & CONFIG_MASK
        elif address == REG_THRESH:
            self.thresh = ((self.thresh & ~byte_mask) | (data & byte_mask)) & THRESH_MASK
        elif not self._readable(address):
            return RESP_SLVERR
        return RESP_OKAY

    def register_read(self, address):
        """Data and response. Counter and STATUS values hold once traffic has drained."""
        address &= 0xFFC
        if address == REG_ID:
            return (REVISION << 16) | self.lanes, RESP_OKAY
        if address == REG_CONFIG:
            return self.config, RESP_OKAY
        if address == REG_THRESH:
            return self.thresh, RESP_OKAY
        if address == REG_STATUS:
            status = (self.window_state | (self.window_id << 4) | (int(self.window_open) << 8)
                      | (int(bool(self.complete_jobs)) << 9))
            return status, RESP_OKAY
        if self._readable(address):
            name = COUNTER_NAMES[(address - REG_COUNTERS) >> 2]
            return self.counters[name] & 0xFFFFFFFF, RESP_OKAY
        return 0, RESP_SLVERR

    @staticmethod
    def _readable(address):
        return address in (REG_ID, REG_CONFIG, REG_THRESH, REG_STATUS) or REG_COUNTERS <= address <= 0x03C

    # Port traffic

    def tile(self, address, data):
        self.tile_queue.append((address & 0xFFF, data))
        self._advance()

    def job_word(self, word):
        self._assemble(word)
        self._advance()

    def run(self, events):
        """Apply events such as ("tile", addr, data), ("job", word),
        ("write", addr, data, strobe), ("reset_core",), ("reset_config",).
        Returns the records, packed, produced by these events."""
        start = len(self.records)
        for event in events:
            kind = event[0]
            if kind == "tile":
                self.tile(event[1], event[2])
            elif kind == "job":
                self.job_word(event[1])
            elif kind == "write":
                self.register_write(*event[1:])
            elif kind == "reset_core":
                self.reset_core()
            elif kind == "reset_config":
                self.reset_config()
            else:
                raise ValueError(f"unknown event {kind}")
        return [record.pack() for record in self.records[start:]]

    def counter_values(self):
        return [self.counters[name] & 0xFFFFFFFF for name in COUNTER_NAMES]

    @property
    def pending_tile_beats(self):
        return len(self.tile_queue)

    @property
    def pending_jobs(self):
        return len(self.complete_jobs) + (self.assembling is not None)

    # Job port framing

    def _discard_job(self):
        self.counters["jobs_discarded"] += 1

    def _assemble(self, word):
        word &= (1 << 64) - 1
        is_header = bool(word >> 63)
        if is_header:
            self.counters["jobs"] += 1
            job = unpack_header(word)
            if self.hunting and not job.first:
                self._discard_job()
                return
            self.hunting = False
            if self.assembling is not None:
                self._discard_job()
            job.config = self.config
            job.thresh = self.thresh
            self.assembling = job
            self.expected = [index for index in range(8) if (header_mask(word) >> index) & 1]
        elif self.assembling is None:
            self._discard_job()
            return
        else:
            self.assembling.candidates[self.expected.pop(0)] = unpack_candidate(word)

        if not self.expected:
            self.complete_jobs.append(self.assembling)
            self.assembling = None

    # Tile port framing

    def _write_beat(self, address, data):
        kind = address >> 10
        row = (address >> 3) & 0x7F
        group = address & 7
        counters = self.counters

        if kind == TILE_COMMAND:
            code = data & 0xF
            if code == COMMAND_START:
                self.window_state = WINDOW_LOADING
                self.window_id = (data >> 8) & 0xF
            elif code == COMMAND_COMPLETE and self.window_state == WINDOW_LOADING:
                self.window_state = WINDOW_HELD
            else:
                counters["beats_discarded"] += 1
            return

        if self.window_state != WINDOW_LOADING:
            counters["beats_discarded"] += 1
            return

        if kind == TILE_SOURCE:
            if row >= SUPERBLOCK_SIZE or group >= 4:
                counters["beats_dropped"] += 1
                return
            image = self.source
        else:
            image = self.last if kind == TILE_LAST else self.golden
        line = image[row]
        for index in range(16):
            line[16 * group + index] = (data >> (8 * index)) & 0xFF

    def _release(self):
        self.window_state = WINDOW_IDLE
        self.window_in_use = False
        self.window_open = False

    # Window gate and job start

    def _start(self, job):
        if job.last:
            self.window_open = False
        result = evaluate_job(job, self.source, self.last, self.golden)
        self.counters["evals"] += len(result.evaluations)
        self.counters["out_of_window"] += result.out_of_window
        self.counters["records"] += 1
        self.records.append(result.record)
        self.results.append(result)
        if job.last:
            self._release()

    def _sequence(self):
        """Settle the job at the head of the queue. False while it waits."""
        job = self.complete_jobs[0]

        if self.discarding:
            self.complete_jobs.popleft()
            self._discard_job()
            self.discarding = not job.last
            return True

        if self.window_open and job.first and job.window != self.window_id:
            self.counters["windows_dropped"] += 1
            self._release()
            return True

        if self.window_open:
            self.complete_jobs.popleft()
            if job.first:
                self._discard_job()
            self._start(job)
            return True

        if not job.first:
            self.complete_jobs.popleft()
            self._discard_job()
            return True

        if self.window_state != WINDOW_HELD or self.window_in_use:
            return False

        distance = (job.window - self.window_id) % 16
        if distance == 0:
            self.complete_jobs.popleft()
            self.window_in_use = True
            self.window_open = True
            self._start(job)
        elif distance < 8:
            self.counters["windows_dropped"] += 1
            self._release()
        else:
            self.complete_jobs.popleft()
            self._discard_job()
            self.discarding = not job.last
        return True

    def _advance(self):
        while True:
            while self.tile_queue and self.window_state != WINDOW_HELD:
                self._write_beat(*self.tile_queue.popleft())
            if not self.complete_jobs or not self._sequence():
                return
