#!/usr/bin/env python3
# ============================================================================
# window.py  --  line scheduler windows over the input timing table
# ============================================================================

import argparse
import math
import sys
from bisect import bisect_right
from dataclasses import dataclass
from fractions import Fraction

import numpy as np

import admiral_model as model

CORE_HZ      = 100_000_000
LEAD_MARGIN  = 48
READ_AHEAD   = 8
OUTPUT_FRAMES = 3

# ----------------------------------------------------------------------------
# Input timings
# ----------------------------------------------------------------------------

@dataclass
class Timing:
    name:   str
    kind:   str
    clock:  str
    width:  int
    htotal: int
    height: int
    vtotal: int

    @property
    def clock_hz(self):
        return Fraction(self.clock) * 1_000_000

    @property
    def refresh(self):
        return float(self.clock_hz / (self.htotal * self.vtotal))


# Pixel clock in MHz, then active and total pixels per line, active and total lines.
# Modes whose standard clock exceeds the 100 MHz input limit are listed as "range" and
# not run; their reduced-blanking form or their totals at 100 MHz are run instead.
TIMINGS = [
    Timing("640x480 at 20 MHz",       "supported", "20",      640,  800,  480,  525),
    Timing("640x480@60 DMT",          "supported", "25.175",  640,  800,  480,  525),
    Timing("800x600@60 DMT",          "supported", "40",      800, 1056,  600,  628),
    Timing("1024x768@60 DMT",         "supported", "65",     1024, 1344,  768,  806),
    Timing("1280x720@60 CEA",         "supported", "74.25",  1280, 1650,  720,  750),
    Timing("1280x1024@60 CVT-RB",     "supported", "91",     1280, 1440, 1024, 1054),
    Timing("1366x768@60 DMT",         "supported", "85.5",   1366, 1792,  768,  798),
    Timing("1440x810 at 90 MHz",      "supported", "90",     1440, 1760,  810,  836),
    Timing("1440x900@60 CVT-RB",      "supported", "88.75",  1440, 1600,  900,  926),
    Timing("1600x900@60 CVT-RB",      "supported", "97.75",  1600, 1760,  900,  926),
    Timing("1600x900 at 100 MHz",     "supported", "100",    1600, 1760,  900,  926),
    Timing("1680x1050 RB at 100 MHz", "supported", "100",    1680, 1840, 1050, 1080),
    Timing("1920x1080@30 CEA",        "supported", "74.25",  1920, 2200, 1080, 1125),
    Timing("1920x1080 at 100 MHz",    "supported", "100",    1920, 2200, 1080, 1125),
    Timing("1920x1200 RB at 100 MHz", "supported", "100",    1920, 2080, 1200, 1235),
    Timing("2048x1152 RB at 100 MHz", "supported", "100",    2048, 2250, 1152, 1200),
    Timing("2048x1200 RB at 100 MHz", "supported", "100",    2048, 2208, 1200, 1235),
    Timing("320x180 virus",           "supported", "100",     320, 8250,  180,  200),
    Timing("2048x768 short blanking", "overload",  "100",    2048, 2088,  768,  790),
    Timing("320x180 short lines",     "overload",  "100",     320, 8000,  180,  200),
    Timing("1280x1024@60 DMT",        "range",     "108",    1280, 1688, 1024, 1066),
    Timing("1440x900@60 DMT",         "range",     "106.5",  1440, 1904,  900,  934),
    Timing("1680x1050@60 CVT-RB",     "range",     "119",    1680, 1840, 1050, 1080),
    Timing("1920x1080@60 CEA",        "range",     "148.5",  1920, 2200, 1080, 1125),
    Timing("1920x1200@60 CVT-RB",     "range",     "154",    1920, 2080, 1200, 1235),
    Timing("2048x1152@60 DMT RB",     "range",     "162",    2048, 2250, 1152, 1200),
]


# ----------------------------------------------------------------------------
# Writer events
# ----------------------------------------------------------------------------

