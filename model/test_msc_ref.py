#!/usr/bin/env python3
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import msc_ref as ref  # noqa: E402

SLICE_NUMBER = 5


def enabled_slice(count=64, steer=False):
    model = ref.Slice()
    model.enable(SLICE_NUMBER, 0, count, steer)
    return model


def address(sector, frame, line):
    return ref.line_address(sector, frame, SLICE_NUMBER, line)


def pattern(seed):
    return random.Random(seed).getrandbits(512)


class SecdedTest(unittest.TestCase):
    def test_clean_words_decode(self):
        generator = random.Random(3)
        for _ in range(200):
            data = generator.getrandbits(56)
            self.assertEqual(ref.secded_decode(ref.secded_encode(data)), (data, 0))

    def test_every_single_error_is_corrected(self):
        data = 0x00A5_5A3C_0F0F_1234
        word = ref.secded_encode(data)
        for bit in range(63):
            self.assertEqual(ref.secded_decode(word ^ 1 << bit), (data, 1), bit)

    def test_double_errors_are_detected(self):
        word = ref.secded_encode(0x0012_3456_789A_BCDE)
        generator = random.Random(4)
        for _ in range(300):
            first, second = generator.sample(range(63), 2)
            self.assertEqual(ref.secded_decode(word ^ 1 << first ^ 1 << second)[1], 2)

    def test_invalid_word_of_frame(self):
        word = ref.invalid_word(0xABCDE)
        data, errors = ref.secded_decode(word)
        self.assertEqual(errors, 0)
        self.assertEqual(data, 0xABC)
        self.assertEqual(word >> 63, 0)


class AddressTest(unittest.TestCase):
    def test_fields(self):
        line = address(0x7FF, 0x12345, 9)
        fields = ref.split_line_address(line)
        self.assertEqual(fields, {"line": 9, "slice": 5, "frame": 0x12345, "sector": 0x7FF,
                                  "channel": 1})

    def test_data_location(self):
        self.assertEqual(ref.data_location(address(1, 0x12345, 9)), (1, 0x12345 << 3 | 4))
        self.assertEqual(ref.data_location(address(1, 0x12345, 8)), (0, 0x12345 << 3 | 4))

    def test_meta_location(self):
        # Frame 0x12345 is word 5 of metadata line 0x2468, which sits on channel 0.
        self.assertEqual(ref.meta_location(0x12345), (0, 1 << 23 | 0x1234, 5))
        self.assertEqual(ref.meta_location(0x1234D), (1, 1 << 23 | 0x1234, 5))
        self.assertTrue(ref.legal_hbm_address(1 << 23 | 0xFFFF))
        self.assertFalse(ref.legal_hbm_address(1 << 23 | 1 << 16))

    def test_headers(self):
        header = ref.mesh_request_header(ref.OP_WRITE, 0xABC, (1 << 40) - 1)
        self.assertEqual(header & 3, 1)
        self.assertEqual((header >> 2) & 0xFFF, 0xABC)
        self.assertEqual(header >> 54, 0)
        self.assertEqual(ref.mesh_response_header(0xFFF, 1, 3), 0x7FFF)
        self.assertEqual(ref.hbm_command(ref.HOP_MWRITE, 0xFFFFFF, 0x80) >> 34, 0)
        self.assertEqual(ref.fabric_request_header(ref.OP_WRITE, 0x7F, 0xF, (1 << 40) - 1) >> 53, 0)
        self.assertEqual(ref.fabric_response_header(1, 0x7F, 0xF, 1), 0x1FFF)

    def test_fabric_read_beats(self):
        line = pattern(7)
        beats = ref.fabric_read_beats(0x15, 1, line)
        self.assertEqual([header >> 9 & 1 for header, _ in beats], [0, 1])
        self.assertEqual(beats[0][1] | beats[1][1] << 256, line)


