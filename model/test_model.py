import math
import pathlib
import sys
import unittest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
import prx_model as model


CASE_FILES = ("setup.hex", "stim.hex", "mid.hex", "check.hex", "results.hex")


def ratio_form(a1f, b1f, b2f, a2r, b1r, b2r, terms):
    edf, esf, rerf, exf, elf, retf, edr, esr, rerr, exr, elr, retr = terms
    erf, etf, err, etr = 1 / rerf, 1 / retf, 1 / rerr, 1 / retr
    n11 = (b1f / a1f - edf) / erf
    n21 = (b2f / a1f - exf) / etf
    n12 = (b1r / a2r - exr) / etr
    n22 = (b2r / a2r - edr) / err
    d = (1 + n11 * esf) * (1 + n22 * esr) - n21 * n12 * elf * elr
    s11 = (n11 * (1 + n22 * esr) - elf * n21 * n12) / d
    s21 = n21 * (1 + n22 * (esr - elf)) / d
    s12 = n12 * (1 + n11 * (esf - elr)) / d
    s22 = (n22 * (1 + n11 * esf) - elr * n21 * n12) / d
    return s11, s21, s12, s22


class SinCos(unittest.TestCase):
    def test_against_math(self):
        cosine, sine = model.sincos_table()
        turn = np.arange(1 << 18) / (1 << 18) * 2 * math.pi
        self.assertLessEqual(np.max(np.abs(cosine - 32767 * np.cos(turn))), 4)
        self.assertLessEqual(np.max(np.abs(sine - 32767 * np.sin(turn))), 4)
        self.assertLessEqual(np.max(np.abs(cosine)), 32767)

    def test_table_matches_scalar(self):
        cosine, sine = model.sincos_table()
        for angle in list(range(0, 1 << 18, 97)) + [0xFFFF, 0x10000, 0x1FFFF, 0x20000, 0x3FFFF]:
            self.assertEqual(model.sincos(angle), (cosine[angle], sine[angle]), angle)

    def test_registers_never_wrap(self):
        angle = np.arange(1 << 16, dtype=np.int64)
        x = np.full(angle.shape, model.CORDIC_X0, dtype=np.int64)
        y = np.zeros(angle.shape, dtype=np.int64)
        z = angle << 2
        for i in range(16):
            up = z >= 0
            x, y, z = (np.where(up, x - (y >> i), x + (y >> i)), np.where(up, y + (x >> i), y - (x >> i)),
                       np.where(up, z - model.ATAN[i], z + model.ATAN[i]))
            self.assertLess(max(np.max(np.abs(x)), np.max(np.abs(y))), 1 << 19)
            self.assertLess(np.max(np.abs(z)), 1 << 21)


class Cic(unittest.TestCase):
    def test_against_convolution(self):
        rng = np.random.RandomState(7)
        for rate in range(1, 17):
            response = model.cic_impulse_response(rate)
            self.assertEqual(len(response), 4 * (rate - 1) + 1)
            self.assertEqual(int(response.sum()), rate ** 4)
            samples = rng.randint(-(1 << 16), 1 << 16, size=40 * rate)
            direct = np.convolve(samples, response)[rate - 1:len(samples):rate]
            self.assertTrue(np.array_equal(model.cic_decimate(samples, rate), direct), rate)

    def test_full_scale(self):
        for value in (-(1 << 16), (1 << 16) - 1):
            output = model.cic_decimate(np.full(16 * 16, value), 16)
            self.assertEqual(int(output[-1]), value * 16 ** 4)

    def test_gate_on_constant_input(self):
        receiver = model.Receiver(delay_depth=64)
        for address, data in ((0x08, 5), (0x10, 1), (0x11, 2), (0x12, 3), (0x14, 2), (0x3F, 1)):
            receiver.write(address, data)
        adc = np.full(400, 1000, dtype=np.int64)
        receiver.wake(100, resets={104})
        wave_i, wave_q = receiver.waves(adc, 100, 4, resets={104})
        mixed = (1000 * model.sincos(0)[0]) >> 15
        self.assertEqual(list(wave_i), [3 * ((16 * mixed) >> 2)] * 4)
        self.assertTrue(np.all(wave_q <= 0) and np.all(wave_q > -3 * 16))


