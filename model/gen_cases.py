#!/usr/bin/env python3
# Bench case generator

import argparse
import copy
import filecmp
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import exc_model as m
import program as p

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

STEER_AMPLITUDE = 100
BEAM_AMPLITUDE = 1500
NOISE = 100

# One direction in each slice that most PRBs point at
HOT = [9, 26, 45, 58, 77, 90, 101, 122]


# Steering tables and weights

def beam_phase(direction):
    return math.pi * (2 * direction + 1 - m.DIRECTIONS) / m.DIRECTIONS


def steering_coefficient(direction, port):
    phase = beam_phase(direction) * port
    return round(STEER_AMPLITUDE * math.cos(phase)), round(STEER_AMPLITUDE * math.sin(phase))


def steering_halves(direction, group, negate=False):
    sign = -1 if negate else 1
    pairs = []
    for port in range(4 * group, 4 * group + 4):
        in_phase, quadrature = steering_coefficient(direction, port)
        pairs.append((max(-128, min(127, sign * in_phase)), max(-128, min(127, sign * quadrature))))
    return m.encode_half(pairs[0], pairs[1]), m.encode_half(pairs[2], pairs[3])


def clip12(value):
    return max(-2048, min(2047, int(round(value))))


def beam_weights(rng, beams, silent_groups=()):
    weights = []
    for port in range(m.PORTS):
        if port // 4 in silent_groups:
            weights.append((0, 0))
            continue
        in_phase = sum(amplitude * math.cos(beam_phase(d) * port) for d, amplitude in beams)
        quadrature = sum(amplitude * math.sin(beam_phase(d) * port) for d, amplitude in beams)
        weights.append((clip12(in_phase + rng.randint(-NOISE, NOISE)),
                        clip12(quadrature + rng.randint(-NOISE, NOISE))))
    return weights


def layer(rng, prb, index, direction, power=None, silent_groups=()):
    if power is None:
        power = rng.randint(1000, 3000)
    amplitude = rng.randint(1100, BEAM_AMPLITUDE)
    weights = beam_weights(rng, [(direction, amplitude)], silent_groups)
    return p.Vector(prb, index, power, weights)


def pair_layers(rng, prb, first, second, powers, limit, tries=20000):
    # Layers with two beams of equal amplitude, drawn until the PRB energies of the two directions lie 1 to
    # limit - 1 apart, with the first ahead and both above every other direction
    model = m.ExcModel()
    for slice_index, unit in enumerate(model.slices):
        for entry in range(m.ENTRIES):
            low, high = steering_halves(slice_index * m.LOCAL_DIRECTIONS + (entry >> 3), entry & 7)
            unit.write(2 * entry, low)
            unit.write(2 * entry + 1, high)
    for _ in range(tries):
        amplitude = rng.randint(1100, BEAM_AMPLITUDE)
        vectors = [p.Vector(prb, index, power, beam_weights(rng, [(first, amplitude), (second, amplitude)]))
                   for index, power in enumerate(powers)]
        energy = [0] * m.DIRECTIONS
        for vector in vectors:
            for direction, value in enumerate(model.gains(m.decode_weights(vector.beats))):
                energy[direction] += value * vector.power
        ranked = sorted(range(m.DIRECTIONS), key=lambda d: -energy[d])
        if ranked[:2] == [first, second] and 0 < energy[first] - energy[second] < limit \
                and energy[second] > energy[ranked[2]]:
            return vectors
    raise p.ProgramError("no near tie of directions %d and %d in %d draws" % (first, second, tries))


def random_reserved(rng):
    # Set bits outside the PRB, layer and power fields
    reserved = 0
    for low, high in ((9, 16), (19, 32), (48, 128)):
        reserved |= rng.getrandbits(high - low) << low
    return reserved


def prb_layers(rng, prb, count, user, silent_groups=()):
    vectors = []
    for index in range(count):
        direction = user
        if index and rng.random() < 0.5:
            direction = rng.choice(HOT)
        vectors.append(layer(rng, prb, index, direction, silent_groups=silent_groups))
    return vectors


def make_slot(rng, plan, silent_groups=()):
    # plan: list of (PRB, layers, user direction or None)
    vectors = []
    for prb, count, user in plan:
        if user is None:
            user = rng.choice(HOT) if rng.random() < 0.7 else rng.randrange(m.DIRECTIONS)
        vectors.extend(prb_layers(rng, prb, count, user, silent_groups))
    return vectors


# Common program steps

def write_tables(prog, axi_resets=()):
    prog.comment("steering tables, low half then high half of every entry")
    for slice_index in range(m.SLICES):
        for entry in range(m.ENTRIES):
            direction = slice_index * m.LOCAL_DIRECTIONS + (entry >> 3)
            low, high = steering_halves(direction, entry & 7)
            prog.write_slice(slice_index, 2 * entry, low)
            prog.write_slice(slice_index, 2 * entry + 1, high)
        if slice_index < len(axi_resets):
            prog.axi_reset(axi_resets[slice_index])


def set_all(prog, word, value):
    for slice_index in range(m.SLICES):
        prog.write_slice(slice_index, word, value)


def send(prog, vectors, idle=0):
    for vector in vectors:
        prog.vector(vector, idle)
        idle = 0


def read_direction(prog, direction):
    prog.read_slice(direction >> 4, m.WORD_CAP + (direction & 15))
    prog.read_slice(direction >> 4, m.WORD_WINDOW + (direction & 15))


def read_bin(prog, slice_index):
    prog.read_slice(slice_index, m.WORD_BIN)


# Unmapped words around BUDGET, SLOTS_PER_BIN and BIN, and between the CAP, WINDOW and GAIN blocks
UNMAPPED_NEAR_REGISTERS = list(range(0x103, 0x110)) + [0x130, 0x13F, 0x150, 0x1FF]


def read_slice_registers(prog, slice_index):
    for word in (m.WORD_BUDGET, m.WORD_SLOTS_PER_BIN, m.WORD_BIN):
        prog.read_slice(slice_index, word)


def read_all_directions(prog, directions=range(m.DIRECTIONS)):
    for direction in directions:
        read_direction(prog, direction)
    for slice_index in sorted({direction >> 4 for direction in directions}):
        read_bin(prog, slice_index)


def read_counters(prog):
    prog.read(m.SPINE_STATUS, mask=0x1)
    prog.read(m.SPINE_SLOT_COUNT)
    prog.read(m.SPINE_HDR_ERRORS)
    prog.read(m.SPINE_STROBE_LOST)


def spaced_strobe(prog):
    return prog.strobe(prog.spacing_idle())


# Budget search on a copy of the model

def simulate(model, slots, budgets):
    trial = copy.deepcopy(model)
    for slice_index, budget in budgets.items():
        trial.slices[slice_index].budget = budget
    history = []
    for slot in slots:
        for vector in slot:
            trial.vector(vector.header, vector.beats)
        words = trial.strobe()
        history.append({
            "caps": [trial.cap_of(d) for d in range(m.DIRECTIONS)],
            "window": [trial.window_of(d) for d in range(m.DIRECTIONS)],
            "words": words,
        })
    return history


THRESHOLDS = {
    0x0000: lambda budget: budget,
    0x2000: lambda budget: budget - (budget >> 3),
    0x4000: lambda budget: budget - (budget >> 2),
    0x6000: lambda budget: budget - (budget >> 2) - (budget >> 3),
}

SCALE = {0x0000: 1.0, 0x2000: 0.875, 0x4000: 0.75, 0x6000: 0.625}


def boundary_budget(mean, factor):
    # Find a budget whose threshold for this factor equals the mean exactly
    threshold = THRESHOLDS[factor]
    guess = int(mean / SCALE[factor])
    for budget in range(max(0, guess - 16), guess + 17):
        if threshold(budget) == mean:
            return budget
    raise p.ProgramError("no budget puts %d on the %04x threshold" % (mean, factor))


def hottest(model, slots):
    history = simulate(model, slots, {})
    windows = history[0]["window"]
    return max(range(m.DIRECTIONS), key=lambda d: windows[d])


def budget_for(model, slots, target, close_index, factor):
    # The target keeps 1.0 before this close and reaches the factor exactly on its threshold
    slice_index = target >> 4
    budget = None
    for _ in range(8):
        budgets = {} if budget is None else {slice_index: budget}
        history = simulate(model, slots, budgets)
        mean = history[close_index]["window"][target] >> 6
        found = boundary_budget(mean, factor)
        if found == budget:
            break
        budget = found
    history = simulate(model, slots, {slice_index: budget})
    trace = [entry["caps"][target] for entry in history]
    if trace[close_index] != factor or any(c != m.CAP_ONE for c in trace[:close_index]):
        raise p.ProgramError("budget %d gives factors %s for direction %d" % (budget, trace, target))
    return budget, " ".join("0x%04x" % factor for factor in trace)


def user_plan(rng, prbs, layer_counts, users):
    return [(prb, rng.choice(layer_counts), rng.choice(users)) for prb in prbs]


# Cases

def case_workload():
    rng = random.Random(101)
    prog = p.Program("workload", "full-rate vectors over three slots, PRBs of 1 to 8 layers")
    write_tables(prog)
    set_all(prog, m.WORD_SLOTS_PER_BIN, 1)

    slots = []
    for _ in range(3):
        counts = list(range(1, 9))
        while sum(counts) < 60:
            counts.append(min(rng.randint(1, 8), 60 - sum(counts)))
        rng.shuffle(counts)
        prbs = sorted(rng.sample(range(m.PRBS), len(counts)))
        slots.append(make_slot(rng, [(prb, count, None) for prb, count in zip(prbs, counts)]))

    target = hottest(prog.model, slots)
    budget, trace = budget_for(prog.model, slots, target, 0, 0x4000)
    prog.comment("direction %d reaches 0x4000 at the first close (factors %s)" % (target, trace))
    prog.write_slice(target >> 4, m.WORD_BUDGET, budget)

    for number, slot in enumerate(slots):
        prog.comment("slot %d: %d vectors at full rate" % (number + 1, len(slot)))
        send(prog, slot)
        prog.strobe()

    prog.drain()
    read_direction(prog, target)
    read_bin(prog, target >> 4)
    read_counters(prog)
    prog.end()
    return prog


def case_first_slot():
    rng = random.Random(102)
    prog = p.Program("first_slot", "the first slot after reset, then after a core reset")
    write_tables(prog)

    def reset_values():
        for slice_index in (0, 5):
            for word in (m.WORD_BUDGET, m.WORD_SLOTS_PER_BIN, m.WORD_BIN, m.WORD_CAP + 3, m.WORD_WINDOW + 3):
                prog.read_slice(slice_index, word)
        prog.drain()
        read_counters(prog)

    prog.comment("reset values")
    reset_values()

    first = make_slot(rng, user_plan(rng, [0, 1, 17, 100, 200, 271, 272], [1, 2, 3], HOT))
    second = make_slot(rng, user_plan(rng, [0, 2, 50, 100, 150, 272], [1, 2], HOT))
    target = hottest(prog.model, [first, second])
    budget, trace = budget_for(prog.model, [first, second], target, 0, 0x2000)
    watched = sorted({target} | {d for d in HOT[:4]})

    for run in range(2):
        prog.comment("run %d: direction %d reaches 0x2000 at the first close (factors %s)" % (run + 1, target, trace))
        prog.write_slice(target >> 4, m.WORD_BUDGET, budget)

        prog.comment("first slot, every PRB at a cap of 1.0")
        send(prog, first)
        prog.strobe()
        for direction in watched:
            read_direction(prog, direction)
        read_bin(prog, target >> 4)

        prog.comment("second slot, scaled by the first slot's caps")
        send(prog, second)
        prog.strobe()
        for direction in watched:
            read_direction(prog, direction)
        prog.drain()
        read_counters(prog)

        if run == 0:
            prog.comment("core reset at its minimum length")
            prog.core_reset(4)
            prog.ready_wait()
            reset_values()

    prog.end()
    return prog