class RegisterTest(unittest.TestCase):
    def test_reset_values(self):
        model = ref.Slice()
        self.assertEqual(model.axi_read(ref.REG_ID), (ref.ID_VALUE, ref.OKAY))
        self.assertEqual(model.axi_read(ref.REG_STEER_CFG), (0x210, ref.OKAY))
        for offset in (ref.REG_CTRL, ref.REG_SLICE, ref.REG_INIT_BASE, ref.REG_INIT_COUNT,
                       ref.REG_ECC_INJECT, ref.REG_STRAY_COUNT, ref.REG_ERROR_FRAME):
            self.assertEqual(model.axi_read(offset), (0, ref.OKAY))

    def test_unmapped(self):
        model = ref.Slice()
        self.assertEqual(model.axi_read(0x048), (0, ref.SLVERR))
        self.assertEqual(model.axi_write(0xFFC, 1), ref.SLVERR)

    def test_enable_before_init_done(self):
        model = ref.Slice()
        self.assertEqual(model.axi_write(ref.REG_CTRL, ref.CTRL_ENABLE), ref.SLVERR)
        self.assertEqual(model.axi_read(ref.REG_CTRL)[0], 0)

    def test_byte_strobes(self):
        model = ref.Slice()
        model.axi_write(ref.REG_INIT_BASE, 0xFFFFFFFF)
        self.assertEqual(model.axi_read(ref.REG_INIT_BASE)[0], 0x1FFFF)
        model.axi_write(ref.REG_INIT_BASE, 0x0, 0x2)
        self.assertEqual(model.axi_read(ref.REG_INIT_BASE)[0], 0x100FF)

    def test_commands_refused(self):
        model = enabled_slice()
        self.assertEqual(model.axi_write(ref.REG_COMMAND, ref.COMMAND_INIT_START), ref.SLVERR)
        self.assertEqual(model.axi_write(ref.REG_COMMAND, ref.COMMAND_FLUSH_START), ref.SLVERR)
        model.axi_write(ref.REG_CTRL, 0)
        self.assertEqual(model.axi_write(ref.REG_COMMAND, ref.COMMAND_INIT_START), ref.OKAY)
        self.assertEqual(model.axi_write(ref.REG_COMMAND, ref.COMMAND_INIT_START), ref.SLVERR)

    def test_slice_fixed_after_init(self):
        model = enabled_slice()
        self.assertEqual(model.axi_write(ref.REG_SLICE, SLICE_NUMBER + 1), ref.SLVERR)
        model.axi_write(ref.REG_CTRL, 0)
        self.assertEqual(model.axi_write(ref.REG_SLICE, SLICE_NUMBER + 1), ref.SLVERR)
        self.assertEqual(model.axi_read(ref.REG_SLICE)[0], SLICE_NUMBER)
        model.begin_core_reset()
        model.end_core_reset()
        self.assertEqual(model.axi_write(ref.REG_SLICE, SLICE_NUMBER + 1), ref.OKAY)
        self.assertEqual(model.axi_read(ref.REG_SLICE)[0], SLICE_NUMBER + 1)

    def test_core_reset_access(self):
        model = enabled_slice()
        model.begin_core_reset()
        self.assertEqual(model.axi_write(ref.REG_SLICE, 9), ref.SLVERR)
        self.assertEqual(model.axi_read(ref.REG_ID), (0, ref.SLVERR))
        model.end_core_reset()
        self.assertEqual(model.axi_read(ref.REG_SLICE), (0, ref.OKAY))

    def test_ctl_reset_keeps_configuration(self):
        model = enabled_slice()
        model.ctl_reset()
        self.assertEqual(model.axi_read(ref.REG_SLICE)[0], SLICE_NUMBER)
        self.assertTrue(model.axi_read(ref.REG_CTRL)[0] & ref.CTRL_ENABLE)


class InitTest(unittest.TestCase):
    def test_words_written(self):
        model = ref.Slice()
        model.enable(SLICE_NUMBER, 3, 5)
        for frame in range(24, 64):
            self.assertEqual(model.meta_word(frame), ref.invalid_word(frame))
        self.assertIsNone(model.meta_word(23))
        self.assertIsNone(model.meta_word(64))
        channels = [channel for channel, _ in model.hbm_commands]
        self.assertEqual(channels, [1, 0, 1, 0, 1])


