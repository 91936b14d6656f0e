# Reference model self-test

import copy
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import exc_model as m
import program as p


def flat_tables(model, hot_direction, coefficient=(100, 0)):
    # Write zeros everywhere except one direction, so one gain is easy to work out by hand
    for slice_index in range(m.SLICES):
        for entry in range(m.ENTRIES):
            direction = slice_index * 16 + (entry >> 3)
            pair = coefficient if direction == hot_direction else (0, 0)
            half = m.encode_half(pair, pair)
            model.write(m.slice_address(slice_index, 2 * entry), half)
            model.write(m.slice_address(slice_index, 2 * entry + 1), half)


def send(model, prb, power, weight):
    header = m.encode_header(prb, 0, power)
    return model.vector(header, m.encode_weights([weight] * m.PORTS))


class Arithmetic(unittest.TestCase):

    def test_gain_values(self):
        self.assertEqual(m.gain(3200000, 0), 596)
        self.assertEqual(m.gain(0, -3200000), 596)

    def test_gain_uses_floor_shift(self):
        # -130049 >> 10 is -128, whose square reaches 2^14, and 130049 >> 10 is 127
        self.assertEqual(m.gain(-130049, 0), 1)
        self.assertEqual(m.gain(130049, 0), 0)

    def test_gain_range_is_asserted(self):
        with self.assertRaises(AssertionError):
            m.gain(1 << 26, 1 << 26)

    def test_cap_factor_steps(self):
        budget = 1000
        cases = [
            (64000, 0x0000), (63999, 0x2000),
            (56000, 0x2000), (55999, 0x4000),
            (48000, 0x4000), (47999, 0x6000),
            (40000, 0x6000), (39999, 0x8000),
        ]
        for window, factor in cases:
            self.assertEqual(m.cap_factor(window, budget), factor, "window %d" % window)
        self.assertEqual(m.cap_factor(0, 0), 0x0000)
        self.assertEqual(m.cap_factor(0, 1), 0x8000)

    def test_weight_and_header_formats(self):
        weights = [(port * 37 - 1000, 2047 - port * 131) for port in range(m.PORTS)]
        weights[5] = (-2048, 2047)
        self.assertEqual(m.decode_weights(m.encode_weights(weights)), weights)
        beats = m.encode_weights([(0, 0)] * 31 + [(-1, 1)])
        self.assertEqual(beats[5] >> 104, 0x001FFF)
        header = m.encode_header(272, 7, 0xBEEF, reserved=0xFE00)
        self.assertEqual(m.decode_header(header), (272, 7, 0xBEEF))
        self.assertEqual(m.encode_half((-1, 2), (3, -128)), 0x800302FF)


class ArrayFactor(unittest.TestCase):

    def test_mixed_coefficient_gain(self):
        # re = 32 * (300 * 30 + 400 * -40) = -224000, im = 32 * (400 * 30 - 300 * -40) = 768000
        # floor shifts give -219 and 750, and (47961 + 562500) >> 14 = 37
        model = m.ExcModel()
        flat_tables(model, 37, coefficient=(30, -40))
        gains = model.gains([(300, 400)] * m.PORTS)
        self.assertEqual(gains[37], 37)
        self.assertEqual(sum(gains), 37)

    def test_unwritten_table_is_refused(self):
        model = m.ExcModel()
        with self.assertRaises(m.UnknownContent):
            send(model, 7, 1000, (1000, 0))


class Slot(unittest.TestCase):

    def setUp(self):
        self.model = m.ExcModel()
        flat_tables(self.model, 37)

    def window_word(self, direction):
        return self.model.read(m.slice_address(direction >> 4, m.WORD_WINDOW + (direction & 15)))[0]

    def test_first_slot_caps_and_energy(self):
        gains = send(self.model, 7, 1000, (1000, 0))
        self.assertEqual(gains[37], 596)
        words = self.model.strobe()
        self.assertEqual(len(words), m.PRBS)
        self.assertEqual(words[7], 0x03A58000)
        self.assertEqual(words[6], (6 << 23) | 0x8000)
        self.assertEqual(words[272], (272 << 23) | 0x8000)
        # 596 * 1000 = 596000, and 596000 >> 6 = 9312
        self.assertEqual(self.window_word(37), 9312)
        self.assertEqual(self.model.read(m.SPINE_SLOT_COUNT), (1, m.OKAY))

    def test_budget_crossing_and_zero_cap(self):
        send(self.model, 7, 1000, (1000, 0))
        self.model.write(m.slice_address(2, m.WORD_BUDGET), 9000)
        words = self.model.strobe()
        self.assertEqual(words[7], 0x03A50000)

        # A PRB without vectors keeps its direction and takes the new factor
        words = self.model.strobe()
        self.assertEqual(words[7], 0x03A50000)

        # The requested power still makes 37 dominant, and the slot energy is 0
        send(self.model, 7, 1000, (1000, 0))
        words = self.model.strobe()
        self.assertEqual(words[7], 0x03A50000)
        self.assertEqual(self.window_word(37), 9312)

    def test_capped_power_uses_previous_close(self):
        send(self.model, 7, 1000, (1000, 0))
        self.model.write(m.slice_address(2, m.WORD_BUDGET), 14000)
        self.model.strobe()
        # 9312 lies between 14000 - 3500 - 1750 and 14000 - 3500, so the factor is 0x6000 and Pc = 750
        self.assertEqual(self.model.cap_of(37), 0x6000)
        send(self.model, 7, 1000, (1000, 0))
        self.model.strobe()
        self.assertEqual(self.model.window_of(37), 596000 + 596 * 750)

    def test_prb_seen_again_replaces_dominant(self):
        flat_tables(self.model, 40)
        self.model.write(m.slice_address(2, m.steer_word(5, 0, 0)), m.encode_half((127, 0), (127, 0)))
        self.model.write(m.slice_address(2, m.steer_word(5, 0, 1)), m.encode_half((127, 0), (127, 0)))
        # Direction 40 covers every port, 37 only ports 0 to 3 with a larger coefficient
        send(self.model, 7, 1000, (1000, 0))
        send(self.model, 8, 1000, (1000, 0))
        self.model.vector(m.encode_header(7, 0, 1000), m.encode_weights([(1000, 0)] * 4 + [(0, 0)] * 28))
        words = self.model.strobe()
        self.assertEqual(m.split_cap_word(words[8])[1], 40)
        self.assertEqual(m.split_cap_word(words[7])[1], 37)

    def test_zero_power_ties_to_direction_zero(self):
        send(self.model, 9, 0, (1000, 0))
        words = self.model.strobe()
        self.assertEqual(m.split_cap_word(words[9]), (9, 0, 0x8000))
        self.assertEqual(len(self.model.ties), 1)

    def test_bad_prb_is_counted_only(self):
        send(self.model, 273, 1000, (1000, 0))
        send(self.model, 511, 1000, (1000, 0))
        self.assertEqual(self.model.read(m.SPINE_HDR_ERRORS), (2, m.OKAY))
        self.assertEqual(self.model.strobe()[272], (272 << 23) | 0x8000)
        self.assertEqual(self.model.window_of(37), 0)
        self.model.write(m.SPINE_HDR_ERRORS, 0x1234)
        self.assertEqual(self.model.read(m.SPINE_HDR_ERRORS), (0, m.OKAY))


