# CC-ALF model checks

import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ccalf_model as model  # noqa: E402
import gen_expected  # noqa: E402
import gen_lambda_case  # noqa: E402
import stimulus  # noqa: E402


def upper(entries):
    """28 S values in dump order from {(i, j): value}."""
    values = [0] * model.R_COUNT
    for (i, j), value in entries.items():
        values[model.PAIR_INDEX[i, j]] = value
    return values


def description(**fields):
    desc = dict(width=128, height=16, **{"lambda": 0x3840}, passes=4, dump=0, enable=1,
                kind=0, seed=1, cut=0, core_reset_before=0)
    desc.update(fields)
    return desc


class Divider(unittest.TestCase):

    def test_signs_and_clamp(self):
        self.assertEqual(model.qdiv(7, 2, 24), 3)
        self.assertEqual(model.qdiv(-7, 2, 24), -3)
        self.assertEqual(model.qdiv(0, 5, 24), 0)
        self.assertEqual(model.qdiv(1 << 30, 1, 24), (1 << 24) - 1)
        self.assertEqual(model.qdiv(-(1 << 30), 1, 24), -(1 << 24))
        self.assertEqual(model.qdiv(-(1 << 24) * 3, 3, 24), -(1 << 24))
        self.assertEqual(model.qdiv((1 << 24) * 3 - 1, 3, 24), (1 << 24) - 1)


class Solve(unittest.TestCase):

    def test_two_by_two(self):
        # x = (0.25, 0.5): B = A x
        S = upper({(0, 0): 1000, (0, 1): 500, (1, 1): 1000})
        B = [500, 625, 0, 0, 0, 0, 0]
        g, active, A, b = model.solve(S, B)
        self.assertEqual(active, [1, 1, 0, 0, 0, 0, 0])
        self.assertEqual(g, [32, 64, 0, 0, 0, 0, 0])
        self.assertEqual(A, S)
        self.assertEqual(b, B)
        self.assertEqual(model.quantize(g, active, A, b), [32, 64, 0, 0, 0, 0, 0])

    def test_singular(self):
        # Taps 1 and 2 identical: tap 2 loses its pivot
        S = upper({(1, 1): 1000, (1, 2): 1000, (2, 2): 1000})
        B = [0, 500, 500, 0, 0, 0, 0]
        g, active, A, b = model.solve(S, B)
        self.assertEqual(active, [0, 1, 0, 0, 0, 0, 0])
        self.assertEqual(g, [0, 64, 0, 0, 0, 0, 0])
        self.assertEqual(model.quantize(g, active, A, b), [0, 64, 0, 0, 0, 0, 0])

    def test_all_zero(self):
        g, active, A, b = model.solve([0] * 28, [0] * 7)
        self.assertEqual(g, [0] * 7)
        self.assertEqual(active, [0] * 7)
        self.assertEqual(model.quantize(g, active, A, b), [0] * 7)

    def test_pivot_threshold(self):
        g, active, _, _ = model.solve(upper({(0, 0): 16}), [16, 0, 0, 0, 0, 0, 0])
        self.assertEqual((g[0], active[0]), (0, 0))
        g, active, _, _ = model.solve(upper({(0, 0): 17}), [17, 0, 0, 0, 0, 0, 0])
        self.assertEqual((g[0], active[0]), (127, 1))

    def test_wrap(self):
        self.assertEqual(model.wrap((1 << 31) + 5, 32), -(1 << 31) + 5)
        self.assertEqual(model.wrap(-(1 << 39) - 1, 40), (1 << 39) - 1)
        self.assertEqual(model.wrap(-7, 64), -7)

    def test_normalization(self):
        # bitlen(3 * 2^21) = 23, so s = 3
        S = upper({(0, 0): 3 << 21, (0, 1): -(1 << 20) - 5, (1, 1): 100})
        B = [-(1 << 40), (1 << 36) + 9, 0, 0, 0, 0, 0]
        _, _, A, b = model.solve(S, B)
        self.assertEqual(A[model.PAIR_INDEX[0, 0]], 3 << 18)
        self.assertEqual(A[model.PAIR_INDEX[0, 1]], -(1 << 17) - 1)
        self.assertEqual(A[model.PAIR_INDEX[1, 1]], 12)
        self.assertEqual(b[:2], [-(1 << 30), (1 << 30) - 1])