class TrafficTest(unittest.TestCase):
    def test_read_of_unwritten_line_is_main_memory(self):
        model = enabled_slice()
        line = address(2, 7, 3)
        response = model.read(1, line)
        self.assertEqual(response.as_tuple(), (1, ref.KIND_READ, ref.ST_OK, ref.initial_line(line)))
        self.assertEqual(model.read(2, line).data, ref.initial_line(line))
        self.assertEqual(model.hits, 1)

    def test_read_after_write(self):
        model = enabled_slice()
        line = address(2, 7, 3)
        self.assertEqual(model.write(1, line, pattern(1)).as_tuple(), (1, ref.KIND_WRITE, ref.ST_OK, 0))
        self.assertEqual(model.read(2, line).data, pattern(1))
        self.assertEqual(model.main_line(line), ref.initial_line(line))

    def test_statuses(self):
        model = enabled_slice()
        other = ref.line_address(1, 7, SLICE_NUMBER + 1, 0)
        self.assertEqual(model.read(1, other).as_tuple(), (1, ref.KIND_READ, ref.ST_SLICE, 0))
        self.assertEqual(model.write(2, other, 5).as_tuple(), (2, ref.KIND_WRITE, ref.ST_SLICE, 0))
        header = ref.mesh_request_header(3, 3, address(1, 7, 0))
        self.assertEqual(model.request(header).as_tuple(), (3, 1, ref.ST_UNSUPPORTED, 0))
        self.assertEqual(model.lookups, 0)
        self.assertEqual(model.fabric_writes, [])

    def test_sector_replacement_writes_back(self):
        model = enabled_slice()
        old = address(1, 9, 4)
        new = address(2, 9, 4)
        model.write(1, old, pattern(2))
        model.read(2, new)
        self.assertEqual(model.fabric_writes, [(old, pattern(2))])
        self.assertEqual(model.read(3, old).data, pattern(2))
        self.assertEqual(model.read(4, new).data, ref.initial_line(new))

    def test_flush(self):
        model = enabled_slice(count=4)
        lines = [address(1, 3, 0), address(1, 3, 15), address(4, 17, 6)]
        for number, line in enumerate(lines):
            model.write(number, line, pattern(number))
        model.axi_write(ref.REG_CTRL, 0)
        self.assertEqual(model.axi_write(ref.REG_COMMAND, ref.COMMAND_FLUSH_START), ref.OKAY)
        model.settle()
        self.assertTrue(model.axi_read(ref.REG_STATUS)[0] & ref.STATUS_FLUSH_DONE)
        for number, line in enumerate(lines):
            self.assertEqual(model.main_line(line), pattern(number))
        for frame in range(32):
            data, errors = ref.secded_decode(model.meta_word(frame))
            self.assertEqual(errors, 0)
            self.assertEqual(ref.meta_unpack(data)["dirty"], 0)

    def test_metadata_line_shared_by_frames(self):
        model = enabled_slice()
        model.write(1, address(1, 16, 0), pattern(1))
        model.write(2, address(1, 17, 1), pattern(2))
        model.write(3, address(1, 16, 2), pattern(3))
        first = ref.meta_unpack(ref.secded_decode(model.meta_word(16))[0])
        second = ref.meta_unpack(ref.secded_decode(model.meta_word(17))[0])
        self.assertEqual((first["dirty"], second["dirty"]), (0b101, 0b010))
        masks = [(command >> 26) & 0xFF for _, command in model.hbm_commands
                 if command & 3 == ref.HOP_MWRITE]
        self.assertTrue(all(mask in (1, 2) for mask in masks))

    def test_core_reset_discards_cache(self):
        model = enabled_slice()
        line = address(1, 4, 4)
        model.write(1, line, pattern(9))
        model.begin_core_reset()
        model.end_core_reset()
        self.assertEqual(model.axi_read(ref.REG_CTRL)[0], 0)
        with self.assertRaises(ValueError):
            model.read(2, line)
        model.enable(SLICE_NUMBER, 0, 64)
        self.assertEqual(model.read(2, line).data, ref.initial_line(line))

    def test_epoch_advances_at_reset(self):
        model = ref.Slice()
        first = model.epoch
        seen = set()
        for _ in range(16):
            seen.add(model.epoch)
            model.begin_core_reset()
            model.end_core_reset()
        self.assertEqual(len(seen), 16)
        self.assertEqual(model.epoch, first)


class ErrorTest(unittest.TestCase):
    def test_single_metadata_error(self):
        model = enabled_slice()
        line = address(1, 40, 2)
        model.corrupt_meta(40, 1 << 17)
        self.assertEqual(model.read(1, line).status, ref.ST_OK)
        self.assertEqual(model.axi_read(ref.REG_CORRECTED_COUNT)[0], 1)

    def test_double_metadata_error_loses_dirty_lines(self):
        model = enabled_slice()
        line = address(2, 48, 3)
        model.write(1, line, pattern(5))
        model.corrupt_meta(48, 1 << 30 | 1 << 45)
        response = model.read(2, line)
        self.assertEqual(response.as_tuple(), (2, ref.KIND_READ, ref.ST_META, ref.initial_line(line)))
        self.assertEqual(model.axi_read(ref.REG_ERROR_FRAME)[0], 1 << 31 | 48)
        self.assertTrue(model.axi_read(ref.REG_STATUS)[0] & ref.STATUS_META_ERROR)
        model.axi_write(ref.REG_STATUS, ref.STATUS_META_ERROR)
        self.assertFalse(model.axi_read(ref.REG_STATUS)[0] & ref.STATUS_META_ERROR)
        self.assertEqual(model.read(3, line).as_tuple(), (3, ref.KIND_READ, ref.ST_OK, ref.initial_line(line)))

    def test_ecc_inject(self):
        model = enabled_slice()
        line = address(3, 56, 4)
        model.read(1, line)
        model.axi_write(ref.REG_ECC_INJECT, 1)
        model.write(2, line, pattern(6))
        self.assertEqual(model.axi_read(ref.REG_ECC_INJECT)[0], 0)
        self.assertEqual(model.read(3, line).as_tuple(), (3, ref.KIND_READ, ref.ST_OK, pattern(6)))
        self.assertEqual(model.corrected, 1)
        model.axi_write(ref.REG_ECC_INJECT, 2)
        model.write(4, address(3, 56, 5), pattern(7))
        self.assertEqual(model.read(5, address(3, 56, 5)).status, ref.ST_META)
        self.assertEqual(model.uncorrected, 1)


