# ============================================================================
# test_admiral_model.py  --  unit tests of the reference model
# ============================================================================

import random
import tempfile
import unittest
from pathlib import Path

import numpy as np

import admiral_model as model
import vectors
import window

WHITE = 0xFFFFFF
BLACK = 0x000000


def grey(level):
    return (level << 16) | (level << 8) | level


# ----------------------------------------------------------------------------
# Scalar forms of the rules, written loop by loop
# ----------------------------------------------------------------------------

def scalar_tags(frame, regs):
    lines = len(frame)
    width = len(frame[0])
    tags = [[0] * width for _ in range(lines)]
    for n in range(lines):
        run = 0
        for x in range(width):
            if x > 0 and frame[n][x] == frame[n][x - 1]:
                run = min(run + 1, 15)
            else:
                run = 0
            window = []
            for i in (3, 2, 1, 0):
                line = n - i if n - i >= 0 else n
                row = []
                for d in (-1, 0, 1):
                    column = x + d
                    if column < 0 or column > width - 1:
                        column = x
                    row.append(frame[line][column])
                window.append(row)
            above = tags[n - 1][x] if n > 0 else 0
            tags[n][x] = model.window_tag(window, run, above, regs)
    return tags


def scalar_pixel(regs, frame, tags, vertical, horizontal, h_taps, k, j, state):
    ypos = regs.v_init + k * regs.v_step
    xpos = regs.h_init + j * regs.h_step
    m, pv = ypos // 16384, (ypos // 512) % 32
    c, ph = xpos // 16384, (xpos // 512) % 32
    line = lambda v: min(max(v, 0), regs.height - 1)
    column = lambda v: min(max(v, 0), regs.width - 1)

    if j == 0:
        state.update(left=0, region=0, count=0)
    votes = sum(tags[line(m - 1 + t)][column(c)] >> 7 for t in range(4))
    sharp = int(votes + state["left"] + state["region"] >= regs.cls_sharp)
    if j % 32 == 31:
        total = state["count"] + sharp
        if total >= regs.reg_hi:
            state["region"] = 1
        elif total <= regs.reg_lo:
            state["region"] = 0
        state["count"] = 0
    else:
        state["count"] += sharp
    state["left"] = sharp

    cv = model.unpack_taps(vertical.get(sharp * 32 + pv, 0), 4)
    ch = model.unpack_taps(horizontal.get(sharp * 32 + ph, 0), h_taps)
    offset = -((h_taps - 1) >> 1)
    result = 0
    for shift in (16, 8, 0):
        columns = []
        for u in range(h_taps):
            total = sum(cv[t] * ((frame[line(m - 1 + t)][column(c + offset + u)] >> shift) & 255)
                        for t in range(4))
            columns.append(min(max((total + 128) // 256, 0), 255))
        total = sum(ch[u] * columns[u] for u in range(h_taps))
        result |= min(max((total + 128) // 256, 0), 255) << shift
    return result


# ----------------------------------------------------------------------------
# Classifier
# ----------------------------------------------------------------------------

class LumaTest(unittest.TestCase):

    def test_rounding(self):
        self.assertEqual(model.luma(WHITE), 255)
        self.assertEqual(model.luma(0x010000), 0)
        self.assertEqual(model.luma(0x020000), 1)
        self.assertEqual(model.luma(0x000100), 1)
        self.assertEqual(model.luma(0x5A3CC3), 101)
        self.assertEqual(model.luma(0xA5C33C), 154)


class TagRuleTest(unittest.TestCase):

    def setUp(self):
        self.regs = model.Registers()
        self.edge = [[BLACK, WHITE, WHITE] for _ in range(4)]

    def test_uniform_window(self):
        window = [[grey(90)] * 3 for _ in range(4)]
        self.assertEqual(model.window_tag(window, 15, 0x00, self.regs), 0x00)
        self.assertEqual(model.window_tag(window, 15, 0x40, self.regs), 0x30)

    def test_edge_raises_confidence(self):
        self.assertEqual(model.window_tag(self.edge, 0, 0x00, self.regs), 0x1F)

    def test_text_set_at_five(self):
        self.assertEqual(model.window_tag(self.edge, 0, 0x40, self.regs), 0xDF)
        self.assertEqual(model.window_tag(self.edge, 0, 0x30, self.regs), 0x4F)

    def test_text_held_down_to_three(self):
        uniform = [[WHITE] * 3 for _ in range(4)]
        self.assertEqual(model.window_tag(uniform, 0, 0xC0, self.regs), 0xB0)
        self.assertEqual(model.window_tag(uniform, 0, 0xB0, self.regs), 0x20)

    def test_confidence_saturates(self):
        uniform = [[WHITE] * 3 for _ in range(4)]
        self.assertEqual(model.window_tag(self.edge, 0, 0xF0, self.regs), 0xFF)
        self.assertEqual(model.window_tag(uniform, 0, 0x00, self.regs), 0x00)

    def test_gradient_threshold(self):
        for level, expected in ((47, 0x02), (48, 0x13)):
            window = [[BLACK, grey(level), grey(level)] for _ in range(4)]
            self.assertEqual(model.window_tag(window, 0, 0x00, self.regs), expected)

    def test_run_alone_makes_event(self):
        # Only the right neighbour equals the centre, so eq is 1 and the run decides
        window = [[grey(200), grey(200), grey(200)] for _ in range(3)] + [[BLACK, grey(100), grey(100)]]
        self.assertEqual(model.window_tag(window, 3, 0x00, self.regs) & 0x70, 0x00)
        self.assertEqual(model.window_tag(window, 4, 0x00, self.regs) & 0x70, 0x10)

    def test_run_saturates(self):
        runs = model.line_runs(np.array([7] * 20 + [8, 8, 9], dtype=np.int64))
        self.assertEqual(runs.tolist(), list(range(16)) + [15] * 4 + [0, 1, 0])

    def test_replacement_at_frame_edges(self):
        # Line 1: lines -1 and -2 are replaced by line 1 itself, not by line 0
        # Pixel (1, 0) reads columns 0, 0, 1 of lines 1, 1, 0, 1, so eq is 8
        frame = np.array([[grey(10), grey(10), grey(10)],
                          [grey(200), grey(200), grey(10)]], dtype=np.int64)
        for cls_eq, confidence in ((9, 0), (8, 2)):
            regs = model.Registers(width=3, height=2, cls_grad=0, cls_eq=cls_eq, cls_run=15)
            tags = model.classify_frame(frame, regs)
            self.assertEqual(tags[1, 0] >> 4 & 7, confidence)

    def test_vector_form_matches_scalar_form(self):
        generator = random.Random(5)
        palette = [grey(0), grey(255), 0x3060C0, 0x3060C1, 0xC08020]
        frame = [[generator.choice(palette) for _ in range(23)] for _ in range(9)]
        for regs in (model.Registers(), model.Registers(cls_eq=2, cls_run=1, cls_grad=20)):
            expected = scalar_tags(frame, regs)
            self.assertEqual(model.classify_frame(frame, regs).tolist(), expected)


# ----------------------------------------------------------------------------
# Positions and class decision
# ----------------------------------------------------------------------------

class PositionTest(unittest.TestCase):

    def test_negative_positions_floor(self):
        c, ph = model.position(-6554, 3277, np.arange(3))
        self.assertEqual(c.tolist(), [-1, -1, 0])
        self.assertEqual(ph.tolist(), [19, 25, 0])

    def test_clamp(self):
        self.assertEqual(model.clamp_index(np.array([-2, 0, 5, 9]), 6).tolist(), [0, 0, 5, 5])

    def test_scale_registers(self):
        values = model.scale_registers(320, 180)
        self.assertEqual((values["h_step"], values["h_init"]), (3277, -6554))
        values = model.scale_registers(2048, 1200)
        self.assertEqual((values["h_step"], values["h_init"], values["v_step"], values["v_init"]),
                         (20972, 2294, 21845, 2730))

    def test_register_round_trip(self):
        regs = model.Registers(**model.scale_registers(320, 180), cls_sharp=1, reg_hi=18, reg_lo=6)
        self.assertEqual(model.Registers.from_writes(regs.writes()), regs)


class ClassDecisionTest(unittest.TestCase):

    def test_left_neighbour_holds_sharp(self):
        regs = model.Registers(reg_hi=31, reg_lo=0)
        classes = model.class_decision([3, 2, 2, 1, 2], regs)
        self.assertEqual(classes.tolist(), [1, 1, 1, 0, 0])

    def test_region_hysteresis(self):
        regs = model.Registers()
        votes = [3] * 32 + [1] * 32 + [0] * 32 + [2] * 32
        classes = model.class_decision(votes, regs)
        self.assertEqual(classes.tolist(), [1] * 64 + [0] * 64)

    def test_region_needs_high_count(self):
        regs = model.Registers(reg_hi=20, reg_lo=8)
        votes = [3] * 19 + [0] * 13 + [2] * 32
        classes = model.class_decision(votes, regs)
        self.assertEqual(classes[32:].tolist(), [0] * 32)
        votes = [3] * 20 + [0] * 12 + [2] * 32
        classes = model.class_decision(votes, regs)
        self.assertEqual(classes[32:].tolist(), [1] * 32)

    def test_region_total_includes_last_pixel(self):
        regs = model.Registers(reg_hi=20, reg_lo=8)
        classes = model.class_decision([0] * 12 + [3] * 20 + [1] * 32, regs)
        self.assertEqual(classes.tolist(), [0] * 12 + [1] * 52)
        classes = model.class_decision([0] * 13 + [3] * 19 + [1] * 32, regs)
        self.assertEqual(classes.tolist(), [0] * 13 + [1] * 19 + [0] * 32)

    def test_region_clears_at_low_count(self):
        regs = model.Registers(reg_hi=20, reg_lo=8)
        votes = [3] * 32 + [0] + [2] * 8 + [0] * 23 + [2] * 32
        classes = model.class_decision(votes, regs)
        self.assertEqual(classes[32:].tolist(), [0] + [1] * 8 + [0] * 23 + [0] * 32)
        regs.reg_lo = 7
        classes = model.class_decision(votes, regs)
        self.assertEqual(classes[64:].tolist(), [1] * 32)


# ----------------------------------------------------------------------------
# Coefficients and filters
# ----------------------------------------------------------------------------

class CoefficientTest(unittest.TestCase):

    def test_pack_round_trip(self):
        taps = [-512, 511, -1, 0, 256, -37]
        self.assertEqual(model.unpack_taps(model.pack_taps(taps), 6), taps)
        self.assertEqual(model.pack_taps([1, -1]), 0x000FFC01)
        with self.assertRaises(ValueError):
            model.pack_taps([512])

    def test_kernels_sum_to_unity(self):
        for count in range(3, 7):
            for sharp in (0, 1):
                for phase in range(model.PHASES):
                    taps = vectors.kernel_taps(sharp, phase, count)
                    self.assertEqual(sum(taps), model.TAP_UNITY)
                    self.assertTrue(all(-512 <= tap <= 511 for tap in taps))
        self.assertEqual(vectors.kernel_taps(1, 0, 4), [0, 256, 0, 0])


class FilterTest(unittest.TestCase):

    def test_round_shift(self):
        values = np.array([127, 128, -128, -129, 255 * 256 + 127, 255 * 256 + 128])
        self.assertEqual(model.round_shift(values).tolist(), [0, 1, 0, -1, 255, 256])

    def test_identity_at_unit_scale(self):
        regs = model.Registers(width=1600, height=4, h_step=16384, v_step=16384)
        generator = np.random.default_rng(3)
        frame = generator.integers(0, 1 << 24, size=(4, 1600))
        words = {address: model.pack_taps([0, 256, 0, 0]) for address in (0, 32)}
        tags = model.classify_frame(frame, regs)
        line, detail = model.output_line(1, regs, frame, tags, words, words, 4)
        self.assertEqual(line.tolist(), frame[1].tolist())
        self.assertEqual(detail["clamped"], 0)

    def test_overshoot_clamps(self):
        regs = model.Registers(width=8, height=4, h_step=16384, h_init=8192, v_step=16384)
        frame = np.array([[BLACK] * 4 + [WHITE] * 4] * 4, dtype=np.int64)
        words = {address: model.pack_taps([-20, 148, 148, -20]) for address in range(64)}
        tags = model.classify_frame(frame, regs)
        line, detail = model.output_line(0, regs, frame, tags, words, words, 4)
        self.assertGreater(detail["clamped"], 0)
        self.assertEqual(line[2], BLACK)
        self.assertEqual(line[3], grey(128))
        self.assertEqual(line[4], WHITE)

    def test_vector_form_matches_scalar_form(self):
        generator = random.Random(9)
        for h_taps in (3, 4, 6):
            regs = model.Registers(width=37, height=11, h_step=5000, h_init=-7000,
                                   v_step=9000, v_init=-3000, cls_grad=10, cls_sharp=2,
                                   reg_hi=6, reg_lo=2)
            palette = [generator.randrange(1 << 24) for _ in range(4)]
            frame = [[generator.choice(palette) for _ in range(37)] for _ in range(11)]
            vertical = {a: model.pack_taps([generator.randrange(-300, 400) for _ in range(4)])
                        for a in range(64)}
            horizontal = {a: model.pack_taps([generator.randrange(-300, 400) for _ in range(h_taps)])
                          for a in range(64)}
            tags = model.classify_frame(frame, regs)
            for k in (0, 3, 8):
                line, _ = model.output_line(k, regs, frame, tags, vertical, horizontal, h_taps)
                state = {}
                expected = [scalar_pixel(regs, frame, tags, vertical, horizontal, h_taps, k, j, state)
                            for j in range(model.OUT_W)]
                self.assertEqual(line.tolist(), expected)


# ----------------------------------------------------------------------------
# 6-bit output
# ----------------------------------------------------------------------------

class DitherTest(unittest.TestCase):

    def block(self, value, frame_count):
        return model.output_6bit(np.full((2, 2), value), frame_count, True).tolist()

    def test_threshold_table(self):
        y, x = np.indices((2, 2))
        tables = [[[0, 2], [3, 1]], [[1, 3], [0, 2]], [[2, 0], [1, 3]], [[3, 1], [2, 0]]]
        for frame_count, table in enumerate(tables):
            self.assertEqual(model.dither_threshold(x, y, frame_count).tolist(), table)
            self.assertEqual(model.dither_threshold(x, y, frame_count + 4).tolist(), table)

    def test_one_pixel_lit_in_each_frame(self):
        # v = 1 gives code 1 only where t = 3
        lit = 0x040404
        self.assertEqual(self.block(grey(1), 0), [[0, 0], [lit, 0]])
        self.assertEqual(self.block(grey(1), 1), [[0, lit], [0, 0]])
        self.assertEqual(self.block(grey(1), 2), [[0, 0], [0, lit]])
        self.assertEqual(self.block(grey(1), 3), [[lit, 0], [0, 0]])

    def test_rows_are_lines(self):
        line_one = [grey(1)] * 4
        line_three = [grey(3)] * 4
        self.assertEqual(model.output_6bit(line_one, 0, True, first_line=0).tolist(), [0] * 4)
        self.assertEqual(model.output_6bit(line_one, 0, True, first_line=1).tolist(),
                         [0x040404, 0, 0x040404, 0])
        self.assertEqual(model.output_6bit(line_three, 0, True, first_line=2).tolist(),
                         [0, 0x040404, 0, 0x040404])
        self.assertEqual(model.output_6bit(line_three, 0, True, first_line=3).tolist(), [0x040404] * 4)

        generator = np.random.default_rng(4)
        frame = generator.integers(0, 1 << 24, size=(5, 6))
        whole = model.output_6bit(frame, 3, True, first_line=7)
        for y in range(5):
            self.assertEqual(whole[y].tolist(),
                             model.output_6bit(frame[y], 3, True, first_line=7 + y).tolist())

    def test_ramp(self):
        ramp = [grey(v) for v in range(8)]
        codes = model.output_6bit(ramp, 0, True, first_line=0) & 0xFF
        self.assertEqual((codes >> 2).tolist(), [0, 0, 0, 1, 1, 1, 1, 2])
        codes = model.output_6bit(ramp, 2, True, first_line=1) & 0xFF
        self.assertEqual((codes >> 2).tolist(), [0, 1, 0, 1, 1, 2, 1, 2])

    def test_rounding(self):
        # Pixel (0, 0) has t = F
        for value, codes in ((128, [32, 32, 32, 32]), (129, [32, 32, 32, 33]),
                             (130, [32, 32, 33, 33]), (131, [32, 33, 33, 33])):
            seen = [self.block(grey(value), frame_count)[0][0] for frame_count in range(4)]
            self.assertEqual(seen, [grey(code << 2) for code in codes])

    def test_four_frames_average(self):
        # The four codes of a pixel add up to v, held at 4 x 63 from 253 up
        for value in range(256):
            total = sum(np.array(self.block(grey(value), frame_count)) & 0xFF for frame_count in range(4))
            self.assertEqual((total >> 2).tolist(), [[min(value, 252)] * 2] * 2)

    def test_saturation(self):
        for frame_count in range(4):
            self.assertEqual(self.block(grey(255), frame_count), [[0xFCFCFC] * 2] * 2)
            self.assertEqual(self.block(grey(253), frame_count), [[0xFCFCFC] * 2] * 2)
        self.assertEqual(self.block(grey(251), 0), [[0xF8F8F8, 0xFCFCFC], [0xFCFCFC, 0xFCFCFC]])

        # G = 253 where t = 3 gives 256 >> 2, held at 63 with no carry into R
        self.assertEqual(self.block(0x00FD00, 0)[1][0], 0x00FC00)

    def test_colours_apart(self):
        # The background colour of the bench case, frame count 1
        self.assertEqual(self.block(0xFD8102, 1), [[0xFC8000, 0xFC8404], [0xFC8000, 0xFC8004]])

    def test_low_bits_zero(self):
        generator = np.random.default_rng(6)
        frame = generator.integers(0, 1 << 24, size=(4, 64))
        for frame_count in range(4):
            result = model.output_6bit(frame, frame_count, True)
            self.assertFalse(np.any(result & 0x030303))
            self.assertTrue(np.all(result <= 0xFCFCFC))

    def test_copy_clear_passes_eight_bits(self):
        generator = np.random.default_rng(8)
        frame = generator.integers(0, 1 << 24, size=(3, 32))
        for frame_count in range(4):
            self.assertEqual(model.output_6bit(frame, frame_count, False).tolist(), frame.tolist())
            self.assertEqual(model.output_6bit(np.zeros(32), frame_count, True).tolist(), [0] * 32)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

class CaseFileTest(unittest.TestCase):

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp(prefix="admiral_case_"))
        case = vectors.CASES[0]
        regs, frame, coefficients, expect, summary = vectors.build_case(case, 4)
        vectors.write_case(self.folder, case, 4, regs, frame, coefficients, expect, summary["lines_in"])

    def tearDown(self):
        for path in self.folder.iterdir():
            path.unlink()
        self.folder.rmdir()

    def edit(self, name, index, text):
        path = self.folder / name
        lines = path.read_text().splitlines()
        lines[index] = text
        path.write_text("\n".join(lines) + "\n")

    def test_files_check(self):
        self.assertEqual(vectors.check_case(self.folder), [])
        for path in self.folder.iterdir():
            self.assertTrue(path.read_text().startswith("// Generated by model/vectors.py"))

    def test_wrong_input_fails(self):
        # Pixel (2, 100) of the checkerboard, which output lines 2 to 11 read
        self.edit("input.hex", 1 + 2 * 320 + 100, "5A3CC2")
        self.assertNotEqual(vectors.check_case(self.folder), [])

    def test_wrong_expectation_fails(self):
        self.edit("expect.hex", 1 + 1600 * 5 + 17, "000000")
        self.assertNotEqual(vectors.check_case(self.folder), [])


class DitherCaseFileTest(unittest.TestCase):

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp(prefix="admiral_dither_"))
        case = next(case for case in vectors.CASES if case.dither)
        regs, frame, coefficients, expect, summary = vectors.build_case(case, 3)
        vectors.write_case(self.folder, case, 3, regs, frame, coefficients, expect, summary["lines_in"])
        self.lines_out = case.lines_out

    def tearDown(self):
        for path in self.folder.iterdir():
            path.unlink()
        self.folder.rmdir()

    def test_files_check(self):
        self.assertEqual(vectors.check_case(self.folder), [])
        lines = (self.folder / "dither.hex").read_text().splitlines()
        self.assertEqual(len(lines), 1 + 4 * self.lines_out * model.OUT_W)
        self.assertEqual(len((self.folder / "background.hex").read_text().splitlines()), 1 + 16)

    def test_top_codes_reached(self):
        _, _, _, _, _, expect = vectors.read_case(self.folder)
        channels = {(pixel >> shift) & 0xFF for pixel in expect for shift in (16, 8, 0)}
        self.assertTrue({253, 254, 255} <= channels)

    def test_wrong_frame_fails(self):
        path = self.folder / "dither.hex"
        lines = path.read_text().splitlines()
        lines[1 + 2 * self.lines_out * model.OUT_W + 5] = "000000"
        path.write_text("\n".join(lines) + "\n")
        self.assertNotEqual(vectors.check_case(self.folder), [])


# ----------------------------------------------------------------------------
# Scheduler
# ----------------------------------------------------------------------------

class WindowTest(unittest.TestCase):

    def test_supported_and_overload(self):
        supported = window.Timing("1600x900", "supported", "100", 1600, 1760, 900, 926)
        overload = window.Timing("2048x768", "overload", "100", 2048, 2088, 768, 790)
        self.assertEqual(window.run_timing(supported, 4)["missed"], 0)
        self.assertGreater(window.run_timing(overload, 4)["missed"], 0)


if __name__ == "__main__":
    unittest.main()
