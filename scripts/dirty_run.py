#!/usr/bin/env python3
"""Longest run of dirty misses that the victim buffer carries without a stall."""
import argparse
import sys

# SRAM at 105 M words/s, refills ahead of write-backs
WORDS = 16
RECORD_NS = 152.4
WORD_NS = RECORD_NS / WORDS
# a write-back is ready this long after its miss, and its entry is freed this long after its last word
WB_READY_NS = 210.0
FREE_NS = 60.0
BUFFER = 32

# 46 messages of 256 ns in each frame of 12,304 ns
FRAME_MESSAGES = 46
FRAME_NS = 12304.0
MESSAGE_NS = 256.0
AVERAGE_NS = 267.5

SPACINGS = {
    "frames": "a miss every 256 ns inside frames of 46 messages, 528 ns more at each frame boundary",
    "average": "a miss every 267.5 ns",
    "unframed": "a miss every 256 ns with no frame boundary",
}


def arrival(k, spacing):
    if spacing == "frames":
        return (k // FRAME_MESSAGES) * FRAME_NS + (k % FRAME_MESSAGES) * MESSAGE_NS
    if spacing == "average":
        return k * AVERAGE_NS
    return k * MESSAGE_NS


def longest_run(spacing, whole, limit=10000):
    """Misses taken before the first that finds the buffer full, and the miss after which it first holds BUFFER."""
    now = 0.0
    refills = []       # arrival times of waiting refills, oldest first
    writebacks = []    # ready times of write-backs not yet started, oldest first
    frees = []         # free times of written-back entries
    held = 0           # records in the buffer
    refill_left = 0    # words of the refill in progress
    wb_left = 0        # words of the write-back in progress
    wb_busy = False
    k = 0
    filled = None
    next_miss = arrival(0, spacing)
    while k < limit:
        # events up to now: misses and freed entries, in time order
        while True:
            due_free = min(frees) if frees else None
            if next_miss <= now and (due_free is None or next_miss <= due_free):
                if held >= BUFFER:
                    return k, filled
                held += 1
                if held == BUFFER and filled is None:
                    filled = k + 1
                refills.append(next_miss)
                writebacks.append(next_miss + WB_READY_NS)
                k += 1
                next_miss = arrival(k, spacing)
            elif due_free is not None and due_free <= now:
                frees.remove(due_free)
                held -= 1
            else:
                break
        # one word slot
        refill_may_go = not whole or not wb_busy
        if refill_left == 0 and refills and refill_may_go:
            refills.pop(0)
            refill_left = WORDS
        if refill_left and refill_may_go:
            refill_left -= 1
            now += WORD_NS
            continue
        if not wb_busy and writebacks and writebacks[0] <= now:
            writebacks.pop(0)
            wb_busy, wb_left = True, WORDS
        if wb_busy:
            wb_left -= 1
            now += WORD_NS
            if wb_left == 0:
                wb_busy = False
                frees.append(now + FREE_NS)
            continue
        # idle until the next event
        upcoming = [next_miss] + frees + ([writebacks[0]] if writebacks else [])
        now = max(now, min(upcoming))
    raise RuntimeError(f"no stall within {limit} misses ({spacing})")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--whole", action="store_true", help="write-back bursts are never interrupted")
    parser.add_argument("--expect", nargs=3, type=int, metavar=("FRAMES", "AVERAGE", "UNFRAMED"),
                        help="fail unless the three runs are these")
    args = parser.parse_args(argv)
    rule = "refills wait for a whole write-back" if args.whole else "refills between write-back words"
    runs = []
    for spacing, words in SPACINGS.items():
        run, filled = longest_run(spacing, args.whole)
        runs.append(run)
        print(f"dirty_run: {rule}, {words}: {run} misses without a stall, {BUFFER} records held from miss {filled}")
    if args.expect and runs != args.expect:
        print(f"dirty_run: expected {args.expect}, counted {runs}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
