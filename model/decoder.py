from collections import namedtuple

import numpy as np

from polar import N, SLOTS, encode

PATHS = 4
LLR_MAX = 31
PM_MAX = 2047
SYMBOL_MAX = 7

SlotResult = namedtuple("SlotResult", "metric rank parent pm decision")


# SIGN-MAGNITUDE NUMBERS

# An LLR is a pair (sign, magnitude) of integer arrays, so that the sign of a
# zero survives every stage exactly as it does in the RTL.

def split(code, magnitude_bits):
    code = np.asarray(code, dtype=np.int64)
    return (code >> magnitude_bits) & 1, code & ((1 << magnitude_bits) - 1)


def join(llr, magnitude_bits):
    return (llr[0] << magnitude_bits) | llr[1]


def to_int(llr):
    return np.where(llr[0] == 1, -llr[1], llr[1])


def from_int(value, limit):
    """Signed integers to sign-magnitude, saturated at limit, zero as +0."""
    value = np.asarray(value, dtype=np.int64)
    return (value < 0).astype(np.int64), np.minimum(np.abs(value), limit)


# CORE ARITHMETIC

def f(a, b):
    return a[0] ^ b[0], np.minimum(a[1], b[1])


def g(a, b, u):
    sign_a = a[0] ^ u
    same = sign_a == b[0]
    sign = np.where(same | (b[1] >= a[1]), b[0], sign_a)
    magnitude = np.where(same, np.minimum(a[1] + b[1], LLR_MAX), np.abs(b[1] - a[1]))
    return sign, magnitude


def halves(llr):
    n = llr[1].shape[-1] // 2
    return (llr[0][..., :n], llr[1][..., :n]), (llr[0][..., n:], llr[1][..., n:])


def leaf(llr):
    return llr[0][..., 0], llr[1][..., 0]


def pair_llrs(node):
    """LLRs of a frozen bit and of the information bit after it, from their parent node of two."""
    a, b = halves(node)
    return f(a, b), g(a, b, 0)


# DESCENT

class ListState:
    """Node LLRs of every level, decisions and metrics of the four paths of a batch of codewords."""

    def __init__(self, channel):
        batch = channel[1].shape[0]
        shape = (batch, PATHS, N)
        self.levels = [None] * 7
        self.levels[6] = tuple(np.ascontiguousarray(np.broadcast_to(part[:, None, :], shape)) for part in channel)
        self.u = np.zeros(shape, dtype=np.int64)
        self.pm = np.full((batch, PATHS), PM_MAX, dtype=np.int64)
        self.pm[:, 0] = 0

    def keep(self, parent):
        """Copy the state of each survivor's parent path into the survivor."""
        index = parent[:, :, None]
        for level in range(6):
            if self.levels[level] is not None:
                self.levels[level] = tuple(np.take_along_axis(part, index, axis=1) for part in self.levels[level])
        self.u = np.take_along_axis(self.u, index, axis=1)


def descend(state, bit, stop_level=0):
    """Node LLRs on the way to bit, down to stop_level: one g stage, then f stages."""
    if bit == 0:
        level = 6
    else:
        level = (bit & -bit).bit_length() - 1
        n = 1 << level
        a, b = halves(state.levels[level + 1])
        partial_sum = encode(state.u[:, :, bit - n:bit])
        state.levels[level] = g(a, b, partial_sum)
    while level > stop_level:
        a, b = halves(state.levels[level])
        level -= 1
        state.levels[level] = f(a, b)
    return state.levels[stop_level]


# DECISION SLOT

def slot(pm, info_llr, frozen_llr=None):
    """Rank the eight candidates of the four paths and keep the best four."""
    base = pm
    if frozen_llr is not None:
        base = base + np.where(frozen_llr[0] == 1, frozen_llr[1], 0)
    metric = np.empty(pm.shape[:-1] + (2 * PATHS,), dtype=np.int64)
    metric[..., 0::2] = np.minimum(base, PM_MAX)
    metric[..., 1::2] = np.minimum(base + info_llr[1], PM_MAX)

    candidate = np.arange(2 * PATHS)
    earlier = candidate[:, None] < candidate[None, :]
    left = metric[..., :, None]
    right = metric[..., None, :]
    precedes = (left < right) | ((left == right) & earlier)
    rank = precedes.sum(axis=-2)

    survivor = np.argmax(rank[..., None, :] == np.arange(PATHS)[:, None], axis=-1)
    parent = survivor >> 1
    flip = survivor & 1
    decision = np.take_along_axis(info_llr[0], parent, axis=-1) ^ flip
    new_pm = np.take_along_axis(metric, survivor, axis=-1)
    return SlotResult(metric, rank, parent, new_pm, decision)


# CODEWORD

def list_decode(channel, trace=None):
    """Successive-cancellation list decoding of a batch of R' words; returns decisions and metrics in rank order."""
    state = ListState(channel)
    descend(state, 0)

    for frozen, info in SLOTS:
        if frozen is None:
            frozen_llr = None
            info_llr = descend(state, info)
        else:
            frozen_llr, info_llr = pair_llrs(descend(state, frozen, 1))
            frozen_llr = leaf(frozen_llr)
        info_llr = leaf(info_llr)

        result = slot(state.pm, info_llr, frozen_llr)
        if trace is not None:
            trace.append((frozen, info, info_llr, result))
        state.keep(result.parent)
        state.pm = result.pm
        state.u[:, :, info] = result.decision

    return state.u, state.pm


def soft_output(u, pm, channel, beta, hard):
    """Output symbols of a batch (extrinsic W as 4-bit sign-magnitude, or the decision when hard) and the decisions."""
    x = encode(u)
    decision = x[:, 0, :]
    sign = 1 - 2 * decision
    differs = x[:, 1:, :] != decision[:, None, :]
    contested = differs.any(axis=1)
    competitor = np.argmax(differs, axis=1) + 1
    gap = np.take_along_axis(pm, competitor, axis=1) - pm[:, :1]

    beta = np.asarray(beta, dtype=np.int64).reshape(-1, 1)
    extrinsic = np.where(contested, gap * sign - to_int(channel), beta * sign)
    extrinsic = np.clip(extrinsic, -SYMBOL_MAX, SYMBOL_MAX)
    symbol = join(from_int(extrinsic, SYMBOL_MAX), 3)

    hard = np.asarray(hard, dtype=bool).reshape(-1, 1)
    return np.where(hard, decision, symbol), decision


def decode_codeword(channel_code, beta, hard=False, trace=None, with_decision=False):
    """Core function: 64 R' as 6-bit sign-magnitude codes in, 64 output symbols (4-bit codes) out.

    Takes one codeword (shape (64,)) or a batch (shape (B, 64)); beta and hard
    are scalars or one value a codeword. With with_decision, the decided
    codeword is returned as well.
    """
    channel_code = np.asarray(channel_code, dtype=np.int64)
    single = channel_code.ndim == 1
    if single:
        channel_code = channel_code[None, :]
    channel = split(channel_code, 5)
    u, pm = list_decode(channel, trace)
    beta = np.broadcast_to(np.asarray(beta, dtype=np.int64), channel_code.shape[:1])
    hard = np.broadcast_to(np.asarray(hard, dtype=bool), channel_code.shape[:1])
    symbol, decision = soft_output(u, pm, channel, beta, hard)
    if single:
        symbol = symbol[0]
        decision = decision[0]
    if with_decision:
        return symbol, decision
    return symbol
