#!/usr/bin/env python3
import argparse
import random

PORTS = 5
SLOTS = PORTS - 1


def slot_port(port, slot):
    return slot if slot < port else slot + 1


def port_slot(port, other):
    return other if other < port else other - 1


def round_robin(request, pointer, direction):
    for step in range(SLOTS):
        position = (pointer + step) % SLOTS
        slot = position if direction == "up" else SLOTS - 1 - position
        if request[slot]:
            return slot, (position + 1) % SLOTS
    return None, pointer


class Input:
    def __init__(self, port, queues, length, rng, per_output=False):
        self.port = port
        self.per_output = per_output
        self.length = length
        self.rng = rng
        self.next_queue = 0
        self.fronts = [None] * queues
        for queue in range(queues):
            self.fronts[queue] = self.new_packet(queue)

    def new_packet(self, queue):
        target = self.rng.choice([o for o in range(PORTS) if o != self.port])
        if self.per_output:
            target = slot_port(self.port, queue)
        return {"output": target, "left": self.length, "vc": None}


# SATURATED INPUTS, ONE PASS OF REQUEST-GRANT-ACCEPT
# Each input queue holds packets without end. A head must hold one of the
# output's VCs before it requests the switch, and the VC is free again after
# the tail. Output VCs go to waiting heads in random order.
def run(queues, length, output_vcs, cycles, seed, allocator, per_output=False):
    rng = random.Random(seed)
    inputs = [Input(p, queues, length, rng, per_output) for p in range(PORTS)]
    free_vcs = [output_vcs] * PORTS
    grant_pointer = [0] * PORTS
    accept_pointer = [0] * PORTS
    moved = 0

    for _ in range(cycles):
        # VC allocation
        waiting = [(i, q) for i in range(PORTS) for q in range(queues) if inputs[i].fronts[q]["vc"] is None]
        rng.shuffle(waiting)
        for i, q in waiting:
            output = inputs[i].fronts[q]["output"]
            if free_vcs[output]:
                free_vcs[output] -= 1
                inputs[i].fronts[q]["vc"] = output

        # switch requests, one per input and output (the queue is chosen later)
        request = [[False] * SLOTS for _ in range(PORTS)]
        for i in range(PORTS):
            for front in inputs[i].fronts:
                if front["vc"] is not None:
                    request[i][port_slot(i, front["output"])] = True

        matches = []
        if allocator == "separable":
            offered = [[False] * SLOTS for _ in range(PORTS)]
            for o in range(PORTS):
                wanting = [request[slot_port(o, m)][port_slot(slot_port(o, m), o)] for m in range(SLOTS)]
                slot, _ = round_robin(wanting, grant_pointer[o], "up")
                if slot is not None:
                    i = slot_port(o, slot)
                    offered[i][port_slot(i, o)] = True
            for i in range(PORTS):
                slot, pointer = round_robin(offered[i], accept_pointer[i], "down")
                if slot is None:
                    continue
                accept_pointer[i] = pointer
                o = slot_port(i, slot)
                grant_pointer[o] = (port_slot(o, i) + 1) % SLOTS
                matches.append((i, o))
        else:
            pairs = [(i, slot_port(i, k)) for i in range(PORTS) for k in range(SLOTS) if request[i][k]]
            rng.shuffle(pairs)
            used_in, used_out = set(), set()
            for i, o in pairs:
                if i not in used_in and o not in used_out:
                    used_in.add(i)
                    used_out.add(o)
                    matches.append((i, o))

        # switch traversal
        for i, o in matches:
            ready = [q for q in range(queues) if inputs[i].fronts[q]["vc"] == o]
            q = rng.choice(ready)
            front = inputs[i].fronts[q]
            front["left"] -= 1
            moved += 1
            if front["left"] == 0:
                free_vcs[o] += 1
                inputs[i].fronts[q] = inputs[i].new_packet(q)

    return moved / cycles / PORTS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seeds", type=int, default=3)
    arguments = parser.parse_args()

    cases = [
        ("one queue, 1-flit packets, maximal match", 1, 1, 99, "maximal"),
        ("one queue, 4-flit packets, maximal match", 1, 4, 99, "maximal"),
        ("two queues, 4-flit packets, maximal match", 2, 4, 99, "maximal"),
        ("two queues, 4-flit packets, two output VCs, maximal", 2, 4, 2, "maximal"),
        ("two queues, 1-flit packets, two output VCs, one pass", 2, 1, 2, "separable"),
        ("two queues, 4-flit packets, two output VCs, one pass", 2, 4, 2, "separable"),
        ("two queues, 4-flit packets, no VC limit, one pass", 2, 4, 99, "separable"),
        ("four queues, 4-flit packets, no VC limit, one pass", 4, 4, 99, "separable"),
        ("a queue per output, 4-flit packets, one pass", 4, 4, 99, "separable"),
    ]
    print(f"{'case':56s} flits per cycle per port")
    for name, queues, length, output_vcs, allocator in cases:
        per_output = name.startswith("a queue per output")
        rates = [run(queues, length, output_vcs, arguments.cycles, seed, allocator, per_output)
                 for seed in range(arguments.seeds)]
        print(f"{name:56s} {sum(rates) / len(rates):.3f}", flush=True)


if __name__ == "__main__":
    main()
