"""Self-test of the reference model; runs under pytest or as a plain script."""

import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import hog_model as model


# Direct transcription of the specification, one pixel at a time

def slow_rescale(image):
    rows, width = image.shape
    width_out = (width * 46341) >> 16
    out_rows = []
    y_out = 0
    while ((y_out * 92682) >> 16) + 1 <= rows - 1:
        y0 = (y_out * 92682) >> 16
        fy = ((y_out * 92682) >> 8) & 255
        row = []
        for x_out in range(width_out):
            x0 = (x_out * 92682) >> 16
            fx = ((x_out * 92682) >> 8) & 255
            pixel = lambda x, y: int(image[y, x])
            top = (256 - fx) * pixel(x0, y0) + fx * pixel(x0 + 1, y0)
            bottom = (256 - fx) * pixel(x0, y0 + 1) + fx * pixel(x0 + 1, y0 + 1)
            row.append(((256 - fy) * top + fy * bottom + 32768) >> 16)
        out_rows.append(row)
        y_out += 1
    return np.array(out_rows, dtype=np.int64).reshape(len(out_rows), width_out)


def slow_histograms(image):
    rows, width = image.shape
    cell_columns = width // 8
    cell_rows = rows // 8
    hist = [[[0] * 9 for _ in range(cell_columns)] for _ in range(cell_rows)]
    for y in range(rows):
        sums = [[0] * 9 for _ in range(cell_columns)]
        for x in range(width):
            if not (1 <= x <= width - 2 and 1 <= y <= rows - 2):
                continue
            gx = int(image[y, x + 1]) - int(image[y, x - 1])
            gy = int(image[y + 1, x]) - int(image[y - 1, x])
            theta, magnitude = model.cordic(gx, gy)
            t = (theta + 2304 - 128) % 2304
            b0 = t >> 8
            b1 = (b0 + 1) % 9
            w1 = (t >> 4) & 15
            m1 = magnitude * w1
            m0 = magnitude * 16 - m1
            dx = 2 * x - 7
            cx0 = dx >> 4
            fx = dx & 15
            for cx, weight in ((cx0, 16 - fx), (cx0 + 1, fx)):
                if 0 <= cx < cell_columns:
                    sums[cx][b0] += m0 * weight
                    sums[cx][b1] += m1 * weight
        dy = 2 * y - 7
        cy0 = dy >> 4
        fy = dy & 15
        for cy, weight in ((cy0, 16 - fy), (cy0 + 1, fy)):
            if 0 <= cy < cell_rows:
                for cx in range(cell_columns):
                    for b in range(9):
                        hist[cy][cx][b] += (sums[cx][b] * weight) >> 12
    return np.array(hist, dtype=np.int64).reshape(cell_rows, cell_columns, 9)


def slow_scores(features, weights):
    block_rows, block_columns = features.shape[:2]
    scores = {}
    for wy in range(block_rows - 14):
        for wx in range(block_columns - 6):
            score = 0
            for oy in range(15):
                for ox in range(7):
                    o = 7 * oy + ox
                    for f in range(36):
                        score += int(features[wy + oy, wx + ox, f]) * int(weights[o, f])
            scores[wy, wx] = score
    return scores


