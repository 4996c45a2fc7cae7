# Ashburton-CRG reference model checks

import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import crg_model as crg  # noqa: E402
from crg_model import LINE_PIXELS, pack_pixel  # noqa: E402

LINES = 16
IDENTITY = [0, 256, 0, 0]
ZERO_FIELD = (0, 0, 0, 0, 0, 0)


# helpers

def write_table(model, base, table):
    for phase in range(model.phases):
        for tap in range(4):
            model.write(base + 4 * phase + tap, table[phase][tap] & 0x3FF)


def write_field(model, rows):
    """Write grid rows 0 and 1; rows holds 13 points of six components per row."""
    for row, points in enumerate(rows):
        for col, components in enumerate(points):
            values = [int(value) & 0x3FF for value in components]
            point = row * 13 + col
            model.write(crg.ADDR_GRID + 2 * point, values[0] | values[1] << 10 | values[2] << 20)
            model.write(crg.ADDR_GRID + 2 * point + 1, values[3] | values[4] << 10 | values[5] << 20)


def make_model(htaps=IDENTITY, vtaps=IDENTITY, field=ZERO_FIELD):
    model = crg.CrgModel()
    model.write(crg.ADDR_FRAME_LINES, LINES)
    write_table(model, crg.ADDR_HCOEF, [htaps] * model.phases)
    write_table(model, crg.ADDR_VCOEF, [vtaps] * model.phases)
    write_field(model, [[field] * 13] * 2)
    return model


def picture(seed, lines=LINES):
    return np.random.default_rng(seed).integers(0, 1024, (lines, LINE_PIXELS, 3))


def line_words(colours, frame_start=False, count=LINE_PIXELS, line_end=True):
    return [pack_pixel(*(int(value) for value in colours[x]), int(frame_start and x == 0),
                       int(line_end and x == count - 1)) for x in range(count)]


def send(model, words):
    for word in words:
        model.push_pixel(word)


def send_frame(model, image):
    for y, colours in enumerate(image):
        send(model, line_words(colours, frame_start=(y == 0)))


def unpack(words):
    words = np.array(words, dtype=np.int64).reshape(-1, LINE_PIXELS)
    colours = np.stack(((words >> 20) & 0x3FF, (words >> 10) & 0x3FF, words & 0x3FF), axis=-1)
    return colours, (words >> 31) & 1, (words >> 30) & 1


def clamp(value, low, high):
    return max(low, min(high, value))


def reference_frame(image, last, hcoef, vcoef, grid, origin, eshift, parity, sharpen, phases):
    """Compute one output subframe pixel by pixel, written straight from the pixel rules."""
    shift = 5 - (phases.bit_length() - 1)
    gain, threshold, limit = sharpen
    frame = []
    for y in range(LINES):
        filtered = []
        for x in range(LINE_PIXELS):
            offsets = []
            for component in range(6):
                row, fy = y >> 6, y & 63
                u = x + origin
                col, fx = u >> 6, u & 63
                upper = grid[row][col][component] * (64 - fy) + grid[row + 1][col][component] * fy
                right = grid[row][col + 1][component] * (64 - fy) + grid[row + 1][col + 1][component] * fy
                value = (upper * (64 - fx) + right * fx + 2048) >> 12
                if parity:
                    value += eshift[component % 2]
                value = clamp(value, -448, 447) if component % 2 == 0 else clamp(value, -96, 127)
                offsets.append(value)
            colours = []
            for colour in range(3):
                dx, dy = offsets[2 * colour], offsets[2 * colour + 1]
                ix, px = x + (dx >> 5), dx & 31
                iy, py = y + (dy >> 5), dy & 31
                p, q = px >> shift, py >> shift
                vsum = 0
                for k in range(4):
                    t = clamp(iy - 1 + k, 0, last)
                    hsum = sum(hcoef[p][j] * int(image[t][clamp(ix - 1 + j, 0, 671)][colour])
                               for j in range(4))
                    vsum += vcoef[q][k] * ((hsum + 128) >> 8)
                colours.append(clamp((vsum + 128) >> 8, 0, 1023))
            filtered.append(colours)
        luma = [(77 * r + 150 * g + 29 * b + 128) >> 8 for r, g, b in filtered]
        line = []
        for x in range(LINE_PIXELS):
            d = 2 * luma[x] - luma[max(x - 1, 0)] - luma[min(x + 1, 671)]
            cored = d - threshold if d > threshold else d + threshold if d < -threshold else 0
            boost = clamp((cored * gain + 8) >> 4, -limit, limit)
            line.append([clamp(value + boost, 0, 1023) for value in filtered[x]])
        frame.append(line)
    return np.array(frame)