class History(unittest.TestCase):

    def test_bins_roll_and_expire(self):
        model = m.ExcModel()
        unit = model.slices[0]
        unit.slots_per_bin = 2
        energy = [6400] + [0] * 15
        unit.close(energy)
        self.assertEqual(unit.read(m.WORD_BIN), 0x00010000)
        self.assertEqual(unit.read(m.WORD_WINDOW), 100)
        unit.close(energy)
        self.assertEqual(unit.read(m.WORD_BIN), 0x00000001)
        self.assertEqual(unit.read(m.WORD_WINDOW), 200)

        # Bin 0 leaves the window when the index comes round to it again
        unit.slots_per_bin = 0
        for _ in range(62):
            unit.close([0] * 16)
        self.assertEqual(unit.read(m.WORD_BIN), 63)
        self.assertEqual(unit.window[0], 12800)
        unit.close([0] * 16)
        self.assertEqual(unit.read(m.WORD_BIN), 0)
        self.assertEqual(unit.window[0], 0)

    def test_bin_saturates(self):
        unit = m.Slice()
        unit.bins[0][3] = 0xFFFFFFF0
        unit.window[3] = 0xFFFFFFF0
        unit.close([0] * 3 + [0x100] + [0] * 12)
        self.assertEqual(unit.bins[0][3], m.MASK32)
        self.assertEqual(unit.window[3], m.MASK32)


class Registers(unittest.TestCase):

    def setUp(self):
        self.model = m.ExcModel()

    def test_spine_and_errors(self):
        self.assertEqual(self.model.read(0x0000), (m.ID_VALUE, m.OKAY))
        self.assertEqual(self.model.read(0x0003), (m.ID_VALUE, m.OKAY))
        self.assertEqual(self.model.read(0x0014), (0, m.OKAY))
        self.assertEqual(self.model.read(0x8000), (0, m.SLVERR))
        self.assertEqual(self.model.read(0xFFFC), (0, m.SLVERR))
        self.assertEqual(self.model.write(0x8000, 1), m.SLVERR)

    def test_slice_registers(self):
        budget = m.slice_address(3, m.WORD_BUDGET)
        self.assertEqual(self.model.read(budget), (0xFFFFFFFF, m.OKAY))
        self.assertEqual(self.model.write(budget, 1234, strobes=0x7), m.SLVERR)
        self.assertEqual(self.model.read(budget), (0xFFFFFFFF, m.OKAY))
        self.assertEqual(self.model.write(budget + 2, 1234), m.OKAY)
        self.assertEqual(self.model.read(budget), (1234, m.OKAY))
        self.assertEqual(self.model.read(m.slice_address(3, m.WORD_SLOTS_PER_BIN)), (11250, m.OKAY))
        self.assertEqual(self.model.read(m.slice_address(3, m.WORD_CAP + 15)), (0x8000, m.OKAY))
        self.assertEqual(self.model.read(m.slice_address(3, m.WORD_GAIN + 2)), (0, m.OKAY))
        self.assertEqual(self.model.read(m.slice_address(7, 511)), (0, m.OKAY))

    def test_steering_holding_register(self):
        low = m.slice_address(2, m.steer_word(5, 3, 0))
        high = m.slice_address(2, m.steer_word(5, 3, 1))
        self.model.write(low, 0x11223344)
        with self.assertRaises(m.UnknownContent):
            self.model.read(low)
        self.model.write(high, 0x55667788)
        self.assertEqual(self.model.read(low), (0x11223344, m.OKAY))
        self.assertEqual(self.model.read(high), (0x55667788, m.OKAY))

        # A low half alone is only held
        self.model.write(low, 0xAAAAAAAA)
        self.assertEqual(self.model.read(low), (0x11223344, m.OKAY))
        self.model.write(high, 0xBBBBBBBB)
        self.assertEqual(self.model.read(low), (0xAAAAAAAA, m.OKAY))
        self.assertEqual(m.decode_half(self.model.read(high)[0]), [(-69, -69)] * 2)

    def test_reset_keeps_tables(self):
        flat_tables(self.model, 1)
        self.model.write(m.slice_address(0, m.WORD_BUDGET), 5)
        self.model.reset()
        self.assertEqual(self.model.read(m.slice_address(0, m.WORD_BUDGET)), (0xFFFFFFFF, m.OKAY))
        self.assertEqual(self.model.read(m.slice_address(0, m.steer_word(1, 0, 0)))[0], 0x00640064)