class Writer:
    # Pixel p of the input stream (p counts pixel clocks from the first frame) is written
    # in core cycle ceil(p * ratio); the FIFO latency is a constant and left out.

    def __init__(self, timing, frames):
        ratio = Fraction(CORE_HZ) / timing.clock_hz
        self.numerator = ratio.numerator
        self.denominator = ratio.denominator
        self.timing = timing
        self.starts = []
        self.dones = []
        self.bases = []
        for frame in range(frames):
            for line in range(timing.height):
                base = (frame * timing.vtotal + line) * timing.htotal
                self.bases.append(base)
                self.starts.append(self.cycle(base))
                self.dones.append(self.cycle(base + timing.width - 1) + 1)

    def cycle(self, pixel):
        return -((-pixel * self.numerator) // self.denominator)

    def written(self, line, cycles):
        # wr_col of global line index `line` as seen in each of `cycles`
        pixels = ((cycles - 1) * self.denominator) // self.numerator - self.bases[line] + 1
        return np.clip(pixels, 0, self.timing.width)

    def active(self, line):
        return self.dones[line] - self.starts[line]

    def period(self, line):
        if line == 0:
            return self.cycle(self.timing.htotal)
        return self.starts[line] - self.starts[line - 1]


# ----------------------------------------------------------------------------
# Scheduler
# ----------------------------------------------------------------------------

@dataclass
class FrameResult:
    missed:  int = 0
    cut:     int = 0
    aborted: bool = False


class Scheduler:

    def __init__(self, timing, regs, h_taps):
        self.timing = timing
        self.regs = regs
        self.ring = regs.ring
        self.writer = Writer(timing, OUTPUT_FRAMES + 2)
        self.slack = math.inf
        self.ahead = math.inf
        self.pitch = 0.0

        columns, _ = model.position(regs.h_init, regs.h_step, np.arange(model.OUT_W))
        offset = -((h_taps - 1) >> 1)
        self.lowest_column = model.clamp_index(columns + offset, regs.width)
        self.highest_column = model.clamp_index(columns + offset + h_taps - 1, regs.width)

    def wait(self, cycle, frame, newest, oldest):
        # Returns ("start" | "missed" | "abort", cycle) for an output line that needs input
        # lines oldest..newest and may start from `cycle` on
        writer = self.writer
        height = self.timing.height
        first = frame * height
        frame_end = writer.starts[first + height]

        while True:
            if cycle >= frame_end:
                return "abort", cycle
            line = bisect_right(writer.starts, cycle, first, first + height) - 1
            if line < first:
                cycle = writer.starts[first]
                continue

            index = line - first
            start = writer.starts[line]
            done = cycle >= writer.dones[line]
            active = writer.active(line if done else line - 1)
            period = writer.period(line)
            next_event = writer.starts[line + 1]
            if not done:
                next_event = min(next_event, writer.dones[line])

            if newest < index or (newest == index and done):
                lead_from = cycle
            elif newest == index:
                lead_from = start + max(0, active - model.OUT_W) + LEAD_MARGIN
            else:
                lead_from = math.inf

            reuse = oldest + self.ring - index
            if reuse >= 1:
                reuse_until = start + reuse * period + min(0, active - model.OUT_W) - LEAD_MARGIN
            else:
                reuse_until = -math.inf

            if reuse_until < cycle:
                return "missed", cycle
            begin = max(cycle, lead_from)
            if begin < next_event and begin <= reuse_until:
                self.slack = min(self.slack, reuse_until - begin)
                return "start", begin
            if reuse_until < next_event:
                return "missed", reuse_until + 1
            cycle = next_event

    def check_line(self, begin, frame, newest, oldest):
        # Reader against writer in every cycle of the line: lead on the newest line and
        # no overwrite of the oldest line's slot
        writer = self.writer
        first = frame * self.timing.height
        cycles = begin + np.arange(model.OUT_W, dtype=np.int64)
        failed = False

        newest_line = first + newest
        if begin < writer.dones[newest_line]:
            written = writer.written(newest_line, cycles)
            ahead = written - self.highest_column
            pending = written < self.timing.width
            if pending.any():
                self.ahead = min(self.ahead, int(ahead[pending].min()))
                failed |= bool((ahead[pending] < READ_AHEAD).any())

        reused = oldest + self.ring
        if reused < self.timing.height:
            written = writer.written(first + reused, cycles)
            failed |= bool((written > self.lowest_column).any())
        return failed

    def run(self):
        regs = self.regs
        writer = self.writer
        height = self.timing.height
        blanking = regs.out_hblank
        vertical_blanking = (regs.out_vfp + regs.out_vsync) * regs.out_htotal
        results = []
        ready = 0

        for frame in range(1, OUTPUT_FRAMES + 1):
            result = FrameResult()
            frame_end = writer.starts[(frame + 1) * height]
            cycle = max(ready, writer.starts[frame * height])
            first_begin = None
            for k in range(model.OUT_H):
                rows = model.input_lines_used(regs, k)
                outcome, begin = self.wait(cycle, frame, rows[-1], rows[0])
                if outcome == "abort" or begin + model.OUT_W > frame_end:
                    result.aborted = True
                    cycle = frame_end
                    break
                if first_begin is None:
                    first_begin = begin
                if k == model.OUT_H - 1:
                    self.pitch = (begin - first_begin) / (model.OUT_H - 1)
                if outcome == "missed":
                    result.missed += 1
                elif self.check_line(begin, frame, rows[-1], rows[0]):
                    result.cut += 1
                cycle = begin + model.OUT_W + blanking
            ready = cycle + vertical_blanking
            results.append(result)
        return results


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def run_timing(timing, h_taps):
    regs = model.Registers(**model.scale_registers(timing.width, timing.height))
    scheduler = Scheduler(timing, regs, h_taps)
    writer = scheduler.writer
    active = writer.active(1)
    period = writer.period(1)
    window = (regs.ring - 3) * period - abs(active - model.OUT_W) - 2 * LEAD_MARGIN
    results = scheduler.run()
    return dict(regs=regs, active=active, period=period, window=window,
                slack=scheduler.slack, ahead=scheduler.ahead, pitch=scheduler.pitch,
                target=period * regs.v_step / model.ONE,
                missed=max(result.missed for result in results),
                cut=max(result.cut for result in results),
                aborted=sum(result.aborted for result in results))


def main():
    parser = argparse.ArgumentParser(description="Run the line scheduler rule over the input timing table.")
    parser.add_argument("--only", help="run only timings whose name contains this text")
    arguments = parser.parse_args()

    h_taps = model.package_h_taps()
    print(f"output 1600x900, minimum blanking 64, {OUTPUT_FRAMES} frames per timing, h_taps {h_taps}")
    print(f"{'timing':25s} {'MHz':>7s} {'Hz':>5s} {'R':>2s} {'V_STEP':>6s} {'A':>5s} {'P':>5s}"
          f" {'window':>6s} {'slack':>6s} {'ahead':>5s} {'pitch':>6s} {'target':>6s}"
          f" {'missed':>6s} {'cut':>4s} {'abort':>5s}  result")

    failures = 0
    for timing in TIMINGS:
        if arguments.only and arguments.only not in timing.name:
            continue
        head = f"{timing.name:25s} {float(timing.clock):7.3f} {timing.refresh:5.1f}"
        if timing.kind == "range":
            print(f"{head}  not run: pixel clock above the 100 MHz input limit")
            continue

        figures = run_timing(timing, h_taps)
        failing = figures["missed"] or figures["cut"] or figures["aborted"]
        if timing.kind == "supported":
            verdict = "FAIL" if failing else "pass"
            failures += bool(failing)
        else:
            verdict = "overload, misses as specified" if failing else "FAIL: overload shows no miss"
            failures += not failing
        slack = figures["slack"] if figures["slack"] != math.inf else -1
        ahead = figures["ahead"] if figures["ahead"] != math.inf else -1
        print(f"{head} {figures['regs'].ring:2d} {figures['regs'].v_step:6d} {figures['active']:5d}"
              f" {figures['period']:5d} {figures['window']:6d} {slack:6d} {ahead:5d}"
              f" {figures['pitch']:6.0f} {figures['target']:6.0f}"
              f" {figures['missed']:6d} {figures['cut']:4d} {figures['aborted']:5d}  {verdict}")

    print("window: start window of one line in core cycles, slack: least reuse margin at a line start,")
    print("ahead: least writer lead in pixels during a line, pitch: mean output line start interval")
    print("of the last frame, target: P * V_STEP, missed and cut: lines per frame (worst frame)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
