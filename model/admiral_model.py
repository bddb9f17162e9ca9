# ============================================================================
# admiral_model.py  --  bit-exact reference model of the scaler datapath
# ============================================================================

import re
from dataclasses import dataclass
from pathlib import Path

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

OUT_W         = 1600
OUT_H         = 900
FRACTION_BITS = 14
ONE           = 1 << FRACTION_BITS
PHASE_SHIFT   = 9
PHASES        = 32
VERTICAL_TAPS = 4
COEF_WORDS    = 64
TAP_BITS      = 10
TAP_UNITY     = 256
RGB_MASK      = 0xFFFFFF

REG_CTRL       = 0x01
REG_IN_WIDTH   = 0x04
REG_IN_HEIGHT  = 0x05
REG_H_STEP     = 0x06
REG_H_INIT     = 0x07
REG_V_STEP     = 0x08
REG_V_INIT     = 0x09
REG_CLS_THRESH = 0x0A
REG_CLS_REGION = 0x0B
REG_OUT_HSYNC  = 0x10
REG_OUT_HBLANK = 0x11
REG_OUT_HTOTAL = 0x12
REG_OUT_VSYNC  = 0x13
REG_OUT_VBP    = 0x14
REG_OUT_VFP    = 0x15
REG_OUT_VTOTAL = 0x16
REG_BG_RG      = 0x17
REG_BG_B       = 0x18
REG_COEF_ADDR  = 0x20

CTRL_SCALER_EN = 0x0001
CTRL_STRESS    = 0x0002
CTRL_OUT_6BIT  = 0x0020
CTRL_FIELDS    = 0x002F

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE    = REPOSITORY / "rtl" / "admiral_pkg.sv"


def package_h_taps(path=PACKAGE):
    text = Path(path).read_text()
    found = re.search(r"localparam\s+int\s+H_TAPS\s*=\s*(\d+)\s*;", text)
    if not found:
        raise ValueError(f"H_TAPS not found in {path}")
    return int(found.group(1))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

@dataclass
class Registers:
    width:      int = 1024
    height:     int = 768
    h_step:     int = 0x2000
    h_init:     int = 0
    v_step:     int = 0x2000
    v_init:     int = 0
    cls_eq:     int = 4
    cls_run:    int = 4
    cls_grad:   int = 48
    cls_sharp:  int = 3
    reg_hi:     int = 20
    reg_lo:     int = 8
    ctrl:       int = 0
    out_hsync:  int = 32
    out_hblank: int = 64
    out_htotal: int = 1760
    out_vsync:  int = 3
    out_vbp:    int = 20
    out_vfp:    int = 3
    out_vtotal: int = 926
    bg_r:       int = 0
    bg_g:       int = 0
    bg_b:       int = 0

    @property
    def ring(self):
        return 8 if self.width <= 1024 else 4

    def writes(self):
        thresh = (self.cls_grad << 8) | (self.cls_run << 4) | self.cls_eq
        region = (self.reg_lo << 8) | (self.reg_hi << 3) | self.cls_sharp
        return [
            (REG_CTRL,       self.ctrl),
            (REG_IN_WIDTH,   self.width),
            (REG_IN_HEIGHT,  self.height),
            (REG_H_STEP,     self.h_step),
            (REG_H_INIT,     self.h_init & 0xFFFF),
            (REG_V_STEP,     self.v_step),
            (REG_V_INIT,     self.v_init & 0xFFFF),
            (REG_CLS_THRESH, thresh),
            (REG_CLS_REGION, region),
            (REG_OUT_HSYNC,  self.out_hsync),
            (REG_OUT_HBLANK, self.out_hblank),
            (REG_OUT_HTOTAL, self.out_htotal),
            (REG_OUT_VSYNC,  self.out_vsync),
            (REG_OUT_VBP,    self.out_vbp),
            (REG_OUT_VFP,    self.out_vfp),
            (REG_OUT_VTOTAL, self.out_vtotal),
            (REG_BG_RG,      (self.bg_r << 8) | self.bg_g),
            (REG_BG_B,       self.bg_b),
        ]

    @classmethod
    def from_writes(cls, writes):
        regs = cls()
        for address, data in writes:
            data &= 0xFFFF
            if address == REG_CTRL:
                regs.ctrl = data & CTRL_FIELDS
            elif address == REG_IN_WIDTH:
                regs.width = data & 0xFFF
            elif address == REG_IN_HEIGHT:
                regs.height = data & 0xFFF
            elif address == REG_H_STEP:
                regs.h_step = data
            elif address == REG_H_INIT:
                regs.h_init = to_signed(data, 16)
            elif address == REG_V_STEP:
                regs.v_step = data
            elif address == REG_V_INIT:
                regs.v_init = to_signed(data, 16)
            elif address == REG_CLS_THRESH:
                regs.cls_eq = data & 0xF
                regs.cls_run = (data >> 4) & 0xF
                regs.cls_grad = (data >> 8) & 0xFF
            elif address == REG_CLS_REGION:
                regs.cls_sharp = data & 0x7
                regs.reg_hi = (data >> 3) & 0x1F
                regs.reg_lo = (data >> 8) & 0x1F
            elif address == REG_OUT_HSYNC:
                regs.out_hsync = data & 0xFF
            elif address == REG_OUT_HBLANK:
                regs.out_hblank = data & 0x3FF
            elif address == REG_OUT_HTOTAL:
                regs.out_htotal = data & 0xFFF
            elif address == REG_OUT_VSYNC:
                regs.out_vsync = data & 0xF
            elif address == REG_OUT_VBP:
                regs.out_vbp = data & 0x3F
            elif address == REG_OUT_VFP:
                regs.out_vfp = data & 0x3F
            elif address == REG_OUT_VTOTAL:
                regs.out_vtotal = data & 0x7FF
            elif address == REG_BG_RG:
                regs.bg_r = data >> 8
                regs.bg_g = data & 0xFF
            elif address == REG_BG_B:
                regs.bg_b = data & 0xFF
        return regs


