#!/usr/bin/env python3
# Table of the stop-move runs, one column group a log, and each bounded run's moves against
# the interface's bound: a move loses at most 11 flit slots, or 22 - 4 x d where that is more,
# for a stop d stops from the start of the ring that it moves onto. A flit that the injector
# can't admit behind a fence goes one cycle after a pad, never waiting for the fence to come
# back (24 cycles at least), so no unit may go more than GAP_BOUND cycles without a send.
import re
import sys

MOVE = re.compile(r"^MOVE stop=(\S+) from=(\S+) to=(\S+) lost=(\S+) half_rate=(\S+) slow=(\d+) "
                  r"gap=(\d+) pads=(\d+) fences=(\d+) flits=(\d+) cycles=(\d+)$")
STEADY = re.compile(r"^FIGURE steady_flits_per_kcycle (\S+)$")
ROWS = 1 + 3 * 12
FIELDS = ["lost", "half", "slow", "gap", "pads", "fences"]
GAP_BOUND = 8


def read_log(path):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"stop_moves: cannot read {path}: {error.strerror}")
    if not lines or lines[-1] != "BENCH PASS":
        sys.exit(f"stop_moves: {path} does not end with BENCH PASS")
    steady = None
    moves = {}
    for line in lines:
        match = STEADY.match(line)
        if match:
            steady = float(match.group(1))
        match = MOVE.match(line)
        if match:
            stop, source, target = match.group(1, 2, 3)
            key = (stop, "-" if stop == "none" else f"{source}>{target}")
            moves[key] = dict(zip(FIELDS, (float(match.group(4)), float(match.group(5)),
                                           *(int(match.group(index)) for index in range(6, 10)))))
    if steady is None or len(moves) != ROWS:
        sys.exit(f"stop_moves: {path} has {len(moves)} of {ROWS} moves and "
                 f"{'a' if steady is not None else 'no'} steady rate")
    return steady, moves


def number(value):
    return f"{value:g}"


def move_bound(key):
    """Flit slots that the move may lose, 0 for the unit without a move, None for a stop that
    leaves one of the two rings that it was on"""
    stop, move = key
    if stop == "none":
        return 0.0
    if move.startswith("both>"):
        return None
    distance = int(stop) if move == "ccw>cw" else 11 - int(stop)
    return float(max(11, 22 - 4 * distance))


def main():
    runs = []
    bounds = set()
    for argument in sys.argv[1:]:
        if argument.startswith("--bound="):
            bounds.add(argument[len("--bound="):])
            continue
        label, _, path = argument.partition("=")
        if not path:
            sys.exit("usage: stop_moves.py [--bound=LABEL] LABEL=LOG ...")
        runs.append((label, *read_log(path)))
    if not runs:
        sys.exit("usage: stop_moves.py LABEL=LOG ...")

    keys = list(runs[0][2])
    for label, _, moves in runs[1:]:
        if sorted(moves) != sorted(keys):
            sys.exit(f"stop_moves: the {label} run moved other stops")

    group = f"{'lost':>5} {'half':>5} {'slow':>5} {'gap':>5} {'pads':>5} {'fence':>5}"
    print("Injector sends around each move, against the fixed split's rate. lost is 256-bit flit slots,")
    print("half is cycles of half rate (2 x lost), slow is the longest stretch at no send or half rate.")
    print()
    print(f"{'':20}" + "".join(f" | {label:<35}" for label, _, _ in runs))
    print(f"{'stop  move    bound':20}" + f" | {group}" * len(runs))
    for key in keys:
        cells = []
        for _, _, moves in runs:
            row = moves[key]
            cells.append(" ".join(f"{number(row[field]):>5}" for field in FIELDS))
        bound = move_bound(key)
        print(f"{key[0]:<5} {key[1]:<8} {'-' if bound is None else number(bound):>5}" + "".join(f" | {cell}" for cell in cells))
    print()
    for label, steady, moves in runs:
        worst = max((key for key in keys if move_bound(key) is not None), key=lambda key: moves[key]["lost"])
        slowest = max(keys, key=lambda key: moves[key]["slow"])
        print(f"{label}: steady {number(steady)} ring flits per 1000 cycles; largest cost of a move "
              f"{number(moves[worst]['lost'])} flits, {number(moves[worst]['half'])} cycles of half rate "
              f"(stop {worst[0]} {worst[1]}); longest slow stretch {moves[slowest]['slow']} cycles "
              f"(stop {slowest[0]} {slowest[1]})")

    # A run with a bound must keep the full rate and lose no more than each move's bound
    failed = False
    for label, steady, moves in runs:
        if label not in bounds:
            continue
        over = [key for key in keys if move_bound(key) is not None and moves[key]["lost"] > move_bound(key)]
        idle = [key for key in keys if moves[key]["gap"] > GAP_BOUND]
        if steady < 2000:
            print(f"stop_moves: FAIL, the {label} run keeps {number(steady)} ring flits per 1000 cycles "
                  f"against 2000")
            failed = True
        for key in over:
            print(f"stop_moves: FAIL, the {label} run loses {number(moves[key]['lost'])} flit slots as "
                  f"stop {key[0]} moves {key[1]}, against a bound of {number(move_bound(key))}")
            failed = True
        for key in idle:
            print(f"stop_moves: FAIL, the {label} run sends nothing for {moves[key]['gap']} cycles as "
                  f"stop {key[0]} moves {key[1]}, against a bound of {GAP_BOUND}")
            failed = True
        if steady >= 2000 and not over and not idle:
            print(f"stop_moves: the {label} run keeps the full rate, every move within its bound and "
                  f"every unit within {GAP_BOUND} cycles without a send")
    missing = set(bounds) - {label for label, _, _ in runs}
    if missing:
        sys.exit(f"stop_moves: no run for the bound of {', '.join(sorted(missing))}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
