#!/usr/bin/env python3
import argparse
import itertools
import sys

import numpy as np

PORTS = 5
SLOTS = PORTS - 1
STATES = SLOTS ** (2 * PORTS)
SETTLE_STEPS = 300


# SLOTS AND PORTS, NO U-TURN
def slot_port(port, slot):
    return slot if slot < port else slot + 1


def port_slot(port, other):
    return other if other < port else other - 1


class Rule:
    """Pointer update of the switch allocator.

    grant and accept give the direction each arbiter searches from its
    pointer ("up" or "down"). A pointer moves to one past its grant when the
    grant is accepted. rejected is the step of a grant pointer whose grant was
    refused, idle the step of an accept pointer that saw no grant, and accept
    how an input's pointer moves when it accepts: "past" (one past the
    accepted output), "pointer" (one step) or "contention" (one past the
    accepted output only when two or more outputs granted).
    """

    def __init__(self, name, grant="up", accept="down", rejected=0, idle=0, update="past"):
        self.name = name
        self.grant = grant
        self.accept = accept
        self.rejected = rejected
        self.idle = idle
        self.update = update

    def moves_unmatched(self):
        return self.rejected != 0 or self.idle != 0 or self.update != "past"


def order(direction, position):
    return position if direction == "up" else SLOTS - 1 - position


# STATE PACKING
def unpack(state):
    grant = [(state >> (2 * o)) & 3 for o in range(PORTS)]
    accept = [(state >> (2 * (PORTS + i))) & 3 for i in range(PORTS)]
    return grant, accept


def pack(grant, accept):
    state = np.zeros_like(grant[0])
    for o in range(PORTS):
        state = state | (grant[o] << (2 * o))
    for i in range(PORTS):
        state = state | (accept[i] << (2 * (PORTS + i)))
    return state


# REACHABLE STATES
# Under any requests, the pointers that move are those of the matched pairs,
# each pair moving one grant and one accept pointer. Every matching can be
# forced by requesting exactly its pairs, and its moves are those of its pairs
# taken one at a time, so single requests reach every reachable state.
def reachable(rule):
    if rule.moves_unmatched():
        return np.ones(STATES, dtype=bool)
    seen = np.zeros(STATES, dtype=bool)
    seen[0] = True
    front = np.array([0], dtype=np.int64)
    while len(front):
        found = []
        for i in range(PORTS):
            for o in range(PORTS):
                if i == o:
                    continue
                grant_next = (order(rule.grant, port_slot(o, i)) + 1) % SLOTS
                accept_next = (order(rule.accept, port_slot(i, o)) + 1) % SLOTS
                state = front & ~np.int64(3 << (2 * o)) | np.int64(grant_next << (2 * o))
                state = state & ~np.int64(3 << (2 * (PORTS + i))) | np.int64(accept_next << (2 * (PORTS + i)))
                found.append(state)
        found = np.unique(np.concatenate(found))
        front = found[~seen[found]]
        seen[front] = True
    return seen


# ONE CYCLE OF ALL-TO-ALL TRAFFIC
# Every input requests all four other outputs, so each output grants the slot
# its pointer names.
def step(rule, state):
    grant, accept = unpack(state)
    granted_input = []
    for o in range(PORTS):
        slot = order(rule.grant, grant[o])
        granted_input.append(np.where(slot < o, slot, slot + 1))

    accepted = [np.zeros(len(state), dtype=bool) for _ in range(PORTS)]
    accept_next = list(accept)
    grants = np.zeros(len(state), dtype=np.int64)
    for i in range(PORTS):
        request = np.stack([granted_input[slot_port(i, order(rule.accept, j))] == i for j in range(SLOTS)])
        pointer = accept[i]
        winner = np.full(len(state), -1)
        lowest = np.full(len(state), -1)
        for j in range(SLOTS - 1, -1, -1):
            winner = np.where(request[j] & (j >= pointer), j, winner)
            lowest = np.where(request[j], j, lowest)
        winner = np.where(winner < 0, lowest, winner)
        any_grant = request.any(axis=0)

        if rule.update == "past":
            moved = (winner + 1) % SLOTS
        elif rule.update == "pointer":
            moved = (pointer + 1) % SLOTS
        else:
            moved = np.where(request.sum(axis=0) > 1, (winner + 1) % SLOTS, pointer)
        accept_next[i] = np.where(any_grant, moved, (pointer + rule.idle) % SLOTS)
        grants += any_grant
        for j in range(SLOTS):
            accepted[slot_port(i, order(rule.accept, j))] |= winner == j

    grant_next = [np.where(accepted[o], (grant[o] + 1) % SLOTS, (grant[o] + rule.rejected) % SLOTS)
                  for o in range(PORTS)]
    return pack(grant_next, accept_next), grants


