# ----------------------------------------------------------------------------
# images.py  images and jobs shared by the model tests
# ----------------------------------------------------------------------------

import random

from model.imd_model import Job


def flat(size, value):
    return [[value] * size for _ in range(size)]


def noise(size, seed):
    generator = random.Random(seed)
    return [[generator.randrange(256) for _ in range(size)] for _ in range(size)]


def shifted_source(reference, row_offset, col_offset):
    """Superblock that equals the reference window moved by whole pixels."""
    return [[reference[32 + row + row_offset][32 + col + col_offset] for col in range(64)] for row in range(64)]


def job(candidates, size=0, brow=0, bcol=0, dc_q=40, ac_q=40, rdmult=256, **flags):
    return Job(size=size, brow=brow, bcol=bcol, dc_q=dc_q, ac_q=ac_q, rdmult=rdmult,
               candidates=dict(candidates), **flags)