def case_partial():
    rng = random.Random(103)
    prog = p.Program("partial", "partial loads: a gap at PRB 100, PRBs 50 to 150 only, an empty slot")
    write_tables(prog)
    set_all(prog, m.WORD_SLOTS_PER_BIN, 1)

    gap_prbs = [0] + list(range(95, 100)) + list(range(101, 106)) + [272]
    slot_gap = make_slot(rng, user_plan(rng, gap_prbs, [1], HOT[2:5]))
    for vector in slot_gap[3:9]:
        vector.header |= random_reserved(rng)
    bad = layer(rng, 300, 0, HOT[0])
    middle = [(prb, rng.randint(1, 2), None) for prb in range(50, 151, 10)]
    slot_middle = make_slot(rng, middle)

    target = hottest(prog.model, [slot_gap, slot_middle])
    budget, trace = budget_for(prog.model, [slot_gap, slot_middle], target, 0, 0x4000)
    prog.comment("direction %d reaches 0x4000 at the first close (factors %s)" % (target, trace))
    prog.write_slice(target >> 4, m.WORD_BUDGET, budget)

    prog.comment("PRBs around 100 with 100 missing, a discarded header between 99 and 101")
    send(prog, slot_gap[:6])
    prog.vector(bad)
    send(prog, slot_gap[6:])
    prog.strobe()
    read_direction(prog, target)

    prog.comment("PRBs 50 to 150 only, the others keep the lookup bank's directions")
    send(prog, slot_middle)
    prog.strobe()
    read_direction(prog, target)

    prog.comment("empty slot")
    prog.wait(1600)
    prog.strobe()
    read_direction(prog, target)
    read_bin(prog, target >> 4)

    prog.comment("PRBs at capped directions, a PRB seen again, a PRB with zero power")
    late = []
    late += prb_layers(rng, 60, 2, target)
    late += prb_layers(rng, 99, 1, target)
    late += prb_layers(rng, 120, 2, HOT[6])
    late += prb_layers(rng, 130, 1, HOT[1])
    late += prb_layers(rng, 120, 1, HOT[3])
    late.append(layer(rng, 140, 0, HOT[5], power=0))
    late += prb_layers(rng, 200, 3, target)
    prog.wait(prog.spacing_idle())
    send(prog, late)
    prog.strobe()
    for direction in sorted({target, HOT[1], HOT[3], HOT[6]}):
        read_direction(prog, direction)

    # The argmax must resolve the smallest step of a PRB energy. A single layer steps by its power, two layers
    # of power 1 by a single gain step.
    prog.comment("near ties between a direction of slice 0 and one of another slice")
    near = []
    for prb, (first, second) in zip(range(210, 222, 2), [(9, 26), (12, 45), (9, 77), (6, 101), (13, 58), (9, 122)]):
        power = rng.randint(1000, 3000)
        near += pair_layers(rng, prb, first, second, [power], 4 * power)
    for prb, second in zip(range(230, 240, 2), (26, 45, 58, 90, 122)):
        near += pair_layers(rng, prb, 3, second, [1, 1], 32)
        near += pair_layers(rng, prb + 1, second, 3, [1, 1], 32)
    prog.wait(prog.spacing_idle())
    send(prog, near)
    prog.strobe()

    prog.comment("requested powers of 0x8000 and 0xFFFF, the beams at the edge between slices 0 and 1")
    prog.wait(prog.spacing_idle())
    send(prog, [layer(rng, 30, 0, 15, power=0x8000), layer(rng, 31, 0, 16, power=0x8000),
                layer(rng, 32, 0, 14, power=0xFFFF), layer(rng, 32, 1, 17, power=0xFFFF)])
    prog.strobe()
    for direction in (14, 15, 16, 17):
        read_direction(prog, direction)

    prog.drain()
    read_counters(prog)
    prog.end()
    return prog


