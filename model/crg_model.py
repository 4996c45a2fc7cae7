#!/usr/bin/env python3
# Ashburton-CRG reference model

import argparse
import pathlib
import sys

import numpy as np

LINE_PIXELS = 672
GRID_COLUMNS = 13
GRID_ROWS = 18
GRID_POINTS = GRID_COLUMNS * GRID_ROWS
GRID_PITCH = 64
ID_VALUE = 0x43524701
FRAME_LINES_MIN = 16
FRAME_LINES_MAX = 1080
H_RANGE = (-448, 447)
V_RANGE = (-96, 127)

# register addresses
ADDR_ID = 0x000
ADDR_STATUS = 0x001
ADDR_FRAME_LINES = 0x002
ADDR_GRID_ORIGIN = 0x003
ADDR_ESHIFT = 0x004
ADDR_PARITY = 0x005
ADDR_SHARPEN = 0x006
ADDR_HCOEF = 0x100
ADDR_VCOEF = 0x200
ADDR_GRID = 0x400

# STATUS bits
OFFSET_RANGE = 1 << 0
EARLY_FRAME = 1 << 1
LATE_FRAME = 1 << 2
SHORT_LINE = 1 << 3
LONG_LINE = 1 << 4
STATUS_PARITY = 1 << 8

# script entry kinds
KIND_PIXEL = 0x0
KIND_WRITE = 0x1
KIND_DRAIN = 0x2
KIND_READ = 0x3
KIND_WAIT = 0x4
KIND_END = 0xF

END_WORD = 0x100000000
H_STEP_BOUND = 8
V_SPAN_BOUND = 32
V_SPAN_WINDOW = 16

CONFIG_PATH = pathlib.Path(__file__).resolve().parent / "config"


class UnspecifiedError(Exception):
    """The stimulus depends on behaviour that the specification leaves open."""


