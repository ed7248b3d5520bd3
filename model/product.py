import numpy as np

import decoder
from polar import FROZEN, INFO, N, encode, systematic_encode

HALF_ITERATIONS = 8
ALPHA_RESET = (0, 2, 3, 4, 5, 6, 7, 8)
BETA_RESET = (2, 3, 4, 4, 5, 6, 7, 7)
ALPHA_ALTERNATE = (0, 4, 4, 6, 6, 8, 8, 8)
BETA_ALTERNATE = (1, 2, 3, 4, 5, 6, 7, 7)
TILE = 4
TILES_PER_SIDE = N // TILE


# ENCODER

def encode_frame(payload):
    """Product codeword of a (57, 57) payload: rows in INFO encoded first, then every column."""
    payload = np.asarray(payload, dtype=np.int64)
    frame = np.zeros(payload.shape[:-2] + (N, N), dtype=np.int64)
    rows = list(INFO)
    frame[..., rows, :] = systematic_encode(payload)
    frame = np.swapaxes(systematic_encode(np.swapaxes(frame[..., rows, :], -1, -2)), -1, -2)
    return frame


def frame_is_codeword(frame):
    """True when every row and every column of every frame is a codeword."""
    frozen = list(FROZEN)
    rows = np.all(encode(frame)[..., frozen] == 0, axis=(-1, -2))
    columns = np.all(encode(np.swapaxes(frame, -1, -2))[..., frozen] == 0, axis=(-1, -2))
    return rows & columns


def payload_of(frame):
    rows = list(INFO)
    return frame[..., rows, :][..., :, rows]


# HALF-ITERATION

def combine(channel, extrinsic, alpha):
    """R' = R + round(alpha W / 8) for 4-bit symbol codes, as 6-bit core codes."""
    received = decoder.to_int(decoder.split(channel, 3))
    weighted = (alpha * decoder.to_int(decoder.split(extrinsic, 3)) + 4) >> 3
    return decoder.join(decoder.from_int(received + weighted, decoder.LLR_MAX), 5)


def half_iteration(channel, extrinsic, h, alpha, beta):
    """One pass over the 64 rows (even h) or columns (odd h) of a batch of frames.

    Returns the new X, the core inputs (R' codes, one codeword a row, so
    transposed in a column pass) and the decisions in frame order.
    """
    if h == 0:
        extrinsic = np.zeros_like(channel)
    core_in = combine(channel, extrinsic, alpha[h])
    if h % 2 == 1:
        core_in = np.swapaxes(core_in, -1, -2)

    shape = core_in.shape
    core_out, decision = decoder.decode_codeword(core_in.reshape(-1, N), beta[h], h == HALF_ITERATIONS - 1,
                                                 with_decision=True)
    core_out = core_out.reshape(shape)
    decision = decision.reshape(shape)

    if h % 2 == 1:
        core_out = np.swapaxes(core_out, -1, -2)
        decision = np.swapaxes(decision, -1, -2)
    return core_out, core_in, decision


def decode_frame(channel, alpha=ALPHA_RESET, beta=BETA_RESET, history=None):
    """Eight half-iterations from X = 0; channel is (..., 64, 64) 4-bit codes. Returns the final X."""
    channel = np.asarray(channel, dtype=np.int64)
    extrinsic = np.zeros_like(channel)
    for h in range(HALF_ITERATIONS):
        extrinsic, core_in, decision = half_iteration(channel, extrinsic, h, alpha, beta)
        if history is not None:
            history.append((extrinsic, core_in, decision))
    return extrinsic


# FRAME FORMAT

def output_beats(extrinsic):
    """57 output beats of a decoded frame: bit b of a beat is the b-th payload column."""
    bits = payload_of(extrinsic & 1)
    weight = np.left_shift(np.ones(len(INFO), dtype=np.uint64), np.arange(len(INFO), dtype=np.uint64))
    return (bits.astype(np.uint64) * weight).sum(axis=-1, dtype=np.uint64)


def to_tiles(array):
    """(64, 64) symbols to 256 beats of 64 bits, tile (k / 16, k % 16), symbol (r, c) at bits 4(4r + c)."""
    array = np.asarray(array, dtype=np.uint64)
    blocks = array.reshape(TILES_PER_SIDE, TILE, TILES_PER_SIDE, TILE).transpose(0, 2, 1, 3)
    blocks = blocks.reshape(TILES_PER_SIDE * TILES_PER_SIDE, TILE * TILE)
    shift = 4 * np.arange(TILE * TILE, dtype=np.uint64)
    return (blocks << shift).sum(axis=-1, dtype=np.uint64)


def from_tiles(beats):
    beats = np.asarray(beats, dtype=np.uint64)
    shift = 4 * np.arange(TILE * TILE, dtype=np.uint64)
    blocks = ((beats[:, None] >> shift) & np.uint64(15)).astype(np.int64)
    blocks = blocks.reshape(TILES_PER_SIDE, TILES_PER_SIDE, TILE, TILE).transpose(0, 2, 1, 3)
    return blocks.reshape(N, N)