# pixel path

def test_identity_reproduces_input():
    model = make_model()
    image = picture(1)
    send_frame(model, image)
    colours, frame_start, line_end = unpack(model.output)
    assert np.array_equal(colours, image)
    assert frame_start.sum() == 1 and frame_start[0, 0] == 1
    assert line_end[:, -1].all() and line_end.sum() == LINES


@pytest.mark.parametrize("offset", [32, -32])
def test_whole_pixel_shift_replicates_edge(offset):
    model = make_model(field=(offset, 0, offset, 0, offset, 0))
    image = picture(2)
    send_frame(model, image)
    columns = np.clip(np.arange(LINE_PIXELS) + offset // 32, 0, LINE_PIXELS - 1)
    assert np.array_equal(unpack(model.output)[0], image[:, columns])


@pytest.mark.parametrize("offset", [32, -64])
def test_whole_line_shift_replicates_edge(offset):
    model = make_model(field=(0, offset, 0, offset, 0, offset))
    image = picture(3)
    send_frame(model, image)
    lines = np.clip(np.arange(LINES) + offset // 32, 0, LINES - 1)
    assert np.array_equal(unpack(model.output)[0], image[lines])


def test_half_pixel_uses_its_phase():
    model = make_model(field=(16, 0, 16, 0, 16, 0))
    table = [IDENTITY] * model.phases
    table[16 >> model.phase_shift] = [0, 128, 128, 0]
    write_table(model, crg.ADDR_HCOEF, table)
    image = picture(4)
    send_frame(model, image)
    right = image[:, np.minimum(np.arange(LINE_PIXELS) + 1, LINE_PIXELS - 1)]
    assert np.array_equal(unpack(model.output)[0], (image + right + 1) >> 1)


def test_sharpener_step_edge():
    model = make_model()
    model.write(crg.ADDR_SHARPEN, 25 | 50 << 8 | 1023 << 16)
    image = np.full((LINES, LINE_PIXELS, 3), 400)
    image[:, 336:] = 600
    image[:, 0] = 500
    send_frame(model, image)
    expected = image.copy()
    expected[:, 0] = 578
    expected[:, 1] = 322
    expected[:, 335] = 166
    expected[:, 336] = 834
    assert np.array_equal(unpack(model.output)[0], expected)


def test_sharpener_limit():
    model = make_model()
    model.write(crg.ADDR_SHARPEN, 25 | 50 << 8 | 100 << 16)
    image = np.full((LINES, LINE_PIXELS, 3), 400)
    image[:, 336:] = 600
    send_frame(model, image)
    colours = unpack(model.output)[0]
    assert (colours[:, 335] == 300).all() and (colours[:, 336] == 700).all()


@pytest.mark.parametrize("complete", [16, 9])
def test_matches_pixel_rules(complete):
    rng = np.random.default_rng(5 + complete)
    model = crg.CrgModel()
    phases = model.phases
    hcoef = rng.integers(-512, 512, (phases, 4)).tolist()
    vcoef = rng.integers(-512, 512, (phases, 4)).tolist()
    grid = rng.integers(-160, 160, (2, 13, 6))
    grid[:, 3, 0] = 500
    grid[:, 7, 5] = -300
    origin, eshift, sharpen = 37, (-70, 45), (200, 9, 300)

    model.write(crg.ADDR_FRAME_LINES, LINES)
    model.write(crg.ADDR_GRID_ORIGIN, origin)
    model.write(crg.ADDR_ESHIFT, (eshift[0] & 0xFF) | (eshift[1] & 0xFF) << 8)
    model.write(crg.ADDR_SHARPEN, sharpen[0] | sharpen[1] << 8 | sharpen[2] << 16)
    model.write(crg.ADDR_PARITY, 1)
    write_table(model, crg.ADDR_HCOEF, hcoef)
    write_table(model, crg.ADDR_VCOEF, vcoef)
    write_field(model, grid)

    image = picture(6)
    for y in range(complete):
        send(model, line_words(image[y], frame_start=(y == 0)))
    if complete < LINES:
        send(model, line_words(image[complete], frame_start=True, count=1, line_end=False))

    full_grid = np.zeros((18, 13, 6), dtype=int)
    full_grid[:2] = grid
    expected = reference_frame(image, complete - 1, hcoef, vcoef, full_grid.tolist(), origin,
                               eshift, 1, sharpen, phases)
    assert np.array_equal(unpack(model.output)[0], expected)
    model.drain()
    assert model.read(crg.ADDR_STATUS) & crg.OFFSET_RANGE


# offsets and parity

def test_offset_at_limit_is_not_clamped():
    model = make_model(field=(-448, 127, 447, -96, 0, 0))
    send_frame(model, picture(7))
    model.drain()
    assert model.read(crg.ADDR_STATUS) & crg.OFFSET_RANGE == 0


@pytest.mark.parametrize("field", [(511, 0, 0, 0, 0, 0), (0, 0, 0, -97, 0, 0), (0, 0, 0, 0, -449, 0)])
def test_offset_beyond_limit_is_clamped(field):
    image = picture(8)
    model = make_model(field=field)
    send_frame(model, image)
    limited = [clamp(v, -448, 447) if index % 2 == 0 else clamp(v, -96, 127)
               for index, v in enumerate(field)]
    reference = make_model(field=limited)
    send_frame(reference, image)
    assert model.output == reference.output
    model.drain()
    assert model.read(crg.ADDR_STATUS) & crg.OFFSET_RANGE


def test_eshift_only_in_parity_one():
    model = make_model()
    model.write(crg.ADDR_ESHIFT, 32 | (0x100 - 32) << 8)
    image = picture(9)
    send_frame(model, image)
    send_frame(model, image)
    colours = unpack(model.output)[0]
    columns = np.minimum(np.arange(LINE_PIXELS) + 1, LINE_PIXELS - 1)
    lines = np.maximum(np.arange(LINES) - 1, 0)
    assert np.array_equal(colours[:LINES], image)
    assert np.array_equal(colours[LINES:], image[lines][:, columns])
    model.drain()
    assert model.read(crg.ADDR_STATUS) == crg.STATUS_PARITY
    assert model.read(crg.ADDR_PARITY) == 0


def test_grid_origin_moves_the_field():
    field = [[(32 * (col % 2), 0, 0, 0, 0, 0) for col in range(13)] for _ in range(2)]
    image = picture(10)
    model = make_model()
    write_field(model, field)
    model.write(crg.ADDR_GRID_ORIGIN, 48)
    send_frame(model, image)
    red = unpack(model.output)[0][:, :, 0]
    # column 1 of the grid (+1 pixel) sits at x = 16
    assert np.array_equal(red[:, 16], image[:, 17, 0])
    assert np.array_equal(red[:, 0], image[:, 0, 0])


# stream errors

def test_pixels_before_first_frame_start_are_dropped():
    model = make_model()
    image = picture(11)
    send(model, line_words(picture(12)[0], count=50))
    send_frame(model, image)
    assert np.array_equal(unpack(model.output)[0], image)
    model.drain()
    assert model.read(crg.ADDR_STATUS) == 0


def test_short_line_is_padded_with_its_last_pixel():
    model = make_model()
    image = picture(13)
    for y in range(LINES):
        send(model, line_words(image[y], frame_start=(y == 0), count=500 if y == 3 else LINE_PIXELS))
    expected = image.copy()
    expected[3, 500:] = image[3, 499]
    assert np.array_equal(unpack(model.output)[0], expected)
    model.drain()
    assert model.read(crg.ADDR_STATUS) == crg.SHORT_LINE


def test_long_line_drops_its_tail():
    model = make_model()
    image = picture(14)
    tail = picture(15)[0, :30]
    for y in range(LINES):
        colours = np.concatenate((image[y], tail)) if y == 4 else image[y]
        send(model, line_words(colours, frame_start=(y == 0), count=len(colours)))
    assert np.array_equal(unpack(model.output)[0], image)
    model.drain()
    assert model.read(crg.ADDR_STATUS) == crg.LONG_LINE


@pytest.mark.parametrize("partial", [0, 300])
def test_early_frame_start_replicates_last_complete_line(partial):
    model = make_model()
    image = picture(16)
    for y in range(9):
        send(model, line_words(image[y], frame_start=(y == 0)))
    send(model, line_words(image[9], count=partial, line_end=False))
    send(model, line_words(image[0], frame_start=True, count=1, line_end=False))
    lines = np.minimum(np.arange(LINES), 8)
    assert np.array_equal(unpack(model.output)[0], image[lines])
    model.drain()
    assert model.read(crg.ADDR_STATUS) == crg.EARLY_FRAME | crg.STATUS_PARITY


def test_subframe_without_complete_line_sends_nothing():
    model = make_model()
    image = picture(17)
    send(model, line_words(image[0], frame_start=True, count=100, line_end=False))
    send_frame(model, image)
    assert np.array_equal(unpack(model.output)[0], image)
    model.drain()
    assert model.read(crg.ADDR_STATUS) == crg.EARLY_FRAME | crg.STATUS_PARITY


def test_late_frame_start_drops_surplus_lines():
    model = make_model()
    image = picture(18)
    send_frame(model, image)
    send(model, line_words(picture(19)[0]))
    send_frame(model, image)
    colours = unpack(model.output)[0]
    assert np.array_equal(colours[:LINES], image) and np.array_equal(colours[LINES:], image)
    model.drain()
    assert model.read(crg.ADDR_STATUS) == crg.LATE_FRAME | crg.STATUS_PARITY


# registers

def test_register_map():
    model = crg.CrgModel()
    assert model.read(crg.ADDR_ID) == 0x43524701
    assert model.read(crg.ADDR_FRAME_LINES) == 1080
    for value, stored in ((0, 16), (15, 16), (17, 17), (1080, 1080), (1081, 1080)):
        model.write(crg.ADDR_FRAME_LINES, value)
        assert model.read(crg.ADDR_FRAME_LINES) == stored
    model.write(crg.ADDR_SHARPEN, 0xFFFFFFFF)
    assert model.read(crg.ADDR_SHARPEN) == 0x3FFFFFF
    model.write(crg.ADDR_HCOEF + 4 * model.phases, 0x155)
    assert model.read(crg.ADDR_HCOEF + 4 * model.phases) == 0
    model.write(crg.ADDR_VCOEF + 5, 0xFFFFFE00)
    assert model.read(crg.ADDR_VCOEF + 5) == 0x200
    for addr in (0x007, 0x3FF, 0x400 + 2 * 234, 0xFFF):
        model.write(addr, 0xFFFFFFFF)
        assert model.read(addr) == 0


def test_status_write_one_to_clear():
    model = crg.CrgModel()
    model.status = crg.EARLY_FRAME | crg.LONG_LINE
    model.write(crg.ADDR_STATUS, crg.EARLY_FRAME | crg.OFFSET_RANGE)
    assert model.read(crg.ADDR_STATUS) == crg.LONG_LINE


def test_grid_low_word_is_staged():
    model = crg.CrgModel()
    model.write(0x400 + 2 * 233, 0x3FFFFFFF)
    model.write(0x401 + 2 * 233, 0x00000201)
    model.write(0x400 + 2 * 233, 0x12345678)
    assert model.read(0x400 + 2 * 233) == 0x3FFFFFFF
    model.write(0x401 + 2 * 233, 0x00000201)
    assert model.read(0x400 + 2 * 233) == 0x12345678 & 0x3FFFFFFF
    assert model.grid[17, 12, 3] == -511

    # store point 0 with the low word staged for point 233
    model.write(0x401, 0)
    assert model.read(0x400) == 0x12345678 & 0x3FFFFFFF
    # a pixel reset keeps the staged low word
    model.reset_pix()
    model.write(0x403, 0)
    assert model.read(0x402) == 0x12345678 & 0x3FFFFFFF


def test_script_read_mismatch_fails():
    entries = [(crg.KIND_READ << 44) | 0x43524702, crg.KIND_END << 44]
    with pytest.raises(crg.ScriptError):
        crg.run_script(entries, crg.CrgModel())