class ScriptError(Exception):
    """A script entry is malformed or a read does not match the model."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def read_phases(path=CONFIG_PATH):
    for line in pathlib.Path(path).read_text().splitlines():
        key, _, value = line.partition("=")
        if key.strip() == "PHASES":
            return int(value)
    raise ScriptError(f"{path}: no PHASES line")


def pack_pixel(red, green, blue, frame_start=0, line_end=0):
    return (frame_start << 31) | (line_end << 30) | (red << 20) | (green << 10) | blue


class CrgModel:

    def __init__(self, phases=None):
        self.phases = read_phases() if phases is None else phases
        if self.phases & (self.phases - 1) or not 8 <= self.phases <= 32:
            raise ValueError(f"PHASES={self.phases} is not a power of two in 8 to 32")
        self.phase_shift = 5 - (self.phases.bit_length() - 1)

        # grid has no reset
        self.grid = np.zeros((GRID_ROWS, GRID_COLUMNS, 6), dtype=np.int64)
        self.grid_written = np.zeros((GRID_ROWS, GRID_COLUMNS), dtype=bool)
        # GRID_LO staging has no reset either
        self.grid_staged = 0
        self.output = []
        self.field_stats = np.zeros((3, 2), dtype=np.int64)
        self.lines_computed = 0
        self.reset_pix()

    def reset_pix(self):
        self.status = 0
        self.frame_lines = FRAME_LINES_MAX
        self.grid_origin = 0
        self.eshift_h = 0
        self.eshift_v = 0
        self.parity = 0
        self.gain = 0
        self.threshold = 0
        self.limit = 0
        self.hcoef = np.zeros((self.phases, 4), dtype=np.int64)
        self.vcoef = np.zeros((self.phases, 4), dtype=np.int64)

        # stream parser
        self.state = "wait_frame"
        self.long_discard = False
        self.subframe_parity = 0
        self.subframe_lines = 0
        self.lines = []
        self.line = []
        self.lines_sent = 0
        self.undrained = False

    # register port

    def _check_quiet(self, what):
        # The block may apply a settings change from any pixel of a line in flight, so a
        # script must drain before it changes settings or reads STATUS.
        if self.undrained:
            raise UnspecifiedError(f"{what} while output is still in flight (drain first)")

    def write(self, addr, data):
        addr &= 0xFFF
        data &= 0xFFFFFFFF
        if addr == ADDR_STATUS:
            self._check_quiet("STATUS write")
            self.status &= ~(data & 0x1F)
        elif addr == ADDR_FRAME_LINES:
            self.frame_lines = min(max(data & 0x7FF, FRAME_LINES_MIN), FRAME_LINES_MAX)
        elif addr == ADDR_GRID_ORIGIN:
            self._check_quiet("GRID_ORIGIN write")
            self.grid_origin = data & 0x3F
        elif addr == ADDR_ESHIFT:
            self._check_quiet("ESHIFT write")
            self.eshift_h = signed(data, 8)
            self.eshift_v = signed(data >> 8, 8)
        elif addr == ADDR_PARITY:
            self.parity = data & 1
        elif addr == ADDR_SHARPEN:
            self._check_quiet("SHARPEN write")
            self.gain = data & 0xFF
            self.threshold = (data >> 8) & 0xFF
            self.limit = (data >> 16) & 0x3FF
        elif ADDR_HCOEF <= addr < ADDR_HCOEF + 4 * self.phases:
            self._check_quiet("HCOEF write")
            self.hcoef[(addr - ADDR_HCOEF) >> 2, addr & 3] = signed(data, 10)
        elif ADDR_VCOEF <= addr < ADDR_VCOEF + 4 * self.phases:
            self._check_quiet("VCOEF write")
            self.vcoef[(addr - ADDR_VCOEF) >> 2, addr & 3] = signed(data, 10)
        elif ADDR_GRID <= addr < ADDR_GRID + 2 * GRID_POINTS:
            self._write_grid(addr - ADDR_GRID, data)

    def _write_grid(self, offset, data):
        point = offset >> 1
        if self.state == "receiving":
            raise UnspecifiedError("grid write while a subframe is being received")
        self._check_quiet("grid write")
        if not offset & 1:
            self.grid_staged = data
            return

        # store the point with whatever GRID_LO data was staged last
        low = self.grid_staged
        row, col = divmod(point, GRID_COLUMNS)
        for index in range(3):
            self.grid[row, col, index] = signed(low >> (10 * index), 10)
            self.grid[row, col, 3 + index] = signed(data >> (10 * index), 10)
        self.grid_written[row, col] = True

    def read(self, addr):
        addr &= 0xFFF
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_STATUS:
            self._check_quiet("STATUS read")
            return self.status | (STATUS_PARITY if self.subframe_parity else 0)
        if addr == ADDR_FRAME_LINES:
            return self.frame_lines
        if addr == ADDR_GRID_ORIGIN:
            return self.grid_origin
        if addr == ADDR_ESHIFT:
            return (self.eshift_h & 0xFF) | ((self.eshift_v & 0xFF) << 8)
        if addr == ADDR_PARITY:
            return self.parity
        if addr == ADDR_SHARPEN:
            return self.gain | (self.threshold << 8) | (self.limit << 16)
        if ADDR_HCOEF <= addr < ADDR_HCOEF + 4 * self.phases:
            return int(self.hcoef[(addr - ADDR_HCOEF) >> 2, addr & 3]) & 0x3FF
        if ADDR_VCOEF <= addr < ADDR_VCOEF + 4 * self.phases:
            return int(self.vcoef[(addr - ADDR_VCOEF) >> 2, addr & 3]) & 0x3FF
        if ADDR_GRID <= addr < ADDR_GRID + 2 * GRID_POINTS:
            point = (addr - ADDR_GRID) >> 1
            row, col = divmod(point, GRID_COLUMNS)
            if not self.grid_written[row, col]:
                raise UnspecifiedError(f"read of grid point {point}, which was never written")
            first = 3 * (addr & 1)
            word = 0
            for index in range(3):
                word |= (int(self.grid[row, col, first + index]) & 0x3FF) << (10 * index)
            return word
        return 0

    def drain(self):
        self.undrained = False

    # stream parser

    def push_pixel(self, word):
        frame_start = (word >> 31) & 1
        line_end = (word >> 30) & 1
        colours = ((word >> 20) & 0x3FF, (word >> 10) & 0x3FF, word & 0x3FF)

        if frame_start:
            self._frame_start()
        # drop a long line's tail and anything outside a subframe
        elif self.long_discard:
            if line_end:
                self.long_discard = False
            return
        elif self.state == "wait_frame":
            return
        elif self.state in ("complete", "late"):
            self.status |= LATE_FRAME
            self.state = "late"
            return

        # close the line at 672 pixels or at its line end
        self.line.append(colours)
        if len(self.line) == LINE_PIXELS:
            if not line_end:
                self.status |= LONG_LINE
                self.long_discard = True
            self._line_done()
        elif line_end:
            self.status |= SHORT_LINE
            self.line.extend([colours] * (LINE_PIXELS - len(self.line)))
            self._line_done()

    def _frame_start(self):
        self.long_discard = False

        # end the old subframe early, dropping its partial line
        if self.state == "receiving":
            self.status |= EARLY_FRAME
            if self.lines:
                self._send_lines(self.subframe_lines, len(self.lines) - 1)

        self.state = "receiving"
        self.subframe_lines = self.frame_lines
        self.subframe_parity = self.parity
        self.parity ^= 1
        self.lines = []
        self.line = []
        self.lines_sent = 0

    def _line_done(self):
        self.lines.append(np.array(self.line, dtype=np.int64))
        self.line = []
        complete = len(self.lines)
        if complete == self.subframe_lines:
            self._send_lines(self.subframe_lines, complete - 1)
            self.state = "complete"
        else:
            # send every output line whose lowest tap line (y + 5) is in
            self._send_lines(complete - 5, None)

    def _send_lines(self, stop, last):
        while self.lines_sent < stop:
            self.output.extend(self.compute_line(self.lines_sent, last))
            self.lines_sent += 1
            self.undrained = True

    # datapath

    def offsets(self, y):
        row = y >> 6
        fy = y & 63
        u = np.arange(LINE_PIXELS) + self.grid_origin
        col = u >> 6
        fx = u & 63
        used = self.grid_written[row:row + 2, col.min():col.max() + 2]
        if not used.all():
            raise UnspecifiedError(f"line {y} uses grid points that were never written")

        vertical = self.grid[row] * (GRID_PITCH - fy) + self.grid[row + 1] * fy
        field = (vertical[col] * (GRID_PITCH - fx)[:, None]
                 + vertical[col + 1] * fx[:, None] + 2048) >> 12
        if self.subframe_parity:
            field[:, 0::2] += self.eshift_h
            field[:, 1::2] += self.eshift_v

        clamped = field.copy()
        clamped[:, 0::2] = np.clip(field[:, 0::2], *H_RANGE)
        clamped[:, 1::2] = np.clip(field[:, 1::2], *V_RANGE)
        if (clamped != field).any():
            self.status |= OFFSET_RANGE
        return clamped

    def compute_line(self, y, last):
        if last is None:
            last = len(self.lines) - 1
        image = np.stack(self.lines[:last + 1])
        field = self.offsets(y)
        self.lines_computed += 1
        x = np.arange(LINE_PIXELS)
        taps = np.arange(4)
        filtered = np.zeros((LINE_PIXELS, 3), dtype=np.int64)

        for colour in range(3):
            dx = field[:, 2 * colour]
            dy = field[:, 2 * colour + 1]
            self._record_bounds(colour, dx, dy)
            ix = x + (dx >> 5)
            iy = y + (dy >> 5)
            hcoef = self.hcoef[(dx & 31) >> self.phase_shift]
            vcoef = self.vcoef[(dy & 31) >> self.phase_shift]
            columns = np.clip(ix[:, None] - 1 + taps, 0, LINE_PIXELS - 1)
            tap_lines = np.clip(iy[:, None] - 1 + taps, 0, last)

            # horizontal filter on each tap line
            rounded = np.zeros((LINE_PIXELS, 4), dtype=np.int64)
            for k in range(4):
                source = image[tap_lines[:, k][:, None], columns, colour]
                rounded[:, k] = ((hcoef * source).sum(axis=1) + 128) >> 8

            # vertical filter
            total = (vcoef * rounded).sum(axis=1)
            filtered[:, colour] = np.clip((total + 128) >> 8, 0, 1023)

        # sharpener
        luma = (77 * filtered[:, 0] + 150 * filtered[:, 1] + 29 * filtered[:, 2] + 128) >> 8
        padded = np.concatenate(([luma[0]], luma, [luma[-1]]))
        detail = 2 * luma - padded[:-2] - padded[2:]
        cored = np.where(detail > self.threshold, detail - self.threshold,
                         np.where(detail < -self.threshold, detail + self.threshold, 0))
        boost = np.clip((cored * self.gain + 8) >> 4, -self.limit, self.limit)
        result = np.clip(filtered + boost[:, None], 0, 1023)

        words = (result[:, 0] << 20) | (result[:, 1] << 10) | result[:, 2]
        words[-1] |= 1 << 30
        if y == 0:
            words[0] |= 1 << 31
        return [int(word) for word in words]

    def _record_bounds(self, colour, dx, dy):
        h_step = int(np.abs(np.diff(dx)).max())
        windows = np.lib.stride_tricks.sliding_window_view(dy, V_SPAN_WINDOW)
        v_span = int((windows.max(axis=1) - windows.min(axis=1)).max())
        stats = self.field_stats[colour]
        stats[0] = max(stats[0], h_step)
        stats[1] = max(stats[1], v_span)

    def inside_bounds(self):
        if not self.lines_computed:
            raise UnspecifiedError("no output line was computed, so the field was never seen")
        return bool((self.field_stats[:, 0] <= H_STEP_BOUND).all()
                    and (self.field_stats[:, 1] < V_SPAN_BOUND).all())


# script files

def parse_hex(path):
    entries = []
    for number, text in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = text.split("//", 1)[0].strip()
        if not text:
            continue
        try:
            entries.append(int(text, 16))
        except ValueError:
            raise ScriptError(f"{path}:{number}: not a hex word: {text!r}") from None
    return entries


def run_script(entries, model):
    for index, entry in enumerate(entries):
        kind = entry >> 44
        addr = (entry >> 32) & 0xFFF
        data = entry & 0xFFFFFFFF
        if kind == KIND_PIXEL:
            model.push_pixel(data)
        elif kind == KIND_WRITE:
            model.write(addr, data)
        elif kind == KIND_READ:
            value = model.read(addr)
            if value != data:
                raise ScriptError(f"entry {index}: read 0x{addr:03x} gives 0x{value:08x}, "
                                  f"script expects 0x{data:08x}")
        elif kind == KIND_DRAIN:
            model.drain()
        elif kind == KIND_WAIT:
            pass
        elif kind == KIND_END:
            return model.output
        else:
            raise ScriptError(f"entry {index}: unknown kind {kind:x}")
    raise ScriptError("script has no end entry")


def format_output(words, header):
    lines = [header] + [f"{word:09x}" for word in words] + [f"{END_WORD:09x}"]
    return "\n".join(lines) + "\n"


def run_case(case_dir, phases=None, header="// generated by model/crg_model.py"):
    case_dir = pathlib.Path(case_dir)
    model = CrgModel(phases)
    words = run_script(parse_hex(case_dir / "script.hex"), model)
    (case_dir / "out.hex").write_text(format_output(words, header))
    return model


def main(argv=None):
    parser = argparse.ArgumentParser(description="Ashburton-CRG reference model")
    parser.add_argument("cases", nargs="+", type=pathlib.Path, help="case directories")
    parser.add_argument("--phases", type=int, help="override PHASES from model/config")
    parser.add_argument("--check", action="store_true",
                        help="compare with the existing out.hex instead of writing it")
    args = parser.parse_args(argv)

    failed = 0
    for case_dir in args.cases:
        model = CrgModel(args.phases)
        words = run_script(parse_hex(case_dir / "script.hex"), model)
        if args.check:
            expected = [word for word in parse_hex(case_dir / "out.hex")]
            actual = words + [END_WORD]
            status = "ok" if expected == actual else "MISMATCH"
            failed += expected != actual
        else:
            (case_dir / "out.hex").write_text(
                format_output(words, "// generated by model/crg_model.py"))
            status = "written"
        print(f"{case_dir.name}: {len(words)} output words, {status}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
