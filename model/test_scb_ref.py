import unittest

import scb_ref as ref


def open_row(block, slice_number, row, base, length, reps, hop_mask, deadline):
    block.write(ref.row_address(slice_number, row, 0), ref.row_word0(base, length, hop_mask, reps))
    block.write(ref.row_address(slice_number, row, 1), deadline)


def send(block, slice_number, row, offset, lanes, weight, noise, hop=0, rep=0, last=0):
    tag = ref.make_tag(slice_number, row, offset, hop, rep, last, weight, noise)
    return block.word(tag, ref.word_of(lanes))


class Arithmetic(unittest.TestCase):

    def test_round_half_up(self):
        self.assertEqual(ref.weigh(1, 32), 1)       # 0.5
        self.assertEqual(ref.weigh(-1, 32), 0)      # -0.5
        self.assertEqual(ref.weigh(3, 32), 2)       # 1.5
        self.assertEqual(ref.weigh(-3, 32), -1)     # -1.5
        self.assertEqual(ref.weigh(-30, 96), -45)
        self.assertEqual(ref.weigh(-5, 96), -7)     # -7.5
        self.assertEqual(ref.weigh(127, 64), 127)   # 127.5 stays in range
        self.assertEqual(ref.weigh(-64, 64), -64)

    def test_weight_saturation(self):
        self.assertEqual(ref.weigh(127, 127), 127)
        self.assertEqual(ref.weigh(-128, 127), -128)
        self.assertEqual(ref.weigh(-128, 64), -128)
        self.assertEqual(ref.weigh(100, 0), 0)

    def test_accumulator_saturation(self):
        block = ref.Block()
        open_row(block, 0, 0, base=0, length=1, reps=1, hop_mask=1, deadline=10)
        send(block, 0, 0, 0, [100, -100, 127, -128, 1, 0, 0, 0], 64, 0)
        send(block, 0, 0, 0, [100, -100, 1, -1, -2, 0, 0, 0], 64, 0)
        self.assertEqual(block.slices[0].banks[0], [127, -128, 127, -128, -1, 0, 0, 0])

    def test_metrics_per_word(self):
        self.assertEqual(ref.word_energy([-128] * 8), 2048)
        self.assertEqual(ref.word_energy([127] * 8), 2016)
        self.assertEqual(ref.word_noise(1023, 127), 2030)
        self.assertEqual(ref.word_noise(1023, 64), 1023)

    def test_metric_saturation(self):
        block = ref.Block()
        open_row(block, 1, 2, base=0, length=256, reps=1, hop_mask=1, deadline=10)
        for index in range(8300):
            send(block, 1, 2, index % 256, [-128] * 8, 127, 1023)
        row = block.slices[1].rows[2]
        self.assertEqual(row.energy, ref.METRIC_MAX)            # 8300 * 2048 > 2^24
        self.assertEqual(row.noise, ref.METRIC_MAX)             # 8300 * 2030 > 2^24
        block = ref.Block()
        open_row(block, 1, 2, base=0, length=256, reps=1, hop_mask=1, deadline=10)
        for index in range(8191):
            send(block, 1, 2, index % 256, [-128] * 8, 64, 0)
        self.assertEqual(block.slices[1].rows[2].energy, ref.METRIC_MAX - 2047)


class Packets(unittest.TestCase):

    def test_hand_packet(self):
        block = ref.Block()
        open_row(block, 3, 5, base=10, length=2, reps=1, hop_mask=1, deadline=4)
        send(block, 3, 5, 0, [40] * 8, 64, 100)
        send(block, 3, 5, 1, [-30] * 8, 96, 10, last=1)
        self.assertEqual(block.expected_beats(), [
            0x1D_0000000000880985,
            0x1C_00000000730001C5,
            0x18_2828282828282828,
            0x1A_D3D3D3D3D3D3D3D3,
        ])
        self.assertEqual(block.slices[3].rows[5].state, ref.IDLE)
        self.assertEqual(block.slices[3].banks[10], [0] * 8)
        self.assertEqual(block.read(ref.SLICE_WINDOW + 3 * ref.SLICE_STRIDE + ref.DONE_COUNT), 1)

    def test_completion_needs_every_hop(self):
        block = ref.Block()
        open_row(block, 0, 7, base=100, length=1, reps=2, hop_mask=3, deadline=10)
        send(block, 0, 7, 0, [1] * 8, 64, 0, hop=0, rep=0, last=1)
        send(block, 0, 7, 0, [1] * 8, 64, 0, hop=0, rep=1, last=1)
        send(block, 0, 7, 0, [1] * 8, 64, 0, hop=1, rep=0, last=1)
        self.assertEqual(block.packets, {})
        self.assertEqual(block.slices[0].rows[7].reps_received, 1)
        send(block, 0, 7, 0, [1] * 8, 64, 0, hop=1, rep=1, last=1)
        header0 = block.packets[7][0][0]
        self.assertEqual((header0 >> 19) & 0xF, 2)
        self.assertEqual((header0 >> 23) & 0xFFFF, 0b1111)
        self.assertEqual(block.packets[7][0][2] & 0xFF, 4)

    def test_drops(self):
        block = ref.Block()
        open_row(block, 2, 1, base=0, length=4, reps=1, hop_mask=1, deadline=10)
        self.assertEqual(send(block, 2, 9, 0, [1] * 8, 64, 0), "closed")
        self.assertEqual(send(block, 2, 1, 4, [1] * 8, 64, 0), "offset")
        self.assertEqual(send(block, 2, 1, 0, [1] * 8, 64, 0, hop=1, last=1), "hop")
        self.assertEqual(block.packets, {})
        window = ref.SLICE_WINDOW + 2 * ref.SLICE_STRIDE
        self.assertEqual([block.read(window + a) for a in (ref.DROP_CLOSED, ref.DROP_OFFSET, ref.DROP_HOP)],
                         [1, 1, 1])


