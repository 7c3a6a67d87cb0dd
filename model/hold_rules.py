#!/usr/bin/env python3
"""Cycle model of a slice's dequeue against its NACK pipeline.

The model follows the hold rules of rsb_nack_pipe.sv and rsb_dequeue.sv cycle by cycle and lets an
adversary choose the traffic: in every cycle a NACK waits at S0, and the adversary decides, where the
RTL's outcome depends on the operation's connection and PSN, whether the operation taken into S1
shares the state memory or the bitmap bank (in another row) of the dequeued node it meets. The slice
always has queued nodes, and the fetch merge takes each fetch one cycle after it enters the fetch
buffer (fetch ports ready, at most three slices with fetches waiting). A node checked in D3 always
counts as a fetch, which keeps the fetch buffer fuller than a discard would and so can only slow the
picks.

State of a cycle, with the RTL signal each field stands for:
  s1_hold         rsb_nack_pipe.s1_hold: the operation in S1 is held this cycle
  hold_for_clear  rsb_nack_pipe.hold_for_clear: S1 is held for a dequeue clear, so no node is picked
  wait_count      rsb_dequeue.wait_count: nodes in the two D2 slots, waiting for the state read port
  d1_valid        rsb_scheduler.d1_valid: a node was picked in the cycle before
  d3_valid        rsb_dequeue.d3_valid: a node is checked in D3
  fetch           rsb_fetch_buffer.occupancy, which is the push of the cycle before while the merge
                  takes every fetch
  relation        what is known of the operation in S1 against the node in D2 slot 0: -1 nothing,
                  0 other state memory, 1 same state memory. It is known when that operation came
                  into S1 while the node stayed in D2.

The model checks the figures that the documents derive from these rules (Acrux-RSB interface
specification, sections Order where requests meet and Rates; Acrux-RSB slice microarchitecture, section
Bitmap writes):
  dequeue   at least 3k - 1 nodes are granted the state read port in any 7k consecutive cycles, and
            the least long-run rate is exactly 3 in 7
  hold      the operation in S1 is held at most four cycles in a row
  advance   S1 passes n operations within 3n + 3 cycles, so a NACK with 14 operations ahead of it at
            S0 reaches S2 within 48 cycles

Each --fault switch removes one rule from the model: clear-hold (S1 is held for a dequeue clear that
needs one of its banks in another row), state-hold (S1 is held for a dequeue read that the operation
before it refused) or pick-stop (no node is picked while S1 is held for a clear). Every fault must make
at least one check fail,
which make model-rates tests. The last line is "hold_rules: PASS" (exit 0) or "hold_rules: FAIL" (exit 1);
any other end is an error.
"""

import argparse
import sys
from fractions import Fraction

FETCH_ROOM = 5
WINDOWS = 20          # dequeue checked for k = 1 .. WINDOWS, windows of 7k cycles
ADVANCES = 15         # advance checked for n = 1 .. ADVANCES operations
FAULTS = ("clear-hold", "state-hold", "pick-stop")

START = (0, 0, 0, 0, 0, 0, -1)


def successors(state, faults):
    """All next states, each with (granted, s1_moves) of this cycle."""
    s1_hold, hold_for_clear, wait_count, d1_valid, d3_valid, fetch, relation = state
    out = []
    request = wait_count > 0
    s1_reads = not s1_hold                   # a NACK in S1 reads its state memory unless held
    conflicts = [0]
    if request and s1_reads:
        conflicts = [0, 1] if relation < 0 else [relation]
    for conflict in conflicts:
        grant = request and not (s1_reads and conflict)
        stays = request and not grant
        wait_after = wait_count + d1_valid - int(grant)
        in_flight = fetch + d3_valid + d1_valid + wait_count
        pick_enable = wait_after <= 1 and in_flight < FETCH_ROOM
        if "pick-stop" not in faults:
            pick_enable = pick_enable and not hold_for_clear
        # clash: the granted node's clear two edges later needs a bank of the next S1 operation in
        # another row. same: the node refused this cycle would be refused again by the next operation.
        for clash in ([0, 1] if grant and "clear-hold" not in faults else [0]):
            for same in ([0, 1] if stays and not s1_hold and "state-hold" not in faults else [0]):
                if s1_hold:
                    # the held operation stays in S1; a held S1 reads nothing, so a waiting node is
                    # granted and only its clear can hold S1 again
                    next_hold = clash
                else:
                    next_hold = clash or same
                next_relation = same if stays else -1
                nxt = (int(next_hold), clash, wait_after, int(pick_enable), int(grant), d3_valid,
                       next_relation)
                out.append((nxt, int(grant), int(not s1_hold)))
    return out


