import numpy as np

from polar import K, N

RATE = K * K / (N * N)
SCALE = 5.0          # LLR units per unit of received amplitude
SYMBOL_MAX = 7


def sigma(ebn0_db):
    return np.sqrt(1.0 / (2.0 * RATE * 10.0 ** (ebn0_db / 10.0)))


def received_symbols(code_bits, ebn0_db, rng, scale=SCALE):
    """BPSK over AWGN, quantized to 4-bit sign-magnitude codes.

    Bit 0 is sent as +1. The received value is scaled, rounded half away from
    zero and saturated at 7, and its sign bit is that of the received value, so
    a small negative value gives -0.
    """
    code_bits = np.asarray(code_bits, dtype=np.int64)
    received = (1.0 - 2.0 * code_bits)
    if ebn0_db is not None:
        received = received + sigma(ebn0_db) * rng.standard_normal(code_bits.shape)
    magnitude = np.minimum(np.floor(np.abs(received) * scale + 0.5), SYMBOL_MAX).astype(np.int64)
    sign = (received < 0).astype(np.int64)
    return (sign << 3) | magnitude


def hard_errors(symbols, code_bits):
    """Bits whose channel sign bit differs from the bit sent."""
    return int(np.count_nonzero(((np.asarray(symbols) >> 3) & 1) != code_bits))