class Quantize(unittest.TestCase):

    def test_start_levels(self):
        expected = {0: 0, 1: 1, 3: 2, -3: -2, 5: 4, 6: 4, 7: 8, 12: 8, 13: 16,
                    48: 32, 49: 64, 63: 64, 64: 64, 127: 64, -100: -64}
        for g, level in expected.items():
            self.assertEqual(model.nearest_level(g), level, f"g = {g}")

    def test_inactive_tap_stays_zero(self):
        S = upper({(0, 0): 1000, (1, 1): 10})
        g, active, A, b = model.solve(S, [1000, 1000, 0, 0, 0, 0, 0])
        self.assertEqual(active[1], 0)
        self.assertEqual(model.quantize(g, active, A, b)[1], 0)


class Select(unittest.TestCase):

    def test_rate(self):
        self.assertEqual([model.rate_bits(m, 1) for m in range(2)], [1, 1])
        self.assertEqual([model.rate_bits(m, 4) for m in range(5)], [1, 2, 3, 4, 4])

    def test_distortion(self):
        R = upper({(0, 0): 10, (0, 1): 3, (1, 1): 5})
        E = [7, -2, 0, 0, 0, 0, 0]
        f = [2, -1, 0, 0, 0, 0, 0]
        # 4*10 + 1*5 + 2*2*(-1)*3 - 256*(14 + 2)
        self.assertEqual(model.distortion(R, E, f), 40 + 5 - 12 - 4096)

    def test_off_wins_tie(self):
        # Equal costs keep the CTU off
        lam = 4
        R = upper({})
        E = [16, 0, 0, 0, 0, 0, 0]
        f = [1, 0, 0, 0, 0, 0, 0]
        self.assertEqual(model.select_costs(R, E, [f], lam), [4096, 0])
        E = [0, 0, 0, 0, 0, 0, 0]
        self.assertEqual(model.select(R, E, [f], lam), 0)
        R = upper({(0, 0): -1})
        self.assertEqual(model.select(R, E, [f], lam), 1)


class Decide(unittest.TestCase):

    def test_all_zero_statistics(self):
        stats = [[0] * 35 for _ in range(6)]
        self.assertEqual(model.decide_component(stats, 0x3840, 4), ([], [0] * 6, 2))
        self.assertEqual(model.decide_component(stats, 0x3840, 1), ([], [0] * 6, 1))

    def test_one_class_kept(self):
        # Four CTUs with the 2x2 system, classes 1 to 4 give the same filter
        one = upper({(0, 0): 1000, (0, 1): 500, (1, 1): 1000}) + [500, 625, 0, 0, 0, 0, 0]
        filters, indices, passes = model.decide_component([one] * 4, 0, 8)
        self.assertEqual(filters, [[32, 64, 0, 0, 0, 0, 0]])
        self.assertEqual(indices, [1, 1, 1, 1])
        self.assertEqual(passes, 2)


