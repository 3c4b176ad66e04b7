import pathlib
import random
import sys
import unittest

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import demap_model as dm  # noqa: E402
import generate  # noqa: E402


def flat_channel(width, gain=(256, 0), weight=2048):
    count = 4 * dm.groups(width)
    return dm.channel_beats(width, [gain] * count, [weight] * count)


def silent_symbol(width):
    return [(0, 0)] * (4 * dm.groups(width))


class Arithmetic(unittest.TestCase):
    def test_products(self):
        # p = (18500, 13000), m = 12500, pr = (72, 51), mr = 49
        self.assertEqual(dm.mrc(100, -50, 200, 30, 2048), (72, 51, 49))

    def test_rounding_is_half_up(self):
        # p = -384 is -1.5 after the shift and rounds to -1, p = -385 rounds to -2
        self.assertEqual(dm.mrc(-12, 0, 32, 0, 2048), (-1, 0, 1))
        self.assertEqual(dm.mrc(-5, 0, 77, 0, 2048), (-2, 0, 0))

    def test_saturation(self):
        self.assertEqual(dm.mrc(-512, -512, -512, -512, 4095), (1023, 0, 1023))
        self.assertEqual(dm.mrc(-512, -512, 511, 511, 4095), (-1023, 0, 1023))
        self.assertEqual(dm.mrc(-512, -512, -512, -512, 0), (0, 0, 0))

    def test_unequal_gain_metrics(self):
        z1, g1, z2, g2 = 10, 4, -6, 8
        self.assertEqual(dm.metric(z1, g1, z2, g2, 1, 1), -244)
        self.assertEqual(dm.metric(z1, g1, z2, g2, 1, -1), 12)
        self.assertEqual(dm.metric(z1, g1, z2, g2, -1, 1), 140)
        self.assertEqual(dm.metric(z1, g1, z2, g2, -1, -1), 332)
        self.assertEqual(dm.qpsk_llrs(z1, g1, z2, g2), (384, 256))

    def test_equal_gain_identity(self):
        rng = random.Random(7)
        for _ in range(20000):
            z1 = rng.randint(-1023, 1023)
            z2 = rng.randint(-1023, 1023)
            g = rng.randint(0, 1023)
            self.assertEqual(dm.qpsk_llrs(z1, g, z2, g), (16 * (z1 - 2 * z2), 16 * (2 * z1 + z2)))

    def test_spread_qpsk(self):
        self.assertEqual(dm.sqpsk_llrs(100, -40, 30, 25), (2080, -1040))
        self.assertEqual(dm.sqpsk_llrs(1023, -1023, 1023, 1023), (32736, -32736))

    def test_scaling(self):
        self.assertEqual(dm.scale_llr(256, 64), 1)
        self.assertEqual(dm.scale_llr(-256, 64), 0)
        self.assertEqual(dm.scale_llr(5120, 64), 10)
        self.assertEqual(dm.scale_llr(-5120, 64), -10)
        self.assertEqual(dm.scale_llr(40000, 255), 31)
        self.assertEqual(dm.scale_llr(-40000, 255), -31)
        self.assertEqual(dm.scale_llr(-40000, 0), 0)

    def test_widths_hold_at_the_extremes(self):
        for value in (-512, 511):
            for weight in (0, 4095):
                dm.mrc(value, value, value, -512, weight)
        for z1 in (-1023, 1023):
            for z2 in (-1023, 1023):
                for g1 in (0, 1023):
                    for g2 in (0, 1023):
                        dm.qpsk_llrs(z1, g1, z2, g2)


class Interleaver(unittest.TestCase):
    def test_positions(self):
        table = {0: 0, 1: 16, 20: 320, 21: 1, 22: 17, 23: 33, 335: 335, 334: 319}
        for n, m in table.items():
            self.assertEqual(dm.codeword_position(n), m)
        self.assertEqual(sorted(dm.codeword_position(n) for n in range(336)), list(range(336)))

    def test_eight_consecutive_units_in_eight_banks(self):
        stream = [n % dm.UNITS_PER_CODEWORD for n in range(3 * dm.UNITS_PER_CODEWORD)]
        for start in range(len(stream) - 7):
            banks = {dm.unit_bank(n) for n in stream[start:start + 8]}
            self.assertEqual(len(banks), 8)

    def test_read_beat_in_eight_banks(self):
        unit_at = {dm.codeword_position(n): n for n in range(336)}
        for b in range(dm.BEATS_PER_CODEWORD):
            banks = [dm.unit_bank(unit_at[8 * b + i]) for i in range(8)]
            self.assertEqual(banks, [dm.read_bank(b, i) for i in range(8)])
            self.assertEqual(len(set(banks)), 8)

    def test_bank_words(self):
        for slot in range(dm.SLOTS):
            places = {(dm.unit_bank(n),) + dm.unit_address(slot, n) for n in range(336)}
            self.assertEqual(len(places), 336)
            words = {place[1] for place in places}
            self.assertEqual(words, set(range(9 * slot, 9 * slot + 9)))

    def test_beat_layout(self):
        words = [0] * 336
        words[22] = 0xABC
        beats = dm.codeword_beats(words)
        self.assertEqual(beats[2], 0xABC << 12)
        self.assertEqual(sum(1 for beat in beats if beat), 1)


