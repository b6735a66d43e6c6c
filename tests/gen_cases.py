#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  testbench case files from the reference model
# ----------------------------------------------------------------------------
"""Write the case files that tb/monarch_imd_tb.sv reads with $readmemh.

Run from the repository root: python3 tests/gen_cases.py [--check].
"""

import argparse
import copy
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import imd_model as model  # noqa: E402

CASE_DIR = ROOT / "tests" / "cases"

# ============================================================================
# Case file ops (same codes as the testbench)
# ============================================================================

OP_END          = 0x00
OP_HEADER       = 0x01
OP_TILE         = 0x02
OP_JOB          = 0x03
OP_RECORD       = 0x04
OP_AXI_WRITE    = 0x05
OP_AXI_READ     = 0x06
OP_WAIT         = 0x07
OP_CORE_RESET   = 0x08
OP_CORE_RELEASE = 0x09
OP_CFG_RESET    = 0x0A
OP_CFG_RELEASE  = 0x0B
OP_SET          = 0x0C
OP_FIGURE       = 0x0D
OP_LABEL        = 0x0E

WAIT_CYCLES        = 0
WAIT_JOBS_DRAINED  = 1
WAIT_TILES_DRAINED = 2
WAIT_RECORDS       = 3
WAIT_AXI_IDLE      = 4
WAIT_JOB_COUNT     = 5
WAIT_TILE_COUNT    = 6

SET_DEC_READY = 0
SET_JOB_GAP   = 1
SET_TILE_GAP  = 2
SET_BREADY    = 3
SET_RREADY    = 4
SET_AXI_DELAY = 5

FIGURE_SUBPEL     = 1
FIGURE_FULLPEL    = 2
FIGURE_SUPERBLOCK = 3

CASE_MAGIC    = 0x4D494D44
OPS_MAX       = 32768
ITEMS_MAX     = 16384
RECORDS_MAX   = 4096
FULL_MASK     = 0xFFFFFFFF
STATUS_FIELDS = 0x3F3

FINAL_REGISTERS = [model.REG_ID, model.REG_CONFIG, model.REG_THRESH] + [
    model.REG_COUNTERS + 4 * index for index in range(8)]

# Sizes by code, (width, height)
SIZES = model.BLOCK_SIZES

LAST_ZERO, LAST_NEAREST, LAST_NEAR, LAST_NEW = 0, 1, 2, 3
GOLDEN_ZERO, GOLDEN_NEAREST, GOLDEN_NEAR, GOLDEN_NEW = 4, 5, 6, 7


# ============================================================================
# Picture content
# ============================================================================

def clip(value):
    return 0 if value < 0 else 255 if value > 255 else value


def scene(rand, size=192, step=16, noise=6, low=20, high=235):
    """Smooth picture: a coarse random grid, bilinear fill, pixel noise."""
    points = size // step + 2
    grid = [[rand.randint(low, high) for _ in range(points)] for _ in range(points)]
    picture = []
    for row in range(size):
        grid_row, fraction_row = divmod(row, step)
        line = []
        for col in range(size):
            grid_col, fraction_col = divmod(col, step)
            top = grid[grid_row][grid_col] * (step - fraction_col) + grid[grid_row][grid_col + 1] * fraction_col
            bottom = (grid[grid_row + 1][grid_col] * (step - fraction_col)
                      + grid[grid_row + 1][grid_col + 1] * fraction_col)
            value = (top * (step - fraction_row) + bottom * fraction_row) // (step * step)
            line.append(clip(value + rand.randint(-noise, noise)))
        picture.append(line)
    return picture


def crop(picture, top, left, rows, cols, rand=None, noise=0):
    result = []
    for row in range(rows):
        line = picture[top + row][left:left + cols]
        if noise:
            line = [clip(value + rand.randint(-noise, noise)) for value in line]
        result.append(list(line))
    return result


def flat(rows, cols, value):
    return [[value] * cols for _ in range(rows)]


class Window:
    """Source superblock and both reference windows of one load."""

    def __init__(self, number, source, last, golden):
        self.number = number
        self.source = source
        self.last = last
        self.golden = golden

    @classmethod
    def held_by(cls, stream_model, number):
        """The images that the model, and so the SRAMs, hold now."""
        return cls(number, [list(line) for line in stream_model.source], [list(line) for line in stream_model.last],
                   [list(line) for line in stream_model.golden])

    def beats(self):
        return model.window_load(self.number, self.source, self.last, self.golden)

    def changed_beats(self, previous):
        """Start, the beats that differ from the previous load, complete."""
        beats = [model.tile_command(model.COMMAND_START, self.number)]
        images = ((model.TILE_SOURCE, self.source, previous.source, 4),
                  (model.TILE_LAST, self.last, previous.last, 8),
                  (model.TILE_GOLDEN, self.golden, previous.golden, 8))
        for kind, image, old, groups in images:
            for row in range(len(image)):
                for group in range(groups):
                    pixels = image[row][16 * group:16 * group + 16]
                    if pixels != old[row][16 * group:16 * group + 16]:
                        beats.append(model.tile_beat(kind, row, group, pixels))
        beats.append(model.tile_command(model.COMMAND_COMPLETE))
        return beats


def moving_window(rand, number, motion=(0, 0), golden_motion=(0, 0), noise=4, picture=None):
    """Window over a smooth scene with the source displaced by whole pixels.

    Windows made from one picture share their reference images, so a reload
    only carries the source and whatever golden beats moved.
    """
    if picture is None:
        picture = scene(rand)
    last = crop(picture, 16, 16, 128, 128)
    golden = crop(picture, 16 + golden_motion[0], 16 + golden_motion[1], 128, 128, rand, 3)
    source = crop(picture, 48 + motion[0], 48 + motion[1], 64, 64, rand, noise)
    window = Window(number, source, last, golden)
    window.picture = picture
    return window


def offset_window(rand, number, motion, offset, noise=2, picture=None):
    """Source brighter or darker than both references, so DC energy dominates."""
    window = moving_window(rand, number, motion, (0, 0), noise, picture)
    window.source = [[clip(value + offset) for value in line] for line in window.source]
    return window


def match_kernel(rand, window, job, index, kernel, noise=1):
    """Copy the job's prediction with one kernel into the source, plus slight noise.

    That kernel then gives the lowest residual, so its cost reaches the record.
    """
    width, height = SIZES[job.size]
    bx, by = 8 * job.bcol, 8 * job.brow
    mv_row, mv_col, _ = job.candidates[index]
    reference = window.last if index < 4 else window.golden
    prediction = model.predict(reference, bx, by, width, height, mv_row, mv_col, kernel)
    for y in range(height):
        for x in range(width):
            window.source[by + y][bx + x] = clip(prediction[y][x] + rand.randint(-noise, noise))


def random_window(rand, number):
    def image(rows, cols):
        return [[rand.randint(0, 255) for _ in range(cols)] for _ in range(rows)]
    return Window(number, image(64, 64), image(128, 128), image(128, 128))


# ============================================================================
# Jobs
# ============================================================================

def make_job(size, brow, bcol, candidates, dc_q=300, ac_q=400, rdmult=1200, first=False, last=False,
             window=0):
    return model.Job(size=size, brow=brow, bcol=bcol, dc_q=dc_q, ac_q=ac_q, rdmult=rdmult,
                     candidates=dict(candidates), first=first, last=last, window=window)


def random_vector(rand, centre=(0, 0), spread=24, subpel=None):
    """Eighth-pel vector near centre (whole pixels); subpel picks the fraction kind."""
    row = 8 * centre[0] + rand.randint(-spread, spread)
    col = 8 * centre[1] + rand.randint(-spread, spread)
    if subpel == "full":
        row &= ~7
        col &= ~7
    elif subpel == "both":
        row = (row & ~7) | rand.randint(1, 7)
        col = (col & ~7) | rand.randint(1, 7)
    elif subpel == "row":
        row = (row & ~7) | rand.randint(1, 7)
        col &= ~7
    elif subpel == "col":
        row &= ~7
        col = (col & ~7) | rand.randint(1, 7)
    return row, col


