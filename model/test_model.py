import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel  # noqa: E402
import decoder  # noqa: E402
import gen_cases  # noqa: E402
import product  # noqa: E402
from polar import FROZEN, INFO, K, N, encode, is_codeword, systematic_encode  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")


def read_hex(name):
    with open(os.path.join(CASES, name)) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def unpack(value, bits, count):
    return np.array([(value >> (bits * k)) & ((1 << bits) - 1) for k in range(count)], dtype=np.int64)


# SCALAR REFERENCE

# A plain rewrite of the list decoder, one codeword at a time: every bit LLR
# is recomputed down the tree from R' and the path's decisions, and the
# survivors come from a sort instead of rank counting.

def scalar_f(a, b):
    return a[0] ^ b[0], min(a[1], b[1])


def scalar_g(a, b, u):
    sign_a = a[0] ^ u
    if sign_a == b[0]:
        return b[0], min(31, a[1] + b[1])
    if b[1] >= a[1]:
        return b[0], b[1] - a[1]
    return sign_a, a[1] - b[1]


def scalar_bit_llr(llrs, u, bit):
    if len(llrs) == 1:
        return llrs[0]
    half = len(llrs) // 2
    if bit < half:
        child = [scalar_f(llrs[k], llrs[k + half]) for k in range(half)]
        return scalar_bit_llr(child, u, bit)
    left = encode(np.array(u[:half]))
    child = [scalar_g(llrs[k], llrs[k + half], int(left[k])) for k in range(half)]
    return scalar_bit_llr(child, u[half:], bit - half)


def scalar_decode(codes, beta, hard):
    llrs = [((int(code) >> 5) & 1, int(code) & 31) for code in codes]
    paths = [([0, 0], 0)] + [([0, 0], 2047)] * 3
    for bit in range(2, N):
        if bit in FROZEN:
            continue
        candidates = []
        for index, (u, metric) in enumerate(paths):
            frozen = bit - 1 in FROZEN
            prefix = u + [0] if frozen else u
            penalty = 0
            if frozen:
                frozen_llr = scalar_bit_llr(llrs, u, bit - 1)
                penalty = frozen_llr[1] if frozen_llr[0] == 1 else 0
            llr = scalar_bit_llr(llrs, prefix, bit)
            for flip in (0, 1):
                value = min(2047, metric + penalty + flip * llr[1])
                candidates.append((value, 2 * index + flip, prefix + [llr[0] ^ flip]))
        candidates.sort(key=lambda candidate: (candidate[0], candidate[1]))
        paths = [(candidate[2], candidate[0]) for candidate in candidates[:4]]

    words = [encode(np.array(u)) for u, _ in paths]
    out = []
    for j in range(N):
        d = int(words[0][j])
        sign = 1 - 2 * d
        if hard:
            out.append(d)
            continue
        value = beta * sign
        for index in range(1, 4):
            if words[index][j] != d:
                received = -llrs[j][1] if llrs[j][0] else llrs[j][1]
                value = (paths[index][1] - paths[0][1]) * sign - received
                break
        value = max(-7, min(7, value))
        out.append(8 | -value if value < 0 else value)
    return np.array(out)


# CODE

def test_constants_match_package():
    with open(os.path.join(ROOT, "rtl", "fec_pkg.sv")) as handle:
        text = handle.read()
    mask = int(re.search(r"FROZEN\s*=\s*64'h([0-9a-fA-F_]+)", text).group(1).replace("_", ""), 16)
    assert [k for k in range(N) if (mask >> k) & 1] == list(FROZEN)
    for name, model in (("ALPHA_RESET", product.ALPHA_RESET), ("BETA_RESET", product.BETA_RESET)):
        fields = re.search(name + r"\s*=\s*\{([^}]*)\}", text).group(1)
        values = [int(v) for v in re.findall(r"'d(\d+)", fields)]
        assert values[::-1] == list(model)