class RowWrites(unittest.TestCase):

    def test_refusals(self):
        block = ref.Block()
        window = ref.SLICE_WINDOW + 4 * ref.SLICE_STRIDE
        open_row(block, 4, 0, base=0, length=8, reps=1, hop_mask=1, deadline=10)
        open_row(block, 4, 0, base=0, length=16, reps=1, hop_mask=1, deadline=10)
        self.assertEqual(block.read(window + ref.SLICE_ERROR), ref.ROW_BUSY)
        self.assertEqual(block.slices[4].rows[0].length, 8)
        for fields in ((0, 1, 1), (257, 1, 1), (8, 0, 1), (8, 9, 1), (8, 1, 0)):
            open_row(block, 4, 1, base=0, length=fields[0], reps=fields[1], hop_mask=fields[2], deadline=10)
            self.assertEqual(block.slices[4].rows[1].state, ref.IDLE)
        self.assertEqual(block.read(window + ref.SLICE_ERROR), ref.ROW_BUSY | ref.ROW_FIELD)
        block.write(window + ref.SLICE_ERROR, ref.ROW_BUSY)
        self.assertEqual(block.read(window + ref.SLICE_ERROR), ref.ROW_FIELD)
        self.assertEqual(block.read(ref.ADDR_REFUSED_COUNT), 6)

    def test_late_row(self):
        block = ref.Block()
        for _ in range(5):
            block.strobe()
        open_row(block, 0, 0, base=0, length=1, reps=1, hop_mask=1, deadline=4)
        open_row(block, 0, 1, base=8, length=1, reps=1, hop_mask=1, deadline=5)
        open_row(block, 0, 2, base=16, length=1, reps=1, hop_mask=1, deadline=5 + 511)
        open_row(block, 0, 3, base=24, length=1, reps=1, hop_mask=1, deadline=5 + 512)
        states = [block.slices[0].rows[r].state for r in range(4)]
        self.assertEqual(states, [ref.IDLE, ref.OPEN, ref.OPEN, ref.IDLE])
        self.assertEqual(block.slices[0].error, ref.ROW_LATE)

    def test_word_readback(self):
        block = ref.Block()
        open_row(block, 6, 3, base=0x123, length=256, reps=8, hop_mask=2, deadline=0x1AA)
        window = ref.SLICE_WINDOW + 6 * ref.SLICE_STRIDE
        self.assertEqual(block.read(window + 6), ref.row_word0(0x123, 256, 2, 8))
        self.assertEqual(block.read(window + 7), 0x1AA | (1 << 10))


class Deadline(unittest.TestCase):

    def test_timeout_in_deadline_slot(self):
        block = ref.Block()
        open_row(block, 0, 0, base=0, length=2, reps=2, hop_mask=1, deadline=1)
        send(block, 0, 0, 0, [5] * 8, 64, 0, rep=0)
        send(block, 0, 0, 1, [5] * 8, 64, 0, rep=0, last=1)
        block.strobe()                               # slot 1, the deadline slot
        self.assertEqual(block.packets, {})
        send(block, 0, 0, 0, [2] * 8, 64, 0, rep=1)
        block.strobe()                               # slot 2 times the row out
        self.assertEqual(send(block, 0, 0, 1, [2] * 8, 64, 0, rep=1, last=1), "closed")
        beats = block.packets[0][0]
        self.assertEqual((beats[0] >> 39) & 1, 1)
        self.assertEqual((beats[0] >> 19) & 0xF, 1)
        self.assertEqual([b & 0xFF for b in beats[2:]], [7, 5])
        self.assertEqual(block.slices[0].timeout_count, 1)

    def test_written_in_its_deadline_slot(self):
        block = ref.Block()
        block.strobe()
        open_row(block, 0, 0, base=0, length=1, reps=1, hop_mask=1, deadline=1)
        self.assertTrue(block.slices[0].rows[0].expire)
        block.strobe()
        self.assertEqual(send(block, 0, 0, 0, [1] * 8, 64, 0, last=1), "closed")
        self.assertEqual((block.packets[0][0][0] >> 39) & 1, 1)

    def test_slot_wrap(self):
        block = ref.Block()
        for _ in range(1020):
            block.strobe()
        open_row(block, 0, 0, base=0, length=1, reps=1, hop_mask=1, deadline=1)
        for _ in range(5):
            block.strobe()
        self.assertEqual(block.slot, 1)
        self.assertEqual(block.packets, {})
        block.strobe()
        self.assertIn(0, block.packets)


if __name__ == "__main__":
    unittest.main()