# STEADY GRANTS PER CYCLE FROM EVERY STATE
def settle(rule):
    every = np.arange(STATES, dtype=np.int64)
    following, grants = step(rule, every)
    cycle_state = every
    for _ in range(SETTLE_STEPS):
        cycle_state = following[cycle_state]

    total = np.zeros(STATES)
    period = np.zeros(STATES, dtype=np.int64)
    closed = np.zeros(STATES, dtype=bool)
    walk = cycle_state.copy()
    for count in range(1, SETTLE_STEPS):
        total += np.where(closed, 0, grants[walk])
        walk = following[walk]
        returned = ~closed & (walk == cycle_state)
        period[returned] = count
        closed |= returned
        if closed.all():
            break
    if not closed.all():
        raise RuntimeError(f"{rule.name}: {np.count_nonzero(~closed)} states found no cycle")
    return total / period, period


RULES = [
    Rule("frozen RTL: grant up, accept down"),
    Rule("grant down, accept up", grant="down", accept="up"),
    Rule("grant up, accept up", accept="up"),
    Rule("grant down, accept down", grant="down", accept="down"),
    Rule("refused grant pointer steps 1", rejected=1),
    Rule("refused grant pointer steps 2", rejected=2),
    Rule("refused grant pointer steps back 1", rejected=3),
    Rule("idle accept pointer steps 1", idle=1),
    Rule("idle accept pointer steps 2", idle=2),
    Rule("idle accept pointer steps back 1", idle=3),
    Rule("accept pointer steps 1 on accept", update="pointer"),
    Rule("accept pointer moves on contention only", update="contention"),
    Rule("accept pointer steps 1, idle steps back 1", idle=3, update="pointer"),
]


# TABLES FOR THE REFUSED STEP (pointer_step.c)
# The present RTL adds a pseudo-random step of refused grant pointers, which
# pointer_step.c checks over the pointers, the refused flags and the LFSR.
# It reads, for every pointer state under all-to-all requests: the successor
# for each set of refused outputs whose pointers step (32 x int32 per state),
# the set of refused outputs (uint8), and whether the state lies in the
# five-grant rotation (uint8): every successor gives five grants again, the
# largest such set.
def write_step_tables(folder):
    rule = Rule("frozen RTL: grant up, accept down")
    every = np.arange(STATES, dtype=np.int64)
    base, grants = step(rule, every)
    before, _ = unpack(every)
    after, _ = unpack(base)
    refused = np.zeros(STATES, dtype=np.int64)
    for o in range(PORTS):
        refused |= (after[o] == before[o]).astype(np.int64) << o
    successors = []
    for bits in range(1 << PORTS):
        moved = base.copy()
        for o in range(PORTS):
            hit = ((refused & bits) >> o) & 1 == 1
            field = ((moved >> (2 * o)) + 1) & 3
            moved = np.where(hit, moved & ~np.int64(3 << (2 * o)) | (field << (2 * o)), moved)
        successors.append(moved)
    rotation = grants == PORTS
    while True:
        closed = rotation & rotation[base]
        if (closed == rotation).all():
            break
        rotation = closed
    np.stack(successors).astype(np.int32).tofile(f"{folder}/step_successors.bin")
    refused.astype(np.uint8).tofile(f"{folder}/step_refused.bin")
    rotation.astype(np.uint8).tofile(f"{folder}/step_rotation.bin")
    print(f"step tables: {np.count_nonzero(rotation)} pointer states in the five-grant rotation")


def search_rules():
    for grant, accept, rejected, idle, update in itertools.product(
            ["up", "down"], ["up", "down"], range(SLOTS), range(SLOTS), ["past", "pointer", "contention"]):
        name = f"grant {grant}, accept {accept}, refused {rejected}, idle {idle}, {update}"
        yield Rule(name, grant, accept, rejected, idle, update)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--search", action="store_true", help="every combination of the rule's choices")
    parser.add_argument("--step-tables", metavar="FOLDER", help="write the tables of pointer_step.c and stop")
    arguments = parser.parse_args()
    if arguments.step_tables:
        write_step_tables(arguments.step_tables)
        return 0

    rules = list(search_rules()) if arguments.search else RULES
    print(f"{'rule':46s} {'states':>9s} {'below 5':>8s} {'share':>7s} {'lowest':>7s} {'reset':>6s}  settled figures")
    for rule in rules:
        states = reachable(rule)
        figure, _ = settle(rule)
        figure = np.round(figure[states], 4)
        below = np.count_nonzero(figure < 5)
        values, counts = np.unique(figure, return_counts=True)
        spread = ", ".join(f"{v:g}: {c}" for v, c in zip(values, counts))
        print(f"{rule.name:46s} {np.count_nonzero(states):9d} {below:8d} {100.0 * below / len(figure):6.2f}% "
              f"{figure.min():7.3f} {figure[0]:6.3f}  {spread}", flush=True)
    # Without the refused step the frozen rule locks: pointer_step.c checks
    # the present RTL.
    return 0


if __name__ == "__main__":
    sys.exit(main())
