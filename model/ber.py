#!/usr/bin/env python3
import argparse

import numpy as np

import channel
import product
from polar import K

SEED = 4097
CHUNK = 50


def run(ebn0, frames, alpha, beta, scale):
    counts = {"channel": 0, "before": 0, "after": 0, "frames": 0, "first": [0] * product.HALF_ITERATIONS}
    for start in range(0, frames, CHUNK):
        rng = np.random.default_rng([SEED, int(round(100 * ebn0)), start])
        size = min(CHUNK, frames - start)
        payload = rng.integers(0, 2, (size, K, K))
        code = product.encode_frame(payload)
        received = channel.received_symbols(code, ebn0, rng, scale)
        history = []
        final = product.decode_frame(received, alpha, beta, history)

        counts["channel"] += channel.hard_errors(received, code)
        counts["before"] += int(np.count_nonzero(product.payload_of((received >> 3) & 1) != payload))
        wrong = np.count_nonzero(product.payload_of(final & 1) != payload, axis=(-1, -2))
        counts["after"] += int(wrong.sum())
        counts["frames"] += int(np.count_nonzero(wrong))
        for h, (_, _, decision) in enumerate(history):
            counts["first"][h] += int(np.count_nonzero(
                np.count_nonzero(product.payload_of(decision) != payload, axis=(-1, -2)) == 0))
    return counts


def main():
    parser = argparse.ArgumentParser(description="Bit error rate of the frame model over AWGN")
    parser.add_argument("--ebn0", type=float, nargs="+", default=[2.75, 3.0, 3.25, 3.5])
    parser.add_argument("--frames", type=int, default=200)
    parser.add_argument("--weights", choices=["reset", "alternate"], default="reset")
    parser.add_argument("--scale", type=float, default=channel.SCALE)
    args = parser.parse_args()

    if args.weights == "reset":
        alpha, beta = product.ALPHA_RESET, product.BETA_RESET
    else:
        alpha, beta = product.ALPHA_ALTERNATE, product.BETA_ALTERNATE
    coded = args.frames * product.N * product.N
    payload = args.frames * K * K
    print("weights %s, scale %.2f, %d frames a point" % (args.weights, args.scale, args.frames))
    print("Eb/N0  channel BER  payload BER before  payload BER after  frame errors  frames correct after h1 h3 h5 h7")
    for ebn0 in args.ebn0:
        counts = run(ebn0, args.frames, alpha, beta, args.scale)
        first = counts["first"]
        print("%5.2f  %11.3e  %18.3e  %17.3e  %12d  %d %d %d %d" % (
            ebn0, counts["channel"] / coded, counts["before"] / payload, counts["after"] / payload,
            counts["frames"], first[1], first[3], first[5], first[7]), flush=True)


if __name__ == "__main__":
    main()