class SteeringTest(unittest.TestCase):
    def test_credit_formula(self):
        self.assertEqual(ref.steer_credit(16, 256, 10), 54)
        self.assertEqual(ref.steer_credit(16, 10, 10), 0)
        self.assertEqual(ref.steer_credit(255, 1024, 0), 1023)
        steering = ref.Steering()
        steering.count(hbm=64)
        steering.end_interval(64)
        self.assertEqual((steering.hbm_lines, steering.credit), (64, 64))
        self.assertTrue(steering.take())
        self.assertEqual(steering.credit, 63)

    def test_steering_never_changes_data(self):
        generator = random.Random(11)
        lines = [address(sector, frame, line) for sector in (1, 2) for frame in (5, 6, 261)
                 for line in (0, 1, 7)]
        sequence = []
        for number in range(400):
            line = generator.choice(lines)
            if generator.random() < 0.4:
                sequence.append((ref.OP_WRITE, number, line, generator.getrandbits(512)))
            else:
                sequence.append((ref.OP_READ, number, line, None))
        results = []
        for steer in (False, True):
            model = enabled_slice(steer=steer)
            model.steer_policy = lambda address, kind: generator.random() < 0.5
            results.append([model.request(ref.mesh_request_header(op, number, line), data).as_tuple()
                            for op, number, line, data in sequence])
        self.assertEqual(results[0], results[1])


class OrderTest(unittest.TestCase):
    def test_other_lines_may_pass(self):
        """Reordering requests of other lines never changes what a request sees."""
        generator = random.Random(12)
        lines = [address(sector, 30, line) for sector in (1, 2, 3) for line in (0, 5)]
        sequence = []
        for number in range(300):
            line = generator.choice(lines)
            data = generator.getrandbits(512) if generator.random() < 0.5 else None
            sequence.append((number, line, data))
        shuffled = []
        pending = {line: [item for item in sequence if item[1] == line] for line in lines}
        while any(pending.values()):
            line = generator.choice([key for key, value in pending.items() if value])
            shuffled.append(pending[line].pop(0))
        results = []
        for order in (sequence, shuffled):
            model = enabled_slice()
            responses = {}
            for number, line, data in order:
                op = ref.OP_READ if data is None else ref.OP_WRITE
                responses[number] = model.request(ref.mesh_request_header(op, number, line), data).as_tuple()
            results.append(responses)
        self.assertEqual(results[0], results[1])


class CreditTest(unittest.TestCase):
    def test_limits(self):
        link = ref.CreditLink("fabric response", ref.FABRIC_RSP_CREDITS)
        for _ in range(8):
            link.grant()
        with self.assertRaises(ValueError):
            link.grant()
        link.use()
        link.grant()
        empty = ref.CreditLink("mesh response", ref.MESH_RSP_CREDITS)
        with self.assertRaises(ValueError):
            empty.use()


class ResponseWaitTest(unittest.TestCase):
    def test_limit(self):
        wait = ref.ResponseWait()
        wait.line_arrived(1)
        wait.line_arrived(2)
        for number in range(ref.RESPONSE_WAIT_LIMIT):
            wait.respond(100 + number)
        self.assertEqual(wait.respond(1), ref.RESPONSE_WAIT_LIMIT)
        with self.assertRaises(ValueError):
            wait.respond(2)

    def test_withheld_credit_restarts_count(self):
        wait = ref.ResponseWait()
        wait.line_arrived(1)
        for number in range(600):
            wait.respond(100 + number)
        wait.credit_withheld()
        for number in range(600):
            wait.respond(1000 + number)
        self.assertEqual(wait.respond(1), 600)


class VectorTest(unittest.TestCase):
    def test_committed_vectors_match(self):
        folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
        with open(os.path.join(folder, "secded_vectors.hex")) as handle:
            for text in handle:
                word = int(text, 16)
                self.assertEqual(ref.secded_encode(word & ((1 << 56) - 1)), word)
        with open(os.path.join(folder, "line_vectors.hex")) as handle:
            for text in handle:
                value = int(text, 16)
                self.assertEqual(ref.initial_line(value >> 512), value & ((1 << 512) - 1))


if __name__ == "__main__":
    unittest.main()