def case_budget(revb=False):
    rng = random.Random(104)
    if revb:
        prog = p.Program("revb_budget", "the budget case on revision B, whose BIN reads show FULL once the window "
                         "wraps", revb=True)
    else:
        prog = p.Program("budget", "a budget crossed in slot N caps slot N, a DDDSU pattern, bin rollover")
    write_tables(prog)
    set_all(prog, m.WORD_SLOTS_PER_BIN, 2)

    target = HOT[3]
    others = [d for d in HOT if d != target]
    crossing = []
    for _ in range(4):
        prbs = sorted(rng.sample(range(m.PRBS), 6))
        plan = [(prb, rng.randint(1, 2), target if index % 2 == 0 else rng.choice(others))
                for index, prb in enumerate(prbs)]
        crossing.append(make_slot(rng, plan))
    budget, trace = budget_for(prog.model, crossing, target, 2, 0x4000)
    prog.comment("direction %d reaches 0x4000 at the third close (factors %s)" % (target, trace))
    prog.write_slice(target >> 4, m.WORD_BUDGET, budget)

    for number, slot in enumerate(crossing):
        prog.comment("slot %d, two slots a bin" % (number + 1))
        send(prog, slot)
        prog.strobe()
        read_direction(prog, target)
        read_bin(prog, target >> 4)

    prog.comment("one slot a bin from here")
    set_all(prog, m.WORD_SLOTS_PER_BIN, 1)
    prbs = sorted(rng.sample(range(m.PRBS), 8))
    for number, kind in enumerate("DDDSU"):
        if kind == "D":
            plan = [(prb, rng.randint(1, 2), target if index % 2 == 0 else rng.choice(others))
                    for index, prb in enumerate(prbs)]
            slot = make_slot(rng, plan)
            prog.comment("DDDSU slot %d: loaded" % (number + 1))
            send(prog, slot)
        elif kind == "S":
            prog.comment("DDDSU slot %d: idle" % (number + 1))
            prog.wait(prog.spacing_idle())
        else:
            prog.comment("DDDSU slot %d: loaded, PRBs away from the capped direction" % (number + 1))
            plan = [(prb, 1, rng.choice(others)) for prb in prbs[::2]]
            send(prog, make_slot(rng, plan))
        spaced_strobe(prog)
        read_direction(prog, target)
        read_bin(prog, target >> 4)

    prog.drain()
    read_counters(prog)

    prog.comment("registers of every slice, and the unmapped words beside them, while no bin is 0")
    for slice_index in range(m.SLICES):
        for word in UNMAPPED_NEAR_REGISTERS:
            prog.read_slice(slice_index, word)
        read_slice_registers(prog, slice_index)

    # The oldest bin is cleared as the window moves onto it, so its energy must leave the window sum then.
    # Empty slots at one slot a bin bring the bin index to just before bin 0, a slot at two slots a bin stays in
    # that bin, and the next close moves onto bin 0.
    prog.comment("empty slots until the window wraps round to bin 0, the first bin with energy")
    closes = 0
    while prog.model.slices[0].bin_index != m.BINS - 1:
        spaced_strobe(prog)
        closes += 1
        if closes % 16 == 0:
            read_all_directions(prog, range(closes // 16 - 1, m.DIRECTIONS, 8))
    set_all(prog, m.WORD_SLOTS_PER_BIN, 2)
    spaced_strobe(prog)
    prog.comment("bin 63 holds a second slot, so the next close moves onto bin 0")
    read_all_directions(prog)
    spaced_strobe(prog)
    prog.comment("bin 0 has left every window")
    read_all_directions(prog)

    # A bin must also hold 0 in the memory once the window has moved onto it, which only the next round shows.
    prog.comment("a second round of empty slots at one slot a bin, back onto bin 0")
    set_all(prog, m.WORD_SLOTS_PER_BIN, 1)
    while prog.model.slices[0].bin_index != m.BINS - 1:
        spaced_strobe(prog)
    spaced_strobe(prog)
    read_all_directions(prog)

    prog.drain()
    read_counters(prog)
    prog.end()
    return prog


def case_cap_zero():
    rng = random.Random(105)
    prog = p.Program("cap_zero", "a direction at a cap of 0 keeps its direction and cap")
    write_tables(prog)
    set_all(prog, m.WORD_SLOTS_PER_BIN, 1)

    target = HOT[5]
    others = [d for d in HOT if d != target]

    def loaded():
        prbs = sorted(rng.sample(range(m.PRBS), 6))
        plan = [(prb, rng.randint(1, 2), target if index % 2 == 0 else rng.choice(others))
                for index, prb in enumerate(prbs)]
        return make_slot(rng, plan)

    slots = [loaded(), loaded()]
    budget, trace = budget_for(prog.model, slots, target, 1, 0x0000)
    prog.comment("direction %d reaches 0 at the second close (factors %s)" % (target, trace))
    prog.write_slice(target >> 4, m.WORD_BUDGET, budget)

    for number in range(6):
        if number == 3:
            prog.comment("slot %d: idle" % (number + 1))
            prog.wait(prog.spacing_idle())
        else:
            slot = slots[number] if number < 2 else loaded()
            prog.comment("slot %d" % (number + 1))
            send(prog, slot)
        spaced_strobe(prog)
        read_direction(prog, target)

    prog.comment("raise the budget, so the factor comes back at the next close")
    prog.write_slice(target >> 4, m.WORD_BUDGET, 4 * budget)
    send(prog, loaded())
    prog.strobe()
    read_direction(prog, target)

    prog.drain()
    read_counters(prog)
    prog.end()
    return prog


def case_table_access():
    rng = random.Random(106)
    prog = p.Program("table_access", "steering table writes and read-backs while vectors run")
    write_tables(prog)

    # Only group 7 entries change while vectors run, and those vectors leave ports 28 to 31 at 0
    silent = (7,)
    changed = [19, 74, 96]
    extra = 97

    def quiet(count):
        plan = [(prb, 1, rng.choice(changed + [extra] + HOT)) for prb in sorted(rng.sample(range(m.PRBS), count))]
        return make_slot(rng, plan, silent_groups=silent)

    def loud(count):
        prbs = sorted(rng.sample(range(m.PRBS), count))
        plan = [(prb, 1, (changed + [extra])[index % 4]) for index, prb in enumerate(prbs)]
        return make_slot(rng, plan)

    def steer(direction, half):
        return direction >> 4, m.steer_word(direction & 15, 7, half)

    def write_entry(direction, negate):
        low, high = steering_halves(direction, 7, negate)
        prog.write_slice(*steer(direction, 0), low)
        prog.write_slice(*steer(direction, 1), high)

    def read_entry(direction):
        prog.read_slice(*steer(direction, 0))
        prog.read_slice(*steer(direction, 1))

    for number, negate in enumerate((True, False)):
        prog.comment("slot %d: group 7 of directions %s %s under traffic"
                     % (number + 1, changed + [extra], "negated" if negate else "restored"))
        send(prog, quiet(2))
        write_entry(changed[0], negate)
        send(prog, quiet(1))
        read_entry(changed[0])
        send(prog, quiet(2))

        prog.comment("a low half alone is only held")
        low, high = steering_halves(changed[1], 7, negate)
        prog.write_slice(*steer(changed[1], 0), low)
        read_entry(changed[1])
        prog.write_slice(*steer(changed[1], 1), high)
        read_entry(changed[1])
        send(prog, quiet(1))

        prog.comment("a high half takes the held low half, whichever entry it names")
        low, _ = steering_halves(changed[2], 7, negate)
        _, high = steering_halves(extra, 7, negate)
        prog.write_slice(*steer(changed[2], 0), low)
        prog.write_slice(*steer(extra, 1), high)
        read_entry(extra)
        send(prog, quiet(1))

        prog.comment("back-to-back writes and reads")
        write_entry(changed[2], negate)
        low, _ = steering_halves(extra, 7, negate)
        prog.write_slice(*steer(extra, 0), low)
        prog.write_slice(*steer(extra, 1), high)
        for direction in changed + [extra]:
            read_entry(direction)
        read_entry(HOT[2])

        prog.comment("vectors that use the new entries")
        send(prog, loud(8))
        prog.strobe()
        for direction in changed + [extra]:
            read_direction(prog, direction)

    prog.drain()
    read_counters(prog)
    prog.end()
    return prog


def case_table_gap():
    rng = random.Random(117)
    prog = p.Program("table_gap", "steering writes that meet a vector waiting behind the one in flight")
    write_tables(prog)

    # Entries {direction, group} of even and of odd groups, so that the low half's word has bit 1 clear in some
    # and set in others, and the high half's likewise. Each entry's direction carries the three vectors around
    # its write, so the energy of the vector behind the write shows which entry it used.
    targets = [(21, 6), (84, 7), (118, 0), (37, 3), (66, 4), (100, 1), (7, 2), (127, 5)]

    for number, negate in enumerate((True, False)):
        prog.comment("slot %d: both halves of entries %s %s, each written behind a waiting vector"
                     % (number + 1, ", ".join("{%d, %d}" % target for target in targets),
                        "negated" if negate else "restored"))
        prbs = sorted(rng.sample(range(m.PRBS), 2 * len(targets)))
        for index, (direction, group) in enumerate(targets):
            first, second = prbs[2 * index:2 * index + 2]
            entry = (direction & 15) << 3 | group
            low, high = steering_halves(direction, group, negate)
            prog.comment("entry {%d, %d}: the vector in flight keeps the old entry, the one behind it takes the new"
                         % (direction, group))
            prog.vector(layer(rng, first, 0, direction))
            prog.vector_behind(layer(rng, first, 1, direction), direction >> 4, entry, low, high)
            prog.read_slice(direction >> 4, 2 * entry)
            prog.read_slice(direction >> 4, 2 * entry + 1)
            prog.vector(layer(rng, second, 0, direction))
        prog.strobe()
        for direction, _ in targets:
            read_direction(prog, direction)

    prog.drain()
    read_counters(prog)
    prog.end()
    return prog


def case_strobe_split():
    rng = random.Random(107)
    prog = p.Program("strobe_split", "strobes inside a PRB, with no vector in flight, back to back")
    write_tables(prog)
    set_all(prog, m.WORD_SLOTS_PER_BIN, 1)

    prog.comment("a strobe after each layer of a four-layer PRB, the next layer sent right after it")
    split = {}
    beams = {}
    for prb, cut in ((30, 1), (130, 2), (230, 3)):
        before, after = rng.sample(HOT, 2)
        beams[prb] = (before, after)
        split[prb] = [layer(rng, prb, index, before if index < cut else after, power=1500) for index in range(4)]
    fill = [make_slot(rng, user_plan(rng, prbs, [1, 2, 3], HOT))
            for prbs in ([5, 12, 20], [40, 80, 120], [140, 180, 220], [240, 250, 260])]
    slots = [
        fill[0] + split[30][:1],
        split[30][1:] + fill[1] + split[130][:2],
        split[130][2:] + fill[2] + split[230][:3],
        split[230][3:] + fill[3],
    ]
    watched = sorted({d for pair in beams.values() for d in pair})
    for number, slot in enumerate(slots):
        prog.comment("slot %d" % (number + 1))
        send(prog, slot)
        prog.strobe()
        for direction in watched:
            read_direction(prog, direction)

    prog.comment("a strobe with no vector in flight")
    send(prog, make_slot(rng, user_plan(rng, [3, 70, 140], [2], HOT)))
    prog.wait(400)
    prog.strobe(prog.spacing_idle())

    prog.comment("two strobes in adjacent cycles: the second is held and its slot is empty")
    prog.wait(3000)
    send(prog, make_slot(rng, user_plan(rng, [9, 90, 190], [2], HOT)))
    prog.strobe(prog.spacing_idle())
    prog.strobe()
    prog.wait(3000)

    prog.comment("a second strobe during the close")
    send(prog, make_slot(rng, user_plan(rng, [8, 80, 160], [1], HOT)))
    prog.strobe(prog.spacing_idle())
    prog.strobe(150)
    prog.wait(3000)
    prog.drain()
    read_counters(prog)

    prog.comment("PRB 5 alone, one layer a slot, each sent right after the strobe")
    user = HOT[6]
    single = [[layer(rng, 5, 0, user, power=2500)] for _ in range(4)]
    budget, trace = budget_for(prog.model, single, user, 1, 0x6000)
    prog.comment("direction %d reaches 0x6000 at the second of these closes (factors %s)" % (user, trace))
    prog.write_slice(user >> 4, m.WORD_BUDGET, budget)
    send(prog, single[0])
    for number in range(len(single)):
        prog.wait(prog.spacing_idle())
        prog.strobe()
        if number + 1 < len(single):
            send(prog, single[number + 1])
        read_direction(prog, user)

    prog.drain()
    read_counters(prog)
    prog.end()
    return prog


# Cycles from a strobe to the first cap word of its close with no vectors in flight, about
CAPS_START = 520


def case_cap_backpressure():
    rng = random.Random(108)
    prog = p.Program("cap_backpressure", "cap_ready low while weights go on, a slow reader, a held bank swap")
    write_tables(prog)
    set_all(prog, m.WORD_SLOTS_PER_BIN, 1)

    def loaded():
        return make_slot(rng, user_plan(rng, sorted(rng.sample(range(m.PRBS), 5)), [1, 2], HOT))

    slots = [loaded() for _ in range(6)]
    target = hottest(prog.model, slots[:2])
    budget, trace = budget_for(prog.model, slots, target, 0, 0x2000)
    prog.comment("direction %d reaches 0x2000 at the first close (factors %s)" % (target, trace))
    prog.write_slice(target >> 4, m.WORD_BUDGET, budget)

    prog.comment("weights of the next slot go in before any cap is read")
    prog.cap_ready(0)
    send(prog, slots[0])
    prog.strobe()
    send(prog, slots[1])
    prog.cap_ready(1)
    spaced_strobe(prog)

    prog.comment("slow reader, one cap every few cycles")
    prog.wait(700)
    for _ in range(90):
        prog.cap_ready(1)
        prog.cap_ready(0)
        prog.wait(3)
    prog.cap_ready(1)
    prog.drain()
    read_direction(prog, target)

    prog.comment("caps of one close unread while the next close waits to swap the banks")
    prog.cap_ready(0)
    send(prog, slots[2])
    spaced_strobe(prog)
    read_direction(prog, target)
    send(prog, slots[3])
    spaced_strobe(prog)
    prog.wait(1500)
    prog.cap_ready(1)
    prog.drain()
    read_direction(prog, target)

    prog.comment("normal slots after it")
    for slot in slots[4:]:
        send(prog, slot)
        spaced_strobe(prog)
    prog.drain()
    read_direction(prog, target)

    prog.comment("cap_ready at random, mostly low and then mostly high")
    for high, seed in ((48, 0x5EED0001), (208, 0x5EED0002)):
        prog.cap_ready_random(high, seed)
        for _ in range(2):
            send(prog, loaded())
            spaced_strobe(prog)
        prog.drain()
    prog.cap_ready(1)

    prog.comment("cap_ready low for 40 cycles at a different point of each close's caps")
    for delay in (0, 1, 2, 3, 5, 8, 13, 21, 34, 55, 89, 144, 233):
        send(prog, loaded())
        spaced_strobe(prog)
        prog.wait(CAPS_START + delay)
        prog.cap_ready(0)
        prog.wait(40)
        prog.cap_ready(1)
    prog.drain()
    read_direction(prog, target)
    read_counters(prog)
    prog.end()
    return prog


def case_reset_core():
    rng = random.Random(109)
    prog = p.Program("reset_core", "core resets in mid-vector, during a close, with caps unsent")
    write_tables(prog)

    def setup(budget):
        set_all(prog, m.WORD_SLOTS_PER_BIN, 1)
        prog.write_slice(target >> 4, m.WORD_BUDGET, budget)

    def loaded(count=4):
        return make_slot(rng, user_plan(rng, sorted(rng.sample(range(m.PRBS), count)), [1, 2], HOT))

    def after_reset():
        # The first access after a reset must wait for the clear by itself
        prog.read_slice(target >> 4, m.WORD_BUDGET)
        read_direction(prog, target)
        read_bin(prog, target >> 4)
        prog.read(m.SPINE_HDR_ERRORS)
        prog.read_slice(3, m.steer_word(4, 2, 1))

    first = loaded(6)
    target = hottest(prog.model, [first])
    budget, trace = budget_for(prog.model, [first], target, 0, 0x4000)
    prog.comment("direction %d reaches 0x4000 at the first close (factors %s)" % (target, trace))
    setup(budget)
    send(prog, first)
    prog.strobe()
    read_direction(prog, target)

    for beats in (3, 1, 6):
        prog.comment("core reset after %d beats of a vector" % beats)
        send(prog, loaded(2))
        prog.vector_reset(layer(rng, 77, 0, HOT[1]), beats, 4 if beats != 6 else 9)
        after_reset()
        setup(budget)
        send(prog, loaded())
        spaced_strobe(prog)
        read_direction(prog, target)

    for delay in (0, 150, 450):
        prog.comment("core reset %d cycles after a strobe" % delay)
        send(prog, [layer(rng, 400, 0, HOT[0])])
        send(prog, loaded())
        spaced_strobe(prog)
        if delay:
            prog.wait(delay)
        prog.core_reset(4)
        send(prog, loaded(3))
        after_reset()
        setup(budget)
        spaced_strobe(prog)

    prog.comment("core reset with the caps of a close unsent")
    prog.drain()
    prog.cap_ready(0)
    send(prog, loaded())
    spaced_strobe(prog)
    prog.wait(1200)
    prog.core_reset(5)
    prog.cap_ready(1)
    after_reset()

    prog.comment("normal traffic after the resets")
    setup(budget)
    for _ in range(2):
        send(prog, loaded(5))
        spaced_strobe(prog)
        read_direction(prog, target)
    prog.drain()
    read_counters(prog)
    prog.end()
    return prog


# Edges that the strobe of each core reset is sampled on, counted from the first edge that samples rst_n high as
# edge 0. The clear ends with edge 272. Before its repair the RTL hung on a strobe of edges 1 to 172 and ran a close
# that every slice missed on edges 173 to 272, so both sides of each bound are taken.
CLEAR_STROBE_EDGES = [0, 1, 2, 100, 172, 173, 200, 272, 273, 274]

# Edges whose reset hands its first access to a read, and the read
CLEAR_STROBE_FIRST = {2: "SLOT_COUNT", 172: "BIN", 272: "STATUS"}


def case_reset_strobe():
    rng = random.Random(116)
    prog = p.Program("reset_strobe", "strobes during the clear after a core reset")
    write_tables(prog)

    def loaded(count=3):
        return make_slot(rng, user_plan(rng, sorted(rng.sample(range(m.PRBS), count)), [1, 2], HOT))

    def first_read(name):
        if name == "SLOT_COUNT":
            prog.read(m.SPINE_SLOT_COUNT)
        elif name == "BIN":
            read_bin(prog, m.SLICES - 1)
        else:
            read_status(prog)

    def check_close():
        prog.drain()
        read_status(prog)
        prog.read(m.SPINE_SLOT_COUNT)
        for slice_index in range(m.SLICES):
            read_bin(prog, slice_index)

    def traffic():
        slot = loaded(4)
        target = hottest(prog.model, [slot])
        budget, trace = budget_for(prog.model, [slot], target, 0, 0x4000)
        prog.comment("direction %d reaches 0x4000 at the next close (factors %s)" % (target, trace))
        prog.write_slice(target >> 4, m.WORD_BUDGET, budget)
        send(prog, slot)
        spaced_strobe(prog)
        prog.drain()
        read_direction(prog, target)
        read_bin(prog, target >> 4)
        prog.read(m.SPINE_SLOT_COUNT)

    prog.comment("a slot before the first reset")
    traffic()

    for number, edge in enumerate(CLEAR_STROBE_EDGES):
        low = 4 + number % 6
        closes = edge > m.CLEAR_LAST_EDGE
        prog.comment("core reset of %d cycles, strobe on edge %d after the release: %s"
                     % (low, edge, "a close" if closes else "ignored"))

        # Reset with a partial slot in the vector buffers, or during a close with its caps unsent
        send(prog, loaded())
        spaced_strobe(prog)
        if number % 2 == 0:
            prog.drain()
            send(prog, loaded(2))
        else:
            prog.wait(200)

        first = CLEAR_STROBE_FIRST.get(edge)
        prog.clear_strobe(edge, low, first_access=first is not None)
        if first:
            first_read(first)
        check_close()
        traffic()

    prog.drain()
    read_counters(prog)
    prog.end()
    return prog


def case_reset_axi():
    rng = random.Random(110)
    prog = p.Program("reset_axi", "AXI resets alone during traffic, then both resets together")
    write_tables(prog, axi_resets=(2, 3, 2, 5, 2, 4, 2, 7))
    set_all(prog, m.WORD_SLOTS_PER_BIN, 1)

    def loaded(count=5):
        return make_slot(rng, user_plan(rng, sorted(rng.sample(range(m.PRBS), count)), [1, 2], HOT))

    slots = [loaded(), loaded(), loaded()]
    target = hottest(prog.model, slots)
    budget, trace = budget_for(prog.model, slots, target, 0, 0x4000)
    prog.comment("direction %d reaches 0x4000 at the first close (factors %s)" % (target, trace))
    prog.write_slice(target >> 4, m.WORD_BUDGET, budget)

    for number, slot in enumerate(slots):
        prog.comment("slot %d with AXI resets between vectors and during the close" % (number + 1))
        for index, vector in enumerate(slot):
            prog.vector(vector)
            if index % 2 == 0:
                prog.axi_reset(2 + index)
        spaced_strobe(prog)
        prog.axi_reset(2)
        read_direction(prog, target)
        prog.wait(200)
        prog.axi_reset(3)
        read_bin(prog, target >> 4)

    prog.comment("a write completed before an AXI reset has taken effect")
    prog.write_slice(target >> 4, m.WORD_BUDGET, budget + 12345)
    prog.axi_reset(2)
    prog.read_slice(target >> 4, m.WORD_BUDGET)
    prog.drain()
    read_counters(prog)

    prog.comment("both resets at their minimum lengths, AXI reset 0 to 3 cycles after the core reset")
    for offset in range(4):
        prog.reset_both(4, 2, offset)
        prog.read_slice(target >> 4, m.WORD_SLOTS_PER_BIN)
        prog.write_slice(target >> 4, m.WORD_BUDGET, 1000 + offset)
        prog.read_slice(target >> 4, m.WORD_BUDGET)
        prog.drain()
        read_counters(prog)
    prog.reset_both(4, 9, 1)
    prog.reset_both(12, 2, 3)

    prog.comment("traffic after both resets")
    set_all(prog, m.WORD_SLOTS_PER_BIN, 1)
    prog.write_slice(target >> 4, m.WORD_BUDGET, budget)
    for _ in range(2):
        send(prog, loaded())
        spaced_strobe(prog)
        read_direction(prog, target)
    prog.drain()
    read_counters(prog)
    prog.end()
    return prog


def case_errors(eco=False, revb=False):
    rng = random.Random(111)
    if revb:
        prog = p.Program("revb_errors", "the errors case on revision B, with its own ID and the ECO design's GAIN",
                         revb=True)
    elif eco:
        prog = p.Program("eco_errors", "the errors case on the ECO design, whose GAIN words read 0x80 from reset",
                         eco=True)
    else:
        prog = p.Program("errors", "header errors, address and strobe errors, reserved and unmapped addresses")

    prog.comment("identifier, ignored address bits, unmapped spine addresses")
    prog.read(m.SPINE_ID)
    prog.read(m.SPINE_ID + 3)
    prog.read(m.SPINE_SLOT_COUNT + 2)
    for address in (0x0014, 0x0100, 0x2000, 0x3FFC):
        prog.read(address)
    prog.write(0x0020, 0xDEADBEEF)
    prog.read(0x0020)
    prog.drain()
    read_counters(prog)

    prog.comment("no target at 0x8000 and above")
    for address in (0x8000, 0x8004, 0xC000, 0xFFFC):
        prog.read(address)
    for address in (0x8000, 0xFFFC):
        prog.write(address, 0x12345678)

    prog.comment("slice reset values, %s, unmapped slice words" % ("gain table" if eco or revb else
                                                                   "reserved gain table"))
    for slice_index in (0, 3, 7):
        for word in (m.WORD_BUDGET, m.WORD_SLOTS_PER_BIN, m.WORD_BIN, m.WORD_CAP, m.WORD_CAP + 15,
                     m.WORD_WINDOW + 15, m.WORD_GAIN, m.WORD_GAIN + 15, 0x103, 0x10F, 0x130, 0x150, 0x1FF):
            prog.read_slice(slice_index, word)

    prog.comment("write strobes not all set")
    for strobes in (0x1, 0x7, 0xE, 0x8):
        prog.write_slice(2, m.WORD_BUDGET, 0x00C0FFEE, strobes)
    prog.read_slice(2, m.WORD_BUDGET)
    prog.write_slice(2, m.WORD_SLOTS_PER_BIN, 3, 0x3)
    prog.read_slice(2, m.WORD_SLOTS_PER_BIN)
    prog.write_slice(2, m.WORD_BUDGET, 0x00C0FFEE)
    prog.write_slice(2, m.WORD_SLOTS_PER_BIN, 3)
    prog.read_slice(2, m.WORD_BUDGET)
    prog.read_slice(2, m.WORD_SLOTS_PER_BIN)

    prog.comment("headers above PRB 272")
    for prb in (273, 300, 511):
        weights = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(m.PORTS)]
        prog.vector(p.Vector(prb, rng.randrange(8), rng.randrange(1 << 16), weights, random_reserved(rng)))
    prog.wait(64)
    prog.read(m.SPINE_HDR_ERRORS)
    prog.write(m.SPINE_HDR_ERRORS, 0x1234, 0x3)
    prog.read(m.SPINE_HDR_ERRORS)
    prog.write(m.SPINE_HDR_ERRORS, 0x1234)
    prog.read(m.SPINE_HDR_ERRORS)
    prog.write(m.SPINE_STROBE_LOST, 0)
    prog.read(m.SPINE_STROBE_LOST)

    prog.comment("empty slots: SLOTS_PER_BIN of 0 acts as 1, a budget of 0 caps direction 0")
    prog.write_slice(3, m.WORD_SLOTS_PER_BIN, 0)
    prog.read_slice(3, m.WORD_SLOTS_PER_BIN)
    prog.wait(prog.spacing_idle())
    prog.strobe()
    for slice_index in (2, 3):
        read_bin(prog, slice_index)
    prog.write_slice(0, m.WORD_BUDGET, 0)
    prog.wait(prog.spacing_idle())
    prog.strobe()
    read_direction(prog, 0)
    prog.write_slice(0, m.WORD_BUDGET, 1)
    prog.wait(prog.spacing_idle())
    prog.strobe()
    read_direction(prog, 0)
    for slice_index in (2, 3):
        read_bin(prog, slice_index)
    prog.drain()
    read_counters(prog)
    prog.end()
    return prog


# Normal latency of each access class, from its valids to its response, as the bench reports it, and the cycles
# after the response in which request and acknowledge return to idle. The bench fails the case if a sweep ends
# before that.
ACCESS_CYCLES = {"spine read": 8, "spine write": 8, "slice read": 20, "slice write": 22}
TRANSFER_TAIL = 6


def case_reset_xfer(revb=False):
    rng = random.Random(112)
    if revb:
        prog = p.Program("revb_reset_xfer", "the reset_xfer case on revision B, whose ID read with a write shows its "
                         "own identifier", revb=True)
    else:
        prog = p.Program("reset_xfer", "resets at their minimum lengths in every cycle of an AXI4-Lite transfer")
    kinds = [(p.XFER_CORE, "a core reset"), (p.XFER_BOTH, "both resets"), (p.XFER_AXI, "an AXI reset")]

    def sweep(name):
        return range(ACCESS_CYCLES[name] + TRANSFER_TAIL + 1)

    def bad_header():
        weights = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(m.PORTS)]
        prog.vector(p.Vector(rng.randint(273, 511), 0, rng.randrange(1 << 16), weights))

    def settle(address, value):
        prog.read_either(address)
        prog.write(address, value)

    prog.comment("normal accesses of every class, for the bench to measure")
    for _ in range(3):
        prog.read(m.SPINE_HDR_ERRORS)
        prog.write(m.SPINE_HDR_ERRORS, rng.getrandbits(32))
    for slice_index in range(3):
        prog.read_slice(slice_index, m.WORD_CAP + slice_index)
        prog.write_slice(slice_index, m.WORD_BUDGET, rng.getrandbits(32))

    for kind, text in kinds:
        if kind == p.XFER_AXI:
            prog.comment("HDR_ERRORS away from 0, so that a read and a clear show")
            for _ in range(3):
                bad_header()
            prog.wait(64)
            prog.read(m.SPINE_HDR_ERRORS)

        prog.comment("spine reads met by %s" % text)
        for k in sweep("spine read"):
            prog.xfer_reset(m.SPINE_HDR_ERRORS, k, kind)

        prog.comment("spine writes met by %s" % text)
        for k in sweep("spine write"):
            if kind == p.XFER_AXI:
                bad_header()
                prog.wait(32)
            prog.xfer_reset(m.SPINE_HDR_ERRORS, k, kind, write=True, data=rng.getrandbits(32))
            settle(m.SPINE_HDR_ERRORS, rng.getrandbits(32))

        prog.comment("slice reads met by %s" % text)
        for k in sweep("slice read"):
            slice_index = k % m.SLICES
            word = m.WORD_BIN if k % 2 else m.WORD_CAP + rng.randrange(m.LOCAL_DIRECTIONS)
            prog.xfer_reset(m.slice_address(slice_index, word), k, kind)

        prog.comment("slice writes met by %s" % text)
        for k in sweep("slice write"):
            address = m.slice_address(k % m.SLICES, m.WORD_SLOTS_PER_BIN if k % 2 else m.WORD_BUDGET)
            prog.xfer_reset(address, k, kind, write=True, data=rng.getrandbits(32))
            settle(address, rng.getrandbits(32))

    prog.comment("registers after the sweeps")
    for slice_index in range(m.SLICES):
        prog.read_slice(slice_index, m.WORD_BUDGET)
        prog.read_slice(slice_index, m.WORD_SLOTS_PER_BIN)
        read_bin(prog, slice_index)
    read_counters(prog)

    prog.comment("a write and a read presented together, the write served first")
    bad_header()
    prog.wait(64)
    prog.read(m.SPINE_HDR_ERRORS)
    prog.write_read(m.SPINE_HDR_ERRORS, 0, m.SPINE_HDR_ERRORS)
    for slice_index, word in ((2, m.WORD_BUDGET), (5, m.WORD_SLOTS_PER_BIN), (7, m.WORD_BUDGET)):
        address = m.slice_address(slice_index, word)
        prog.write_read(address, rng.getrandbits(32), address)
    prog.write_read(m.slice_address(1, m.WORD_BUDGET), rng.getrandbits(32), m.slice_address(6, m.WORD_BUDGET))
    prog.write_read(m.slice_address(4, m.WORD_SLOTS_PER_BIN), rng.getrandbits(32), m.slice_address(4, m.WORD_BUDGET))
    prog.write_read(m.SPINE_STROBE_LOST, rng.getrandbits(32), m.slice_address(3, m.WORD_CAP + 9))
    prog.write_read(m.slice_address(0, m.WORD_BUDGET), rng.getrandbits(32), m.SPINE_ID)
    for slice_index in (0, 1, 2, 4, 5, 6, 7):
        prog.read_slice(slice_index, m.WORD_BUDGET)
        prog.read_slice(slice_index, m.WORD_SLOTS_PER_BIN)
    prog.end()
    return prog