def scale_registers(width, height):
    # Centred kernel: init = (step - 1) / 2 in 2.14, rounded down
    h_step = round(width * ONE / OUT_W)
    v_step = round(height * ONE / OUT_H)
    return dict(width=width, height=height,
                h_step=h_step, h_init=(h_step - ONE) >> 1,
                v_step=v_step, v_init=(v_step - ONE) >> 1)


# ----------------------------------------------------------------------------
# Coefficient words
# ----------------------------------------------------------------------------

def pack_taps(taps):
    word = 0
    for index, tap in enumerate(taps):
        if not -(1 << (TAP_BITS - 1)) <= tap < (1 << (TAP_BITS - 1)):
            raise ValueError(f"tap {tap} outside 10-bit signed range")
        word |= (tap & ((1 << TAP_BITS) - 1)) << (TAP_BITS * index)
    return word


def unpack_taps(word, count):
    return [to_signed(word >> (TAP_BITS * index), TAP_BITS) for index in range(count)]


def tap_table(words, count):
    # Unwritten words read as zero taps
    table = np.zeros((COEF_WORDS, count), dtype=np.int64)
    for address, word in words.items():
        table[address] = unpack_taps(word, count)
    return table


# ----------------------------------------------------------------------------
# Classifier
# ----------------------------------------------------------------------------

def luma(rgb):
    red = (rgb >> 16) & 0xFF
    green = (rgb >> 8) & 0xFF
    blue = rgb & 0xFF
    return (red + 2 * green + blue + 2) >> 2


def window_tag(window, run, tag_above, regs):
    # window[i][d]: line n-3+i (row 3 is line n), column x-1+d, after replacement
    centre = window[3][1]
    eq = sum(1 for i in range(4) for d in range(3) if window[i][d] == centre) - 1
    grad = max(abs(luma(window[3][2]) - luma(window[3][0])),
               abs(luma(centre) - luma(window[2][1])))
    ev = grad >= regs.cls_grad and (eq >= regs.cls_eq or run >= regs.cls_run)
    conf_above = (tag_above >> 4) & 0x7
    text_above = (tag_above >> 7) & 0x1
    conf = min(max(conf_above + (1 if ev else -1), 0), 7)
    text = int(conf >= 3) if text_above else int(conf >= 5)
    return (text << 7) | (conf << 4) | (grad >> 4)


def line_runs(line):
    same = np.zeros(line.shape[0], dtype=bool)
    same[1:] = line[1:] == line[:-1]
    columns = np.arange(line.shape[0])
    start = np.maximum.accumulate(np.where(same, 0, columns))
    return np.minimum(columns - start, 15)


def classify_line(lines, tags_above, regs):
    # lines[i]: line n-3+i after replacement, lines[3] is line n
    width = lines[3].shape[0]
    columns = np.arange(width)
    left = np.maximum(columns - 1, 0)
    right = np.minimum(columns + 1, width - 1)
    centre = lines[3]

    eq = np.full(width, -1, dtype=np.int64)
    for line in lines:
        for index in (left, columns, right):
            eq += line[index] == centre

    run = line_runs(centre)
    luma_now = luma(centre)
    luma_above = luma(lines[2])
    grad = np.maximum(np.abs(luma_now[right] - luma_now[left]),
                      np.abs(luma_now - luma_above))
    ev = (grad >= regs.cls_grad) & ((eq >= regs.cls_eq) | (run >= regs.cls_run))

    conf_above = (tags_above >> 4) & 0x7
    text_above = (tags_above >> 7) & 0x1
    conf = np.clip(conf_above + np.where(ev, 1, -1), 0, 7)
    text = np.where(text_above == 1, conf >= 3, conf >= 5).astype(np.int64)
    return (text << 7) | (conf << 4) | (grad >> 4)


def classify_frame(frame, regs):
    frame = np.asarray(frame, dtype=np.int64)
    lines, width = frame.shape
    tags = np.zeros((lines, width), dtype=np.int64)
    for n in range(lines):
        window = [frame[n - i] if n - i >= 0 else frame[n] for i in (3, 2, 1, 0)]
        above = tags[n - 1] if n > 0 else np.zeros(width, dtype=np.int64)
        tags[n] = classify_line(window, above, regs)
    return tags


# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------

def position(init, step, index):
    value = np.asarray(init + np.asarray(index, dtype=np.int64) * step, dtype=np.int64)
    return value >> FRACTION_BITS, (value >> PHASE_SHIFT) & (PHASES - 1)


def clamp_index(value, size):
    return np.minimum(np.maximum(value, 0), size - 1)


def input_lines_used(regs, line_index):
    m, _ = position(regs.v_init, regs.v_step, line_index)
    return [int(clamp_index(m - 1 + t, regs.height)) for t in range(VERTICAL_TAPS)]


def input_lines_needed(regs, lines_out):
    return 1 + max(max(input_lines_used(regs, k)) for k in range(lines_out))


# ----------------------------------------------------------------------------
# Class decision
# ----------------------------------------------------------------------------

def class_decision(votes, regs):
    classes = np.zeros(len(votes), dtype=np.int64)
    left = 0
    region = 0
    count = 0
    for j, vote in enumerate(votes):
        score = int(vote) + left + region
        sharp = 1 if score >= regs.cls_sharp else 0
        classes[j] = sharp
        if j % 32 == 31:
            total = count + sharp
            if total >= regs.reg_hi:
                region = 1
            elif total <= regs.reg_lo:
                region = 0
            count = 0
        else:
            count += sharp
        left = sharp
    return classes


# ----------------------------------------------------------------------------
# Filters
# ----------------------------------------------------------------------------

def round_shift(total):
    return (total + 128) >> 8


def output_line(k, regs, frame, tags, vertical_words, horizontal_words, h_taps):
    frame = np.asarray(frame, dtype=np.int64)
    rows = input_lines_used(regs, k)
    if max(rows) >= frame.shape[0]:
        raise ValueError(f"output line {k} needs input line {max(rows)}")
    _, pv = position(regs.v_init, regs.v_step, k)
    c, ph = position(regs.h_init, regs.h_step, np.arange(OUT_W))

    column = clamp_index(c, regs.width)
    votes = sum((tags[row, column] >> 7) & 1 for row in rows)
    classes = class_decision(votes, regs)
    vertical_address = (classes << 5) | int(pv)
    horizontal_address = (classes << 5) | ph

    cv = tap_table(vertical_words, VERTICAL_TAPS)[vertical_address]
    ch = tap_table(horizontal_words, h_taps)[horizontal_address]
    offset = -((h_taps - 1) >> 1)
    columns = clamp_index(c[:, None] + offset + np.arange(h_taps), regs.width)

    result = np.zeros(OUT_W, dtype=np.int64)
    clamped = 0
    for shift in (16, 8, 0):
        vertical_sum = np.zeros((OUT_W, h_taps), dtype=np.int64)
        for t, row in enumerate(rows):
            pixels = (frame[row][columns] >> shift) & 0xFF
            vertical_sum += cv[:, t, None] * pixels
        vertical = round_shift(vertical_sum)
        clamped += int(np.count_nonzero((vertical < 0) | (vertical > 255)))
        vertical = np.clip(vertical, 0, 255)
        horizontal = round_shift((ch * vertical).sum(axis=1))
        clamped += int(np.count_nonzero((horizontal < 0) | (horizontal > 255)))
        result |= np.clip(horizontal, 0, 255) << shift

    detail = dict(classes=classes, vertical_address=vertical_address,
                  horizontal_address=horizontal_address, clamped=clamped)
    return result, detail


def expected_lines(regs, frame, vertical_words, horizontal_words, h_taps, lines_out):
    tags = classify_frame(frame, regs)
    lines = []
    details = []
    for k in range(lines_out):
        line, detail = output_line(k, regs, frame, tags, vertical_words, horizontal_words, h_taps)
        lines.append(line)
        details.append(detail)
    return np.array(lines), details


# ----------------------------------------------------------------------------
# 6-bit output
# ----------------------------------------------------------------------------

DITHER_MATRIX = np.array([[0, 2], [3, 1]], dtype=np.int64)
TOP_CODE_6BIT = 63


def dither_threshold(x, y, frame_count):
    # Row y, column x of the matrix, moved on by the frame count
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    return (DITHER_MATRIX[y % 2, x % 2] + frame_count) % 4


def output_6bit(picture, frame_count, copy, first_line=0):
    # The picture is the 8-bit RGB of one output line (1-D) or of the lines
    # from first_line on (2-D, one row a line). The result is what vout_r,
    # vout_g and vout_b carry.
    picture = np.asarray(picture, dtype=np.int64)
    if not copy:
        return picture.copy()

    lines = np.atleast_2d(picture)
    y, x = np.indices(lines.shape)
    threshold = dither_threshold(x, y + first_line, frame_count)
    result = np.zeros(lines.shape, dtype=np.int64)
    for shift in (16, 8, 0):
        value = (lines >> shift) & 0xFF
        code = np.minimum((value + threshold) >> 2, TOP_CODE_6BIT)
        result |= (code << 2) << shift
    return result.reshape(picture.shape)