class Banks(unittest.TestCase):
    def test_mapping_is_a_bijection(self):
        words = {(model.bank_of(d, r, p), p) for d in (0, 1) for r in range(4) for p in range(512)}
        self.assertEqual(len(words), 8 * 512)
        for d in (0, 1):
            for p in range(512):
                self.assertEqual({model.bank_of(d, r, p) for r in range(4)}, set(range(4 * d, 4 * d + 4)))

    def test_raw_addresses(self):
        addresses = {model.raw_address(d, r, c, p) for d in (0, 1) for r in range(4) for c in (0, 1)
                     for p in range(512)}
        self.assertEqual(addresses, set(range(0x8000, 0xA000)))


class Correction(unittest.TestCase):
    def test_product_form_equals_ratio_form(self):
        rng = np.random.RandomState(8)
        for trial in range(2000):
            terms = gen_cases.random_terms(1000 + trial)
            waves = [complex(*rng.uniform(-1, 1, 2)) * 10 ** rng.uniform(3.6, 9) for _ in range(6)]
            product, _ = model.correct(*waves, terms)
            ratio = ratio_form(*waves, terms)
            for a, b in zip(product, ratio):
                self.assertLessEqual(abs(a - b), 1e-12 * max(1.0, abs(b)))

    def test_term_format(self):
        rng = np.random.RandomState(9)
        for _ in range(2000):
            value = complex(*rng.uniform(-1, 1, 2)) * 2.0 ** rng.uniform(-20, 20)
            word0, word1 = model.encode_term(value)
            self.assertEqual(word0 & 0x00FC0000, 0)
            self.assertLessEqual(abs(model.decode_term(word0, word1) - value), 2.0 ** -17 * 1.5 * abs(value))
        self.assertEqual(model.decode_term(0x01020000, 0x3FFFF), complex(-131072, -1) * 2.0 ** -16)


class CaseFiles(unittest.TestCase):
    def lines(self, folder, name, digits):
        text = (folder / name).read_text()
        self.assertTrue(text.endswith("\n"), f"{folder.name}/{name}")
        lines = text.splitlines()
        for number, line in enumerate(lines):
            self.assertRegex(line, f"^[0-9a-f]{{{digits}}}$", f"{folder.name}/{name}:{number + 1}")
        return lines

    def check_accesses(self, lines, where):
        self.assertEqual(lines[-1], "0" * 13, where)
        for line in lines[:-1]:
            self.assertIn(line[0], "12", where)

    def test_formats(self):
        folders = sorted(path for path in gen_cases.CASES.iterdir() if path.is_dir())
        self.assertEqual([folder.name for folder in folders], sorted(gen_cases.CASE_BUILDERS))
        for folder in folders:
            self.assertEqual(sorted(path.name for path in folder.iterdir()), sorted(CASE_FILES))
            self.check_accesses(self.lines(folder, "setup.hex", 13), f"{folder.name}/setup.hex")
            self.check_accesses(self.lines(folder, "check.hex", 13), f"{folder.name}/check.hex")

            stim = self.lines(folder, "stim.hex", 17)
            length = int(stim[0], 16)
            self.assertEqual(len(stim), length + 1, folder.name)
            self.assertLessEqual(max(int(line[0], 16) for line in stim[1:]), 7, folder.name)
            self.assertEqual(stim[-1][0], "0", folder.name)

            mid = self.lines(folder, "mid.hex", 20)
            self.assertEqual(mid[-1][:8], "ffffffff", folder.name)
            cycles = [int(line[:8], 16) for line in mid[:-1]]
            self.assertEqual(cycles, sorted(cycles), folder.name)
            self.assertTrue(all(cycle < length for cycle in cycles), folder.name)

            results = self.lines(folder, "results.hex", 22)
            self.assertEqual(results[-1], "f" * 22, folder.name)
            beats = results[:-1]
            self.assertEqual(len(beats) % 4, 0, folder.name)
            position = 0
            for index, beat in enumerate(beats):
                flags, pos = int(beat[:2], 16), int(beat[2:6], 16)
                self.assertEqual(flags & 0xF8, 0, folder.name)
                self.assertEqual(flags & 3, index % 4, folder.name)
                self.assertEqual(pos, position, folder.name)
                last = bool(flags & 4)
                self.assertTrue(not last or index % 4 == 3, folder.name)
                if index % 4 == 3:
                    position = 0 if last else position + 1
            self.assertTrue(not beats or int(beats[-1][:2], 16) & 4, folder.name)

    def test_cases_are_current(self):
        for name, files in gen_cases.build_all().items():
            for file_name, text in files.items():
                self.assertEqual((gen_cases.CASES / name / file_name).read_text(), text, f"{name}/{file_name}")


if __name__ == "__main__":
    unittest.main(verbosity=2)