# Ties

# Directions that share one steering table: the first keeps its entries and the others take a copy, so every
# vector gives the whole set the same gain
TIE_SETS = [
    (42, (37,)),
    (63, (48,)),
    (20, (3,)),
    (16, (15,)),
    (55, (22,)),
    (70, (60,)),
    (90, (84, 100)),
    (121, (12, 75, 117)),
]

# Directions with their own entries that tie by the powers of two layers: (first layer's beam, second layer's beam)
BALANCED_PAIRS = [(105, 97), (97, 105), (81, 33), (6, 126)]


def copy_steering(prog, source, target):
    for group in range(m.GROUPS):
        low, high = steering_halves(source, group)
        prog.write_slice(target >> 4, m.steer_word(target & 15, group, 0), low)
        prog.write_slice(target >> 4, m.steer_word(target & 15, group, 1), high)


def balanced_pair(model, rng, prb, lead, late, tries=5000):
    # The second beam has a null at the lead direction, so the lead's PRB energy is final after the first layer
    # and the other direction draws level only with the second
    others = [d for d in range(m.DIRECTIONS) if d not in (lead, late)]
    for _ in range(tries):
        weights = [beam_weights(rng, [(d, rng.randint(1100, BEAM_AMPLITUDE))]) for d in (lead, late)]
        first, second = [model.gains(w) for w in weights]
        ahead = first[lead] - first[late]
        behind = second[late] - second[lead]
        if second[lead] != 0 or ahead <= 0 or behind <= 0:
            continue
        common = math.gcd(ahead, behind)
        powers = (behind // common, ahead // common)
        energy = [first[d] * powers[0] + second[d] * powers[1] for d in range(m.DIRECTIONS)]
        if max(powers) <= 0xFFFF and energy[lead] == energy[late] < m.MASK32 \
                and max(energy[d] for d in others) < energy[lead] \
                and max(first[d] for d in range(m.DIRECTIONS) if d != lead) < first[lead]:
            return [p.Vector(prb, index, power, w) for index, (power, w) in enumerate(zip(powers, weights))]
    raise p.ProgramError("no powers tie directions %d and %d in %d draws" % (lead, late, tries))


def tie_budgets(windows, sets):
    # Budgets under which the two sides of every tie across slices take different cap factors, found slice by
    # slice among the budgets that put a tied direction on a threshold
    pairs = [(min(directions), other) for directions in sets for other in directions
             if other >> 4 != min(directions) >> 4]
    for winner, other in pairs:
        if windows[winner] != windows[other]:
            raise p.ProgramError("directions %d and %d share a table and have different windows" % (winner, other))
    candidates = [[m.RESET_BUDGET] for _ in range(m.SLICES)]
    for directions in sets:
        for direction in directions:
            for factor in sorted(THRESHOLDS):
                try:
                    candidates[direction >> 4].append(boundary_budget(windows[direction] >> 6, factor))
                except p.ProgramError:
                    continue

    budgets = [m.RESET_BUDGET] * m.SLICES

    def parted():
        return sum(m.cap_factor(windows[winner], budgets[winner >> 4])
                   != m.cap_factor(windows[other], budgets[other >> 4]) for winner, other in pairs)

    for _ in range(4):
        for slice_index in range(m.SLICES):
            best = (parted(), budgets[slice_index])
            for budget in candidates[slice_index]:
                budgets[slice_index] = budget
                if parted() > best[0]:
                    best = (parted(), budget)
            budgets[slice_index] = best[1]
    if parted() != len(pairs):
        raise p.ProgramError("budgets part %d of %d ties across slices" % (parted(), len(pairs)))
    return budgets, len(pairs)


def check_winners(prog, words, tied):
    for prb, directions in sorted(tied.items()):
        _, direction, factor = m.split_cap_word(words[prb])
        if direction != min(directions) or factor != prog.model.cap_of(direction):
            raise p.ProgramError("PRB %d has cap word 0x%08x, not direction %d" % (prb, words[prb], min(directions)))


def case_tie():
    rng = random.Random(113)
    prog = p.Program("tie", "PRB energies tied between directions in one slice and across slices")
    write_tables(prog)
    set_all(prog, m.WORD_SLOTS_PER_BIN, 1)

    prog.comment("steering entries copied, so that each of these sets shares one table: %s"
                 % ", ".join("/".join(str(d) for d in sorted((source,) + copies)) for source, copies in TIE_SETS))
    for source, copies in TIE_SETS:
        for target in copies:
            copy_steering(prog, source, target)
    sets = {source: sorted((source,) + copies) for source, copies in TIE_SETS}
    loose = [d for d in HOT if d not in sets]

    # Slot 1 beams two PRBs at each set, one with a single layer and one with two layers at the set and a weak
    # layer elsewhere
    prbs = sorted(rng.sample(range(m.PRBS), 2 * len(sets) + len(loose) + 1))
    users = [source for source in sets for _ in range(2)] + loose + [rng.choice(loose)]
    rng.shuffle(users)
    slot = []
    first_tied = {}
    beamed = set()
    for prb, user in zip(prbs, users):
        if user not in sets:
            slot += [layer(rng, prb, index, user) for index in range(rng.randint(1, 2))]
            continue
        if user in beamed:
            slot += [layer(rng, prb, 0, user), layer(rng, prb, 1, user), layer(rng, prb, 2, rng.choice(loose), 300)]
        else:
            slot.append(layer(rng, prb, 0, user))
        beamed.add(user)
        first_tied[prb] = sets[user]

    windows = simulate(prog.model, [slot], {})[0]["window"]
    budgets, parted = tie_budgets(windows, sets.values())
    prog.comment("budgets that give the two sides of each of the %d ties across slices different factors" % parted)
    for slice_index, budget in enumerate(budgets):
        prog.write_slice(slice_index, m.WORD_BUDGET, budget)

    prog.comment("slot 1: %d PRBs tied within a set, the lowest direction of the set dominant" % len(first_tied))
    send(prog, slot)
    words = prog.strobe(prog.spacing_idle(), ties=sorted(first_tied))
    check_winners(prog, words, first_tied)
    for directions in sets.values():
        for direction in directions:
            read_direction(prog, direction)

    # Slot 2 uses other PRBs, so the PRBs of slot 1 keep their dominant directions from the lookup bank
    prbs = sorted(rng.sample([prb for prb in range(m.PRBS) if prb not in first_tied], 16))
    plan = [("pair", pair) for pair in BALANCED_PAIRS] + [("set", source) for source in sets] \
        + [("loose", direction) for direction in rng.sample(loose, 4)]
    rng.shuffle(plan)
    slot = []
    second_tied = {}
    for prb, (kind, what) in zip(prbs, plan):
        if kind == "pair":
            slot += balanced_pair(prog.model, rng, prb, *what)
            second_tied[prb] = sorted(what)
        elif kind == "set":
            slot.append(layer(rng, prb, 0, what))
            second_tied[prb] = sets[what]
        else:
            slot.append(layer(rng, prb, 0, what))

    prog.comment("slot 2: pairs tied by the powers of two layers (%s), the first layer's direction ahead until the "
                 "second draws level, and the sets again"
                 % ", ".join("%d then %d" % pair for pair in BALANCED_PAIRS))
    send(prog, slot)
    words = prog.strobe(prog.spacing_idle(), ties=sorted(second_tied))
    check_winners(prog, words, {**first_tied, **second_tied})
    for direction in sorted({d for pair in BALANCED_PAIRS for d in pair}):
        read_direction(prog, direction)

    prog.drain()
    read_counters(prog)
    prog.end()
    return prog


# Lost strobes

# Cycles from the last lost strobe of a burst to a read of STROBE_LOST, which the count reaches a few cycles late
COUNT_SETTLE = 16

# Cycles after a burst until the caps of its two closes have all left. The core reset that follows must come within
# 2000 cycles of those caps, or the bench reports the close of the first lost strobe as late.
CLOSES_WAIT = 1500


def case_strobe_lost():
    rng = random.Random(114)
    prog = p.Program("strobe_lost", "strobes while another is held, counted in STROBE_LOST and cleared by a write")
    write_tables(prog)

    def loaded(count=4):
        return make_slot(rng, user_plan(rng, sorted(rng.sample(range(m.PRBS), count)), [1, 2], HOT))

    def burst(held_idle, lost, lost_idle):
        send(prog, loaded())
        spaced_strobe(prog)
        prog.strobe(held_idle)
        for _ in range(lost):
            prog.lost_strobe(lost_idle)
        prog.wait(COUNT_SETTLE)
        prog.read(m.SPINE_STROBE_LOST)

    # The bench waits for the caps of every strobe, a lost one too, until a core reset drops that wait
    def closes_then_reset():
        prog.wait(CLOSES_WAIT)
        read_counters(prog)
        prog.core_reset(4, first_access=True)
        prog.read(m.SPINE_STROBE_LOST)

    prog.comment("three strobes in adjacent cycles: the first starts a close, the second is held, the third is lost")
    burst(0, 1, 0)
    prog.comment("a write clears the count while the strobe is still held, and the next lost strobe counts from 0")
    prog.write(m.SPINE_STROBE_LOST, rng.getrandbits(32))
    prog.read(m.SPINE_STROBE_LOST)
    prog.lost_strobe()
    prog.wait(COUNT_SETTLE)
    prog.read(m.SPINE_STROBE_LOST)
    closes_then_reset()

    prog.comment("a strobe held 40 cycles into the close, then 20 lost strobes 6 cycles apart")
    burst(39, 20, 5)
    prog.comment("a clear and a read presented together, the clear served first")
    prog.write_read(m.SPINE_STROBE_LOST, rng.getrandbits(32), m.SPINE_STROBE_LOST)
    closes_then_reset()

    prog.comment("48 strobes lost in adjacent cycles, the count cleared by the core reset")
    burst(0, 48, 0)
    closes_then_reset()

    prog.comment("normal slots after the resets")
    for _ in range(2):
        send(prog, loaded())
        spaced_strobe(prog)
    prog.drain()
    read_counters(prog)
    prog.end()
    return prog


# Cap query of the last direction

# Local direction 15 lies in the last quad that a close writes, and the walk queries PRB 0's direction first and
# PRB 1's next. Each close points PRB 0 and PRB 1 at local direction 15 of two slices and moves both factors.
LAST_DIRECTION_CLOSES = [
    ((7, 0x2000), (0, 0x4000)),
    ((3, 0x0000), (5, 0x6000)),
    ((0, 0x8000), (7, 0x0000)),
    ((5, 0x2000), (3, 0x8000)),
    ((7, 0x6000), (6, 0x4000)),
]

# Gains of the ECO case's two directions at each close
LAST_DIRECTION_GAINS = [(0xC0, 0x50), (0xFF, 0x30), (0x20, 0xE0), (0xA0, 0x08), (0x70, 0x90)]


def last_direction(slice_index):
    return slice_index * m.LOCAL_DIRECTIONS + m.LOCAL_DIRECTIONS - 1


def factor_budget(mean, factor):
    # For 0x8000 take the smallest budget whose lowest threshold lies above the mean
    if factor != m.CAP_ONE:
        return boundary_budget(mean, factor)
    guess = mean * 8 // 5
    for budget in range(max(0, guess - 16), guess + 17):
        if m.cap_factor(mean << 6, budget) == m.CAP_ONE:
            return budget
    raise p.ProgramError("no budget leaves %d below the 0x6000 threshold" % mean)


def case_cap_last_direction(eco=False):
    rng = random.Random(115)
    if eco:
        prog = p.Program("eco_cap_last_direction", "the walk's first queries read local direction 15, written "
                         "last in the close, with gains that move the factors", eco=True)
    else:
        prog = p.Program("cap_last_direction", "the walk's first queries read local direction 15, written last in "
                         "the close")
    write_tables(prog)
    set_all(prog, m.WORD_SLOTS_PER_BIN, 1)

    for number, targets in enumerate(LAST_DIRECTION_CLOSES):
        directions = [last_direction(slice_index) for slice_index, _ in targets]
        slot = [layer(rng, 0, index, directions[0]) for index in range(2)] + [layer(rng, 1, 0, directions[1])]
        slot += make_slot(rng, user_plan(rng, sorted(rng.sample(range(2, m.PRBS), 6)), [1, 2], HOT))

        # Set each direction's gain, then the budget that puts its window on the planned factor
        if eco:
            for direction, value in zip(directions, LAST_DIRECTION_GAINS[number]):
                write_gain(prog, rng, direction, value)
        windows = simulate(prog.model, [slot], {})[0]["window"]
        unit_windows = simulate(unit_gain_copy(prog.model), [slot], {})[0]["window"]
        budgets = {}
        unit_factors = []
        for direction, (slice_index, factor) in zip(directions, targets):
            if prog.model.cap_of(direction) == factor:
                raise p.ProgramError("direction %d already has factor 0x%04x" % (direction, factor))
            budgets[slice_index] = factor_budget(windows[direction] >> 6, factor)
            unit_factors.append(m.cap_factor(unit_windows[direction], budgets[slice_index]))
        for slice_index, budget in sorted(budgets.items()):
            prog.write_slice(slice_index, m.WORD_BUDGET, budget)

        # A PRB whose cap was 0 brings no slot energy, so its direction's factor moves by the budget alone
        parts = []
        for prb, (direction, (_, factor)) in enumerate(zip(directions, targets)):
            parts.append("PRB %d at direction %d from 0x%04x to 0x%04x" % (prb, direction, prog.model.cap_of(direction),
                                                                          factor))
            if eco:
                parts[-1] += " with gain 0x%02x (0x%04x at unit gain)" % (LAST_DIRECTION_GAINS[number][prb],
                                                                         unit_factors[prb])
        if eco and all(unit == factor for unit, (_, factor) in zip(unit_factors, targets)):
            raise p.ProgramError("the gains of close %d move no factor" % (number + 1))
        prog.comment("close %d: %s" % (number + 1, ", ".join(parts)))
        send(prog, slot)
        words = spaced_strobe(prog)
        for prb, (direction, (_, factor)) in enumerate(zip(directions, targets)):
            if m.split_cap_word(words[prb])[1:] != (direction, factor):
                raise p.ProgramError("PRB %d has cap word 0x%08x, not direction %d at 0x%04x"
                                     % (prb, words[prb], direction, factor))
        for direction in directions:
            if eco:
                read_gain(prog, direction)
            read_direction(prog, direction)
            read_bin(prog, direction >> 4)

    prog.drain()
    read_counters(prog)
    prog.end()
    return prog


# ECO cases: element-pattern gain

# Gains that the cases single out
GAIN_ZERO = 0x00
GAIN_UNITY = m.RESET_GAIN
GAIN_LARGEST = 0xFF

# Slot energy from which a gain of 0xFF takes the scaled energy past 2^32 - 1
SATURATING_ENERGY = ((m.MASK32 + 1) * 128 + GAIN_LARGEST - 1) // GAIN_LARGEST


def gain_word(direction):
    return m.WORD_GAIN + (direction & 15)


def write_gain(prog, rng, direction, value):
    # Set bits above [7:0], which the slice ignores
    prog.write_slice(direction >> 4, gain_word(direction), rng.getrandbits(24) << 8 | value)


def read_gain(prog, direction):
    prog.read_slice(direction >> 4, gain_word(direction))


def unit_gain_copy(model):
    trial = copy.deepcopy(model)
    for unit in trial.slices:
        unit.gain = [GAIN_UNITY] * m.LOCAL_DIRECTIONS
    return trial


def other_gain(rng, *excluded):
    value = rng.randrange(256)
    while value in excluded:
        value = rng.randrange(256)
    return value


def spread_budget(scaled, unit):
    # Of the budgets that put one direction exactly on a threshold, take the one under which the most directions
    # of the slice get another factor than at unit gain
    best = None
    for direction in range(m.LOCAL_DIRECTIONS):
        for factor in sorted(THRESHOLDS):
            try:
                budget = boundary_budget(scaled[direction] >> 6, factor)
            except p.ProgramError:
                continue
            factors = [m.cap_factor(window, budget) for window in scaled]
            moved = sum(f != m.cap_factor(window, budget) for f, window in zip(factors, unit))
            key = (moved, len(set(factors)))
            if best is None or key > best[0]:
                best = (key, budget)
    if best is None or best[0][0] == 0:
        raise p.ProgramError("no budget moves a direction across a threshold")
    return best[1], best[0][0]


def differing(first, second):
    return sum(a != b for a, b in zip(first, second))


def case_eco_gain_values():
    rng = random.Random(201)
    prog = p.Program("eco_gain_values", "a gain for every direction, thresholds moved by the gains, a saturated "
                     "product", eco=True)
    write_tables(prog)
    set_all(prog, m.WORD_SLOTS_PER_BIN, 1)

    saturated = HOT[2]
    fixed = {saturated: GAIN_LARGEST, HOT[5]: GAIN_ZERO, HOT[3]: GAIN_UNITY}
    values = rng.sample([v for v in range(256) if v not in fixed.values()], m.DIRECTIONS - len(fixed))
    gains = []
    for direction in range(m.DIRECTIONS):
        gains.append(fixed[direction] if direction in fixed else values.pop())
    assert len(set(gains)) == m.DIRECTIONS

    prog.comment("128 different gains: 0x00 at %d, 0x80 at %d, 0xFF at %d" % (HOT[5], HOT[3], saturated))
    for direction in range(m.DIRECTIONS):
        write_gain(prog, rng, direction, gains[direction])
    for direction in range(m.DIRECTIONS):
        read_gain(prog, direction)

    # Slot 1 points a PRB at every direction, so that every window holds a beam at the first close
    users = list(range(m.DIRECTIONS))
    rng.shuffle(users)
    prbs = sorted(rng.sample(range(m.PRBS), m.DIRECTIONS))
    slots = [make_slot(rng, [(prb, 1, user) for prb, user in zip(prbs, users)])]
    for _ in range(3):
        prbs = sorted(rng.sample(range(m.PRBS), 40))
        slots.append(make_slot(rng, [(prb, rng.randint(1, 2), rng.randrange(m.DIRECTIONS)) for prb in prbs]))

    first = simulate(prog.model, slots[:1], {})[0]["window"]
    first_unit = simulate(unit_gain_copy(prog.model), slots[:1], {})[0]["window"]
    for slice_index in range(m.SLICES):
        span = slice(slice_index * m.LOCAL_DIRECTIONS, (slice_index + 1) * m.LOCAL_DIRECTIONS)
        budget, moved = spread_budget(first[span], first_unit[span])
        prog.comment("budget %d in slice %d, where the gains change %d factors of the first close"
                     % (budget, slice_index, moved))
        prog.write_slice(slice_index, m.WORD_BUDGET, budget)

    scaled_history = simulate(prog.model, slots, {})
    unit_history = simulate(unit_gain_copy(prog.model), slots, {})
    for number, slot in enumerate(slots):
        moved = differing(scaled_history[number]["caps"], unit_history[number]["caps"])
        words = differing(scaled_history[number]["words"], unit_history[number]["words"])
        if number == 0 and words == 0:
            raise p.ProgramError("no cap word of the first close shows the gains")
        prog.comment("slot %d with %d vectors, where the gains change %d cap factors and %d cap words"
                     % (number + 1, len(slot), moved, words))
        send(prog, slot)
        spaced_strobe(prog)
        if number == 0:
            read_all_directions(prog)
        elif number < 3:
            read_all_directions(prog, range(32 * (number - 1), 32 * number))

    # Full-power beams at one direction, one PRB each, until the product with 0xFF passes 2^32 - 1 while the
    # slot energy itself stays below it
    candidates = [prb for prb in range(m.PRBS) if prog.model.lookup[prb][1] == m.CAP_ONE]
    trial = copy.deepcopy(prog.model)
    heavy = []
    while trial.slot_energy[saturated] * GAIN_LARGEST >> 7 < m.MASK32 + 128:
        prb = candidates[len(heavy) * 3]
        vector = p.Vector(prb, 0, 0xFFFF, beam_weights(rng, [(saturated, 2000)]))
        trial.vector(vector.header, vector.beats)
        heavy.append(vector)
    energy = trial.slot_energy[saturated]
    if not SATURATING_ENERGY <= energy < m.MASK32:
        raise p.ProgramError("slot energy %d of direction %d does not saturate only the product" % (energy, saturated))
    before = prog.model.window_of(saturated)
    budget = ((before + m.MASK32) >> 6) + 1
    unsaturated = before + (energy * GAIN_LARGEST >> 7)
    if m.cap_factor(before + m.MASK32, budget) != 0x2000 or m.cap_factor(unsaturated, budget) != 0x0000:
        raise p.ProgramError("budget %d does not tell the saturated product from the full one" % budget)

    prog.comment("direction %d: slot energy %d, gain 0xFF, scaled energy saturates at 2^32 - 1" % (saturated, energy))
    prog.comment("budget %d gives 0x2000 with the saturated energy and 0x0000 without saturation" % budget)
    prog.write_slice(saturated >> 4, m.WORD_BUDGET, budget)
    send(prog, heavy)
    words = spaced_strobe(prog)
    for vector in heavy:
        if m.split_cap_word(words[vector.prb])[1:] != (saturated, 0x2000):
            raise p.ProgramError("PRB %d has cap word 0x%08x" % (vector.prb, words[vector.prb]))

    prog.comment("every gain, window and cap factor, and each slice's budget and bin")
    for direction in range(m.DIRECTIONS):
        read_gain(prog, direction)
    read_all_directions(prog)
    for slice_index in range(m.SLICES):
        prog.read_slice(slice_index, m.WORD_BUDGET)

    prog.drain()
    read_counters(prog)
    prog.end()
    return prog


def case_eco_gain_writes():
    rng = random.Random(202)
    prog = p.Program("eco_gain_writes", "GAIN writes while vectors run, right after a strobe, and first after each "
                     "reset", eco=True)
    write_tables(prog)

    target = HOT[4]
    neighbour = HOT[1]
    watched = (target, neighbour)

    def setup():
        set_all(prog, m.WORD_SLOTS_PER_BIN, 1)

    def loaded(count=6):
        prbs = sorted(rng.sample(range(m.PRBS), count))
        return make_slot(rng, [(prb, rng.randint(1, 2), watched[index % 2]) for index, prb in enumerate(prbs)])

    def show(text):
        prog.comment(text)
        for direction in watched:
            read_gain(prog, direction)
            read_direction(prog, direction)

    def check_energy(direction):
        # Every gain change must show in the window of a slot with this energy
        if prog.model.slot_energy[direction] < 1 << 16:
            raise p.ProgramError("direction %d has slot energy %d only" % (direction, prog.model.slot_energy[direction]))

    setup()
    prog.comment("slot 1 at unit gain")
    send(prog, loaded())
    spaced_strobe(prog)
    show("windows at unit gain")

    prog.comment("slot 2: gains written between vectors, one with its read-back presented together, then "
                 "written again before the strobe")
    slot = loaded(8)
    send(prog, slot[:2])
    address = m.slice_address(target >> 4, gain_word(target))
    prog.write_read(address, rng.getrandbits(24) << 8 | 0x30, address)
    send(prog, slot[2:4])
    write_gain(prog, rng, neighbour, 0xC8)
    send(prog, slot[4:6])
    write_gain(prog, rng, target, 0x60)
    read_gain(prog, target)
    send(prog, slot[6:])
    check_energy(target)
    check_energy(neighbour)
    spaced_strobe(prog)
    show("the close scaled the whole slot by 0x60 and 0xC8, vectors before the writes included")

    # The budget puts the window that 0xE0 would give on the 0x2000 threshold, so CAP also tells the two gains apart
    slot = loaded()
    early = copy.deepcopy(prog.model)
    early.slices[target >> 4].gain[target & 15] = 0xE0
    window = simulate(early, [slot], {})[0]["window"][target]
    budget = boundary_budget(window >> 6, 0x2000)
    kept = simulate(prog.model, [slot], {target >> 4: budget})[0]["caps"][target]
    if kept == 0x2000:
        raise p.ProgramError("budget %d gives 0x2000 with either gain" % budget)
    prog.comment("slot 3: a write right after the strobe waits for the close, which keeps the old gain")
    prog.comment("budget %d gives 0x%04x with 0x60, where 0xE0 would give 0x2000" % (budget, kept))
    prog.write_slice(target >> 4, m.WORD_BUDGET, budget)
    send(prog, slot)
    check_energy(target)
    spaced_strobe(prog)
    write_gain(prog, rng, target, 0xE0)
    show("0xE0 reads back, the window grew by the slot energy times 0x60")
    prog.write_slice(target >> 4, m.WORD_BUDGET, m.RESET_BUDGET)

    prog.comment("slot 4: the new gain applies")
    send(prog, loaded())
    check_energy(target)
    spaced_strobe(prog)
    show("the window grew by the slot energy times 0xE0")

    prog.comment("slot 5: the neighbour's gain written right after the strobe, with its read-back presented together")
    send(prog, loaded())
    check_energy(neighbour)
    spaced_strobe(prog)
    address = m.slice_address(neighbour >> 4, gain_word(neighbour))
    prog.write_read(address, rng.getrandbits(24) << 8 | 0x18, address)
    prog.comment("gains of every slice written after the same strobe, each applying from the next close")
    for slice_index in range(m.SLICES):
        write_gain(prog, rng, slice_index * m.LOCAL_DIRECTIONS + 7, 0x10 + 0x20 * slice_index)
    show("0x18 reads back, the close used 0xC8")
    send(prog, loaded())
    check_energy(neighbour)
    spaced_strobe(prog)
    show("slot 6 used 0x18")
    for slice_index in range(m.SLICES):
        read_gain(prog, slice_index * m.LOCAL_DIRECTIONS + 7)
    prog.drain()

    prog.comment("core reset, then a GAIN write as the first access")
    prog.core_reset(4, first_access=True)
    write_gain(prog, rng, target, 0x50)
    show("0x50 reads back, the neighbour is back at 0x80")
    for slice_index in range(m.SLICES):
        read_gain(prog, slice_index * m.LOCAL_DIRECTIONS + 7)
    setup()
    send(prog, loaded())
    check_energy(target)
    spaced_strobe(prog)
    show("the first close after the reset used 0x50 and unit gain")

    prog.comment("AXI reset between vectors, then a GAIN write as the first access")
    write_gain(prog, rng, neighbour, 0x9A)
    slot = loaded()
    send(prog, slot[:3])
    prog.axi_reset(2, first_access=True)
    write_gain(prog, rng, target, 0xA0)
    read_gain(prog, target)
    read_gain(prog, neighbour)
    send(prog, slot[3:])
    check_energy(target)
    spaced_strobe(prog)
    show("the close used 0xA0 and 0x9A, which the AXI reset left")

    prog.comment("AXI reset during a close, then a GAIN write as the first access, which waits for the close")
    send(prog, loaded())
    spaced_strobe(prog)
    prog.axi_reset(3, first_access=True)
    write_gain(prog, rng, target, 0x04)
    show("0x04 reads back, the close used 0xA0")
    send(prog, loaded())
    check_energy(target)
    spaced_strobe(prog)
    show("the close used 0x04")

    prog.drain()
    read_counters(prog)
    prog.end()
    return prog


# A sweep must reach the write's latency plus the transfer's tail. The 8 extra cycles cover an ECO slice that
# answers later than the frozen one.
GAIN_WRITE_SWEEP = ACCESS_CYCLES["slice write"] + TRANSFER_TAIL + 1 + 8


def case_eco_gain_reset():
    rng = random.Random(203)
    prog = p.Program("eco_gain_reset", "a core reset alone and an AXI reset alone in every cycle of a GAIN write",
                     eco=True)
    write_tables(prog)

    def loaded(directions, count=8):
        prbs = sorted(rng.sample(range(m.PRBS), count))
        return make_slot(rng, [(prb, 1, directions[index % len(directions)]) for index, prb in enumerate(prbs)])

    def target_of(k):
        return (k % m.SLICES) * m.LOCAL_DIRECTIONS + (5 * k + 3) % m.LOCAL_DIRECTIONS

    def gains_in_use(directions, text):
        set_all(prog, m.WORD_SLOTS_PER_BIN, 1)
        send(prog, loaded(directions))
        spaced_strobe(prog)
        prog.drain()
        prog.comment(text)
        for direction in directions:
            read_gain(prog, direction)
            read_direction(prog, direction)

    core_targets = [target_of(k) for k in range(GAIN_WRITE_SWEEP)]
    prog.comment("gains away from 0x80 in the first swept directions")
    for direction in core_targets[:8]:
        write_gain(prog, rng, direction, other_gain(rng, GAIN_UNITY))
    gains_in_use(core_targets[:8], "windows with those gains")

    prog.comment("core reset k cycles into a GAIN write: 0x80 or the new gain, never the gain before")
    previous = None
    for k in range(GAIN_WRITE_SWEEP):
        direction = target_of(k)
        address = m.slice_address(direction >> 4, gain_word(direction))
        write_gain(prog, rng, direction, other_gain(rng, GAIN_UNITY))
        prog.xfer_reset(address, k, p.XFER_CORE, write=True,
                        data=rng.getrandbits(24) << 8 | other_gain(rng, GAIN_UNITY, prog.model.read(address)[0]))
        prog.read_either(address)
        write_gain(prog, rng, direction, other_gain(rng, GAIN_UNITY))
        if previous is not None:
            read_gain(prog, previous)
        previous = direction
    gains_in_use([previous, target_of(0)], "the last settled gain and a gain at 0x80 in use")

    prog.comment("gains away from 0x80 in every direction of the next sweep")
    axi_targets = sorted({target_of(k + 3) for k in range(GAIN_WRITE_SWEEP)})
    for direction in axi_targets:
        write_gain(prog, rng, direction, other_gain(rng, GAIN_UNITY))

    prog.comment("AXI reset k cycles into a GAIN write: the gain before or the new gain, never 0x80")
    previous = None
    for k in range(GAIN_WRITE_SWEEP):
        direction = target_of(k + 3)
        address = m.slice_address(direction >> 4, gain_word(direction))
        prog.xfer_reset(address, k, p.XFER_AXI, write=True,
                        data=rng.getrandbits(24) << 8 | other_gain(rng, GAIN_UNITY, prog.model.read(address)[0]))
        prog.read_either(address)
        write_gain(prog, rng, direction, other_gain(rng, GAIN_UNITY))
        if previous is not None:
            read_gain(prog, previous)
        previous = direction

    prog.comment("every gain after the sweeps")
    for direction in range(m.DIRECTIONS):
        read_gain(prog, direction)
    gains_in_use([target_of(k + 3) for k in range(8)], "gains settled after AXI resets in use")
    read_counters(prog)
    prog.end()
    return prog


def case_eco_cap_last_direction():
    return case_cap_last_direction(eco=True)


# Saturated slot energies

# Directions driven into saturation, each with its own full-scale steering: the row of the 32 by 32 Hadamard matrix
# that sets the signs of its ports, its gain and its vectors a slot. Row 0 gives the largest gain, 2^14, and its
# four vectors come closest to saturation that four can. The other rows leak the least into the steering tables.
SATURATED = [
    (2, 30, 0x00, 5),
    (27, 31, 0x01, 5),
    (53, 22, 0x40, 5),
    (57, 0, 0x40, 4),
    (78, 23, 0x7F, 5),
    (96, 26, 0x80, 5),
    (119, 18, 0x01, 5),
    (127, 27, 0xFF, 5),
]

SATURATED_BUDGET = (1 << 26) - (1 << 23)

# Slice 4 gets a budget between the means of a saturated window under 0x7F with and without the saturation case
SATURATED_BUDGETS = {4: (1 << 26) - (1 << 18)}

# Slice 6 keeps two slots a bin, so that its bin saturates at the second close
SATURATED_SLOTS_PER_BIN = {6: 2}


def pattern_sign(row, port):
    return -1 if bin(row & port).count("1") % 2 else 1


def write_full_scale_steering(prog, direction, row):
    pairs = [(-128, -128) if pattern_sign(row, port) > 0 else (127, 127) for port in range(m.PORTS)]
    for group in range(m.GROUPS):
        quad = pairs[4 * group:4 * group + 4]
        prog.write_slice(direction >> 4, m.steer_word(direction & 15, group, 0), m.encode_half(quad[0], quad[1]))
        prog.write_slice(direction >> 4, m.steer_word(direction & 15, group, 1), m.encode_half(quad[2], quad[3]))


def full_scale_vector(prb, row):
    weights = [(-2048, -2048) if pattern_sign(row, port) > 0 else (2047, 2047) for port in range(m.PORTS)]
    return p.Vector(prb, 0, 0xFFFF, weights)


def unsaturated_rule(energy, value):
    return min((energy * value) >> 7, m.MASK32)


def case_eco_gain_saturated():
    prog = p.Program("eco_gain_saturated", "saturated slot energies under gains 0x00 to 0xFF in several slices",
                     eco=True)
    write_tables(prog)
    prog.comment("full-scale steering of the saturated directions")
    for direction, row, _, _ in SATURATED:
        write_full_scale_steering(prog, direction, row)

    slices = sorted({direction >> 4 for direction, _, _, _ in SATURATED})
    for slice_index in slices:
        prog.write_slice(slice_index, m.WORD_SLOTS_PER_BIN, SATURATED_SLOTS_PER_BIN.get(slice_index, 1))
        prog.write_slice(slice_index, m.WORD_BUDGET, SATURATED_BUDGETS.get(slice_index, SATURATED_BUDGET))
    for direction, _, value, _ in SATURATED:
        prog.write_slice(direction >> 4, gain_word(direction), value)

    def slot():
        candidates = [prb for prb in range(m.PRBS) if prog.model.lookup[prb][1] == m.CAP_ONE
                      and prb not in used]
        vectors = []
        for direction, row, _, count in SATURATED:
            for _ in range(count):
                prb = candidates.pop(0)
                used.add(prb)
                vectors.append((prb, direction, full_scale_vector(prb, row)))
        vectors.sort(key=lambda entry: entry[0])

        trial = copy.deepcopy(prog.model)
        for prb, direction, vector in vectors:
            trial.vector(vector.header, vector.beats)
        for direction, _, _, count in SATURATED:
            expected = m.MASK32 if count == 5 else (1 << 32) - (1 << 16)
            if trial.slot_energy[direction] != expected:
                raise p.ProgramError("direction %d has slot energy %d" % (direction, trial.slot_energy[direction]))
        listed = {direction for direction, _, _, _ in SATURATED}
        others = [d for d in range(m.DIRECTIONS) if d not in listed and trial.slot_energy[d] == m.MASK32]
        if others:
            raise p.ProgramError("directions %s saturate as well" % others)
        return vectors, trial

    def show(text):
        prog.comment(text)
        for direction, _, _, _ in SATURATED:
            read_gain(prog, direction)
            read_direction(prog, direction)
        for slice_index in slices:
            read_bin(prog, slice_index)

    used = set()
    vectors, trial = slot()
    prog.comment("close 1: five full-scale vectors a direction saturate the slot energy, while four stop at "
                 "2^32 - 2^16 at best")
    for direction, _, value, count in SATURATED:
        energy = trial.slot_energy[direction]
        budget = SATURATED_BUDGETS.get(direction >> 4, SATURATED_BUDGET)
        scaled = m.scaled_energy(energy, value)
        before = unsaturated_rule(energy, value)
        prog.comment("direction %d, %d vectors, gain 0x%02x, budget 0x%08x: WINDOW 0x%08x and CAP 0x%04x, "
                     "without the saturation case 0x%08x and 0x%04x"
                     % (direction, count, value, budget, scaled >> 6, m.cap_factor(scaled, budget),
                        before >> 6, m.cap_factor(before, budget)))
    figure = [(m.cap_factor(m.scaled_energy(trial.slot_energy[d], v), SATURATED_BUDGET),
               m.cap_factor(unsaturated_rule(trial.slot_energy[d], v), SATURATED_BUDGET))
              for d, _, v, _ in SATURATED if d in (53, 57)]
    if figure != [(0x0000, 0x8000), (0x8000, 0x8000)]:
        raise p.ProgramError("gain 0x40 at budget 2^26 - 2^23 gives factors %s" % figure)
    prog.comment("at gain 0x40, one slot a bin and a budget of 2^26 - 2^23, five vectors (direction 53) give 0x0000 "
                 "where the rule without the saturation case gave 0x8000, and four (direction 57) give 0x8000 "
                 "under both")
    send(prog, [vector for _, _, vector in vectors])
    words = spaced_strobe(prog)
    for prb, direction, _ in vectors:
        if m.split_cap_word(words[prb])[1] != direction:
            raise p.ProgramError("PRB %d has cap word 0x%08x, not direction %d" % (prb, words[prb], direction))
    show("gains, windows, factors and bins after close 1")

    vectors, trial = slot()
    prog.comment("close 2: the same energies on other PRBs, a second bin in every slice but 6, whose bin "
                 "saturates at 2^32 - 1")
    send(prog, [vector for _, _, vector in vectors])
    spaced_strobe(prog)
    show("gains, windows, factors and bins after close 2")

    prog.drain()
    read_counters(prog)
    prog.end()
    return prog


# Core resets during a close

# Offsets from the edge that samples the strobe to the first edge that samples the core reset low, with no vector
# in flight at the strobe. The spine's registered reset acts in the cycle after that edge and the slices' 4 cycles
# later, behind the broadcast's three stages and their input register. In the spine's count from the strobe's
# edge, the close drains in cycle 1, waits in cycles 2 to 17, sends bc_close in 18, the slices run pass cycle k in
# cycle 22 + k and their history update in pass cycles 16 to 47, the wait ends in 81, the walk runs in 82 to 368
# and the banks swap in 369.
CLOSE_RESETS = (
    [(1, "drain"), (2, "first cycle of the 16-cycle wait"), (9, "16-cycle wait"),
     (17, "last cycle of the 16-cycle wait, bc_close not sent")]
    + [(18 + k, "gain pass cycle %d" % k) for k in range(20)]
    + [(38, "history update, pass cycle 20"), (41, "history update, pass cycle 23, quad 0 written"),
       (49, "history update, pass cycle 31, quad 1 written"), (57, "history update, pass cycle 39, quad 2 written"),
       (64, "history update, pass cycle 46"), (65, "history update, pass cycle 47, quad 3 written and slot "
                                                 "energies cleared")]
    + [(66, "spine's wait after the slices' close"), (81, "last cycle of the spine's 64-cycle wait")]
    + [(82, "first walk cycle"), (88, "walk, first cap query at the slices"), (150, "walk"), (250, "walk"),
       (368, "last walk cycle")]
    + [(369, "bank swap")]
)

# Idle before each strobe of the case, so that no vector is in flight and both buffers are free
QUIET_STROBE = 300


def case_eco_reset_close():
    rng = random.Random(204)
    prog = p.Program("eco_reset_close", "core resets in every step of a close, the gain pass included", eco=True)
    write_tables(prog)

    def loaded(target):
        prbs = sorted(rng.sample(range(m.PRBS), 4))
        return make_slot(rng, [(prb, 1, target if index % 2 == 0 else rng.choice(HOT))
                               for index, prb in enumerate(prbs)])

    def traffic(target):
        # Move every register that the reset returns, in one slot
        prog.write_slice(target >> 4, m.WORD_SLOTS_PER_BIN, 1)
        write_gain(prog, rng, target, other_gain(rng, GAIN_UNITY, GAIN_ZERO))
        slot = loaded(target)
        budget, trace = budget_for(prog.model, [slot], target, 0, 0x4000)
        prog.write_slice(target >> 4, m.WORD_BUDGET, budget)
        prog.comment("a slot in which direction %d reaches 0x4000" % target)
        send(prog, slot)
        prog.strobe(QUIET_STROBE)
        read_gain(prog, target)
        read_direction(prog, target)
        read_bin(prog, target >> 4)
        prog.read(m.SPINE_SLOT_COUNT)

    def reset_values(target):
        prog.read_slice(target >> 4, gain_word(target))
        read_direction(prog, target)
        read_bin(prog, target >> 4)
        prog.read_slice(target >> 4, m.WORD_BUDGET)
        prog.read(m.SPINE_SLOT_COUNT)

    prog.comment("offset n: the core reset is first sampled low n edges after the edge that samples the strobe")
    for number, (offset, phase) in enumerate(CLOSE_RESETS):
        target = HOT[number % len(HOT)]
        prog.comment("reset %d at offset %d, %s, with direction %d in use" % (number + 1, offset, phase, target))
        traffic(target)
        send(prog, loaded(target))
        prog.strobe(QUIET_STROBE)
        if offset > 1:
            prog.wait(offset - 1)
        prog.core_reset(4, first_access=True)
        reset_values(target)

    prog.comment("a slot after the last reset")
    traffic(HOT[0])
    prog.drain()
    read_counters(prog)
    prog.end()
    return prog


# GAIN writes at the strobe and across a held strobe

def case_eco_gain_held():
    rng = random.Random(205)
    prog = p.Program("eco_gain_held", "a GAIN write through a close and a held strobe's close, and writes on both "
                     "sides of the strobe's edge", eco=True)
    write_tables(prog)

    target = HOT[4]
    neighbour = HOT[6]
    watched = (target, neighbour)

    def loaded(count=6):
        prbs = sorted(rng.sample(range(1, m.PRBS), count))
        return make_slot(rng, [(prb, rng.randint(1, 2), watched[index % 2]) for index, prb in enumerate(prbs)])

    def show(text):
        prog.comment(text)
        for direction in watched:
            read_gain(prog, direction)
            read_direction(prog, direction)

    def check_energy(model, direction):
        if model.slot_energy[direction] < 1 << 16:
            raise p.ProgramError("direction %d has slot energy %d only" % (direction, model.slot_energy[direction]))

    set_all(prog, m.WORD_SLOTS_PER_BIN, 1)
    write_gain(prog, rng, target, 0x60)

    # The budget puts the window that close 2 would reach with 0xE0 on the 0x2000 threshold
    first = loaded()
    early = layer(rng, 0, 0, target, power=0xFFFF)
    trial = copy.deepcopy(prog.model)
    for vector in first:
        trial.vector(vector.header, vector.beats)
    trial.strobe()
    trial.vector(early.header, early.beats)
    check_energy(trial, target)
    scaled = m.scaled_energy(trial.slot_energy[target], 0xE0)
    budget = boundary_budget((trial.window_of(target) + scaled) >> 6, 0x2000)
    kept = simulate(trial, [[]], {target >> 4: budget})[0]["caps"][target]
    if kept == 0x2000:
        raise p.ProgramError("budget %d gives 0x2000 with either gain" % budget)
    prog.comment("budget %d gives 0x%04x after close 2 with 0x60, where 0xE0 would give 0x2000" % (budget, kept))
    prog.write_slice(target >> 4, m.WORD_BUDGET, budget)

    prog.comment("close 1 with 0x60")
    send(prog, first)
    prog.strobe(QUIET_STROBE)
    prog.comment("PRB 0, sent right after the strobe, is taken on the next edge and so is the only vector of the "
                 "slot that the held strobe closes")
    prog.vector(early, after_strobe=True)
    prog.strobe(30)
    prog.comment("the GAIN write is issued during close 1 with the strobe held, waits through close 1 and the held "
                 "strobe's close 2, and applies from close 3")
    write_gain(prog, rng, target, 0xE0)
    prog.read(m.SPINE_SLOT_COUNT)
    prog.read(m.SPINE_STROBE_LOST)
    show("0xE0 reads back, the window holds closes 1 and 2 at 0x60")

    prog.comment("close 3 with 0xE0")
    prog.write_slice(target >> 4, m.WORD_BUDGET, m.RESET_BUDGET)
    slot = loaded()
    send(prog, slot)
    check_energy(prog.model, target)
    prog.strobe(QUIET_STROBE)
    show("the window grew by the slot energy times 0xE0")

    # The bench waits for a write's response before the next op, so the nearest write before the strobe is the
    # op just before it. The core side takes it 19 cycles before the edge that samples the strobe, and the slice
    # writes its table 12 cycles before that edge. A write's response comes on an AXI edge, so the strobe's edge
    # falls on one as well.
    prog.comment("close 4: GAIN writes before the strobe, the target's as the op just before it, taken by the core "
                 "side 19 cycles before the strobe's edge, apply to this close")
    slot = loaded()
    send(prog, slot)
    check_energy(prog.model, target)
    check_energy(prog.model, neighbour)
    write_gain(prog, rng, neighbour, 0xB0)
    write_gain(prog, rng, target, 0x30)
    prog.strobe()
    show("the window grew by the slot energy times 0x30 and the neighbour's by 0xB0")

    # A read before the strobe puts the strobe's edge on an AXI edge. The write after it is presented with its
    # read-back, so that address and data rise together at the next AXI edge, and the core side takes it 5 cycles
    # after the strobe's edge, the first it can.
    prog.comment("close 5: a GAIN write as the op just after the strobe, taken by the core side 5 cycles after "
                 "the strobe's edge, waits for the close and applies from close 6")
    slot = loaded()
    send(prog, slot)
    check_energy(prog.model, target)
    read_gain(prog, neighbour)
    prog.strobe()
    address = m.slice_address(target >> 4, gain_word(target))
    prog.write_read(address, rng.getrandbits(24) << 8 | 0xA8, address)
    show("0xA8 reads back, the window grew by the slot energy times 0x30")

    prog.comment("close 6 with 0xA8")
    slot = loaded()
    send(prog, slot)
    check_energy(prog.model, target)
    spaced_strobe(prog)
    show("the window grew by the slot energy times 0xA8")

    prog.drain()
    read_counters(prog)
    prog.end()
    return prog


def case_eco_errors():
    return case_errors(eco=True)


# Revision B: CAPS_LATE in STATUS and FULL in BIN

def read_status(prog):
    # Bits [2:1] show a close and its caps, which the model knows only once every cap is read
    mask = m.MASK32 if prog.closes_since_drain == 0 else m.MASK32 & ~0x6
    return prog.read(m.SPINE_STATUS, mask)


def case_revb_caps_late():
    rng = random.Random(301)
    prog = p.Program("revb_caps_late", "CAPS_LATE set by unread caps and by a held strobe, cleared by a STATUS write "
                     "and by a core reset, kept by an AXI reset", revb=True)

    prog.comment("identifier and STATUS after reset, writes to ID ignored")
    prog.read(m.SPINE_ID)
    prog.write(m.SPINE_ID, rng.getrandbits(32))
    prog.read(m.SPINE_ID)
    prog.read(m.SPINE_ID + 2)
    read_status(prog)

    prog.comment("a STATUS write is answered OKAY and leaves bits [2:0]")
    prog.write(m.SPINE_STATUS, m.MASK32)
    read_status(prog)

    prog.comment("closes whose earlier caps were all read leave CAPS_LATE at 0")
    for _ in range(3):
        spaced_strobe(prog)
        prog.drain()
        read_status(prog)

    prog.comment("caps of a close unread with no close after it: STATUS[2] alone leaves CAPS_LATE at 0")
    prog.cap_ready(0)
    spaced_strobe(prog)
    prog.wait(1500)
    read_status(prog)
    prog.cap_ready(1)
    prog.drain()
    read_status(prog)

    prog.comment("slow caps: cap_ready low, so the second close runs while the first close's caps are unread")
    prog.cap_ready(0)
    spaced_strobe(prog)
    spaced_strobe(prog)
    prog.wait(p.CLOSE_CYCLES)
    read_status(prog)
    prog.comment("a STATUS write while the second close waits for its bank swap, which sets the flag again at once")
    prog.write(m.SPINE_STATUS, rng.getrandbits(32))
    read_status(prog)
    prog.cap_ready(1)
    prog.drain()
    read_status(prog)

    prog.comment("a STATUS write with strobes not all set is refused and leaves the flag")
    prog.write(m.SPINE_STATUS, rng.getrandbits(32), strobes=0x3)
    read_status(prog)
    prog.comment("writes to the other spine registers, and to unmapped spine addresses whose bits [4:2] name STATUS, "
                 "leave the flag")
    for address in (m.SPINE_ID, m.SPINE_HDR_ERRORS, m.SPINE_STROBE_LOST, m.SPINE_SLOT_COUNT):
        prog.write(address, rng.getrandbits(32))
    read_status(prog)
    for address in (0x0024, 0x0104, 0x2004, 0x3FE4):
        prog.write(address, rng.getrandbits(32))
    read_status(prog)
    prog.comment("a STATUS write clears it, at an address with bits [1:0] set as well")
    prog.write(m.SPINE_STATUS + 3, rng.getrandbits(32))
    read_status(prog)
    spaced_strobe(prog)
    prog.drain()
    read_status(prog)

    prog.comment("a strobe %d cycles after the last, when every cap of that close has left, leaves it at 0"
                 % (p.CAPS_DONE + 50))
    prog.wait(p.HELD_WINDOW)
    spaced_strobe(prog)
    prog.wait(p.CAPS_DONE + 50 - 1)
    prog.strobe()
    prog.drain()
    read_status(prog)

    stream = sum(p.CAPS_STREAM) // 2
    prog.comment("a strobe %d cycles after the last, while the caps of that close leave at full rate, sets it" % stream)
    prog.wait(p.HELD_WINDOW)
    spaced_strobe(prog)
    prog.wait(stream - 1)
    prog.strobe()
    prog.wait(p.CLOSE_CYCLES)
    read_status(prog)
    prog.drain()
    read_status(prog)
    prog.write(m.SPINE_STATUS, 0)
    read_status(prog)

    prog.comment("a strobe held during a close starts its close at the bank swap, with every cap of the first unread")
    prog.wait(p.HELD_WINDOW)
    spaced_strobe(prog)
    prog.strobe(30)
    prog.wait(p.CLOSE_CYCLES)
    read_status(prog)
    prog.drain()
    read_status(prog)
    prog.read(m.SPINE_STROBE_LOST)

    prog.comment("AXI resets leave the flag, one with STATUS as the first access after it")
    prog.axi_reset(2)
    read_status(prog)
    prog.axi_reset(3, first_access=True)
    read_status(prog)

    prog.comment("a core reset clears it, with STATUS as the first access after it")
    prog.core_reset(4, first_access=True)
    read_status(prog)
    prog.read(m.SPINE_ID)

    prog.comment("set again by slow caps, then a core reset while the second close waits for its bank swap")
    prog.cap_ready(0)
    spaced_strobe(prog)
    spaced_strobe(prog)
    prog.wait(p.CLOSE_CYCLES)
    read_status(prog)
    prog.core_reset(6)
    prog.cap_ready(1)
    read_status(prog)

    prog.comment("set by a held strobe, then both resets together")
    prog.wait(p.HELD_WINDOW)
    spaced_strobe(prog)
    prog.strobe(60)
    prog.wait(p.CLOSE_CYCLES)
    read_status(prog)
    prog.drain()
    prog.reset_both(4, 2, 1)
    read_status(prog)

    prog.comment("a close after the resets leaves it at 0")
    spaced_strobe(prog)
    prog.drain()
    read_status(prog)
    read_counters(prog)
    prog.end()
    return prog


# Slots a bin of each slice in the FULL case: slice 3 takes 0, which acts as 1, and slice 6 two slots a bin
FULL_SLOTS_PER_BIN = {3: 0, 6: 2}


def case_revb_bin_full():
    rng = random.Random(302)
    prog = p.Program("revb_bin_full", "BIN.FULL set by the close that moves the bin index from 63 to 0, kept by an "
                     "AXI reset, cleared by a core reset and the clear after it", revb=True)
    write_tables(prog)
    watched = [HOT[0], HOT[3], HOT[6]]

    def setup():
        for slice_index in range(m.SLICES):
            prog.write_slice(slice_index, m.WORD_SLOTS_PER_BIN, FULL_SLOTS_PER_BIN.get(slice_index, 1))

    def close(count):
        # Empty slots up to close number count, BIN of slices 0 and 6 after each
        while prog.model.slot_count < count:
            spaced_strobe(prog)
            for slice_index in (0, 6):
                read_bin(prog, slice_index)

    def every_bin(text):
        prog.comment(text)
        for slice_index in range(m.SLICES):
            read_bin(prog, slice_index)

    setup()
    prog.comment("close 1 puts energy into bin 0 of directions %s" % watched)
    prbs = sorted(rng.sample(range(m.PRBS), 6))
    send(prog, make_slot(rng, [(prb, rng.randint(1, 2), watched[index % 3]) for index, prb in enumerate(prbs)]))
    spaced_strobe(prog)
    for direction in watched:
        read_direction(prog, direction)
    every_bin("BIN after close 1")

    close(63)
    every_bin("BIN after close 63: index 63, FULL still 0")
    for direction in watched:
        read_direction(prog, direction)
    close(64)
    every_bin("BIN after close 64: index 0 and FULL in every slice at one slot a bin")
    for direction in watched:
        read_direction(prog, direction)
    close(65)
    every_bin("BIN after close 65: index 1, FULL kept")

    prog.comment("an AXI reset and a SLOTS_PER_BIN write leave FULL")
    prog.axi_reset(2)
    every_bin("BIN after the AXI reset")
    prog.write_slice(0, m.WORD_SLOTS_PER_BIN, 1)
    read_bin(prog, 0)

    prog.comment("a core reset clears FULL and the bin index, with BIN as the first access after it")
    prog.drain()
    prog.core_reset(4, first_access=True)
    read_bin(prog, 0)
    every_bin("BIN after the core reset")
    read_counters(prog)

    prog.comment("closes 1 to 64 again, and a core reset 150 cycles into close 64, after its history update")
    setup()
    close(63)
    every_bin("BIN after close 63")
    prog.wait(prog.spacing_idle())
    prog.strobe()
    prog.wait(150)
    prog.core_reset(4, first_access=True)
    read_bin(prog, 0)
    every_bin("BIN after the clear")

    prog.comment("closes 1 to 65 once more: FULL sets again at close 64")
    setup()
    close(63)
    every_bin("BIN after close 63")
    close(64)
    every_bin("BIN after close 64")
    close(65)
    every_bin("BIN after close 65")
    prog.drain()
    read_counters(prog)
    prog.end()
    return prog


def case_revb_budget():
    return case_budget(revb=True)


def case_revb_errors():
    return case_errors(revb=True)


def case_revb_reset_xfer():
    return case_reset_xfer(revb=True)


CASES = [
    case_workload,
    case_first_slot,
    case_partial,
    case_budget,
    case_cap_zero,
    case_table_access,
    case_table_gap,
    case_strobe_split,
    case_cap_backpressure,
    case_reset_core,
    case_reset_strobe,
    case_reset_axi,
    case_errors,
    case_reset_xfer,
    case_tie,
    case_strobe_lost,
    case_cap_last_direction,
    case_eco_gain_values,
    case_eco_gain_writes,
    case_eco_gain_reset,
    case_eco_errors,
    case_eco_gain_saturated,
    case_eco_reset_close,
    case_eco_gain_held,
    case_eco_cap_last_direction,
    case_revb_errors,
    case_revb_budget,
    case_revb_reset_xfer,
    case_revb_caps_late,
    case_revb_bin_full,
]


# Cases of the ECO design, whose expected values hold for it alone
ECO_PREFIX = "eco_"

# Cases of revision B, and the cases of the ECO design whose values it changes, each with a twin of its own
REVB_PREFIX = "revb_"
REVB_REPLACED = ["budget", "reset_xfer", "eco_errors"]


def case_name(make):
    return make.__name__[len("case_"):]


def design_of_name(name):
    if name.startswith(REVB_PREFIX):
        return "revb"
    if name.startswith(ECO_PREFIX):
        return "eco"
    return "frozen"


def design_of_program(prog):
    if prog.revb:
        return "revb"
    return "eco" if prog.eco else "frozen"


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases from the reference model.")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"),
                        help="folder for the .prog and .caps files")
    parser.add_argument("--only", action="append", help="case name (repeatable)")
    parser.add_argument("--check", metavar="FOLDER",
                        help="compare the cases written to --out with those in FOLDER")
    parser.add_argument("--list-eco", action="store_true",
                        help="print the names of the ECO design's own cases and write nothing")
    parser.add_argument("--list-revb", action="store_true",
                        help="print the names of revision B's own cases and write nothing")
    parser.add_argument("--list-revb-replaced", action="store_true",
                        help="print the ECO design's cases that revision B runs as twins and write nothing")
    args = parser.parse_args()

    if args.list_eco:
        for make in CASES:
            if case_name(make).startswith(ECO_PREFIX):
                print(case_name(make))
        return 0
    if args.list_revb:
        for make in CASES:
            if case_name(make).startswith(REVB_PREFIX):
                print(case_name(make))
        return 0
    if args.list_revb_replaced:
        for name in REVB_REPLACED:
            print(name)
        return 0

    os.makedirs(args.out, exist_ok=True)
    total = 0
    failures = 0
    for make in CASES:
        name = case_name(make)
        if args.only and name not in args.only:
            continue
        started = time.time()
        print("case %s: building" % name, flush=True)
        prog = make()
        if prog.name != name or design_of_program(prog) != design_of_name(name):
            print("case %s: builds %s for the %s design" % (name, prog.name, design_of_program(prog)))
            failures += 1
        prog_path, caps_path = prog.save(args.out)
        errors = p.replay(prog_path, caps_path)
        total += prog.time
        print("case %s: %d ops, %d vectors, %d strobes, about %d cycles, %.1f s"
              % (name, prog.op_count, prog.vector_count, prog.strobe_count, prog.time, time.time() - started),
              flush=True)
        for error in errors:
            print("case %s: replay: %s" % (name, error))
        failures += len(errors)

        if args.check:
            for path in (prog_path, caps_path):
                other = os.path.join(args.check, os.path.basename(path))
                if not os.path.exists(other) or not filecmp.cmp(path, other, shallow=False):
                    print("case %s: %s differs from %s" % (name, os.path.basename(path), args.check))
                    failures += 1

    print("all cases: about %d cycles" % total)
    if failures:
        print("FAIL: %d problems" % failures)
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
