#!/usr/bin/env python3
# ===========================================================================
# overflow_capacity.py : overflow set demand against table load
# ===========================================================================

import argparse
import math

BUCKETS = 131072
BUCKET_WAYS = 2


def poisson(mean, count):
    return math.exp(-mean) * mean ** count / math.factorial(count)


def set_failure(keys, sets, slots):
    """Probability that one set needs more than `slots` overflow slots."""
    mean = keys / BUCKETS
    cap = slots + 1

    # overflow demand of one bucket, capped at slots + 1
    bucket = [0.0] * (cap + 1)
    for count in range(40):
        bucket[min(max(0, count - BUCKET_WAYS), cap)] += poisson(mean, count)

    # sum over the buckets of one set
    total = [1.0] + [0.0] * cap
    for _ in range(BUCKETS // sets):
        summed = [0.0] * (cap + 1)
        for have, p_have in enumerate(total):
            if p_have:
                for more, p_more in enumerate(bucket):
                    summed[min(have + more, cap)] += p_have * p_more
        total = summed
    return total[cap]


def main():
    parser = argparse.ArgumentParser(description="Overflow set capacity.")
    parser.add_argument("--sets", type=int, default=256)
    parser.add_argument("--slots", type=int, default=4)
    args = parser.parse_args()

    print("%8s %12s %16s %24s" % ("keys", "keys/bucket", "overflow needed",
                                   "P(some set needs more)"))
    for keys in (4096, 8192, 12288, 16384):
        mean = keys / BUCKETS
        needed = BUCKETS * sum(max(0, count - BUCKET_WAYS) * poisson(mean, count)
                               for count in range(40))
        one = set_failure(keys, args.sets, args.slots)
        some = 1.0 - (1.0 - one) ** args.sets
        print("%8d %12.3f %16.2f %24.2e" % (keys, mean, needed, some))


if __name__ == "__main__":
    main()
