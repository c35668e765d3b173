"""Least MSE that the feed-forward span can reach on a channel, in the units of STATUS.mse.

The Wiener solution of the T/2-spaced feed-forward section (6 * LANES taps), for each decision delay,
with the channel, the sample scale and the noise of the test cases' source (model/channels.py). The
feedback section is left out unless --dfe is given, since BLIND and RDE run without it. An output
y = 32 a at unit gain gives STATUS.mse = |32 a - y|^2 / 16, so the MSE in symbol units squared is
multiplied by 64. The bound says whether the span and the spike position can open the eye at all,
not how fast the blind stage gets there.
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channels import EARLY_RAY, LEVELS, NOMINAL, SIGNAL_POWER

CHANNELS = {"nominal": NOMINAL, "early_ray": EARLY_RAY}
SYMBOL_POWER = 2.0 * float(np.mean(LEVELS.astype(float) ** 2))
STATUS_SCALE = 32.0 ** 2 / 16.0


def wiener(response, taps, delay, snr_db):
    """MSE (symbol units squared) and taps for decision delay `delay` in symbols."""
    h = response * 8.0
    noise = SIGNAL_POWER / 10 ** (snr_db / 10)
    span = (taps + len(h)) // 2 + 2
    # y(n) = sum_j w_j x(2n + 1 - j), x(i) = sum_s a(n - s) h(i - 2(n - s)) + noise
    H = np.zeros((taps, span), dtype=complex)
    for j in range(taps):
        for s in range(span):
            index = 1 - j + 2 * s
            if 0 <= index < len(h):
                H[j, s] = h[index]
    R = SYMBOL_POWER * H @ H.conj().T + noise * np.eye(taps)
    p = SYMBOL_POWER * H[:, delay]
    w = np.linalg.solve(R, p)
    return SYMBOL_POWER - float(np.real(p.conj() @ w)), w


def bound(channel, lanes, snr_db=38.0):
    """Best (STATUS.mse, delay, largest tap) over all delays, and the same at the spike's delay."""
    taps = 6 * lanes
    spike = 4 * lanes
    rows = []
    for delay in range((taps + len(channel.response)) // 2 + 1):
        mse, w = wiener(channel.response, taps, delay, snr_db)
        rows.append((mse * STATUS_SCALE, delay, int(np.argmax(np.abs(w)))))
    best = min(rows)
    at_spike = min((row for row in rows if row[2] == spike), default=None)
    return best, at_spike


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--channel", choices=sorted(CHANNELS), action="append")
    parser.add_argument("--lanes", type=int, action="append")
    parser.add_argument("--snr-db", type=float, default=38.0)
    args = parser.parse_args()
    print("channel    lanes  best_mse delay main_tap  mse_with_main_tap_at_spike")
    for name in args.channel or sorted(CHANNELS):
        for lanes in args.lanes or [3, 4]:
            best, at_spike = bound(CHANNELS[name], lanes, args.snr_db)
            spike = "none" if at_spike is None else "%.2f (delay %d)" % (at_spike[0], at_spike[1])
            print("%-10s %5d %9.2f %5d %8d  %s" % (name, lanes, best[0], best[1], best[2], spike))


if __name__ == "__main__":
    main()