def make_image(seed, rows, width):
    rng = np.random.default_rng(seed)
    image = rng.integers(0, 256, (rows, width))
    ramp = (np.arange(width)[None, :] * 3 + np.arange(rows)[:, None]) % 256
    image[:, : width // 2] = ramp[:, : width // 2]
    image[rows // 3: rows // 2, width // 4: width // 2] = 250
    return image.astype(np.uint8)


# Hand-checked examples

def test_rescale_constant():
    image = np.full((40, 33), 77, dtype=np.uint8)
    out = model.rescale(image)
    assert out.shape == (model.next_rows(40), (33 * 46341) >> 16) == (28, 23)
    assert (out == 77).all()


def test_horizontal_ramp():
    # gx = 20, gy = 0: the eight steps end at z = -5, so theta = 2299, t = 2171,
    # bins 8 and 0 with w1 = 7 (worked by hand)
    image = np.tile(np.arange(0, 20, 2, dtype=np.uint8) * 5, (6, 1))
    magnitude, b0, b1, w1 = model.gradient(image)
    assert model.cordic(20, 0) == (2299, 20)
    assert magnitude[2, 3] == 20
    assert (b0[1:-1, 1:-1] == 8).all() and (b1[1:-1, 1:-1] == 0).all() and (w1[1:-1, 1:-1] == 7).all()
    assert magnitude[0].sum() == 0 and magnitude[:, 0].sum() == 0 and magnitude[:, -1].sum() == 0


def test_vertical_and_diagonal():
    # 90 degrees is 1152 units, in bin 4 with weight 8; 45 degrees is 576 units
    theta, magnitude = model.cordic(0, 100)
    assert abs(theta - 1152) <= 6 and magnitude == 100
    theta, magnitude = model.cordic(50, 50)
    assert abs(theta - 576) <= 6 and magnitude == 70
    assert model.cordic(0, 0)[1] == 0
    assert model.cordic(-30, 0) == model.cordic(30, 0)


def test_single_bin_block():
    values = [0] * 36
    values[13] = 4000
    trace = model.normalize_block_trace(values)
    assert trace["features"][13] == 255
    assert sum(trace["features"]) == 255
    assert model.normalize_block([0] * 36) == [0] * 36


def test_zero_weights():
    features = np.full((20, 10, 36), 255, dtype=np.int64)
    scores = model.window_scores(features, np.zeros((105, 36), dtype=np.int64))
    assert scores.shape == (6, 4) and not scores.any()


def test_pyramid_table():
    # The specification's table, with the height register equal to the rows received
    expected = [
        (960, 540, (120, 67), 7854, 5876, 1871100),
        (678, 381, (84, 47), 3818, 2464, 912870),
        (479, 269, (59, 33), 1856, 936, 453600),
        (338, 190, (42, 23), 902, 280, 228690),
        (239, 134, (29, 16), 420, 22, 99225),
    ]
    width, rows = 960, 540
    for level_width, level_rows, cells, blocks, windows, clocks in expected:
        sizes = model.level_sizes(width, rows)
        block_columns, block_rows = sizes["blocks"]
        assert (width, rows) == (level_width, level_rows)
        assert sizes["cells"] == cells
        assert block_columns * block_rows == blocks
        assert sizes["windows"][0] * sizes["windows"][1] == windows
        assert (block_columns + 3) // 4 * block_rows * 945 == clocks
        width, rows = model.next_width(width), model.next_rows(rows)


def test_records_and_packets():
    assert model.end_record(3, 5, 269, False, True, False) == (1 << 63) | (1 << 48) | (5 << 32) | (3 << 16) | 269
    assert model.reset_record() == 0x8008000000000000
    records = model.detection_records(np.array([[-5, 7]]), 0, 2)
    assert records == [(7 << 32) | (2 << 16) | 1]
    records = model.detection_records(np.array([[-5]]), -6, 1)
    assert records == [(((1 << 28) - 5) << 32) | (1 << 16)]
    beats = model.pack_image(np.arange(20, dtype=np.uint8).reshape(2, 10))
    assert beats == [(0, 0x0706050403020100), (0, 0x0908), (0, 0x11100F0E0D0C0B0A), (1, 0x1312)]
    weights = np.arange(3780).reshape(105, 36) % 256 - 128
    words = model.weight_words(weights)
    assert len(words) == 473 and words[472] >> 32 == 0
    assert (model.words_to_weights(words) == weights).all()
    header = model.config_packet(1, 0, words)[0]
    assert header == (3, 0, 1 | (473 << 32))


def test_cut_row():
    image = make_image(7, 20, 30)
    beats = [data for _, data in model.pack_image(image)]
    unpacked, row_cut = model.unpack_beats(beats[:-2], 30)
    assert row_cut and unpacked.shape == (20, 30)
    assert (unpacked[:19] == image[:19]).all()
    assert (unpacked[19, :16] == image[19, :16]).all() and not unpacked[19, 16:].any()


# Model against the direct transcription

def test_against_transcription():
    rng = np.random.default_rng(3)
    for rows, width in ((40, 19), (37, 100), (44, 72), (20, 960)):
        image = make_image(rows * width, rows, width)
        assert (model.rescale(image) == slow_rescale(image)).all()
        hist = model.cell_histograms(image)
        assert (hist == slow_histograms(image)).all()
        for y in (0, 1, rows // 2, rows - 1):
            sums = model.row_sums(image, y)
            assert (sums == model.all_row_sums(image)[y]).all()

    image = make_image(11, 136, 72)
    hist = model.cell_histograms(image)
    features = model.block_features(hist)
    values = model.block_values(hist)
    for by in range(features.shape[0]):
        for bx in range(features.shape[1]):
            assert list(features[by, bx]) == model.normalize_block(values[by, bx])
    weights = rng.integers(-128, 128, (105, 36))
    scores = model.window_scores(features, weights)
    for (wy, wx), score in slow_scores(features, weights).items():
        assert scores[wy, wx] == score


def test_cordic_array():
    rng = np.random.default_rng(5)
    gx = rng.integers(-255, 256, 3000)
    gy = rng.integers(-255, 256, 3000)
    gx[:4] = [0, 0, -255, 255]
    gy[:4] = [0, -255, 0, -255]
    theta, magnitude = model.cordic_array(gx, gy)
    for index in range(gx.size):
        assert model.cordic(gx[index], gy[index]) == (theta[index], magnitude[index])


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function) and function.__code__.co_argcount == 0:
            function()
            print("pass", name)
