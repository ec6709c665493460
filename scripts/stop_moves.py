#!/usr/bin/env python3
# Table of the stop-move runs, one column group a log
import re
import sys

MOVE = re.compile(r"^MOVE stop=(\S+) from=(\S+) to=(\S+) lost=(\S+) half_rate=(\S+) slow=(\d+) "
                  r"pads=(\d+) fences=(\d+) flits=(\d+) cycles=(\d+)$")
STEADY = re.compile(r"^FIGURE steady_flits_per_kcycle (\S+)$")
ROWS = 1 + 2 * 12
FIELDS = ["lost", "half", "slow", "pads", "fences"]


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
                                           int(match.group(6)), int(match.group(7)), int(match.group(8)))))
    if steady is None or len(moves) != ROWS:
        sys.exit(f"stop_moves: {path} has {len(moves)} of {ROWS} moves and "
                 f"{'a' if steady is not None else 'no'} steady rate")
    return steady, moves


def number(value):
    return f"{value:g}"


def main():
    runs = []
    bounds = {}
    for argument in sys.argv[1:]:
        if argument.startswith("--bound="):
            label, _, flits = argument[len("--bound="):].partition(":")
            bounds[label] = float(flits)
            continue
        label, _, path = argument.partition("=")
        if not path:
            sys.exit("usage: stop_moves.py [--bound=LABEL:FLITS] LABEL=LOG ...")
        runs.append((label, *read_log(path)))
    if not runs:
        sys.exit("usage: stop_moves.py LABEL=LOG ...")

    keys = list(runs[0][2])
    for label, _, moves in runs[1:]:
        if sorted(moves) != sorted(keys):
            sys.exit(f"stop_moves: the {label} run moved other stops")

    group = f"{'lost':>5} {'half':>5} {'slow':>5} {'pads':>5} {'fence':>5}"
    print("Injector sends around each move, against the fixed split's rate. lost is 256-bit flit slots,")
    print("half is cycles of half rate (2 x lost), slow is the longest stretch at no send or half rate.")
    print()
    print(f"{'':12}" + "".join(f" | {label:<29}" for label, _, _ in runs))
    print(f"{'stop  move':12}" + f" | {group}" * len(runs))
    for key in keys:
        cells = []
        for _, _, moves in runs:
            row = moves[key]
            cells.append(" ".join(f"{number(row[field]):>5}" for field in FIELDS))
        print(f"{key[0]:<5} {key[1]:<6}" + "".join(f" | {cell}" for cell in cells))
    print()
    for label, steady, moves in runs:
        worst = max(keys, key=lambda key: moves[key]["lost"])
        slowest = max(keys, key=lambda key: moves[key]["slow"])
        print(f"{label}: steady {number(steady)} ring flits per 1000 cycles; largest cost "
              f"{number(moves[worst]['lost'])} flits, {number(moves[worst]['half'])} cycles of half rate "
              f"(stop {worst[0]} {worst[1]}); longest slow stretch {moves[slowest]['slow']} cycles "
              f"(stop {slowest[0]} {slowest[1]})")

    # A run with a bound must keep the full rate and lose no more than the bound at any move
    failed = False
    for label, steady, moves in runs:
        if label not in bounds:
            continue
        worst = max(moves[key]["lost"] for key in keys)
        if steady < 2000 or worst > bounds[label]:
            print(f"stop_moves: FAIL, the {label} run keeps {number(steady)} ring flits per 1000 cycles "
                  f"and loses up to {number(worst)} flits at a move, against 2000 and {number(bounds[label])}")
            failed = True
    missing = set(bounds) - {label for label, _, _ in runs}
    if missing:
        sys.exit(f"stop_moves: no run for the bound of {', '.join(sorted(missing))}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