def build(faults):
    edges = {}
    frontier = [START]
    while frontier:
        state = frontier.pop()
        if state in edges:
            continue
        edges[state] = successors(state, faults)
        if state[2] > 2:
            raise SystemExit(f"hold_rules: more than two nodes wait in D2 in state {state}")
        frontier.extend(nxt for nxt, _, _ in edges[state])
    return edges


def min_mean(edges, index):
    """Least mean weight of a cycle of the state graph (Karp), as an exact fraction."""
    states = sorted(edges)
    position = {s: i for i, s in enumerate(states)}
    n = len(states)
    inf = None
    table = [[inf] * n for _ in range(n + 1)]
    table[0] = [0] * n
    for k in range(1, n + 1):
        for u, state in enumerate(states):
            if table[k - 1][u] is None:
                continue
            for nxt, *weights in edges[state]:
                v = position[nxt]
                value = table[k - 1][u] + weights[index]
                if table[k][v] is None or value < table[k][v]:
                    table[k][v] = value
    best = None
    for v in range(n):
        if table[n][v] is None:
            continue
        worst = max(Fraction(table[n][v] - table[k][v], n - k) for k in range(n) if table[k][v] is not None)
        best = worst if best is None else min(best, worst)
    return best


def min_in_windows(edges, index, length):
    """Least weight over any walk of `length` cycles from any reachable state."""
    reached = {s: 0 for s in edges}
    for _ in range(length):
        following = {}
        for state, total in reached.items():
            for nxt, *weights in edges[state]:
                value = total + weights[index]
                if following.get(nxt, value + 1) > value:
                    following[nxt] = value
        reached = following
    return min(reached.values())


def longest_hold(edges):
    """Most cycles in a row with S1 held, or None if S1 can be held forever."""
    held = [s for s in edges if s[0]]
    memo = {}

    def run(state, path):
        if not state[0]:
            return 0
        if state in path:
            raise EndlessHold(state)
        if state not in memo:
            path.add(state)
            memo[state] = 1 + max(run(nxt, path) for nxt, _, _ in edges[state])
            path.discard(state)
        return memo[state]

    try:
        return max((run(s, set()) for s in held), default=0)
    except EndlessHold:
        return None


class EndlessHold(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--fault", choices=FAULTS, action="append", default=[],
                        help="remove one rule from the model; the checks must then fail")
    args = parser.parse_args()
    faults = set(args.fault)

    edges = build(faults)
    print(f"hold_rules: {len(edges)} reachable states" + (f", faults {sorted(faults)}" if faults else ""))
    failed = []

    rate = min_mean(edges, 0)
    print(f"dequeue: least long-run rate {rate} nodes a cycle")
    if rate != Fraction(3, 7):
        failed.append(f"dequeue: least long-run rate {rate}, stated 3/7")
    for k in range(1, WINDOWS + 1):
        least = min_in_windows(edges, 0, 7 * k)
        if k in (1, 2, 3, 17, WINDOWS):
            print(f"dequeue: at least {least} nodes in any {7 * k} cycles")
        if least != 3 * k - 1:
            failed.append(f"dequeue: {least} nodes in {7 * k} cycles, stated 3k - 1 = {3 * k - 1}")

    hold = longest_hold(edges)
    if hold is None:
        failed.append("hold: S1 can be held forever, stated at most 4 cycles in a row")
    else:
        print(f"hold: S1 held at most {hold} cycles in a row")
        if hold != 4:
            failed.append(f"hold: S1 held up to {hold} cycles in a row, stated 4")

    for n in range(1, ADVANCES + 1):
        length = 3 * n + 3
        least = min_in_windows(edges, 1, length)
        if n in (1, 14, ADVANCES):
            print(f"advance: at least {least} operations pass S1 in any {length} cycles")
        if least < n:
            failed.append(f"advance: {least} operations pass S1 in {length} cycles, stated {n}")
    advance_rate = min_mean(edges, 1)
    print(f"advance: least long-run rate {advance_rate} operations a cycle")
    if advance_rate != Fraction(1, 3):
        failed.append(f"advance: least long-run rate {advance_rate}, stated 1/3")

    for line in failed:
        print("FAIL " + line)
    print("hold_rules: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