def random_candidates(rand, size, brow, bcol, mask, centre=(0, 0), spread=24, subpel=None):
    """Candidates for every bit of mask, all inside the window."""
    width, height = SIZES[size]
    result = {}
    for index in range(8):
        if not (mask >> index) & 1:
            continue
        for _ in range(100):
            kind = subpel if subpel else rand.choice(("full", "both", "row", "col", None))
            vector = random_vector(rand, centre, spread, kind)
            if model.candidate_inside(8 * bcol, 8 * brow, width, height, *vector):
                break
        else:
            vector = (0, 0)
        if index % 4 == 0 and rand.random() < 0.5:
            vector = random_vector(rand, (0, 0), 40)
        result[index] = (vector[0], vector[1], rand.randint(0, 3000))
    return result


def quantizers(rand):
    return dict(dc_q=rand.randint(8, 1400), ac_q=rand.randint(8, 1800), rdmult=rand.randint(40, 12000))


def sweep_jobs():
    """64x64 jobs, one candidate each, that together read every pixel of all three images.

    Used after a reset that keeps the SRAM contents: a word changed anywhere
    changes the cost in one of these records.
    """
    jobs = []
    for index in (LAST_NEAREST, GOLDEN_NEAREST):
        for vector in ((-256, -256), (-256, 256), (256, -256), (256, 256)):
            jobs.append(make_job(9, 0, 0, {index: (vector[0], vector[1], 100)}, dc_q=64, ac_q=96, rdmult=700))
    return jobs


