import numpy as np

N = 64
FROZEN = (0, 1, 2, 4, 8, 16, 32)
INFO = tuple(i for i in range(N) if i not in FROZEN)
K = len(INFO)
PAIRS = (2, 4, 8, 16, 32)

# Decision slots after step 0: (frozen bit, information bit), frozen None for a single bit.
SLOTS = tuple((i - 1, i) if i - 1 in PAIRS else (None, i) for i in INFO if i not in (0, 1))


def transform_matrix(n):
    """G = F^(x)log2(n): row i, column j is 1 when j AND i = j."""
    index = np.arange(n)
    return ((index[:, None] & index[None, :]) == index[None, :]).astype(np.int64)


G = transform_matrix(N)
SUB_G = {1 << m: transform_matrix(1 << m) for m in range(7)}


def encode(u):
    """Polar transform x = u G over GF(2), on the last axis."""
    u = np.asarray(u, dtype=np.int64)
    return (u @ SUB_G[u.shape[-1]]) & 1


def is_codeword(x):
    """A word is a codeword when its transform is zero at every frozen index (G is its own inverse)."""
    u = encode(x)
    return np.all(u[..., list(FROZEN)] == 0, axis=-1)


def systematic_encode(info):
    """Systematic codeword with the 57 payload bits at the information positions."""
    info = np.asarray(info, dtype=np.int64)
    v = np.zeros(info.shape[:-1] + (N,), dtype=np.int64)
    v[..., list(INFO)] = info
    x = encode(v)
    x[..., list(FROZEN)] = 0
    return encode(x)