def test_polar_encode_decode():
    rng = np.random.default_rng(1)
    info = rng.integers(0, 2, (200, K))
    word = systematic_encode(info)
    assert np.array_equal(word[:, list(INFO)], info)
    assert is_codeword(word).all()
    assert np.array_equal(encode(encode(word)), word)
    flipped = word.copy()
    flipped[:, 5] ^= 1
    assert not is_codeword(flipped).any()

    rng_noise = np.random.default_rng(2)
    received = (1 - 2 * word) * 6 + rng_noise.integers(-3, 4, word.shape)
    codes = decoder.join(decoder.from_int(received, 31), 5)
    decided = decoder.decode_codeword(codes, 7, True)
    assert np.array_equal(decided, word)


def test_product_encoder():
    rng = np.random.default_rng(3)
    payload = rng.integers(0, 2, (4, K, K))
    frame = product.encode_frame(payload)
    assert product.frame_is_codeword(frame).all()
    assert np.array_equal(product.payload_of(frame), payload)
    frame[0, 10, 20] ^= 1
    assert not product.frame_is_codeword(frame)[0]


# CORE

def test_noiseless_codeword():
    rng = np.random.default_rng(4)
    word = systematic_encode(rng.integers(0, 2, K))
    beta = 5
    for magnitude in (1, 3, 7, 20):
        codes = (word << 5) | magnitude
        out = decoder.decode_codeword(codes, beta)
        u, pm = decoder.list_decode(decoder.split(codes[None, :], 5))
        paths = encode(u[0])
        agreed = np.all(paths == paths[0], axis=0)
        sign = 1 - 2 * word
        extrinsic = decoder.to_int(decoder.split(out, 3))
        assert np.array_equal(paths[0], word)
        assert np.all(extrinsic[agreed] == beta * sign[agreed])
        assert np.all(extrinsic * sign > 0)
        assert np.array_equal(decoder.decode_codeword(codes, beta, True), word)


def test_r1_uncontested_bit():
    rng = np.random.default_rng(5)
    word = systematic_encode(rng.integers(0, 2, K))
    beta = 4
    codes = (word << 5) | 7
    u, _ = decoder.list_decode(decoder.split(codes[None, :], 5))
    paths = encode(u[0])
    agreed = np.all(paths == paths[0], axis=0)
    assert agreed.sum() > 0
    extrinsic = decoder.to_int(decoder.split(decoder.decode_codeword(codes, beta), 3))
    sign = 1 - 2 * word
    assert np.all(extrinsic[agreed] == beta * sign[agreed])
    assert np.all(extrinsic[agreed] != beta * sign[agreed] - 7 * sign[agreed])


def test_ranking_after_frozen_bit():
    pm = np.array([[0, 1, 2, 4]])
    upper = decoder.from_int(np.array([[13, 1, 5, 5]]), 31)
    lower = decoder.from_int(np.array([[-10, 1, 5, 5]]), 31)
    node = tuple(np.stack([upper[k], lower[k]], axis=-1) for k in range(2))
    frozen_llr, info_llr = decoder.pair_llrs(node)
    result = decoder.slot(pm, decoder.leaf(info_llr), decoder.leaf(frozen_llr))
    assert result.metric.tolist() == [[10, 13, 1, 3, 2, 12, 4, 14]]
    assert result.pm.tolist() == [[1, 2, 3, 4]]
    assert result.parent.tolist() == [[1, 2, 1, 3]]


def test_zero_sign_decides():
    pm = np.array([[0, 2047, 2047, 2047]])
    negative_zero = (np.array([[1, 0, 0, 0]]), np.array([[0, 0, 0, 0]]))
    result = decoder.slot(pm, negative_zero)
    assert result.decision[0, 0] == 1
    assert result.decision[0, 1] == 0
    assert result.pm[0, :2].tolist() == [0, 0]