class Block(unittest.TestCase):
    def test_sizes(self):
        self.assertEqual([dm.groups(dm.CB1), dm.groups(dm.CB2)], [84, 184])
        self.assertEqual([dm.pairs(dm.CB1), dm.pairs(dm.CB2)], [168, 367])
        self.assertEqual(dm.symbols(dm.CB2, dm.QPSK, 2), 1)
        self.assertEqual(dm.symbols(dm.CB2, dm.QPSK, 3), 2)
        self.assertEqual(dm.symbols(dm.CB2, dm.SQPSK, 3), 3)
        self.assertEqual(dm.symbols(dm.CB1, dm.SQPSK, 1), 2)

    def test_one_pair_through_the_block(self):
        # tone 11 carries s1 = 3 - 1j, tone 179 carries s2 = -1 - 3j, at a quarter of the gain 256
        tones = silent_symbol(dm.CB1)
        tones[11] = (192, -64)
        tones[179] = (-64, -192)
        beats = [dm.config_beat(dm.CB1, dm.QPSK, 64, 1)] + flat_channel(dm.CB1)
        beats += dm.symbol_beats(dm.CB1, tones)
        model = dm.run(beats)
        self.assertEqual(len(model.segments[0]), 1)
        codeword = model.segments[0][0]
        # unit 22 is (10, 10) at position 17, unit 23 is (10, -10) at position 33
        expected = [0] * 42
        expected[2] = 0x28A << 12
        expected[4] = 0xD8A << 12
        self.assertEqual(codeword, expected)

    def test_standard_pairing_order(self):
        # pair 0 carries c(0..3) = 1, 0, 0, 0 as IEEE Std 802.11ad-2012, 21.5.3.2.4.3 maps them:
        # tone 0 holds (x0 + 2 x1) / 4 and tone 168 holds (-2 x0 + x1) / 4 of the gain 256 on each
        # axis, so unit 0 is (+15, -15) and unit 1 is (-15, -15) at scale 96
        self.assertEqual(dm.config_beat(dm.CB1, dm.QPSK, 96, 1, 0), (dm.KIND_CONFIG, 1, 0x582))
        tones = silent_symbol(dm.CB1)
        tones[0] = (-64, -192)
        tones[168] = (-192, 64)
        beats = [dm.config_beat(dm.CB1, dm.QPSK, 96, 1, 0)] + flat_channel(dm.CB1)
        beats += dm.symbol_beats(dm.CB1, tones)
        codeword = dm.run(beats).segments[0][0]
        self.assertEqual(codeword[0] & 0xFFF, 0xC4F)
        self.assertEqual(codeword[2] & 0xFFF, 0xC71)

    def test_spread_pair_through_the_block(self):
        tones = silent_symbol(dm.CB1)
        tones[5] = (100, 60)
        tones[173] = (80, -40)
        beats = [dm.config_beat(dm.CB1, dm.SQPSK, 128, 1)] + flat_channel(dm.CB1)
        beats += dm.symbol_beats(dm.CB1, tones) + dm.symbol_beats(dm.CB1, silent_symbol(dm.CB1))
        model = dm.run(beats)
        # z = (100, 60) and (80, -40), L = (2880, 1600) and scaled (11, 6); unit 5 sits at position 80
        expected = [0] * 42
        expected[10] = ((6 << 6) | 11)
        self.assertEqual(model.segments[0][0], expected)

    def test_padding_is_dropped(self):
        beats = [dm.config_beat(dm.CB2, dm.QPSK, 64, 2)] + flat_channel(dm.CB2)
        beats += dm.symbol_beats(dm.CB2, silent_symbol(dm.CB2))
        model = dm.run(beats)
        self.assertEqual(len(model.segments[0]), 2)
        self.assertEqual(len(model.units), 672)
        self.assertEqual(model.state, "idle")

    def test_ignored_fields(self):
        rng = np.random.default_rng(3)
        case = generate.Case("ignored", 5)
        beats = case.packet_beats(dm.CB2, dm.QPSK, 64, 2)
        reference = dm.run(beats).segments

        changed = list(beats)
        kind, last, data = changed[0]
        changed[0] = (kind, last, data ^ (int(rng.integers(1, 1 << 62)) << 16))
        trailer = 2 * dm.groups(dm.CB2) + 1
        changed[trailer] = (dm.KIND_CHANNEL, 1, int(rng.integers(0, 1 << 62)))
        for g in range(dm.groups(dm.CB2)):
            kind, last, data = changed[2 + 2 * g]
            for l in range(4):
                data ^= int(rng.integers(0, 256)) << (20 * l + 12)
            changed[2 + 2 * g] = (kind, last, data)
        kind, last, data = changed[-1]
        changed[-1] = (kind, last, data ^ (0xFFFFFFFFFF << 40))
        self.assertEqual(dm.run(changed).segments, reference)

    def test_bits_come_back(self):
        rng = np.random.default_rng(11)
        for width in (dm.CB1, dm.CB2):
            for modulation, mapper in ((dm.QPSK, generate.qpsk_symbol), (dm.SQPSK, generate.sqpsk_symbol)):
                gains, weights, response = generate.make_channel(rng, width, strong=0.0)
                values, bits = mapper(rng, width)
                tones = generate.received(rng, width, response, values, sigma=0.0, impulses=0.0)
                beats = [dm.config_beat(width, modulation, 255, 1)]
                beats += dm.channel_beats(width, gains, weights)
                beats += dm.symbol_beats(width, tones)
                model = dm.run(beats)
                for unit in model.units:
                    if modulation == dm.QPSK:
                        p, axis = divmod(unit["n"], 2)
                        sent = bits[p, 2 * axis:2 * axis + 2]
                    else:
                        sent = bits[unit["n"]]
                    llrs = [dm.signed(unit["word"], 6), dm.signed(unit["word"] >> 6, 6)]
                    for llr, bit in zip(llrs, sent):
                        if llr:
                            self.assertEqual(llr > 0, bool(bit))