class ProgramFiles(unittest.TestCase):

    def test_replay_matches_and_catches_a_bad_word(self):
        program = p.Program("selftest", "replay check")
        program.read(m.SPINE_ID)
        program.wait(400)
        program.strobe()
        program.drain()
        program.read(m.SPINE_SLOT_COUNT)
        program.end()
        with tempfile.TemporaryDirectory() as directory:
            prog_path, caps_path = program.save(directory)
            self.assertEqual(p.replay(prog_path, caps_path), [])

            # Change the expected slot count from 1 to 2
            with open(prog_path) as handle:
                lines = handle.read().splitlines()
            lines[-2] = lines[-2][:-1] + "2"
            with open(prog_path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            self.assertEqual(len(p.replay(prog_path, caps_path)), 1)

    def test_spacing_rule(self):
        program = p.Program("selftest", "spacing")
        program.wait(400)
        program.strobe()
        program.strobe()
        with self.assertRaises(p.ProgramError):
            program.strobe(idle=100)


def shared_tables(model, directions, coefficient=(100, 0)):
    # Give several directions the same entries and every other direction zeros, so the set ties on every vector
    for slice_index in range(m.SLICES):
        for entry in range(m.ENTRIES):
            pair = coefficient if slice_index * 16 + (entry >> 3) in directions else (0, 0)
            half = m.encode_half(pair, pair)
            model.write(m.slice_address(slice_index, 2 * entry), half)
            model.write(m.slice_address(slice_index, 2 * entry + 1), half)


class VectorBehindWrite(unittest.TestCase):
    # A vector that waits behind the one in flight uses the steering entry written right after it

    HOT = 5
    ENTRY = HOT << 3

    def program(self):
        program = p.Program("selftest", "vector behind a steering write")
        for slice_index in range(m.SLICES):
            for entry in range(m.ENTRIES):
                pair = (100, 0) if (slice_index, entry >> 3) == (0, self.HOT) else (0, 0)
                program.write_slice(slice_index, 2 * entry, m.encode_half(pair, pair))
                program.write_slice(slice_index, 2 * entry + 1, m.encode_half(pair, pair))
        program.wait(400)
        return program

    def behind(self, program, pair=(40, 0)):
        weights = [(1000, 0)] * m.PORTS
        program.vector(p.Vector(3, 0, 1000, weights))
        half = m.encode_half(pair, pair)
        program.vector_behind(p.Vector(3, 1, 1000, weights), 0, self.ENTRY, half, half)

    def finish(self, program):
        program.wait(400)
        program.strobe()
        program.drain()
        program.read_slice(0, m.WORD_WINDOW + self.HOT)
        program.end()

    def rewrite(self, prog_path, change):
        with open(prog_path) as handle:
            lines = handle.read().splitlines()
        with open(prog_path, "w") as handle:
            handle.write("\n".join(change(lines)) + "\n")

    def marked(self, lines):
        # Op words of marked vectors, walking the program op by op
        found = []
        index = 0
        while index < len(lines):
            if lines[index].startswith("//"):
                index += 1
                continue
            word = int(lines[index], 16)
            if word >> 120 == p.VECTOR and (word >> p.BEHIND_BIT) & 1:
                found.append(index)
            index += {p.VECTOR: 8, p.VECTOR_RESET: 8, p.READ_EITHER: 2}.get(word >> 120, 1)
        return found

    def test_the_model_takes_the_entry_first_and_replay_follows(self):
        program = self.program()
        self.behind(program)
        self.finish(program)

        # The same ops in program order give another window
        plain = self.program()
        weights = [(1000, 0)] * m.PORTS
        plain.vector(p.Vector(3, 0, 1000, weights))
        plain.vector(p.Vector(3, 1, 1000, weights))
        half = m.encode_half((40, 0), (40, 0))
        plain.write_slice(0, 2 * self.ENTRY, half)
        plain.write_slice(0, 2 * self.ENTRY + 1, half)
        self.assertNotEqual(program.model.window_of(self.HOT), plain.model.window_of(self.HOT))

        with tempfile.TemporaryDirectory() as directory:
            prog_path, caps_path = program.save(directory)
            self.assertEqual(p.replay(prog_path, caps_path), [])
            with open(prog_path) as handle:
                lines = handle.read().splitlines()
            index = self.marked(lines)
            self.assertEqual(len(index), 1)
            # The vector, its six data beats and header, then the low and the high half
            self.assertEqual(int(lines[index[0] + 8], 16) >> 120, p.WRITE)
            self.assertEqual(int(lines[index[0] + 9], 16) >> 120, p.WRITE)

    def saved(self, directory):
        program = self.program()
        self.behind(program)
        self.finish(program)
        return program.save(directory)

    def test_replay_catches_a_lost_mark(self):
        with tempfile.TemporaryDirectory() as directory:
            prog_path, caps_path = self.saved(directory)

            def unmark(lines):
                index = self.marked(lines)[0]
                lines[index] = "%032x" % (int(lines[index], 16) & ~(1 << p.BEHIND_BIT))
                return lines

            self.rewrite(prog_path, unmark)
            self.assertEqual(len(p.replay(prog_path, caps_path)), 1)

    def test_replay_catches_a_mark_without_the_two_halves(self):
        with tempfile.TemporaryDirectory() as directory:
            prog_path, caps_path = self.saved(directory)

            def budget_for_high_half(lines):
                index = self.marked(lines)[0] + 9
                word = int(lines[index], 16)
                address = (word >> 32) & 0xFFFF
                word = word & ~(0xFFFF << 32) | m.slice_address(0, m.WORD_BUDGET) << 32
                self.assertTrue(p.is_steer_address(address))
                lines[index] = "%032x" % word
                return lines

            self.rewrite(prog_path, budget_for_high_half)
            errors = p.replay(prog_path, caps_path)
            self.assertTrue(any("low and high half" in error for error in errors), errors)

    def test_program_refuses_what_it_cannot_time(self):
        # Not right after a vector
        program = self.program()
        half = m.encode_half((40, 0), (40, 0))
        with self.assertRaises(p.ProgramError):
            program.vector_behind(p.Vector(3, 0, 1000, [(1000, 0)] * m.PORTS), 0, self.ENTRY, half, half)

        # After a discarded vector, which waits in no buffer
        program = self.program()
        program.vector(p.Vector(300, 0, 1000, [(1000, 0)] * m.PORTS))
        with self.assertRaises(p.ProgramError):
            program.vector_behind(p.Vector(3, 0, 1000, [(1000, 0)] * m.PORTS), 0, self.ENTRY, half, half)

        # An entry that the vector behind it does not see
        program = self.program()
        with self.assertRaises(p.ProgramError):
            self.behind(program, pair=(100, 0))


class Ties(unittest.TestCase):

    def test_lower_direction_wins_in_one_slice(self):
        model = m.ExcModel()
        shared_tables(model, (37, 42))
        send(model, 7, 1000, (1000, 0))
        words = model.strobe()
        self.assertEqual(model.ties, [(7, 596000, [37, 42])])
        self.assertEqual(m.split_cap_word(words[7]), (7, 37, 0x8000))
        self.assertEqual(model.window_of(37), model.window_of(42))

    def test_lower_direction_wins_across_slices(self):
        model = m.ExcModel()
        shared_tables(model, (5, 70, 127))
        model.write(m.slice_address(0, m.WORD_BUDGET), 9000)
        send(model, 7, 1000, (1000, 0))
        words = model.strobe()
        self.assertEqual(model.ties[0][2], [5, 70, 127])
        # Slice 0 alone caps, so the factor tells the winner from the others too
        self.assertEqual(m.split_cap_word(words[7]), (7, 5, 0x0000))
        self.assertEqual(model.cap_of(70), 0x8000)

    def test_program_takes_only_the_ties_it_names(self):
        for ties, fails in (((7,), False), ((), True), ((7, 8), True)):
            with self.subTest(ties=ties):
                program = p.Program("selftest", "ties")
                shared_tables(program.model, (37, 42))
                program.wait(400)
                program.vector(p.Vector(7, 0, 1000, [(1000, 0)] * m.PORTS))
                program.vector(p.Vector(8, 0, 1000, [(0, 0)] * m.PORTS))
                if fails:
                    with self.assertRaises(p.ProgramError):
                        program.strobe(ties=ties)
                else:
                    program.strobe(ties=ties)


class LostStrobes(unittest.TestCase):

    def test_count_saturates_and_clears(self):
        model = m.ExcModel()
        model.lose_strobe()
        model.lose_strobe()
        self.assertEqual(model.read(m.SPINE_STROBE_LOST), (2, m.OKAY))
        self.assertEqual(model.read(m.SPINE_SLOT_COUNT), (0, m.OKAY))
        model.strobe_lost = m.COUNTER_MAX - 1
        model.lose_strobe()
        model.lose_strobe()
        self.assertEqual(model.read(m.SPINE_STROBE_LOST), (0xFFFF, m.OKAY))
        model.write(m.SPINE_STROBE_LOST, 0x1234)
        self.assertEqual(model.read(m.SPINE_STROBE_LOST), (0, m.OKAY))
        model.lose_strobe()
        model.reset()
        self.assertEqual(model.read(m.SPINE_STROBE_LOST), (0, m.OKAY))

    def burst(self, lost=2):
        program = p.Program("selftest", "lost strobes")
        program.wait(400)
        program.strobe()
        program.strobe()
        for _ in range(lost):
            program.lost_strobe()
        return program

    def test_burst_replays_with_missing_caps(self):
        program = self.burst()
        self.assertEqual(program.read(m.SPINE_STROBE_LOST), 2)
        self.assertEqual(program.read(m.SPINE_SLOT_COUNT), 2)
        self.assertEqual(program.caps[2 * m.PRBS:], [p.MISSING_CAP] * (2 * m.PRBS))
        program.core_reset(4, first_access=True)
        self.assertEqual(program.read(m.SPINE_STROBE_LOST), 0)
        program.drain()
        program.end()
        lost = [line for line in program.lines if line.startswith("04")]
        self.assertEqual([int(line, 16) >> p.LOST_BIT & 1 for line in lost], [0, 0, 1, 1])
        with tempfile.TemporaryDirectory() as directory:
            self.assertEqual(p.replay(*program.save(directory)), [])

    def test_bench_waits_for_caps_until_a_core_reset(self):
        for step in ("drain", "strobe", "end"):
            with self.subTest(step=step):
                program = self.burst()
                with self.assertRaises(p.ProgramError):
                    getattr(program, step)()

    def test_lost_strobe_needs_a_held_one_in_a_running_close(self):
        program = p.Program("selftest", "no strobe held")
        program.wait(400)
        program.strobe()
        with self.assertRaises(p.ProgramError):
            program.lost_strobe()

        program = self.burst(lost=0)
        program.wait(p.LOST_WINDOW)
        with self.assertRaises(p.ProgramError):
            program.lost_strobe()

        # A slice access waits for the close, which may end meanwhile
        program = self.burst(lost=1)
        program.read(m.slice_address(0, m.WORD_BUDGET))
        with self.assertRaises(p.ProgramError):
            program.lost_strobe()


class FirstAccess(unittest.TestCase):

    def test_bit_marks_the_reset_ops(self):
        program = p.Program("selftest", "first access")
        program.wait(400)
        program.core_reset(4, first_access=True)
        program.write(m.slice_address(2, m.WORD_BUDGET), 5)
        program.axi_reset(2, first_access=True)
        program.read(m.slice_address(2, m.WORD_BUDGET))
        program.reset_both(first_access=True)
        program.write_read(m.SPINE_STROBE_LOST, 0, m.SPINE_ID)
        program.vector_reset(p.Vector(3, 0, 1000, [(0, 0)] * m.PORTS), 2, first_access=True)
        program.read(m.SPINE_ID)
        program.core_reset(4)
        program.read(m.SPINE_ID)
        program.end()
        resets = [int(line, 16) for line in program.lines if int(line, 16) >> 120 in
                  (p.CORE_RESET, p.AXI_RESET, p.RESET_BOTH, p.VECTOR_RESET)]
        self.assertEqual([word >> p.FIRST_ACCESS_BIT & 1 for word in resets], [1, 1, 1, 1, 0])
        with tempfile.TemporaryDirectory() as directory:
            self.assertEqual(p.replay(*program.save(directory)), [])

    def test_next_op_must_be_an_access_away_from_hdr_errors(self):
        steps = [
            lambda program: program.wait(10),
            lambda program: program.strobe(),
            lambda program: program.read(m.SPINE_HDR_ERRORS),
            lambda program: program.write(m.SPINE_HDR_ERRORS, 0),
            lambda program: program.write_read(m.SPINE_ID, 0, m.SPINE_HDR_ERRORS),
        ]
        for index, step in enumerate(steps):
            with self.subTest(step=index):
                program = p.Program("selftest", "first access")
                program.wait(400)
                program.axi_reset(2, first_access=True)
                with self.assertRaises(p.ProgramError):
                    step(program)


class StrobeDuringClear(unittest.TestCase):

    def loaded_model(self):
        # A slot with energy in it and one close behind it, so that the reset has something to drop
        model = m.ExcModel()
        flat_tables(model, 37)
        send(model, 7, 1000, (1000, 0))
        model.strobe()
        send(model, 9, 1000, (1000, 0))
        return model

    def bins(self, model):
        return [model.read(m.slice_address(index, m.WORD_BIN))[0] for index in range(m.SLICES)]

    def test_strobe_of_the_reset_or_the_clear_is_ignored(self):
        for edge in (None, 0, 1, 2, 100, 172, 173, 200, 272):
            with self.subTest(edge=edge):
                model = self.loaded_model()
                model.reset()
                self.assertIsNone(model.strobe_after_reset(edge))
                self.assertEqual(model.read(m.SPINE_STATUS), (1, m.OKAY))
                self.assertEqual(model.read(m.SPINE_SLOT_COUNT), (0, m.OKAY))
                self.assertEqual(self.bins(model), [0] * m.SLICES)

    def test_strobe_after_the_clear_closes_an_empty_slot(self):
        for edge in (273, 274, 1000):
            with self.subTest(edge=edge):
                model = self.loaded_model()
                model.reset()
                words = model.strobe_after_reset(edge)
                self.assertEqual(words, [m.cap_word(prb, 0, m.CAP_ONE) for prb in range(m.PRBS)])
                self.assertEqual(model.read(m.SPINE_SLOT_COUNT), (1, m.OKAY))
                self.assertEqual(self.bins(model), [1 << 16] * m.SLICES)
                self.assertEqual(model.window_of(37), 0)

    def test_slot_after_an_ignored_strobe(self):
        # The next close counts from 0 and takes only the vectors sent after the clear
        model = self.loaded_model()
        model.reset()
        model.strobe_after_reset(200)
        send(model, 7, 1000, (1000, 0))
        words = model.strobe()
        self.assertEqual(words[7], 0x03A58000)
        self.assertEqual(model.window_of(37), 596000)
        self.assertEqual(model.read(m.SPINE_SLOT_COUNT), (1, m.OKAY))

    def program(self, edges):
        program = p.Program("selftest", "strobes during the clear")
        program.wait(400)
        program.strobe()
        for edge in edges:
            program.clear_strobe(edge, 5)
            program.drain()
            program.read(m.SPINE_SLOT_COUNT)
            program.read(m.SPINE_STATUS)
        program.end()
        return program

    def test_op_words_and_replay(self):
        program = self.program([0, 272, 273])
        words = [int(line, 16) for line in program.lines if int(line, 16) >> 120 == p.CLEAR_STROBE]
        self.assertEqual(words, [p.op_word(p.CLEAR_STROBE, edge << 16 | 5) for edge in (0, 272, 273)])
        self.assertEqual(program.strobe_count, 2)
        self.assertEqual(len(program.caps), 2 * m.PRBS)
        slot_counts = [int(line, 16) & m.MASK32 for line in program.lines
                       if int(line, 16) >> 120 == p.READ and (int(line, 16) >> 32) & 0xFFFF == m.SPINE_SLOT_COUNT]
        self.assertEqual(slot_counts, [0, 0, 1])
        with tempfile.TemporaryDirectory() as directory:
            self.assertEqual(p.replay(*program.save(directory)), [])

    def test_replay_catches_a_close_in_the_clear(self):
        # Moving the last strobe from edge 273 to edge 272 leaves its caps and its SLOT_COUNT without a close
        program = self.program([273])
        with tempfile.TemporaryDirectory() as directory:
            prog_path, caps_path = program.save(directory)
            with open(prog_path) as handle:
                text = handle.read()
            old = "%032x" % p.op_word(p.CLEAR_STROBE, 273 << 16 | 5)
            new = "%032x" % p.op_word(p.CLEAR_STROBE, 272 << 16 | 5)
            with open(prog_path, "w") as handle:
                handle.write(text.replace(old, new))
            errors = p.replay(prog_path, caps_path)
        self.assertEqual(len(errors), 2)
        self.assertIn("READ 0x0010", errors[0])
        self.assertIn("cap stream differs", errors[1])

    def test_first_access_and_timing_rules(self):
        program = p.Program("selftest", "strobes during the clear")
        program.wait(400)
        program.clear_strobe(2, first_access=True)
        with self.assertRaises(p.ProgramError):
            program.wait(10)

        # A strobe op right after an ignored strobe may still meet the clear
        program = p.Program("selftest", "strobes during the clear")
        program.wait(400)
        program.clear_strobe(272)
        with self.assertRaises(p.ProgramError):
            program.strobe()

        # The bench's own reads come between the strobe of the op and the next vector
        program = p.Program("selftest", "strobes during the clear")
        program.wait(400)
        program.clear_strobe(273)
        with self.assertRaises(p.ProgramError):
            program.vector(p.Vector(3, 0, 1000, [(0, 0)] * m.PORTS), after_strobe=True)


def gain_address(direction):
    return m.slice_address(direction >> 4, m.WORD_GAIN + (direction & 15))


class ElementPatternGain(unittest.TestCase):

    def setUp(self):
        self.model = m.ExcModel(eco=True)

    def test_reset_value_and_read_back(self):
        for direction in range(m.DIRECTIONS):
            self.assertEqual(self.model.read(gain_address(direction)), (0x80, m.OKAY))
        self.assertEqual(self.model.write(gain_address(37), 0xDEADBE12), m.OKAY)
        self.assertEqual(self.model.read(gain_address(37)), (0x12, m.OKAY))
        self.assertEqual(self.model.read(gain_address(36)), (0x80, m.OKAY))
        self.assertEqual(self.model.read(gain_address(53)), (0x80, m.OKAY))

        # Partial strobes, the unmapped words beside the table and ignored address bits
        self.assertEqual(self.model.write(gain_address(37), 0x55, strobes=0x1), m.SLVERR)
        self.assertEqual(self.model.read(gain_address(37)), (0x12, m.OKAY))
        self.assertEqual(self.model.write(gain_address(37) + 3, 0x34), m.OKAY)
        self.assertEqual(self.model.read(gain_address(37)), (0x34, m.OKAY))
        self.assertEqual(self.model.read(m.slice_address(2, m.WORD_GAIN + 16)), (0, m.OKAY))
        self.assertEqual(self.model.read(m.slice_address(2, m.WORD_GAIN - 1)), (0, m.OKAY))

    def test_frozen_design_reads_zero(self):
        frozen = m.ExcModel()
        self.assertEqual(frozen.read(gain_address(37)), (0, m.OKAY))
        self.assertEqual(frozen.write(gain_address(37), 0x12), m.OKAY)
        self.assertEqual(frozen.read(gain_address(37)), (0, m.OKAY))
        self.assertIsNone(frozen.slices[2].gain)

    def test_core_reset_restores_and_axi_reset_keeps(self):
        program = p.Program("selftest", "gain resets", eco=True)
        program.write(gain_address(37), 0x12)
        program.write(gain_address(100), 0xFF)
        program.axi_reset(2)
        self.assertEqual(program.read(gain_address(37)), 0x12)
        self.assertEqual(program.read(gain_address(100)), 0xFF)
        program.core_reset(4)
        self.assertEqual(program.read(gain_address(37)), 0x80)
        self.assertEqual(program.read(gain_address(100)), 0x80)

    def test_scaled_energy(self):
        self.assertEqual(m.scaled_energy(1000, 0x80), 1000)
        self.assertEqual(m.scaled_energy(1000, 0x40), 500)
        self.assertEqual(m.scaled_energy(1000, 0xFF), 1992)
        self.assertEqual(m.scaled_energy(127, 0x01), 0)
        self.assertEqual(m.scaled_energy(m.MASK32, 0x00), 0)
        self.assertEqual(m.scaled_energy(m.MASK32, 0x80), m.MASK32)

    def test_product_saturates(self):
        # 0x80808081 * 0xFF >> 7 is 2^32, and 0x80808080 * 0xFF >> 7 is 2^32 - 1 exactly
        unit = m.Slice(eco=True)
        unit.slots_per_bin = 1
        unit.gain[3] = 0xFF
        unit.gain[4] = 0xFF
        unit.close([0] * 3 + [0x80808081, 0x80808080] + [0] * 11)
        self.assertEqual(unit.bins[0][3], m.MASK32)
        self.assertEqual(unit.bins[0][4], m.MASK32)
        self.assertEqual(unit.read(m.WORD_WINDOW + 3), m.MASK32 >> 6)

        # 0x80808000 * 0xFF >> 7 is 0xFFFFFF00, below the limit
        unit.close([0] * 3 + [0x80808000] + [0] * 12)
        self.assertEqual(unit.bins[1][3], 0xFFFFFF00)
        self.assertEqual(unit.window[3], m.MASK32 + 0xFFFFFF00)

    def test_saturated_energy_stays_saturated(self):
        for value in (0x01, 0x40, 0x7F, 0x80, 0xFF):
            self.assertEqual(m.scaled_energy(m.MASK32, value), m.MASK32, "gain 0x%02x" % value)
        self.assertEqual(m.scaled_energy(m.MASK32, 0x00), 0)
        self.assertEqual(m.scaled_energy(m.MASK32 - 1, 0x40), (1 << 31) - 1)
        self.assertEqual(m.scaled_energy(m.MASK32 - 1, 0x01), (1 << 25) - 1)

        # At one slot a bin and a budget of 2^26 - 2^23, gain 0x40 caps a saturated direction to 0 and gain 0 not
        unit = m.Slice(eco=True)
        unit.slots_per_bin = 1
        unit.budget = (1 << 26) - (1 << 23)
        unit.gain[2] = 0x40
        unit.gain[6] = 0x00
        unit.gain[9] = 0x40
        unit.close([0] * 2 + [m.MASK32] + [0] * 3 + [m.MASK32] + [0] * 2 + [m.MASK32 - 1] + [0] * 6)
        self.assertEqual(unit.read(m.WORD_WINDOW + 2), (1 << 26) - 1)
        self.assertEqual(unit.read(m.WORD_CAP + 2), 0x0000)
        self.assertEqual(unit.read(m.WORD_WINDOW + 6), 0)
        self.assertEqual(unit.read(m.WORD_CAP + 6), 0x8000)
        self.assertEqual(unit.read(m.WORD_WINDOW + 9), (1 << 25) - 1)
        self.assertEqual(unit.read(m.WORD_CAP + 9), 0x8000)

    def test_full_scale_vectors_saturate_from_the_fifth(self):
        # Full-scale weights on full-scale steering give the largest gain, 2^14, so a layer adds at most
        # 2^14 * 0xFFFF to the slot energy, and four layers stay 2^16 short of saturation
        model = m.ExcModel(eco=True)
        flat_tables(model, 37, coefficient=(-128, -128))
        model.write(gain_address(37), 0x40)
        model.write(m.slice_address(2, m.WORD_SLOTS_PER_BIN), 1)
        model.write(m.slice_address(2, m.WORD_BUDGET), (1 << 26) - (1 << 23))
        for prb in range(4):
            self.assertEqual(send(model, prb, 0xFFFF, (-2048, -2048))[37], 1 << 14)
        self.assertEqual(model.slot_energy[37], (1 << 32) - (1 << 16))
        trial = copy.deepcopy(model)
        trial.strobe()
        self.assertEqual(trial.window_of(37), (1 << 31) - (1 << 15))
        self.assertEqual(trial.cap_of(37), 0x8000)

        send(model, 4, 0xFFFF, (-2048, -2048))
        self.assertEqual(model.slot_energy[37], m.MASK32)
        model.strobe()
        self.assertEqual(model.window_of(37), m.MASK32)
        self.assertEqual(model.cap_of(37), 0x0000)

        # The rule without the saturation case scales it to 2^31 - 1, whose factor is 0x8000
        self.assertEqual(m.cap_factor(min((m.MASK32 * 0x40) >> 7, m.MASK32), (1 << 26) - (1 << 23)), 0x8000)

    def test_gain_zero_keeps_window_and_cap(self):
        flat_tables(self.model, 37)
        self.model.write(gain_address(37), 0x00)
        self.model.write(m.slice_address(2, m.WORD_BUDGET), 1)
        send(self.model, 7, 1000, (1000, 0))
        words = self.model.strobe()
        self.assertEqual(self.model.window_of(37), 0)
        self.assertEqual(self.model.cap_of(37), 0x8000)

        # The dominant direction uses the requested power, which the gain does not scale
        self.assertEqual(words[7], 0x03A58000)

    def test_unity_gain_matches_frozen_design(self):
        frozen = m.ExcModel()
        for model in (self.model, frozen):
            flat_tables(model, 37)
            model.write(m.slice_address(2, m.WORD_BUDGET), 14000)
        for _ in range(3):
            results = []
            for model in (self.model, frozen):
                send(model, 7, 1000, (1000, 0))
                send(model, 9, 3000, (700, 0))
                results.append((model.strobe(), [model.window_of(d) for d in range(m.DIRECTIONS)],
                                [model.cap_of(d) for d in range(m.DIRECTIONS)]))
            self.assertEqual(results[0], results[1])

    def test_gain_scales_window_and_cap(self):
        # 596000 * 0xC0 >> 7 = 894000, whose mean 13968 reaches 14000 - 1750 and so 0x2000
        flat_tables(self.model, 37)
        self.model.write(gain_address(37), 0xC0)
        self.model.write(m.slice_address(2, m.WORD_BUDGET), 14000)
        send(self.model, 7, 1000, (1000, 0))
        words = self.model.strobe()
        self.assertEqual(self.model.window_of(37), 894000)
        self.assertEqual(self.model.read(m.slice_address(2, m.WORD_WINDOW + 5)), (13968, m.OKAY))
        self.assertEqual(words[7], 0x03A52000)

    def test_write_after_strobe_applies_from_next_close(self):
        program = p.Program("selftest", "gain write during a close", eco=True)
        flat_tables(program.model, 37)
        program.wait(400)
        program.vector(p.Vector(7, 0, 1000, [(1000, 0)] * m.PORTS))
        program.vector(p.Vector(8, 0, 1000, [(1000, 0)] * m.PORTS))
        program.vector(p.Vector(9, 0, 1000, [(1000, 0)] * m.PORTS))
        program.strobe()
        program.write(gain_address(37), 0x40)
        self.assertEqual(program.read(m.slice_address(2, m.WORD_WINDOW + 5)), 3 * 596000 >> 6)
        program.vector(p.Vector(7, 0, 1000, [(1000, 0)] * m.PORTS))
        program.vector(p.Vector(8, 0, 1000, [(1000, 0)] * m.PORTS))
        program.vector(p.Vector(9, 0, 1000, [(1000, 0)] * m.PORTS))
        program.strobe(program.spacing_idle())
        self.assertEqual(program.read(m.slice_address(2, m.WORD_WINDOW + 5)), (3 * 596000 + 3 * 298000) >> 6)


    def test_write_waits_through_a_held_close(self):
        # The write is issued during close 1 with strobe 2 held, so close 2 keeps 0x80 and close 3 takes 0x40
        program = p.Program("selftest", "gain write with a held strobe", eco=True)
        flat_tables(program, 37)
        beam = [(1000, 0)] * m.PORTS
        program.wait(400)
        for prb in (7, 8, 9):
            program.vector(p.Vector(prb, 0, 1000, beam))
        program.strobe(300)
        program.vector(p.Vector(10, 0, 1000, beam), after_strobe=True)
        program.strobe(30)
        program.write(gain_address(37), 0x40)
        self.assertEqual(program.read(m.slice_address(2, m.WORD_WINDOW + 5)), 4 * 596000 >> 6)
        for prb in (7, 8, 9):
            program.vector(p.Vector(prb, 0, 1000, beam))
        program.strobe(300)
        self.assertEqual(program.read(m.slice_address(2, m.WORD_WINDOW + 5)), (4 * 596000 + 3 * 298000) >> 6)
        program.drain()
        program.end()
        with tempfile.TemporaryDirectory() as directory:
            self.assertEqual(p.replay(*program.save(directory)), [])

    def test_vector_after_a_strobe_must_follow_it(self):
        beam = [(1000, 0)] * m.PORTS
        program = p.Program("selftest", "vector after a strobe", eco=True)
        flat_tables(program.model, 37)
        program.wait(400)
        program.strobe()
        program.read(m.SPINE_ID)
        with self.assertRaises(p.ProgramError):
            program.vector(p.Vector(10, 0, 1000, beam), after_strobe=True)

        # Both buffers may still be full right after vectors, and a later vector may fall after the held close
        program = p.Program("selftest", "vector after a strobe", eco=True)
        flat_tables(program.model, 37)
        program.wait(400)
        program.vector(p.Vector(7, 0, 1000, beam))
        program.strobe()
        with self.assertRaises(p.ProgramError):
            program.vector(p.Vector(10, 0, 1000, beam), after_strobe=True)
        program = p.Program("selftest", "vector after a strobe", eco=True)
        flat_tables(program.model, 37)
        program.wait(400)
        program.strobe()
        program.vector(p.Vector(10, 0, 1000, beam), after_strobe=True)
        program.vector(p.Vector(11, 0, 1000, beam))
        with self.assertRaises(p.ProgramError):
            program.strobe(30)


# Revision B

def bin_address(slice_index):
    return m.slice_address(slice_index, m.WORD_BIN)


class RevisionB(unittest.TestCase):

    def setUp(self):
        self.model = m.ExcModel(revb=True)

    def test_identifier_and_reset_values(self):
        self.assertEqual(self.model.read(m.SPINE_ID), (0x45584302, m.OKAY))
        self.assertEqual(m.ExcModel(eco=True).read(m.SPINE_ID), (0x45584301, m.OKAY))
        self.assertEqual(self.model.read(m.SPINE_STATUS), (1, m.OKAY))
        self.assertEqual(self.model.read(bin_address(4)), (0, m.OKAY))
        self.assertEqual(self.model.read(gain_address(70)), (0x80, m.OKAY))
        self.assertTrue(self.model.eco)

    def test_full_is_set_by_the_wrap_of_the_bin_index(self):
        eco = m.ExcModel(eco=True)
        for model in (self.model, eco):
            for slice_index in range(m.SLICES):
                model.write(m.slice_address(slice_index, m.WORD_SLOTS_PER_BIN), {3: 0, 6: 2}.get(slice_index, 1))
        for close in range(1, 130):
            self.model.strobe()
            eco.strobe()
            expected = 0x100 | close % 64 if close >= 64 else close
            self.assertEqual(self.model.read(bin_address(0)), (expected, m.OKAY), "close %d" % close)
            self.assertEqual(self.model.read(bin_address(3)), (expected, m.OKAY), "close %d" % close)
            self.assertEqual(eco.read(bin_address(0)), (close % 64, m.OKAY), "close %d" % close)
            half = (close % 2) << 16 | (close // 2) % 64
            self.assertEqual(self.model.read(bin_address(6))[0], half | (0x100 if close >= 128 else 0),
                             "close %d" % close)

    def test_full_survives_writes_and_leaves_with_a_core_reset(self):
        self.model.write(m.slice_address(1, m.WORD_SLOTS_PER_BIN), 1)
        for _ in range(64):
            self.model.strobe()
        self.assertEqual(self.model.read(bin_address(1)), (0x100, m.OKAY))
        self.model.write(m.slice_address(1, m.WORD_SLOTS_PER_BIN), 7)
        self.model.write(bin_address(1), 0)
        self.assertEqual(self.model.read(bin_address(1)), (0x100, m.OKAY))
        self.model.reset()
        self.assertEqual(self.model.read(bin_address(1)), (0, m.OKAY))

    def test_caps_late_is_set_marked_and_cleared(self):
        self.model.strobe(late=False)
        self.assertEqual(self.model.read(m.SPINE_STATUS), (1, m.OKAY))
        self.model.strobe(late=True)
        self.assertEqual(self.model.read(m.SPINE_STATUS), (9, m.OKAY))
        self.model.strobe(late=None)
        self.assertEqual(self.model.unknown_bits(m.SPINE_STATUS), 0)

        # A refused write leaves the flag, any other write to STATUS clears it
        self.assertEqual(self.model.write(m.SPINE_STATUS, 0, strobes=0x3), m.SLVERR)
        self.assertEqual(self.model.read(m.SPINE_STATUS), (9, m.OKAY))
        self.assertEqual(self.model.write(m.SPINE_STATUS + 2, 0), m.OKAY)
        self.assertEqual(self.model.read(m.SPINE_STATUS), (1, m.OKAY))

        self.model.strobe(late=None)
        self.assertEqual(self.model.unknown_bits(m.SPINE_STATUS), m.STATUS_CAPS_LATE)
        self.assertEqual(self.model.unknown_bits(m.SPINE_ID), 0)
        self.model.write(m.SPINE_STATUS, 0)
        self.assertEqual(self.model.unknown_bits(m.SPINE_STATUS), 0)
        self.model.strobe(late=True)
        self.model.reset()
        self.assertEqual(self.model.read(m.SPINE_STATUS), (1, m.OKAY))

    def test_eco_design_has_no_flag(self):
        eco = m.ExcModel(eco=True)
        eco.strobe(late=True)
        self.assertEqual(eco.read(m.SPINE_STATUS), (1, m.OKAY))
        self.assertEqual(eco.unknown_bits(m.SPINE_STATUS), 0)


def late_of(program, index=-1):
    strobes = [int(line, 16) for line in program.lines
               if not line.startswith("//") and int(line, 16) >> 120 == p.STROBE]
    return p.late_mark(strobes[index])


class CapsLateTiming(unittest.TestCase):

    def program(self):
        program = p.Program("selftest", "caps late", revb=True)
        program.wait(400)
        return program

    def test_unread_caps_set_it(self):
        program = self.program()
        program.cap_ready(0)
        program.strobe()
        self.assertIs(late_of(program), False)
        program.strobe(program.spacing_idle())
        self.assertIs(late_of(program), True)

        # The flag needs the close to have run for a while before STATUS shows it
        with self.assertRaises(p.ProgramError):
            program.read(m.SPINE_STATUS, mask=0x8)
        program.wait(p.CLOSE_CYCLES)
        self.assertEqual(program.read(m.SPINE_STATUS, mask=0x8), 0x9)
        with self.assertRaises(p.ProgramError):
            program.read(m.SPINE_STATUS)

        # A write while the second close waits for its swap is followed by the flag at once
        program.write(m.SPINE_STATUS, 0)
        self.assertEqual(program.read(m.SPINE_STATUS, mask=0x8), 0x9)
        program.cap_ready(1)
        program.drain()
        self.assertEqual(program.read(m.SPINE_STATUS), 0x9)
        program.write(m.SPINE_STATUS, 0)
        self.assertEqual(program.read(m.SPINE_STATUS), 0x1)

    def test_held_strobe_sets_it(self):
        program = self.program()
        program.strobe()
        program.strobe(30)
        self.assertIs(late_of(program), True)
        program = self.program()
        program.strobe()
        program.read(m.SPINE_ID)
        program.strobe(30)
        self.assertIsNone(late_of(program))

    def test_caps_stream_and_drain(self):
        program = self.program()
        program.strobe()
        program.wait(sum(p.CAPS_STREAM) // 2)
        program.strobe()
        self.assertIs(late_of(program), True)

        program = self.program()
        program.strobe()
        program.wait(p.CAPS_DONE)
        program.strobe()
        self.assertIs(late_of(program), False)

        program = self.program()
        program.strobe()
        program.wait(p.CAPS_STREAM[1] + 20)
        program.strobe()
        self.assertIsNone(late_of(program))
        with self.assertRaises(p.ProgramError):
            program.read(m.SPINE_STATUS, mask=0x8)
        program.drain()
        with self.assertRaises(p.ProgramError):
            program.read(m.SPINE_STATUS)
        program.write(m.SPINE_STATUS, 0)
        self.assertEqual(program.read(m.SPINE_STATUS), 0x1)

    def test_only_revision_b_marks_its_words(self):
        for eco in (False, True):
            program = p.Program("selftest", "caps late", eco=eco)
            program.wait(400)
            program.cap_ready(0)
            program.strobe()
            program.strobe(program.spacing_idle())
            self.assertIs(late_of(program), False)

    def test_replay_reads_the_marks(self):
        program = self.program()
        program.strobe()
        program.strobe(30)
        program.wait(p.CLOSE_CYCLES)
        program.read(m.SPINE_STATUS, mask=0x8)
        program.drain()
        program.read(m.SPINE_STATUS)
        program.read(m.SPINE_ID)
        program.end()
        with tempfile.TemporaryDirectory() as directory:
            prog_path, caps_path = program.save(directory)
            self.assertEqual(p.design_of(prog_path), "revb")
            self.assertEqual(p.replay(prog_path, caps_path), [])
            self.assertEqual(len(p.replay(prog_path, caps_path, design="eco")), 3)

            # Turn the held strobe's mark into one that may or may not set the flag
            with open(prog_path) as handle:
                lines = handle.read().splitlines()
            held = [index for index, line in enumerate(lines)
                    if not line.startswith("//") and int(line, 16) >> 120 == p.STROBE][-1]
            word = int(lines[held], 16) ^ (1 << p.LATE_BIT | 1 << p.LATE_UNSURE_BIT)
            lines[held] = "%032x" % word
            with open(prog_path, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            errors = p.replay(prog_path, caps_path)
            self.assertEqual(len(errors), 4)
            self.assertEqual(len([error for error in errors if "not known" in error]), 2)

    def test_status_writes_with_a_reset_are_refused(self):
        program = self.program()
        with self.assertRaises(p.ProgramError):
            program.write_read(m.SPINE_STATUS, 0, m.SPINE_STATUS)
        with self.assertRaises(p.ProgramError):
            program.xfer_reset(m.SPINE_STATUS, 3, p.XFER_AXI, write=True)


CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def case_files(eco, revb=False):
    # revb selects revision B's cases, which neither of the other two selections holds
    names = sorted(name[:-len(".prog")] for name in os.listdir(CASES) if name.endswith(".prog"))
    return [(name, os.path.join(CASES, name + ".prog"), os.path.join(CASES, name + ".caps"))
            for name in names if name.startswith("revb_") == revb and (revb or name.startswith("eco_") == eco)]


class CasesOnBothDesigns(unittest.TestCase):

    def observe(self, prog_path, caps_path, eco):
        observed = []
        errors = p.replay(prog_path, caps_path, eco=eco, observed=observed)
        return observed, errors

    def test_frozen_cases_on_eco_design(self):
        # Every frozen case gives the same caps and register reads on the ECO design, but for the GAIN reads of
        # errors, which eco_errors carries with the ECO design's reset value
        cases = case_files(eco=False)
        self.assertGreaterEqual(len(cases), 12)
        for name, prog_path, caps_path in cases:
            with self.subTest(case=name):
                self.assertFalse(p.is_eco(prog_path))
                frozen, frozen_errors = self.observe(prog_path, caps_path, eco=False)
                eco, _ = self.observe(prog_path, caps_path, eco=True)
                self.assertEqual(frozen_errors, [])
                self.assertEqual(len(frozen), len(eco))
                differences = [(a, b) for a, b in zip(frozen, eco) if a != b]
                if name != "errors":
                    self.assertEqual(differences, [])
                    continue
                expected = [(("READ", gain_address(16 * k + d), (0, m.OKAY)),
                             ("READ", gain_address(16 * k + d), (0x80, m.OKAY)))
                            for k in (0, 3, 7) for d in (0, 15)]
                self.assertEqual(differences, expected)

    def test_eco_errors_matches_errors(self):
        frozen = os.path.join(CASES, "errors.prog")
        eco = os.path.join(CASES, "eco_errors.prog")
        frozen_words = p.read_words(frozen)
        eco_words = p.read_words(eco)
        self.assertEqual(len(frozen_words), len(eco_words))
        changed = [index for index, (a, b) in enumerate(zip(frozen_words, eco_words)) if a != b]
        self.assertEqual(len(changed), 6)
        for index in changed:
            self.assertEqual(eco_words[index], frozen_words[index] | 0x80)

    def test_eco_cases_replay_and_differ_from_frozen(self):
        cases = case_files(eco=True)
        self.assertEqual(sorted(name for name, _, _ in cases),
                         ["eco_cap_last_direction", "eco_errors", "eco_gain_held", "eco_gain_reset",
                          "eco_gain_saturated", "eco_gain_values", "eco_gain_writes", "eco_reset_close"])
        for name, prog_path, caps_path in cases:
            with self.subTest(case=name):
                self.assertTrue(p.is_eco(prog_path))
                eco, eco_errors = self.observe(prog_path, caps_path, eco=True)
                frozen, _ = self.observe(prog_path, caps_path, eco=False)
                self.assertEqual(eco_errors, [])
                self.assertNotEqual(eco, frozen)


REVB_TWINS = {"budget": "revb_budget", "reset_xfer": "revb_reset_xfer", "eco_errors": "revb_errors"}


class CasesOnRevisionB(unittest.TestCase):

    def observe(self, prog_path, caps_path, design):
        observed = []
        errors = p.replay(prog_path, caps_path, observed=observed, design=design)
        return observed, errors

    def test_eco_cases_on_revision_b(self):
        # Revision B gives the ECO design's caps and reads in every case that it runs, and changes those of the cases
        # that it replaces by twins, in ID and BIN.FULL alone
        cases = [case for case in case_files(eco=False) + case_files(eco=True) if case[0] != "errors"]
        self.assertEqual(len(cases), 24)
        for name, prog_path, caps_path in cases:
            with self.subTest(case=name):
                eco, eco_errors = self.observe(prog_path, caps_path, "eco")
                revb, revb_errors = self.observe(prog_path, caps_path, "revb")
                self.assertEqual(eco_errors, [])
                differences = [(a, b) for a, b in zip(eco, revb) if a != b]
                self.assertEqual(len(eco), len(revb))
                if name not in REVB_TWINS:
                    self.assertEqual(revb_errors, [])
                    self.assertEqual(differences, [])
                    continue
                self.assertNotEqual(differences, [])
                for before, after in differences:
                    if before[1] & 0xFFFC == m.SPINE_ID:
                        self.assertEqual(before[2][0], 0x45584301)
                        self.assertEqual(after[2][0], 0x45584302)
                    else:
                        self.assertEqual((before[1] - m.SLICE_BASE) % m.SLICE_STRIDE, 4 * m.WORD_BIN)
                        self.assertEqual(after[2][0], before[2][0] | m.BIN_FULL)

    def test_twins_follow_their_cases(self):
        # A twin has its case's ops, its expected values from revision B and the marks of CAPS_LATE
        for name, twin in sorted(REVB_TWINS.items()):
            with self.subTest(case=name):
                words = p.read_words(os.path.join(CASES, name + ".prog"))
                twin_words = p.read_words(os.path.join(CASES, twin + ".prog"))
                self.assertEqual(len(words), len(twin_words))
                marks = (1 << p.LATE_BIT) | (1 << p.LATE_UNSURE_BIT)
                index = 0
                while index < len(words):
                    word, twin_word = words[index], twin_words[index]
                    if word >> 120 == p.STROBE:
                        self.assertEqual(word, twin_word & ~marks)
                    else:
                        # ID differs in the expected data of a READ, or of a WRITE_READ in bits [111:80]
                        self.assertIn(word ^ twin_word, (0, m.BIN_FULL, 0x3, 0x3 << 80))
                    if word >> 120 in (p.VECTOR, p.VECTOR_RESET):
                        self.assertEqual(words[index + 1:index + 8], twin_words[index + 1:index + 8])
                        index += 7
                    elif word >> 120 == p.READ_EITHER:
                        self.assertEqual(words[index + 1], twin_words[index + 1])
                        index += 1
                    index += 1
                self.assertEqual(p.read_words(os.path.join(CASES, name + ".caps")),
                                 p.read_words(os.path.join(CASES, twin + ".caps")))

    def test_revision_b_cases_replay_and_differ_from_eco(self):
        cases = case_files(eco=True, revb=True)
        self.assertEqual(sorted(name for name, _, _ in cases),
                         ["revb_bin_full", "revb_budget", "revb_caps_late", "revb_errors", "revb_reset_xfer"])
        for name, prog_path, caps_path in cases:
            with self.subTest(case=name):
                self.assertEqual(p.design_of(prog_path), "revb")
                self.assertFalse(p.is_eco(prog_path))
                revb, revb_errors = self.observe(prog_path, caps_path, "revb")
                eco, _ = self.observe(prog_path, caps_path, "eco")
                self.assertEqual(revb_errors, [])
                self.assertNotEqual(revb, eco)


if __name__ == "__main__":
    unittest.main()