def test_core_vectors_match_model_and_reference():
    core_in = read_hex("core_in.hex")
    control = read_hex("core_ctl.hex")
    core_out = read_hex("core_out.hex")
    assert len(core_in) == len(control) == len(core_out) >= 400
    codes = np.stack([unpack(value, 6, N) for value in core_in])
    beta = np.array([value & 7 for value in control])
    hard = np.array([(value >> 3) & 1 for value in control], dtype=bool)
    expected = np.stack([unpack(value, 4, N) for value in core_out])
    assert np.array_equal(decoder.decode_codeword(codes, beta, hard), expected)
    for index in list(range(0, len(core_in), 40)) + list(range(len(core_in) - 31, len(core_in))):
        assert np.array_equal(scalar_decode(codes[index], beta[index], hard[index]), expected[index])


# FRAME

def test_combiner_rounding():
    channel_codes = np.array([1, 1, 0, 8 | 7, 8 | 0])
    extrinsic_codes = np.array([8 | 5, 1, 8 | 1, 8 | 7, 7])
    alpha = np.array([3, 4, 4, 15, 15])
    expected = [1 - 2, 1 + 1, 0 + 0, -7 - 13, 0 + 13]
    result = [decoder.to_int(decoder.split(product.combine(c, x, a), 5))
              for c, x, a in zip(channel_codes, extrinsic_codes, alpha)]
    assert result == expected


def test_tile_layout():
    array = np.arange(N * N).reshape(N, N) % 16
    beats = product.to_tiles(array)
    assert np.array_equal(product.from_tiles(beats), array)
    tile_row, tile_column, r, c = 5, 9, 2, 3
    beat = int(beats[16 * tile_row + tile_column])
    assert (beat >> (4 * (4 * r + c))) & 15 == array[4 * tile_row + r, 4 * tile_column + c]


def test_noiseless_frames_decode():
    rng = np.random.default_rng(6)
    payload = rng.integers(0, 2, (2, K, K))
    code = product.encode_frame(payload)
    received = np.stack([channel.received_symbols(code[0], None, rng), (code[1] << 3) | 7])
    final = product.decode_frame(received)
    assert np.array_equal(product.payload_of(final & 1), payload)
    beats = product.output_beats(final)
    for row in (0, 30, 56):
        assert all((int(beats[1, row]) >> b) & 1 == payload[1, row, b] for b in range(K))
        assert int(beats[1, row]) >> K == 0


def test_frame_vectors_match_model():
    beats = np.array(read_hex("frames.hex"), dtype=np.uint64)
    expected = np.array(read_hex("frames_out.hex"), dtype=np.uint64)
    assert len(beats) == 36 * 256
    assert len(expected) == 36 * 57
    received = np.stack([product.from_tiles(beats[256 * k:256 * (k + 1)]) for k in (0, 1, 2)])
    history = []
    final = product.decode_frame(received, history=history)
    assert np.array_equal(product.output_beats(final).reshape(-1), expected[:3 * 57])
    for h, (extrinsic, _, _) in enumerate(history):
        stored = np.array(read_hex("frame0_x_h%d.hex" % h), dtype=np.uint64)
        assert np.array_equal(product.to_tiles(extrinsic[0]), stored)


def test_survivor_frame_matches_model():
    beats = np.array(read_hex("survivor_frame.hex"), dtype=np.uint64)
    expected = np.array(read_hex("survivor_frame_out.hex"), dtype=np.uint64)
    assert len(beats) == 256
    assert len(expected) == 57
    history = []
    final = product.decode_frame(product.from_tiles(beats)[None], history=history)
    assert np.array_equal(product.output_beats(final[0]), expected)
    reached = gen_cases.survivor_cases(history[0][1][0])
    for row in range(N):
        for case, phases in enumerate(gen_cases.SURVIVOR_ROW_PHASES):
            if row % 4 in phases:
                assert reached[row, case], (row, case)


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("PASS", name)
            except AssertionError:
                failures += 1
                print("FAIL", name)
    sys.exit(1 if failures else 0)