class Window(unittest.TestCase):

    def test_rows_inside_a_slice(self):
        # HEIGHT 512, slice 0 is rows 0 to 255
        cases = {120: (119, 121, 122), 122: (121, 123, 123), 124: (124, 124, 124),
                 126: (125, 127, 128), 248: (247, 249, 250), 250: (249, 251, 251),
                 252: (252, 252, 252), 254: (253, 255, 255), 0: (0, 1, 2)}
        for y, rows in cases.items():
            self.assertEqual(model.window_rows(y, 0, 255, 512), rows, f"y = {y}")

    def test_rows_at_slice_top(self):
        self.assertEqual(model.window_rows(256, 256, 511, 512), (256, 257, 258))
        self.assertEqual(model.window_rows(510, 256, 511, 512), (509, 511, 511))

    def test_last_ctu_row_of_120(self):
        # HEIGHT 376: the last CTU row is 256 to 375, the rule is off there
        self.assertTrue(model.boundary_applies(250, 376))
        self.assertFalse(any(model.boundary_applies(y, 376) for y in range(256, 376)))
        self.assertEqual(model.window_rows(252, 0, 255, 376), (252, 252, 252))
        self.assertEqual(model.window_rows(374, 256, 375, 376), (373, 375, 375))
        self.assertEqual(model.window_rows(256, 256, 375, 376), (256, 257, 258))

    def test_last_ctu_row_of_128(self):
        # HEIGHT 384: the last CTU row is 256 to 383, the rule applies
        self.assertTrue(all(model.boundary_applies(y, 384) for y in range(256, 384)))
        self.assertEqual(model.window_rows(376, 256, 383, 384), (375, 377, 378))
        self.assertEqual(model.window_rows(378, 256, 383, 384), (377, 379, 379))
        self.assertEqual(model.window_rows(380, 256, 383, 384), (380, 380, 380))
        self.assertEqual(model.window_rows(382, 256, 383, 384), (381, 383, 383))

    def test_rows_of_short_pictures(self):
        # Rule off in a last CTU row of 124 rows, on above a row of 8
        self.assertFalse(model.boundary_applies(122, 124))
        self.assertTrue(model.boundary_applies(122, 128))
        self.assertTrue(model.boundary_applies(122, 136))
        self.assertEqual(model.window_rows(122, 0, 135, 136), (121, 123, 123))

    def test_row_lists_match_positions(self):
        for width, height, kind in ((192, 384, 0), (128, 376, 0), (256, 136, 1)):
            picture = stimulus.make_picture(width, height, kind, 5)
            for slice_number in range(model.slice_count(height)):
                for yc, d, t_cb, t_cr in model.window(picture, slice_number):
                    for xc in range(width // 2):
                        direct = model.position_window(picture, slice_number, xc, yc)
                        self.assertEqual(([tap[xc] for tap in d], t_cb[xc], t_cr[xc]), direct,
                                         f"{width} x {height} position ({xc}, {yc})")


class Statistics(unittest.TestCase):

    def brute_force(self, picture, slice_number):
        top, bottom = model.slice_bounds(picture.height, slice_number)
        columns, rows = model.ctu_grid(picture.width, picture.height, slice_number)
        stats = [[0] * 42 for _ in range(columns * rows)]
        for yc in range(top // 2, bottom // 2 + 1):
            for xc in range(picture.width // 2):
                d, t_cb, t_cr = model.position_window(picture, slice_number, xc, yc)
                n = (2 * yc - top) // 128 * columns + xc // 64
                products = ([d[i] * d[j] for i, j in model.PAIRS]
                            + [v * t_cb for v in d] + [v * t_cr for v in d])
                stats[n] = [a + p for a, p in zip(stats[n], products)]
        return stats

    def test_against_positions(self):
        picture = stimulus.make_picture(192, 376, 0, 11)
        for slice_number in (0, 1):
            self.assertEqual(model.ctu_statistics(picture, slice_number),
                             self.brute_force(picture, slice_number))

    def test_colour_bar_slice(self):
        # 16-sample bars: only the bar edges at x = 16, 32, .. 112 differ, on taps 1 and 3
        picture = stimulus.make_picture(128, 16, stimulus.KIND_BARS, 3)
        [stats] = model.ctu_statistics(picture, 0)
        edge = [xc for xc in range(64) if xc % 8 == 0 and xc]
        square = 128 * 128 * len(edge) * 8
        expected_r = upper({(1, 1): square, (1, 3): square, (3, 3): square})
        self.assertEqual(stats[:28], expected_r)
        for component, offset in ((0, model.E_CB), (1, model.E_CR)):
            t_sum = sum(picture.original[component][yc][xc] - picture.alf[component][yc][xc]
                        for yc in range(8) for xc in edge)
            self.assertEqual(stats[offset:offset + 7], [0, -128 * t_sum, 0, -128 * t_sum, 0, 0, 0])

            # Tap 3 repeats tap 1 and drops out
            g, active, _, _ = model.solve(stats[:28], stats[offset:offset + 7])
            self.assertEqual(active, [0, 1, 0, 0, 0, 0, 0])
            x1 = model.qdiv((-128 * t_sum) << 16, square, 30)
            self.assertEqual(g, [0, (x1 + 256) >> 9, 0, 0, 0, 0, 0])

    def test_black_picture(self):
        picture = stimulus.make_picture(256, 16, stimulus.KIND_BLACK, 0)
        self.assertEqual(model.ctu_statistics(picture, 0), [[0] * 42, [0] * 42])


class Stimulus(unittest.TestCase):

    def test_hash_row(self):
        self.assertEqual(stimulus.mix(0), 0)
        self.assertEqual(stimulus.hash_row(9, 2, 7, 5), [stimulus.h(9, 2, x, 7) for x in range(5)])

    def test_natural_targets(self):
        width, height, seed = 256, 16, 4
        picture = stimulus.make_picture(width, height, 0, seed)
        for component in (0, 1):
            for yc in range(height // 2):
                for xc in range(width // 2):
                    e = stimulus.tap_differences(picture.luma, xc, yc, width, height)
                    u = (xc // 64) % 4
                    row = stimulus.TARGET_TABLE[u if component == 0 else (u + 1) % 4]
                    sign = 1 if component == 0 else -1
                    q = ((sign * sum(t * v for t, v in zip(row, e))) >> 7) \
                        + (stimulus.h(seed, 3 + component, xc, yc) & 31) - 16
                    o = 200 + (stimulus.h(seed, 1 + component, xc, yc) & 511)
                    self.assertEqual(picture.original[component][yc][xc], o)
                    self.assertEqual(picture.alf[component][yc][xc], min(max(o - q, 0), 1023))

    def test_beat_fields(self):
        picture = stimulus.make_picture(128, 16, 0, 2)
        beat = stimulus.sample_beat(picture, 3, 5)
        self.assertEqual((beat >> 10) & 1023, picture.luma[6][21])
        self.assertEqual((beat >> 40) & 1023, picture.luma[7][20])
        self.assertEqual((beat >> 90) & 1023, picture.alf[0][3][11])
        self.assertEqual((beat >> 150) & 1023, picture.original[1][3][11])


class Messages(unittest.TestCase):

    def test_lengths_and_headers(self):
        desc = description(width=1088, height=256, kind=2, dump=1, passes=3)
        [message] = model.run_case([desc])
        self.assertEqual((message.ctus, message.columns), (18, 9))
        self.assertEqual(len(message.beats), 11 + 2 * 2 + 24 * 18)
        self.assertEqual(len(message.beats), model.message_beats(18, 1))
        self.assertEqual([b[0] for b in message.beats].count(1), 1)
        self.assertEqual(message.beats[0][0], 1)
        self.assertEqual(message.beats[-1][1], 1)
        self.assertEqual(message.beats[0][2], (0xA5 << 56) | (1 << 32) | (9 << 27) | (18 << 21))
        # Black content: off everywhere after two passes
        self.assertEqual(message.beats[1][2], (0x5A << 56) | (2 << 3))
        self.assertEqual(message.beats[8][2], (0x5A << 56) | (1 << 7) | (2 << 3))
        self.assertEqual(message.limit, 3 * (60 * 18 + 12800) + 24 * 18 + 128)

    def test_dump_layout(self):
        stats = [list(range(-20, 22))]
        words = model.dump_words(stats)
        self.assertEqual(len(words), 24)
        value = sum(w << (64 * q) for q, w in enumerate(words[4:8]))
        fields = [(value >> (36 * j)) & ((1 << 36) - 1) for j in range(7)]
        self.assertEqual(fields, [(v & ((1 << 36) - 1)) for v in range(-13, -6)])
        self.assertEqual(value >> 252, 0)

    def test_cut_and_numbering(self):
        # 128 x 512: slice 0 is complete after (128 + 1) * 32 beats
        pictures = [description(height=512, cut=4127), description(height=512, cut=4128),
                    description(enable=0), description(height=512),
                    description(core_reset_before=1)]
        found = [(m.picture, m.slice) for m in model.run_case(pictures)]
        self.assertEqual(found, [(1, 0), (3, 0), (3, 1), (0, 0)])
        self.assertEqual(model.kept_slices(128, 512, 8191), [0])
        self.assertEqual(model.kept_slices(128, 512, 8192), [0, 1])

    def test_exp_file(self):
        with tempfile.TemporaryDirectory() as folder:
            pics = os.path.join(folder, "pair.pics")
            with open(pics, "w") as handle:
                handle.write("// two pictures\n")
                handle.write("00000080 00000010 00003840 00000004 00000000 00000001 "
                             "00000000 00000001 00000000 00000000\n")
                handle.write("00000080 00000010 00000010 00000002 00000001 00000001 "
                             "00000001 00000002 00000000 00000000 // bars\nFFFFFFFF\n")
            gen_expected.generate(pics)
            with open(os.path.join(folder, "pair.exp")) as handle:
                lines = handle.read().splitlines()
        self.assertIn("generated", lines[0])
        self.assertIn("pair.pics", lines[0])
        self.assertIn("// picture 0 slice 0", lines)
        self.assertIn("// picture 1 slice 0", lines)
        words = [int(line, 16) for line in lines if not line.startswith("//")]
        self.assertTrue(all(len(line) == 17 for line in lines if not line.startswith("//")))
        self.assertEqual(words[-1], 1 << 67)
        self.assertEqual(len(words), 13 + 37 + 1)
        self.assertEqual([w >> 64 for w in words[:13]], [2] + [0] * 11 + [1])

    def test_bad_pics(self):
        with tempfile.TemporaryDirectory() as folder:
            pics = os.path.join(folder, "bad.pics")
            with open(pics, "w") as handle:
                handle.write("00000080 00000010 00003840 00000009 00000000 00000001 "
                             "00000000 00000001 00000000 00000000\nFFFFFFFF\n")
            with self.assertRaises(ValueError):
                model.read_pics(pics)


class LambdaCase(unittest.TestCase):

    def test_bit_11_changes_the_message(self):
        pictures = model.read_pics(gen_lambda_case.CASE)
        self.assertEqual(len(pictures), 1)
        desc = pictures[0]
        self.assertTrue(desc["lambda"] & (1 << 11))
        faulty = dict(desc, **{"lambda": desc["lambda"] & ~(1 << 11)})
        good = [m.beats for m in model.run_case([desc])]
        bad = [m.beats for m in model.run_case([faulty])]
        self.assertNotEqual(good, bad)

    def test_gap_between_rate_terms(self):
        # Rebuild the file from its own picture, header figures included
        desc = model.read_pics(gen_lambda_case.CASE)[0]
        stats, beats = gen_lambda_case.message_changes(desc["width"], desc["seed"])
        self.assertGreater(beats, 0)
        split = gen_lambda_case.split_ctus(stats)[0]
        gap, rate_fault, rate_good = gen_lambda_case.describe(split)
        self.assertLess(rate_fault, gap)
        self.assertLessEqual(gap, rate_good)
        with open(gen_lambda_case.CASE) as handle:
            self.assertEqual(handle.read(), gen_lambda_case.case_text(desc["width"], desc["seed"], split))


if __name__ == "__main__":
    unittest.main(verbosity=2)