class Packets(unittest.TestCase):
    def packet(self, width=dm.CB1, modulation=dm.QPSK, codewords=3, seed=1):
        return generate.Case("packet", seed).packet_beats(width, modulation, 64, codewords)

    def test_whole_packet(self):
        model = dm.run(self.packet())
        self.assertEqual(len(model.segments[0]), 3)

    def test_abandoned_packet_keeps_whole_codewords(self):
        beats = self.packet()
        data_start = 2 * dm.groups(dm.CB1) + 2
        # symbol 1 beat 50 holds second-half tones, so codeword 1 is partial
        broken = beats[:data_start + 84 + 50] + [(dm.KIND_RESERVED, 0, 0)] + beats[data_start + 84 + 50:]
        model = dm.run(broken)
        self.assertEqual(model.segments[0], dm.run(beats).segments[0][:1])
        self.assertEqual(model.claimed, 1)

    def test_configuration_starts_a_new_packet(self):
        first = self.packet(seed=1)
        second = self.packet(codewords=1, seed=2)
        data_start = 2 * dm.groups(dm.CB1) + 2
        model = dm.run(first[:data_start + 84 + 50] + second)
        expected = dm.run(first).segments[0][:1] + dm.run(second).segments[0]
        self.assertEqual(model.segments[0], expected)

    def test_malformed_cases(self):
        good = self.packet(codewords=1, seed=5)
        reference = dm.run(good).segments[0]
        beats = self.packet(seed=6)
        data_start = 2 * dm.groups(dm.CB1) + 2
        cases = {
            "data before configuration": beats[-3:],
            "kind 3": [(dm.KIND_RESERVED, 1, 0)],
            "configuration with C = 0": [dm.config_beat(dm.CB1, dm.QPSK, 1, 0)],
            "configuration without tone_last": [(dm.KIND_CONFIG, 0, dm.config_beat(dm.CB1, dm.QPSK, 1, 2)[2])],
            "early channel tone_last": beats[:5] + [(dm.KIND_CHANNEL, 1, 0)],
            "trailer without tone_last": beats[:data_start - 1] + [(dm.KIND_CHANNEL, 0, 0)],
            "data in the trailer's place": beats[:data_start - 1] + [beats[data_start]],
            "data tone_last inside a symbol": beats[:data_start + 3] + [(dm.KIND_DATA, 1, 0)],
            "symbol without tone_last": beats[:data_start + 83] + [(dm.KIND_DATA, 0, 0)],
            "channel in data": beats[:data_start + 10] + [(dm.KIND_CHANNEL, 0, 0)],
        }
        for name, prefix in cases.items():
            with self.subTest(name):
                model = dm.run(prefix + beats[data_start:data_start + 5] + good)
                self.assertEqual(model.segments[0], reference)
                self.assertTrue(any("malformed" in event for _, event in model.events))

    def test_data_after_last_symbol(self):
        good = self.packet(codewords=1, seed=5)
        model = dm.run(good + good[-2:] + good)
        self.assertEqual(len(model.segments[0]), 2)
        self.assertEqual(model.segments[0][0], model.segments[0][1])

    def test_reset_drops_everything(self):
        beats = self.packet()
        good = self.packet(codewords=1, seed=5)
        data_start = 2 * dm.groups(dm.CB1) + 2
        model = dm.run(beats[:data_start + 84 + 50] + ["reset"] + beats[data_start:] + good)
        self.assertEqual(len(model.segments), 2)
        self.assertEqual(len(model.segments[0]), 1)
        self.assertEqual(model.segments[1], dm.run(good).segments[0])


if __name__ == "__main__":
    unittest.main()