def eval_cycles_bound(job):
    """Upper bound of issue cycles at four lanes, for the watchdog."""
    if job.size not in SIZES:
        return 64
    width, height = SIZES[job.size]
    total = 64
    for index in job.candidates:
        kernels = 3 if index % 4 == 3 else 1
        total += kernels * (max(16, (width // 4) * (height + 7)) + 8)
    return total


# ============================================================================
# Case writer
# ============================================================================

class Case:
    """One case file: bench ops plus the model fed in the same order."""

    lanes = 4

    def __init__(self, name, title, seed):
        self.name = name
        self.title = title
        self.rand = random.Random(seed)
        self.model = model.MonarchModel(Case.lanes)
        self.lines = []
        self.tiles_pushed = 0
        self.records = 0
        self.cycles = 2000
        self.dropping_records = False

    # Raw ops

    def emit(self, op, arg0=0, arg1=0, data=0, comment=""):
        text = f"{op:02x}_{arg0 & FULL_MASK:08x}_{arg1 & FULL_MASK:08x}_{data:032x}"
        if comment:
            text += f"  // {comment}"
        self.lines.append(text)

    def label(self, text):
        encoded = text.encode("ascii")[:16]
        self.emit(OP_LABEL, data=int.from_bytes(encoded, "big"), comment=text)

    def setting(self, kind, value):
        self.emit(OP_SET, kind, value)

    def wait(self, kind, value=0):
        self.emit(OP_WAIT, kind, value)
        if kind == WAIT_CYCLES:
            self.cycles += value

    def _take(self, records):
        for record in records:
            if self.dropping_records:
                continue
            self.emit(OP_RECORD, 0, 0, record, f"{self.records}: {self.describe(record)}")
            self.records += 1

    @staticmethod
    def describe(word):
        record = model.unpack_record(word)
        if not record.found:
            return "record: none found"
        return (f"record: ref {record.ref} mode {record.mode} filter {record.kernel} tx {record.tx} "
                f"skip {int(record.skip)} mv ({record.mv_row},{record.mv_col}) cost {record.cost}")

    # Streams

    def tiles(self, beats, to_model=True):
        for address, data in beats:
            self.emit(OP_TILE, address, 0, data)
            self.tiles_pushed += 1
        self.cycles += len(beats)
        if to_model:
            self._take(self.model.run([("tile", address, data) for address, data in beats]))

    def words(self, words, to_model=True):
        for word in words:
            self.emit(OP_JOB, 0, 0, word)
        self.cycles += len(words)
        if to_model:
            self._take(self.model.run([("job", word) for word in words]))

    def job(self, job, to_model=True):
        self.cycles += eval_cycles_bound(job)
        self.words(job.words(), to_model)
        return job

    def record_under(self, job, config, thresh):
        """Record of a job over the current window contents with the given register values."""
        other = copy.deepcopy(job)
        other.config = config
        other.thresh = thresh
        return model.evaluate_job(other, self.model.source, self.model.last, self.model.golden).record.pack()

    def differs_under(self, job, config, thresh):
        """True when the last record would change had the job sampled other register values."""
        return self.record_under(job, config, thresh) != self.model.records[-1].pack()

    # Register bank

    def write(self, address, data, strobe=0xF, ordered=True):
        """A write that the following headers must see.

        Headers already given are taken first, reads already given complete
        first, and the write completes before any later header is offered.
        """
        if ordered:
            self.wait(WAIT_JOBS_DRAINED)
            self.wait(WAIT_AXI_IDLE)
        response = self.model.register_write(address, data, strobe)
        self.emit(OP_AXI_WRITE, (address & 0xFFF) | (strobe << 16) | (response << 20), data)
        if ordered:
            self.wait(WAIT_AXI_IDLE)

    def read(self, address, mask=FULL_MASK, together=False):
        data, response = self.model.register_read(address)
        self.emit(OP_AXI_READ, (address & 0xFFF) | (response << 20) | (int(together) << 24), data, mask)

    def write_read(self, address, data, strobe=0xF):
        """Write and read of one register launched in the same cycle: the read gets the old value."""
        self.wait(WAIT_JOBS_DRAINED)
        self.wait(WAIT_AXI_IDLE)
        old, read_response = self.model.register_read(address)
        response = self.model.register_write(address, data, strobe)
        self.emit(OP_AXI_WRITE, (address & 0xFFF) | (strobe << 16) | (response << 20) | (1 << 24), data)
        self.emit(OP_AXI_READ, (address & 0xFFF) | (read_response << 20) | (1 << 24), old, FULL_MASK)
        self.wait(WAIT_AXI_IDLE)

    def raw_write(self, address, data, strobe=0xF, response=0):
        """A write that the model does not see, for traffic cut by a config reset."""
        self.emit(OP_AXI_WRITE, (address & 0xFFF) | (strobe << 16) | (response << 20), data)

    def raw_read(self, address):
        self.emit(OP_AXI_READ, address & 0xFFF, 0, 0)

    def status(self, mask=STATUS_FIELDS, expected=None):
        """STATUS at a quiet point, fields outside mask left unchecked.

        The model releases a window when its last job starts, so while that
        job's record is held back at the decision port the caller gives the
        expected value.
        """
        mask |= ~STATUS_FIELDS & FULL_MASK
        if expected is None:
            self.read(model.REG_STATUS, mask)
        else:
            self.emit(OP_AXI_READ, model.REG_STATUS, expected, mask)
        self.wait(WAIT_AXI_IDLE)

    # Resets

    def core_reset(self, offset, pulse=0, release_offset=0):
        """Assert rst_n; a pulse of one or more edges is released by the bench itself."""
        self.emit(OP_CORE_RESET, offset, pulse | (release_offset << 16))
        self.model.reset_core()

    def core_release(self, offset, job_first=False, tile_first=False, hold=6, pulse=False):
        """Release after hold more cycles; with hold 0 the reset lasts four edges."""
        if hold and not pulse:
            self.wait(WAIT_CYCLES, hold)
        self.emit(OP_CORE_RELEASE, offset, int(job_first) | (int(tile_first) << 1) | (int(pulse) << 2))
        self.cycles += 16

    def cfg_reset(self, offset):
        self.emit(OP_CFG_RESET, offset)
        self.model.reset_config()

    def cfg_release(self, offset, access_first=False):
        self.wait(WAIT_CYCLES, 12)
        self.emit(OP_CFG_RELEASE, offset, int(access_first))
        self.cycles += 24

    # Quiet points and the end

    def settle(self, cycles=64):
        self.wait(WAIT_JOBS_DRAINED)
        self.wait(WAIT_RECORDS)
        self.wait(WAIT_AXI_IDLE)
        self.wait(WAIT_CYCLES, cycles)

    def counters(self):
        for index in range(8):
            self.read(model.REG_COUNTERS + 4 * index)
        self.wait(WAIT_AXI_IDLE)

    def finish(self):
        self.setting(SET_DEC_READY, 100)
        self.settle()
        for address in FINAL_REGISTERS:
            self.read(address)
        self.wait(WAIT_AXI_IDLE)
        self.emit(OP_END, comment="end")

    def text(self):
        tiles = sum(1 for line in self.lines if line.startswith(f"{OP_TILE:02x}_"))
        words = sum(1 for line in self.lines if line.startswith(f"{OP_JOB:02x}_"))
        assert len(self.lines) + 1 < OPS_MAX and tiles < ITEMS_MAX and words < ITEMS_MAX
        assert self.records < RECORDS_MAX
        header = [
            f"// {self.name}.hex  {self.title}",
            "// Generated by tests/gen_cases.py from the reference model in model/imd_model.py.",
            "// Do not edit. Entry: op_arg0_arg1_data, see tb/monarch_imd_tb.sv.",
            f"// {self.records} records, counters at the end {self.model.counter_values()}",
        ]
        limit = 2 * self.cycles + 30000
        first = f"{OP_HEADER:02x}_{CASE_MAGIC:08x}_{limit:08x}_{0:032x}  // cycle limit {limit}"
        return "\n".join(header + [first] + self.lines) + "\n"


# ============================================================================
# Cases
# ============================================================================

def case_sizes():
    case = Case("sizes", "every block size, reserved codes, empty masks, blocks off the superblock", 101)
    rand = case.rand
    case.setting(SET_JOB_GAP, 30)
    case.setting(SET_TILE_GAP, 20)
    case.setting(SET_DEC_READY, 70)
    case.setting(SET_BREADY, 60)
    case.setting(SET_RREADY, 60)

    window = moving_window(rand, 3, motion=(2, -3), golden_motion=(-1, 2))
    case.label("sizes: load")
    case.tiles(window.beats())

    jobs = []
    # Every size at the superblock origin and at a random legal position
    for size, (width, height) in SIZES.items():
        for place in range(2):
            if place == 0:
                brow, bcol = 0, 0
            else:
                brow = rand.randint(0, (64 - height) // 8)
                bcol = rand.randint(0, (64 - width) // 8)
            if width * height >= 2048:
                mask = rand.choice((0x09, 0x12, 0x81, 0x30))
                subpel = "full" if place == 0 else None
            else:
                mask = rand.randint(1, 255)
                subpel = None
            candidates = random_candidates(rand, size, brow, bcol, mask, (2, -3), 20, subpel)
            jobs.append(make_job(size, brow, bcol, candidates, **quantizers(rand)))

    # Blocks that leave the superblock, reserved size codes, empty masks
    for size, brow, bcol in ((9, 0, 1), (9, 1, 0), (8, 4, 0), (7, 0, 5), (6, 5, 4), (3, 7, 0), (2, 0, 7), (5, 3, 5)):
        candidates = random_candidates(rand, 0, 0, 0, rand.randint(1, 255), (0, 0), 8, "full")
        jobs.append(make_job(size, brow, bcol, candidates, **quantizers(rand)))
    for size in range(10, 16):
        mask = 0 if size == 12 else rand.randint(1, 255)
        candidates = random_candidates(rand, 0, 0, 0, mask, (0, 0), 8, "full")
        jobs.append(make_job(size, rand.randint(0, 7), rand.randint(0, 7), candidates, **quantizers(rand)))
    for size in (0, 3, 9):
        jobs.append(make_job(size, 0, 0, {}, **quantizers(rand)))

    # Saturated cost: smallest quantizer steps and the largest multiplier
    saturating = make_job(9, 0, 0, {LAST_NEAREST: (40, -24, 65535)}, dc_q=8, ac_q=8, rdmult=65535)
    jobs.append(saturating)

    rand.shuffle(jobs)
    jobs[0].first = True
    jobs[0].window = 3
    jobs[-1].last = True
    case.label("sizes: jobs")
    for job in jobs:
        case.job(job)
        if job is saturating:
            assert case.model.results[-1].evaluations[0].cost > model.COST_MAX

    # Brightness change: DC energy dominates, so the largest transform is chosen
    case.label("sizes: offset")
    bright = offset_window(rand, 4, (0, 0), 9, picture=window.picture)
    case.tiles(bright.changed_beats(window))
    first = True
    for thresh in (0x0266, 0x0100, 0x0322, 0x0000, 0x0A66):
        case.write(model.REG_THRESH, thresh)
        for size in (9, 8, 7, 6, 5, 4, 3):
            width, height = SIZES[size]
            brow = rand.randint(0, (64 - height) // 8)
            bcol = rand.randint(0, (64 - width) // 8)
            candidates = random_candidates(rand, size, brow, bcol, rand.choice((0x03, 0x11, 0x22, 0x0A)),
                                           (0, 0), 3, "full" if width * height >= 2048 else None)
            dc_q = rand.choice((300, 700, 1200, 2000))
            ac_q = rand.choice((60, 200, 900))
            case.job(make_job(size, brow, bcol, candidates, dc_q, ac_q, rand.randint(100, 3000), first=first,
                              window=4))
            first = False
    case.job(make_job(0, 0, 0, {}, last=True))

    case.finish()
    return case


def case_candidates():
    case = Case("candidates", "candidate kinds, kernels, vectors, ties and window edges", 202)
    rand = case.rand
    case.setting(SET_JOB_GAP, 10)
    case.setting(SET_DEC_READY, 80)

    # ------------------------------------------------------------------
    # Kinds and kernels over a moving scene
    # ------------------------------------------------------------------
    window = moving_window(rand, 1, motion=(1, 2), golden_motion=(-2, 1))
    case.label("kinds: load")
    case.tiles(window.beats())
    case.label("kinds: jobs")

    first = True
    for index in range(8):
        for subpel in ("full", "row", "col", "both"):
            size = rand.choice((0, 1, 2, 3))
            width, height = SIZES[size]
            brow = rand.randint(0, (64 - height) // 8)
            bcol = rand.randint(0, (64 - width) // 8)
            candidates = random_candidates(rand, size, brow, bcol, 1 << index, (1, 2), 20, subpel)
            case.job(make_job(size, brow, bcol, candidates, first=first, window=1, **quantizers(rand)))
            first = False

    # Kernel enables and candidate enables
    for config in (0x0EFF, 0x0DFF, 0x0CFF, 0x0F0F, 0x0FF0, 0x0F5A, 0x03FF, 0x07FF, 0x0BFF, 0x0FFF):
        case.write(model.REG_CONFIG, config)
        for _ in range(2):
            size = rand.choice((0, 2, 3))
            width, height = SIZES[size]
            brow = rand.randint(0, (64 - height) // 8)
            bcol = rand.randint(0, (64 - width) // 8)
            candidates = random_candidates(rand, size, brow, bcol, 0xFF, (1, 2), 12, "both")
            case.job(make_job(size, brow, bcol, candidates, **quantizers(rand)))

    # Threshold settings
    for thresh in (0x000, 0x0FFF, 0x0F00, 0x0044, 0x0388, 0x0102, 0x0266):
        case.write(model.REG_THRESH, thresh)
        for _ in range(2):
            size = rand.choice((3, 4, 5))
            width, height = SIZES[size]
            brow = rand.randint(0, (64 - height) // 8)
            bcol = rand.randint(0, (64 - width) // 8)
            candidates = random_candidates(rand, size, brow, bcol, rand.randint(1, 255), (1, 2), 8)
            case.job(make_job(size, brow, bcol, candidates, **quantizers(rand)))

    # Negative vectors and fractions near zero
    for vector in ((-1, -1), (-7, 1), (1, -7), (-8, -9), (-9, 7), (7, -8), (-15, -17)):
        candidates = {LAST_NEW: (vector[0], vector[1], 10), GOLDEN_NEAREST: (vector[1], vector[0], 10)}
        case.job(make_job(3, 2, 2, candidates, **quantizers(rand)))

    # ------------------------------------------------------------------
    # Kernel-matched blocks: each kernel and phase wins somewhere
    # ------------------------------------------------------------------
    case.label("kernels")
    case.job(make_job(0, 0, 0, {}, last=True))
    matched = moving_window(rand, 9, motion=(0, 0), picture=window.picture)
    matched.source = [list(line) for line in window.source]
    matched.golden = window.golden
    plans = []
    for block in range(64):
        brow, bcol = divmod(block, 8)
        kernel = block % 3
        phase_row = block % 8
        phase_col = (block * 3 + 1) % 8 if phase_row else 1 + block % 7
        vector = (8 * rand.randint(-6, 6) + phase_row, 8 * rand.randint(-6, 6) + phase_col)
        index = LAST_NEW if block % 2 else GOLDEN_NEW
        job = make_job(0, brow, bcol, {index: (vector[0], vector[1], 30),
                                       LAST_NEAREST: (vector[0], vector[1], 30)}, dc_q=40, ac_q=60, rdmult=300)
        match_kernel(rand, matched, job, index, kernel)
        plans.append((job, kernel))
    case.tiles(matched.changed_beats(window))
    winners = [0, 0, 0]
    for number, (job, kernel) in enumerate(plans):
        job.first = number == 0
        job.last = number == len(plans) - 1
        job.window = 9
        case.job(job)
        winners[model.unpack_record(case.model.records[-1].pack()).kernel] += 1
    assert min(winners) >= 15, winners
    window = matched

    # Quantizer extremes with skip off: zero steps, clamped quotients, both multiplier ends
    case.label("quantizers")
    case.tiles([model.tile_command(model.COMMAND_START, 9), model.tile_command(model.COMMAND_COMPLETE)])
    case.write(model.REG_CONFIG, 0x0BFF)
    extremes = ((0, 0, 1), (7, 7, 65535), (2047, 2047, 0), (2047, 8, 65535), (8, 2047, 1), (1024, 1536, 777))
    for number, (dc_q, ac_q, rdmult) in enumerate(extremes * 2):
        job, kernel = plans[(5 * number + 3) % len(plans)]
        job = make_job(job.size, job.brow, job.bcol, job.candidates, dc_q, ac_q, rdmult, first=number == 0,
                       last=number == 2 * len(extremes) - 1, window=9)
        case.job(job)
    case.write(model.REG_CONFIG, 0x0FFF)

    # ------------------------------------------------------------------
    # Comparison boundaries: skip and transform size exactly at threshold
    # ------------------------------------------------------------------
    case.label("boundaries")
    held = Window.held_by(case.model, 9)
    boundary = Window.held_by(case.model, 10)

    def residual(brow, bcol, width, height, pattern):
        for y in range(height):
            for x in range(width):
                row, col = 8 * brow + y, 8 * bcol + x
                boundary.source[row][col] = held.last[32 + row][32 + col] + pattern(y, x)

    # (size, brow, bcol, residual, thresh, [(dc_q, ac_q, expected skip, expected tx)])
    plans = [
        (0, 0, 0, lambda y, x: 5, 0x200, [(40, 200, False, 0), (41, 200, True, 0)]),
        (0, 0, 1, lambda y, x: 1 if (x + y) % 2 else -1, 0x200, [(100, 8, False, 0), (100, 9, True, 0)]),
        (3, 2, 0, lambda y, x: 3, 0x200, [(48, 200, False, 1), (49, 200, True, 1)]),
        (6, 4, 4, lambda y, x: 2, 0x200, [(64, 200, False, 2), (65, 200, True, 2)]),
        (3, 0, 4, lambda y, x: 4 if x < 8 else 0, 0x100, [(16, 16, False, 0)]),
        (3, 0, 4, lambda y, x: 4 if x < 8 else 0, 0x000, [(16, 16, False, 1)]),
    ]
    for size, brow, bcol, pattern, _, _ in plans:
        residual(brow, bcol, *SIZES[size], pattern)
    case.tiles(boundary.changed_beats(held))
    first = True
    for size, brow, bcol, _, thresh, jobs in plans:
        case.write(model.REG_THRESH, thresh)
        for dc_q, ac_q, skip, tx in jobs:
            case.job(make_job(size, brow, bcol, {LAST_ZERO: (0, 0, 10)}, dc_q, ac_q, 100, first=first, window=10))
            first = False
            record = model.unpack_record(case.model.records[-1].pack())
            assert (record.skip, record.tx) == (skip, tx), (size, dc_q, ac_q, record)
    case.job(make_job(0, 0, 0, {}, last=True))
    case.write(model.REG_THRESH, 0x266)
    window = boundary

    # ------------------------------------------------------------------
    # Window edges, per axis, both sides, with and without fraction
    # ------------------------------------------------------------------
    case.label("edges")
    case.tiles([model.tile_command(model.COMMAND_START, 10), model.tile_command(model.COMMAND_COMPLETE)])
    case.job(make_job(0, 0, 0, {LAST_ZERO: (0, 0, 0)}, first=True, window=10))
    for size, brow, bcol in ((0, 0, 0), (3, 6, 6), (9, 0, 0), (4, 4, 1), (5, 1, 4)):
        width, height = SIZES[size]
        for axis in ("row", "col"):
            position = 8 * (brow if axis == "row" else bcol)
            length = height if axis == "row" else width
            for fraction in (0, 3):
                margin = 3 if fraction else 0
                low = 8 * (margin - 32 - position) + fraction
                high = 8 * (96 - position - length - (4 if fraction else 0)) + fraction
                vectors = {low: True, low - 8: False, high: True, high + 8: False}
                for value, expected in vectors.items():
                    if not -2048 <= value <= 2047:
                        continue
                    vector = (value, 0) if axis == "row" else (0, value)
                    assert model.candidate_inside(8 * bcol, 8 * brow, width, height, *vector) == expected
                    # Alone in its job, so the record shows whether it was evaluated
                    index = rand.choice((LAST_NEAREST, LAST_NEAR, GOLDEN_NEAREST, GOLDEN_NEAR))
                    candidates = {index: (vector[0], vector[1], 50)}
                    case.job(make_job(size, brow, bcol, candidates, dc_q=200, ac_q=300, rdmult=500))
                    assert model.unpack_record(case.model.records[-1].pack()).found == expected

    # Far outside in both axes, and every candidate outside
    everything_outside = {index: (-2048, 2047, 5) for index in (1, 2, 3, 5, 6, 7)}
    case.job(make_job(3, 0, 0, everything_outside))
    case.job(make_job(3, 3, 3, {**everything_outside, LAST_ZERO: (100, 100, 7)}))
    case.job(make_job(3, 3, 3, {}, last=True))

    # ------------------------------------------------------------------
    # Ties: golden equals last, so equal vectors give equal costs
    # ------------------------------------------------------------------
    case.label("ties: load")
    tie_window = moving_window(rand, 2, motion=(0, 0))
    tie_window.golden = [list(line) for line in tie_window.last]
    case.tiles(tie_window.changed_beats(window))
    case.label("ties: jobs")
    ties = [
        {GOLDEN_ZERO: (0, 0, 300), LAST_NEAR: (0, 0, 300)},
        {LAST_NEAREST: (4, 12, 77), GOLDEN_NEAREST: (4, 12, 77)},
        {LAST_NEW: (16, -8, 90), GOLDEN_NEAREST: (16, -8, 90), GOLDEN_NEW: (16, -8, 90)},
        {LAST_NEAR: (-3, 5, 9), GOLDEN_ZERO: (0, 0, 9999), LAST_NEW: (-3, 5, 9), GOLDEN_NEAR: (-3, 5, 9)},
        {LAST_ZERO: (0, 0, 20), GOLDEN_ZERO: (0, 0, 20), LAST_NEAREST: (0, 0, 20), LAST_NEAR: (0, 0, 20)},
    ]
    first = True
    for number, candidates in enumerate(ties):
        for size, brow, bcol in ((0, 1, 1), (3, 2, 4)):
            last = number == len(ties) - 1 and size == 3
            job = make_job(size, brow, bcol, candidates, dc_q=250, ac_q=350, rdmult=900, first=first,
                           last=last, window=2)
            first = False
            case.job(job)
            costs = [item.cost for item in case.model.results[-1].evaluations]
            assert len(costs) != len(set(costs)), "tie case without equal costs"

    # Flat picture: every kernel predicts the same, so regular wins
    flat_window = Window(3, flat(64, 64, 90), flat(128, 128, 100), flat(128, 128, 100))
    case.label("ties: flat")
    case.tiles(flat_window.changed_beats(tie_window))
    job = make_job(3, 1, 1, {LAST_NEW: (13, -11, 40), GOLDEN_NEW: (13, -11, 40)}, first=True, last=True,
                   window=3)
    case.job(job)
    costs = [item.cost for item in case.model.results[-1].evaluations]
    assert len(costs) == 6 and len(set(costs)) == 1

    case.finish()
    return case


def case_framing():
    case = Case("framing", "window framing, window numbers, discards and held beats", 303)
    rand = case.rand
    case.setting(SET_JOB_GAP, 25)
    case.setting(SET_TILE_GAP, 0)
    case.setting(SET_DEC_READY, 75)

    windows = [moving_window(rand, 4, motion=(0, 1)),
               random_window(rand, 5)]
    picture = windows[0].picture
    windows.append(moving_window(rand, 6, motion=(-1, 0), golden_motion=(1, 1)))

    def small_job(first=False, last=False, number=0, size=None):
        size = rand.choice((0, 1, 2, 3)) if size is None else size
        width, height = SIZES[size]
        brow = rand.randint(0, (64 - height) // 8)
        bcol = rand.randint(0, (64 - width) // 8)
        candidates = random_candidates(rand, size, brow, bcol, rand.randint(1, 255), (0, 0), 16)
        return make_job(size, brow, bcol, candidates, first=first, last=last, window=number, **quantizers(rand))

    # ------------------------------------------------------------------
    # Jobs before, during and after a load; stray words
    # ------------------------------------------------------------------
    case.label("idle beats")
    case.tiles([model.tile_beat(model.TILE_LAST, 3, 1, [7] * 16), model.tile_command(model.COMMAND_COMPLETE),
                model.tile_command(0), model.tile_command(9, 3)])
    case.label("stray words")
    case.words([model.pack_candidate(1, 1, 1), small_job(number=4).header()])
    case.settle()
    case.counters()
    case.status(STATUS_FIELDS & ~0xF0)

    case.label("before load")
    case.job(small_job(first=True, number=4))
    case.wait(WAIT_JOBS_DRAINED)
    case.wait(WAIT_CYCLES, 40)
    case.status(STATUS_FIELDS & ~0x200)
    case.label("load 4")
    beats = windows[0].beats()
    case.setting(SET_TILE_GAP, 40)
    case.tiles(beats[:600])
    case.wait(WAIT_TILES_DRAINED)
    case.wait(WAIT_CYCLES, 20)
    case.status(STATUS_FIELDS & ~0x200)
    case.job(small_job())
    case.tiles(beats[600:1500])
    case.job(small_job())
    case.tiles(beats[1500:])
    case.setting(SET_TILE_GAP, 0)
    case.job(small_job())
    case.wait(WAIT_JOBS_DRAINED)
    case.wait(WAIT_RECORDS)
    case.wait(WAIT_CYCLES, 30)
    case.status()

    # Header before the job is complete, candidate with no job open
    case.label("partial jobs")
    partial = small_job()
    partial.candidates = {1: (8, 8, 10), 3: (16, -8, 10), 6: (0, 0, 5)}
    case.words(partial.words()[:2])
    case.job(small_job())
    case.words([model.pack_candidate(-5, 5, 55)])
    case.words(partial.words()[:1])
    case.job(small_job())
    case.label("first while open")
    case.job(small_job(first=True, number=4))
    case.job(small_job(first=True, number=9))
    case.tiles([model.tile_command(model.COMMAND_START, 9), model.tile_command(model.COMMAND_COMPLETE)])

    # ------------------------------------------------------------------
    # DMA streaming windows back to back behind the held one
    # ------------------------------------------------------------------
    case.label("back to back")
    case.tiles(windows[1].changed_beats(windows[0]))
    case.tiles(windows[2].changed_beats(windows[1]))
    for _ in range(3):
        case.job(small_job())
    case.job(small_job(last=True))
    case.wait(WAIT_RECORDS)
    # Window 5: queue the next window's first job while a record is held back
    case.setting(SET_DEC_READY, 0)
    case.job(small_job(first=True, number=5))
    case.job(small_job())
    case.job(small_job(last=True))
    case.job(small_job(first=True, number=6))
    case.job(small_job())
    case.wait(WAIT_JOBS_DRAINED)
    case.wait(WAIT_CYCLES, 3000)
    case.status(STATUS_FIELDS & ~0x200, expected=(5 << 4) | model.WINDOW_HELD)
    case.setting(SET_DEC_READY, 60)
    case.job(small_job(last=True))
    case.wait(WAIT_RECORDS)

    # ------------------------------------------------------------------
    # Window numbers: held window older, then job window older
    # ------------------------------------------------------------------
    case.label("older window")
    picture = windows[2].picture
    windows.append(moving_window(rand, 7, motion=(2, 2), golden_motion=(1, 1), picture=picture))
    windows.append(moving_window(rand, 8, motion=(-2, 1), golden_motion=(1, 1), picture=picture))
    case.tiles(windows[3].changed_beats(windows[2]))
    case.tiles(windows[4].changed_beats(windows[3]))
    case.job(small_job(first=True, number=8))
    case.job(small_job())
    case.job(small_job(last=True))
    case.wait(WAIT_RECORDS)

    case.label("older job")
    windows.append(moving_window(rand, 12, motion=(1, -2), golden_motion=(0, 1), picture=picture))
    case.tiles(windows[5].changed_beats(windows[4]))
    case.job(small_job(first=True, number=11))
    case.job(small_job())
    case.job(small_job(first=True, number=4))
    case.job(small_job(last=True))
    case.job(small_job())
    case.wait(WAIT_JOBS_DRAINED)
    case.wait(WAIT_CYCLES, 60)
    case.status()
    case.job(small_job(first=True, number=12))
    case.job(small_job())
    case.wait(WAIT_JOBS_DRAINED)
    case.wait(WAIT_RECORDS)
    case.wait(WAIT_CYCLES, 60)
    case.status()
    case.job(small_job(last=True))

    # ------------------------------------------------------------------
    # Loading details: restart, dropped source beats, unknown commands
    # ------------------------------------------------------------------
    case.label("load details")
    windows.append(moving_window(rand, 13, motion=(0, -1), golden_motion=(0, 1), picture=picture))
    beats = windows[6].changed_beats(windows[5])
    def junk_command(code, number=0):
        address, data = model.tile_command(code, number)
        junk = rand.getrandbits(128) & ~0xF0F
        return address | rand.getrandbits(10), data | junk

    extra = [junk_command(model.COMMAND_START, 2),
             model.tile_beat(model.TILE_SOURCE, 64, 0, [1] * 16),
             model.tile_beat(model.TILE_SOURCE, 127, 3, [2] * 16),
             model.tile_beat(model.TILE_SOURCE, 5, 4, [3] * 16),
             model.tile_beat(model.TILE_SOURCE, 9, 7, [4] * 16),
             junk_command(0), junk_command(15, 7), junk_command(3)]
    beats[0] = junk_command(model.COMMAND_START, 13)
    beats[-1] = junk_command(model.COMMAND_COMPLETE, 5)
    case.tiles(extra + beats[:1] + beats[1:40] + extra[1:] + beats[40:])
    case.job(small_job(first=True, number=13, size=3))
    case.job(small_job(size=0))
    case.job(small_job(size=1, last=True))
    case.tiles([model.tile_beat(model.TILE_LAST, 0, 0, [0] * 16)])

    case.finish()
    return case


def case_window_cut():
    case = Case("window_cut", "next window's jobs after a last-of-window job cut short", 1111)
    rand = case.rand
    case.setting(SET_DEC_READY, 100)
    windows = [moving_window(rand, 1, motion=(1, -1), golden_motion=(0, 1)),
               moving_window(rand, 2, motion=(-2, 1), golden_motion=(1, -1))]

    def window_job(number, mask, first=False, last=False):
        brow, bcol = rand.randint(0, 6), rand.randint(0, 6)
        candidates = random_candidates(rand, 3, brow, bcol, mask, (0, 0), 16)
        return make_job(3, brow, bcol, candidates, first=first, last=last, window=number, **quantizers(rand))

    case.label("loads 1 and 2")
    case.tiles(windows[0].beats())
    case.tiles(windows[1].beats())

    case.label("window 1 jobs")
    case.job(window_job(1, 0x01, first=True))
    case.job(window_job(1, 0x11))
    cut = window_job(1, 0x03, last=True)
    case.words(cut.words()[:2])

    # Each job of window 2 must give another record over window 1's pixels
    case.label("window 2 jobs")
    for first, last in ((True, False), (False, False), (False, True)):
        job = case.job(window_job(2, 0x11, first=first, last=last))
        stale = model.evaluate_job(job, windows[0].source, windows[0].last, windows[0].golden).record
        assert stale != case.model.records[-1]
    assert case.model.counters["windows_dropped"] == 1

    case.finish()
    return case


def case_core_reset():
    case = Case("core_reset", "core reset alone in mid-traffic, at several points of the cycle", 404)
    rand = case.rand
    case.setting(SET_JOB_GAP, 20)
    case.setting(SET_DEC_READY, 80)

    def block_job(first=False, last=False, number=0, size=3):
        width, height = SIZES[size]
        brow = rand.randint(0, (64 - height) // 8)
        bcol = rand.randint(0, (64 - width) // 8)
        candidates = random_candidates(rand, size, brow, bcol, 0xFF, (1, 1), 16)
        return make_job(size, brow, bcol, candidates, first=first, last=last, window=number, **quantizers(rand))

    window = moving_window(rand, 1, motion=(1, 1))
    case.label("warm up")
    case.write(model.REG_THRESH, 0x0155)
    case.write(model.REG_CONFIG, 0x0DF7)
    case.tiles(window.beats())
    case.job(block_job(first=True, number=1))
    case.job(block_job())
    case.wait(WAIT_RECORDS)

    # ------------------------------------------------------------------
    # Reset 1: during a load, the DMA never pausing
    # ------------------------------------------------------------------
    case.label("reset in load")
    case.job(block_job(last=True))
    case.wait(WAIT_RECORDS)
    case.setting(SET_TILE_GAP, 0)
    second = moving_window(rand, 2, motion=(-1, 2), picture=window.picture)
    case.tiles(moving_window(rand, 2, motion=(3, 3)).beats()[:1000], to_model=False)
    case.wait(WAIT_TILE_COUNT, 700)
    case.core_reset(100)
    third = moving_window(rand, 3, motion=(2, 0), golden_motion=(1, -1), picture=window.picture)
    case.tiles([model.tile_beat(model.TILE_LAST, 1, 1, [9] * 16)] + third.beats())
    case.words([model.pack_candidate(0, 8, 3), block_job(number=3).header()])
    case.core_release(650, job_first=True, tile_first=True)
    case.job(block_job(first=True, number=3))
    case.job(block_job(size=0))
    case.read(model.REG_THRESH)
    case.read(model.REG_CONFIG)
    case.job(block_job(last=True))
    case.settle()
    case.counters()

    # ------------------------------------------------------------------
    # Reset 2: during job assembly, words still offered
    # ------------------------------------------------------------------
    case.label("reset in job")
    case.tiles(window.changed_beats(third))
    case.job(block_job(first=True, number=1))
    case.wait(WAIT_RECORDS)
    case.wait(WAIT_JOBS_DRAINED)
    case.setting(SET_JOB_GAP, 0)
    interrupted = block_job()
    case.job(interrupted, to_model=False)
    case.job(block_job(last=True), to_model=False)
    case.wait(WAIT_JOB_COUNT, 4)
    case.core_reset(400)
    # Bare start and complete: the SRAMs keep the window loaded before the reset
    case.tiles([model.tile_command(model.COMMAND_START, 1), model.tile_command(model.COMMAND_COMPLETE)])
    case.words(block_job(first=True, number=1).words()[2:])
    case.job(block_job(first=True, number=1))
    case.core_release(900, job_first=True, tile_first=True)
    case.setting(SET_JOB_GAP, 20)
    case.job(block_job(size=6))
    for job in sweep_jobs():
        case.job(job)
    case.job(block_job(last=True))
    case.settle()
    case.counters()

    # ------------------------------------------------------------------
    # Reset 3: records held back at the decision port, then lost
    # ------------------------------------------------------------------
    case.label("reset records")
    case.tiles(second.changed_beats(window))
    case.setting(SET_DEC_READY, 0)
    case.dropping_records = True
    case.job(block_job(first=True, number=2, size=0))
    case.job(block_job(size=0))
    case.job(block_job(size=2))
    case.wait(WAIT_JOBS_DRAINED)
    case.wait(WAIT_CYCLES, 1500)
    case.core_reset(900)
    case.dropping_records = False
    case.setting(SET_DEC_READY, 80)
    case.core_release(50)
    case.tiles([model.tile_command(model.COMMAND_START, 2), model.tile_command(model.COMMAND_COMPLETE)])
    case.job(block_job(first=True, number=2))
    case.job(block_job(size=1))
    for job in sweep_jobs():
        case.job(job)
    case.job(block_job(last=True))
    case.settle()
    case.counters()

    # ------------------------------------------------------------------
    # Reset 4: while a job evaluates, both ports offering words
    # ------------------------------------------------------------------
    case.label("reset in eval")
    case.tiles(third.beats()[:200] + third.beats()[-1:], to_model=False)
    case.job(block_job(first=True, number=3, size=6), to_model=False)
    case.job(block_job(last=True), to_model=False)
    case.wait(WAIT_TILES_DRAINED)
    case.wait(WAIT_JOBS_DRAINED)
    case.wait(WAIT_CYCLES, 100)
    case.core_reset(650)
    case.tiles(window.beats())
    case.job(block_job(first=True, number=1))
    case.core_release(350, job_first=True, tile_first=True)
    case.job(block_job())
    case.job(block_job(last=True))
    case.settle()

    # ------------------------------------------------------------------
    # Reset 5: the shortest reset, while evals stream through the model unit
    # ------------------------------------------------------------------
    case.label("short reset")
    case.setting(SET_DEC_READY, 100)
    case.setting(SET_JOB_GAP, 0)
    case.tiles([model.tile_command(model.COMMAND_START, 1), model.tile_command(model.COMMAND_COMPLETE)],
               to_model=False)
    for number in range(2):
        case.job(block_job(first=number == 0, number=1, size=0), to_model=False)
    case.wait(WAIT_JOBS_DRAINED)
    case.wait(WAIT_CYCLES, 57)
    case.core_reset(300)
    case.tiles([model.tile_command(model.COMMAND_START, 1), model.tile_command(model.COMMAND_COMPLETE)])
    case.job(block_job(first=True, number=1, size=0))
    case.core_release(800, job_first=True, tile_first=True, hold=0)
    for _ in range(3):
        case.job(block_job(size=0))
    case.job(block_job(last=True))
    case.settle()

    # ------------------------------------------------------------------
    # Resets 6 and 7: pulses of one and two edges, also mid-eval
    # ------------------------------------------------------------------
    for edges, offset, release in ((1, 200, 600), (2, 750, 150)):
        case.label(f"pulse {edges}")
        bare = [model.tile_command(model.COMMAND_START, 1), model.tile_command(model.COMMAND_COMPLETE)]
        case.tiles(bare, to_model=False)
        for number in range(2):
            case.job(block_job(first=number == 0, number=1, size=2), to_model=False)
        case.wait(WAIT_JOBS_DRAINED)
        case.wait(WAIT_CYCLES, 41 + 10 * edges)
        case.core_reset(offset, pulse=edges, release_offset=release)
        case.tiles(bare)
        case.job(block_job(first=True, number=1, size=0))
        case.core_release(0, job_first=True, tile_first=True, pulse=True)
        case.job(block_job(size=1))
        case.job(block_job(last=True, size=0))
        case.settle()
        case.counters()

    case.finish()
    return case


def case_cfg_reset():
    case = Case("cfg_reset", "config reset alone during AXI traffic and running jobs", 505)
    rand = case.rand
    case.setting(SET_JOB_GAP, 15)
    case.setting(SET_DEC_READY, 85)
    case.setting(SET_BREADY, 50)
    case.setting(SET_RREADY, 50)
    case.setting(SET_AXI_DELAY, 3)

    def block_job(first=False, last=False, number=0, size=3):
        width, height = SIZES[size]
        brow = rand.randint(0, (64 - height) // 8)
        bcol = rand.randint(0, (64 - width) // 8)
        candidates = random_candidates(rand, size, brow, bcol, 0xFF, (0, 1), 16, "both")
        return make_job(size, brow, bcol, candidates, first=first, last=last, window=number, **quantizers(rand))

    window = moving_window(rand, 10, motion=(0, 1), golden_motion=(1, 0))
    case.tiles(window.beats())
    case.job(block_job(first=True, number=10))

    offsets = (150, 480, 820)
    for step, offset in enumerate(offsets):
        case.label(f"cfg reset {step + 1}")
        job = block_job(size=(6, 3, 4)[step])
        default = case.record_under(job, model.CONFIG_RESET, model.THRESH_RESET)
        for _ in range(50):
            config = rand.choice((0x0013, 0x0CF0, 0x01AA, 0x0E55, 0x0933, 0x0F0F))
            thresh = rand.choice((0x0777, 0x0031, 0x0A0F, 0x0F00))
            if case.record_under(job, config, thresh) != default:
                break
        case.write(model.REG_CONFIG, config)
        case.write(model.REG_THRESH, thresh)

        # A job takes the written values at its header; the reset lands while it runs
        if step == 1:
            words = job.words()
            case.words(words[:2])
            case.wait(WAIT_JOBS_DRAINED)
        else:
            case.job(job)
            assert case.differs_under(job, model.CONFIG_RESET, model.THRESH_RESET)
            case.wait(WAIT_JOBS_DRAINED)
        case.raw_write(model.REG_CONFIG, 0x0777)
        case.raw_read(model.REG_CONFIG)
        case.raw_write(model.REG_THRESH, 0x0123)
        case.raw_read(model.REG_THRESH)
        case.wait(WAIT_CYCLES, 3 + 2 * step)
        case.cfg_reset(offset)
        if step == 1:
            case.words(words[2:])
            assert case.differs_under(job, model.CONFIG_RESET, model.THRESH_RESET)

        # First-cycle access after release: write and read together, the read sees the default
        old, _ = case.model.register_read(model.REG_CONFIG)
        response = case.model.register_write(model.REG_CONFIG, 0x0F3C)
        case.emit(OP_AXI_WRITE, model.REG_CONFIG | (0xF << 16) | (response << 20) | (1 << 24), 0x0F3C)
        case.emit(OP_AXI_READ, model.REG_CONFIG | (1 << 24), old, FULL_MASK)
        case.cfg_release((700, 450, 250)[step], access_first=True)
        case.wait(WAIT_AXI_IDLE)
        case.read(model.REG_CONFIG)
        case.read(model.REG_THRESH)
        case.wait(WAIT_AXI_IDLE)
        case.job(block_job(size=0))
        case.job(block_job())
        case.settle()
        case.counters()

    case.job(block_job(last=True))
    case.finish()
    return case


def case_axi():
    case = Case("axi", "register bank: strobes, SLVERR, back-pressure, writes during jobs", 606)
    rand = case.rand
    case.setting(SET_BREADY, 30)
    case.setting(SET_RREADY, 30)
    case.setting(SET_AXI_DELAY, 4)
    case.setting(SET_DEC_READY, 40)
    case.setting(SET_JOB_GAP, 10)

    case.label("reset values")
    for address in (0x000, 0x004, 0x008, 0x020, 0x03C):
        case.read(address)
    case.status(STATUS_FIELDS & ~0xF0)

    case.label("strobes")
    for register in (model.REG_CONFIG, model.REG_THRESH):
        for strobe in range(16):
            case.write(register, rand.getrandbits(32), strobe)
            case.read(register)
        case.write(register | 2, 0xFFFFFFFF, 0x3)
        case.read(register | 1)

    case.label("ignored writes")
    for address in (0x000, 0x00C, 0x020, 0x024, 0x030, 0x03C):
        case.write(address, 0xFFFFFFFF)
        if address == model.REG_STATUS:
            case.status(STATUS_FIELDS & ~0xF0)
        else:
            case.read(address)

    case.label("slverr")
    for address in (0x010, 0x014, 0x018, 0x01C, 0x040, 0x044, 0x100, 0x7FC, 0x800, 0xFFC):
        case.write(address, 0x12345678)
        case.read(address)
        case.read(model.REG_CONFIG)

    case.label("read with write")
    for register in (model.REG_CONFIG, model.REG_THRESH, model.REG_CONFIG):
        case.write_read(register, rand.getrandbits(12), 0xF)
        case.read(register)
    case.write_read(model.REG_ID, 0xFFFF)
    case.write_read(0x050, 0xFFFF)

    case.label("back-to-back")
    case.setting(SET_AXI_DELAY, 0)
    case.setting(SET_BREADY, 100)
    case.setting(SET_RREADY, 100)
    for _ in range(12):
        case.read(rand.choice((0x000, 0x004, 0x008, 0x020)))
    case.wait(WAIT_AXI_IDLE)
    case.setting(SET_BREADY, 15)
    case.setting(SET_RREADY, 15)
    case.setting(SET_AXI_DELAY, 2)

    # ------------------------------------------------------------------
    # Writes between jobs and during a job
    # ------------------------------------------------------------------
    case.label("writes and jobs")
    window = moving_window(rand, 14, motion=(1, -1), golden_motion=(0, 2))
    case.write(model.REG_CONFIG, 0x0FFF)
    case.write(model.REG_THRESH, 0x0266)
    case.tiles(window.beats())
    first = True
    for config, thresh in ((0x0C0F, 0x0266), (0x03F0, 0x0F00), (0x0E33, 0x0033), (0x0FFF, 0x0578)):
        size = rand.choice((0, 3))
        width, height = SIZES[size]
        candidates = random_candidates(rand, size, 1, 1, 0xFF, (1, -1), 16, "both")
        job = make_job(size, 1, 1, candidates, first=first, window=14, **quantizers(rand))
        first = False
        words = job.words()
        case.words(words[:3])
        case.write(model.REG_CONFIG, config)
        case.write(model.REG_THRESH, thresh)
        case.words(words[3:])
        assert case.differs_under(job, config, thresh)
        case.job(make_job(size, 1, 1, candidates, **quantizers(rand)))
        case.read(model.REG_CONFIG)
    case.job(make_job(0, 0, 0, {LAST_ZERO: (0, 0, 1)}, last=True))
    case.wait(WAIT_RECORDS)

    # ------------------------------------------------------------------
    # Write while the job queue is full
    # ------------------------------------------------------------------
    # With no window held, the first job waits at the window gate, the second
    # stays complete in assembly and the third header stops in the first
    # input entry. Its first candidate word then fills the second entry
    # after CONFIG has changed, and must not replace the header's snapshot.
    case.label("queue snapshot")
    case.write(model.REG_CONFIG, 0x0FFF)
    case.write(model.REG_THRESH, 0x0266)
    stalled = moving_window(rand, 15, motion=(-1, 1), golden_motion=(1, 1), picture=window.picture)
    queued = []
    for step in range(3):
        candidates = random_candidates(rand, 3, 2, 2, 0xFF, (-1, 1), 12, "both")
        queued.append(make_job(3, 2, 2, candidates, first=step == 0, window=15, **quantizers(rand)))
    case.job(queued[0])
    case.job(queued[1])
    words = queued[2].words()
    case.words(words[:1])
    case.write(model.REG_CONFIG, 0x0C00)
    case.words(words[1:])
    case.status(STATUS_FIELDS & ~0xF0)
    case.tiles(stalled.changed_beats(window))
    assert case.differs_under(queued[2], 0x0C00, 0x0266)
    case.write(model.REG_CONFIG, 0x0FFF)
    case.job(make_job(0, 0, 0, {LAST_ZERO: (0, 0, 1)}, last=True))

    case.finish()
    return case


def case_alternate():
    case = Case("alternate", "sub-pixel and full-pixel candidates back to back", 707)
    rand = case.rand
    case.setting(SET_DEC_READY, 100)
    window = moving_window(rand, 0, motion=(1, -1), golden_motion=(1, 0))
    case.tiles(window.beats())
    first = True
    for step in range(18):
        size = (0, 3, 2, 1, 0, 6)[step % 6]
        width, height = SIZES[size]
        brow = rand.randint(0, (64 - height) // 8)
        bcol = rand.randint(0, (64 - width) // 8)
        candidates = {}
        for position, index in enumerate((1, 2, 3, 5, 6, 7)):
            kind = ("both", "full", "row", "full", "col", "full")[(position + step) % 6]
            for _ in range(50):
                vector = random_vector(rand, (1, -1), 20, kind)
                if model.candidate_inside(8 * bcol, 8 * brow, width, height, *vector):
                    break
            candidates[index] = (vector[0], vector[1], rand.randint(0, 500))
        case.job(make_job(size, brow, bcol, candidates, first=first, window=0, **quantizers(rand)))
        first = False

    # Full-pixel 8x8 jobs: the shortest evals, back to back
    for step in range(10):
        candidates = {index: (8 * rand.randint(-4, 4), 8 * rand.randint(-4, 4), rand.randint(0, 900))
                      for index in range(8)}
        case.job(make_job(0, rand.randint(0, 7), rand.randint(0, 7), candidates, **quantizers(rand)))

    # Records held back far beyond the record FIFO, then let out slowly
    case.label("held records")
    case.wait(WAIT_RECORDS)
    case.setting(SET_DEC_READY, 0)
    for step in range(12):
        mask = rand.choice((0x01, 0x03, 0x11, 0x80))
        candidates = random_candidates(rand, 0, step % 8, step // 2, mask, (0, 0), 16, "full")
        case.job(make_job(0, step % 8, step // 2, candidates, **quantizers(rand)))
    case.wait(WAIT_CYCLES, 2000)
    held = model.WINDOW_HELD | (1 << 8) | (1 << 9)
    case.status(expected=held)
    case.setting(SET_DEC_READY, 4)
    case.wait(WAIT_CYCLES, 400)
    case.setting(SET_DEC_READY, 30)
    case.job(make_job(0, 3, 3, {LAST_NEW: (3, 5, 1), GOLDEN_NEW: (8, 8, 1)}, last=True))
    case.finish()
    return case


def case_status_queued():
    case = Case("status_queued", "STATUS while a job runs, alone and with a job behind it", 1212)
    rand = case.rand
    held_open = model.WINDOW_HELD | (1 << 4) | (1 << 8)
    queued = 1 << 9
    window = moving_window(rand, 1, motion=(1, 1), golden_motion=(-1, 1))
    case.label("load 1")
    case.tiles(window.beats())
    case.wait(WAIT_TILES_DRAINED)
    case.wait(WAIT_CYCLES, 20)

    case.label("job alone")
    candidates = random_candidates(rand, 9, 0, 0, 0xFF, (1, 1), 16, "both")
    case.job(make_job(9, 0, 0, candidates, first=True, window=1, **quantizers(rand)))
    assert len(case.model.results[-1].evaluations) == 12
    case.wait(WAIT_JOBS_DRAINED)
    case.wait(WAIT_CYCLES, 100)
    for _ in range(6):
        case.status()
        assert case.model.register_read(model.REG_STATUS)[0] == held_open
        case.wait(WAIT_CYCLES, 300)

    # The model starts a job as soon as its window is open, so the value for a
    # job that waits behind the running one is given here.
    case.label("job behind")
    case.job(make_job(0, 2, 3, {LAST_NEAREST: (8, -8, 40)}, **quantizers(rand)))
    case.wait(WAIT_JOBS_DRAINED)
    case.wait(WAIT_CYCLES, 50)
    case.status(expected=held_open | queued)
    case.job(make_job(0, 5, 1, {GOLDEN_NEAR: (-8, 16, 60)}, last=True, **quantizers(rand)))
    case.settle()
    case.status()

    case.label("job before load")
    case.job(make_job(3, 1, 1, {LAST_ZERO: (0, 0, 20)}, first=True, last=True, window=2, **quantizers(rand)))
    case.wait(WAIT_JOBS_DRAINED)
    case.wait(WAIT_CYCLES, 40)
    case.status()
    assert case.model.register_read(model.REG_STATUS)[0] == (1 << 4) | queued
    case.tiles([model.tile_command(model.COMMAND_START, 2), model.tile_command(model.COMMAND_COMPLETE)])

    case.finish()
    return case


def case_random(name, seed, pressure):
    case = Case(name, "random windows and jobs under back-pressure", seed)
    rand = case.rand
    case.setting(SET_JOB_GAP, pressure)
    case.setting(SET_TILE_GAP, pressure // 2)
    case.setting(SET_DEC_READY, 100 - pressure)
    case.setting(SET_BREADY, 50)
    case.setting(SET_RREADY, 50)
    previous = None
    for number in range(4):
        motion = (rand.randint(-3, 3), rand.randint(-3, 3))
        window = moving_window(rand, (number * 5 + seed) % 16, motion, (rand.randint(-2, 2), rand.randint(-2, 2)),
                               noise=rand.choice((0, 3, 10)))
        case.tiles(window.beats() if previous is None else window.changed_beats(previous))
        previous = window
        count = rand.randint(4, 9)
        for index in range(count):
            size = rand.choice((0, 0, 1, 2, 3, 3, 4, 5, 6))
            width, height = SIZES[size]
            brow = rand.randint(0, (64 - height) // 8)
            bcol = rand.randint(0, (64 - width) // 8)
            candidates = random_candidates(rand, size, brow, bcol, rand.randint(0, 255), motion, 24)
            job = make_job(size, brow, bcol, candidates, first=index == 0, last=index == count - 1,
                           window=window.number, **quantizers(rand))
            case.job(job)
        if rand.random() < 0.5:
            case.write(model.REG_CONFIG, rand.getrandbits(12) | 0x0F)
            case.write(model.REG_THRESH, rand.getrandbits(12))
    case.finish()
    return case


def case_workload():
    case = Case("workload", "sustained workload and throughput figures", 808)
    rand = case.rand
    case.setting(SET_DEC_READY, 100)

    # ------------------------------------------------------------------
    # 16x16 jobs in a held window: sub-pixel, then full pixel
    # ------------------------------------------------------------------
    window = moving_window(rand, 6, motion=(1, 2), golden_motion=(-1, 1))
    case.label("16x16 load")
    case.tiles(window.beats())
    case.wait(WAIT_TILES_DRAINED)
    case.wait(WAIT_CYCLES, 40)

    jobs = []
    for step in range(16):
        brow, bcol = divmod(step % 16, 4)
        brow, bcol = 2 * brow, 2 * bcol
        kind = "both" if step < 8 else "full"
        candidates = random_candidates(rand, 3, brow, bcol, 0xEE if step < 8 else 0xFF, (1, 2), 16, kind)
        jobs.append(make_job(3, brow, bcol, candidates, first=step == 0, last=step == 15, window=6,
                             **quantizers(rand)))
    case.label("16x16 jobs")
    start = case.records
    for job in jobs:
        case.job(job)
    evals = [len(result.evaluations) for result in case.model.results[-16:]]
    assert all(count == 10 for count in evals[:8]) and all(count == 8 for count in evals[8:])
    case.emit(OP_FIGURE, FIGURE_SUBPEL, start, (sum(evals[1:8]) << 32) | (start + 7))
    case.emit(OP_FIGURE, FIGURE_FULLPEL, start + 8, (sum(evals[9:16]) << 32) | (start + 15))
    case.wait(WAIT_RECORDS)

    # ------------------------------------------------------------------
    # Superblock of 64 8x8 jobs with every candidate
    # ------------------------------------------------------------------
    superblock = moving_window(rand, 7, motion=(-1, 1), golden_motion=(2, -1))
    case.label("superblock")
    first_beat = case.tiles_pushed
    case.tiles(superblock.beats())
    start = case.records
    for step in range(64):
        brow, bcol = divmod(step, 8)
        candidates = {}
        for index in range(8):
            kind = "full" if index % 4 == 0 else "both"
            vector = random_vector(rand, (-1, 1), 24, kind)
            assert model.candidate_inside(8 * bcol, 8 * brow, 8, 8, *vector)
            candidates[index] = (vector[0], vector[1], rand.randint(0, 2000))
        case.job(make_job(0, brow, bcol, candidates, first=step == 0, last=step == 63, window=7,
                          **quantizers(rand)))
    assert all(len(result.evaluations) == 12 for result in case.model.results[-64:])
    case.emit(OP_FIGURE, FIGURE_SUPERBLOCK, first_beat, (1 << 32) | (start + 63))

    case.finish()
    return case


CASES = {
    "sizes": case_sizes,
    "candidates": case_candidates,
    "framing": case_framing,
    "window_cut": case_window_cut,
    "core_reset": case_core_reset,
    "cfg_reset": case_cfg_reset,
    "axi": case_axi,
    "alternate": case_alternate,
    "status_queued": case_status_queued,
    "random_light": lambda: case_random("random_light", 909, 20),
    "random_heavy": lambda: case_random("random_heavy", 1010, 60),
    "workload": case_workload,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail if a committed case file differs")
    parser.add_argument("--lanes", type=int, default=4, choices=(4, 8), help="LANES of the design (ID register)")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()

    Case.lanes = arguments.lanes
    names = arguments.names or list(CASES)
    stale = []
    for name in names:
        case = CASES[name]()
        text = case.text()
        path = CASE_DIR / f"{name}.hex"
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
            continue
        CASE_DIR.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print(f"{path.relative_to(ROOT)}: {len(case.lines)} entries, {case.records} records, "
              f"counters {case.model.counter_values()}")
    if stale:
        print("stale case files: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
