"""Symbols to LOCK over many noise sequences, with the acquisition configuration of the test cases."""

import argparse
import math
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channels import EARLY_RAY, NOMINAL
from gen_cases import LEVEL_RANGE, LOCK_WITHIN, SETTLED_MSE, Case, acquisition

CHANNELS = {"nominal": NOMINAL, "early_ray": EARLY_RAY}


def figures(job):
    seed, level_db, channel = job
    case = Case("spread", seed=seed, level_db=level_db, channel=CHANNELS[channel])
    case.release_resets(LEVEL_RANGE)
    locked, settled = acquisition(case, 0)
    return seed, locked, None if settled is None else settled["status_mse"]


def nearest_rank(ordered, fraction):
    return ordered[max(math.ceil(fraction * len(ordered)) - 1, 0)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=3000, help="noise seeds 0 to N - 1")
    parser.add_argument("--levels", type=float, nargs="+", default=[-6.0, 0.0, 3.0], help="input level, dB")
    parser.add_argument("--channel", choices=sorted(CHANNELS), default="nominal")
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()

    jobs = [(seed, level, args.channel) for level in args.levels for seed in range(args.seeds)]
    with multiprocessing.Pool(args.workers) as pool:
        results = pool.map(figures, jobs, chunksize=8)

    # a miss is no LOCK within LOCK_WITHIN symbols, or a settled MSE at or above SETTLED_MSE
    print("channel %s, seeds 0 to %d, LOCK within %d symbols, MSE below %d a further 1,000 symbols on"
          % (args.channel, args.seeds - 1, LOCK_WITHIN, SETTLED_MSE))
    print("%8s %6s %6s %6s %6s %6s %9s %6s" % ("level_db", "seeds", "min", "median", "p99", "max", "worst_mse", "missed"))
    failed = False
    for level in args.levels:
        rows = [(seed, locked, mse) for (seed, job_level, _), (_, locked, mse) in zip(jobs, results)
                if job_level == level]
        locks = sorted(locked for _, locked, _ in rows if locked is not None)
        missed = [seed for seed, locked, mse in rows if locked is None or mse >= SETTLED_MSE]
        worst = max((mse for _, _, mse in rows if mse is not None), default=None)
        if locks:
            print("%8.1f %6d %6d %6d %6d %6d %9s %6d" % (level, len(rows), locks[0], nearest_rank(locks, 0.5),
                                                       nearest_rank(locks, 0.99), locks[-1], worst, len(missed)))
        else:
            print("%8.1f %6d %6s %6s %6s %6s %9s %6d" % (level, len(rows), "-", "-", "-", "-", "-", len(missed)))
        if missed:
            print("missed at %.1f dB: seeds %s" % (level, " ".join(str(seed) for seed in missed[:20])))
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
