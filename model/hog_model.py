"""Bit-exact reference model of Benue-HOG, following the specification's Arithmetic section."""

import math

import numpy as np

STEP = 92682
WIDTH_SCALE = 46341
ANGLES = (576, 340, 180, 91, 46, 23, 11, 6)
HALF_TURN = 2304
BINS = 9
OFFSETS_X = 7
OFFSETS_Y = 15
OFFSETS = OFFSETS_X * OFFSETS_Y
FEATURES = 36
WEIGHT_WORDS = 473
MASK64 = (1 << 64) - 1
SCORE_MASK = (1 << 28) - 1

OPERATION_WEIGHTS = 1
OPERATION_REGISTERS = 2
TUSER_CONFIG_FIRST = 3
TUSER_CONFIG = 1
TUSER_PIXEL_FIRST = 2
TUSER_PIXEL = 0


# Level sizes

def next_width(width):
    return (width * WIDTH_SCALE) >> 16


def next_rows(rows, height=None):
    # Output row Y exists when Y < (height * 46341) >> 16 and y0 + 1 <= rows - 1
    if height is None:
        height = rows
    limit = (height * 46341) >> 16
    count = 0
    while count < limit and ((count * STEP) >> 16) + 1 <= rows - 1:
        count += 1
    return count


def beats_per_row(width):
    return (width + 7) // 8


# Rescaler

def rescale(image, height=None):
    image = np.asarray(image, dtype=np.int64)
    rows, width = image.shape
    width_out = next_width(width)
    rows_out = next_rows(rows, height)
    if rows_out == 0 or width_out == 0:
        return np.zeros((rows_out, width_out), dtype=np.uint8)

    column = np.arange(width_out, dtype=np.int64)
    x0 = (column * STEP) >> 16
    fx = ((column * STEP) >> 8) & 255
    assert int(x0[-1]) + 1 <= width - 1

    row = np.arange(rows_out, dtype=np.int64)
    y0 = (row * STEP) >> 16
    fy = (((row * STEP) >> 8) & 255)[:, None]
    assert int(y0[-1]) + 1 <= rows - 1

    upper = image[y0]
    lower = image[y0 + 1]
    top = (256 - fx) * upper[:, x0] + fx * upper[:, x0 + 1]
    bottom = (256 - fx) * lower[:, x0] + fx * lower[:, x0 + 1]
    out = ((256 - fy) * top + fy * bottom + 32768) >> 16
    assert out.min() >= 0 and out.max() <= 255
    return out.astype(np.uint8)


# Gradient

def cordic(gx, gy):
    gx = int(gx)
    gy = int(gy)
    if gy < 0 or (gy == 0 and gx < 0):
        gx, gy = -gx, -gy
    if gx < 0:
        x, y, z = gy * 8, -gx * 8, 1152
    else:
        x, y, z = gx * 8, gy * 8, 0
    for i, angle in enumerate(ANGLES):
        if y > 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    theta = z % HALF_TURN
    magnitude = min(255, (x * 2487) >> 15)
    return theta, magnitude


def cordic_array(gx, gy):
    gx = np.asarray(gx, dtype=np.int64)
    gy = np.asarray(gy, dtype=np.int64)
    flip = (gy < 0) | ((gy == 0) & (gx < 0))
    gx = np.where(flip, -gx, gx)
    gy = np.where(flip, -gy, gy)
    left = gx < 0
    x = np.where(left, gy * 8, gx * 8)
    y = np.where(left, -gx * 8, gy * 8)
    z = np.where(left, 1152, 0).astype(np.int64)
    for i, angle in enumerate(ANGLES):
        up = y > 0
        x_next = np.where(up, x + (y >> i), x - (y >> i))
        y_next = np.where(up, y - (x >> i), y + (x >> i))
        z = np.where(up, z + angle, z - angle)
        x = x_next
        y = y_next
    theta = np.mod(z, HALF_TURN)
    magnitude = np.minimum(255, (x * 2487) >> 15)
    return theta, magnitude


def bins_of(theta):
    t = (np.asarray(theta, dtype=np.int64) + HALF_TURN - 128) % HALF_TURN
    b0 = t >> 8
    b1 = (b0 + 1) % BINS
    w1 = (t >> 4) & 15
    return b0, b1, w1


def gradient(image):
    """Magnitude, b0, b1 and w1 of every pixel; border pixels are all zero."""
    image = np.asarray(image, dtype=np.int64)
    rows, width = image.shape
    magnitude = np.zeros((rows, width), dtype=np.int64)
    b0 = np.zeros((rows, width), dtype=np.int64)
    b1 = np.zeros((rows, width), dtype=np.int64)
    w1 = np.zeros((rows, width), dtype=np.int64)
    if rows < 3 or width < 3:
        return magnitude, b0, b1, w1

    gx = image[1:-1, 2:] - image[1:-1, :-2]
    gy = image[2:, 1:-1] - image[:-2, 1:-1]
    theta, inner = cordic_array(gx, gy)
    inner_b0, inner_b1, inner_w1 = bins_of(theta)
    magnitude[1:-1, 1:-1] = inner
    b0[1:-1, 1:-1] = inner_b0
    b1[1:-1, 1:-1] = inner_b1
    w1[1:-1, 1:-1] = inner_w1
    return magnitude, b0, b1, w1


def _bin_votes(magnitude, b0, b1, w1):
    """Votes m(b) of every pixel as [..., 9]."""
    m1 = magnitude * w1
    m0 = magnitude * 16 - m1
    votes = np.zeros(magnitude.shape + (BINS,), dtype=np.int64)
    np.put_along_axis(votes, b0[..., None], m0[..., None], axis=-1)
    np.put_along_axis(votes, b1[..., None], m1[..., None], axis=-1)
    return votes


# Cell histograms

def _group_by_cell(values, axis, count):
    """Sums over each group g = (p + 4) / 8 of positions p, which share c0 = g - 1; groups past `count` are dropped."""
    length = values.shape[axis]
    padded_length = 8 * (count + 1)
    pad_after = padded_length - 4 - length
    if pad_after < 0:
        values = np.take(values, np.arange(padded_length - 4), axis=axis)
        pad_after = 0
    padding = [(0, 0)] * values.ndim
    padding[axis] = (4, pad_after)
    values = np.pad(values, padding)
    shape = list(values.shape)
    shape[axis:axis + 1] = [count + 1, 8]
    return values.reshape(shape).sum(axis=axis + 1)


def _row_sums_from_votes(votes, cell_columns):
    """R for rows of votes [rows, width, 9] -> [rows, NCX, 9]."""
    width = votes.shape[1]
    fraction = ((2 * np.arange(width, dtype=np.int64) - 7) & 15)[None, :, None]
    near = _group_by_cell(votes * (16 - fraction), 1, cell_columns)
    far = _group_by_cell(votes * fraction, 1, cell_columns)
    # group g holds pixels with cx0 = g - 1: near goes to cx0, far to cx0 + 1
    sums = near[:, 1:, :] + far[:, :cell_columns, :]
    assert sums.size == 0 or int(sums.max()) < (1 << 19)
    return sums


def row_sums(image, y):
    """R[y] as [NCX, 9], before the row weighting."""
    image = np.asarray(image, dtype=np.int64)
    rows, width = image.shape
    cell_columns = width // 8
    if y < 1 or y > rows - 2:
        return np.zeros((cell_columns, BINS), dtype=np.int64)
    band = image[y - 1:y + 2]
    magnitude, b0, b1, w1 = gradient(band)
    votes = _bin_votes(magnitude[1:2], b0[1:2], b1[1:2], w1[1:2])
    return _row_sums_from_votes(votes, cell_columns)[0]


def all_row_sums(image):
    """R for every pixel row as [rows, NCX, 9]."""
    image = np.asarray(image, dtype=np.int64)
    magnitude, b0, b1, w1 = gradient(image)
    votes = _bin_votes(magnitude, b0, b1, w1)
    return _row_sums_from_votes(votes, image.shape[1] // 8)


def cell_histograms(image):
    image = np.asarray(image, dtype=np.int64)
    rows, width = image.shape
    cell_rows = rows // 8
    cell_columns = width // 8
    sums = all_row_sums(image)

    fraction = ((2 * np.arange(rows, dtype=np.int64) - 7) & 15)[:, None, None]
    near = (sums * (16 - fraction)) >> 12
    far = (sums * fraction) >> 12
    near = _group_by_cell(near, 0, cell_rows)
    far = _group_by_cell(far, 0, cell_rows)
    hist = near[1:] + far[:cell_rows]
    assert hist.size == 0 or int(hist.max()) < (1 << 14)
    return hist


# Block normalization

def normalize_block_trace(values36):
    v = [int(value) for value in values36]
    assert len(v) == FEATURES
    s1 = sum(value * value for value in v)
    assert s1 < (1 << 34)
    n1 = math.isqrt(s1)
    clip = (n1 * 13107) >> 16
    w = [min(value, clip) for value in v]
    s2 = sum(value * value for value in w) + 1
    n2 = math.isqrt(s2)
    length = n2.bit_length()
    assert 1 <= length <= 17
    r = (1 << (length + 11)) // n2
    assert 2048 <= r <= 4096
    features = [min(255, (value * r) >> (length + 3)) for value in w]
    return dict(s1=s1, n1=n1, clip=clip, w=w, s2=s2, n2=n2, L=length, r=r,
                features=features)


def normalize_block(values36):
    return normalize_block_trace(values36)["features"]


def _isqrt_array(values):
    return np.array([math.isqrt(int(value)) for value in values.ravel()],
                    dtype=np.int64).reshape(values.shape)


def block_values(hist):
    """The 36 values of every block as [NBY, NBX, 36], cell order (bx,by),(bx+1,by),(bx,by+1),(bx+1,by+1)."""
    hist = np.asarray(hist, dtype=np.int64)
    cell_rows, cell_columns = hist.shape[:2]
    block_rows = max(cell_rows - 1, 0)
    block_columns = max(cell_columns - 1, 0)
    if block_rows == 0 or block_columns == 0:
        return np.zeros((block_rows, block_columns, FEATURES), dtype=np.int64)
    return np.concatenate([hist[:-1, :-1], hist[:-1, 1:], hist[1:, :-1], hist[1:, 1:]], axis=2)


def block_features(hist):
    v = block_values(hist)
    if v.size == 0:
        return v
    s1 = (v * v).sum(axis=2)
    assert int(s1.max()) < (1 << 34)
    n1 = _isqrt_array(s1)
    clip = (n1 * 13107) >> 16
    w = np.minimum(v, clip[..., None])
    s2 = (w * w).sum(axis=2) + 1
    n2 = _isqrt_array(s2)
    length = np.array([int(value).bit_length() for value in n2.ravel()],
                      dtype=np.int64).reshape(n2.shape)
    r = np.left_shift(np.int64(1), length + 11) // n2
    features = np.minimum(255, (w * r[..., None]) >> (length + 3)[..., None])
    return features


# Scoring

def block_dots(features, weights):
    """d(o) of every block position against every offset as [NBY, NBX, 105]."""
    features = np.asarray(features, dtype=np.int64)
    weights = np.asarray(weights, dtype=np.int64).reshape(OFFSETS, FEATURES)
    dots = features @ weights.T
    assert dots.size == 0 or int(np.abs(dots).max()) < (1 << 21)
    return dots


def window_scores(features, weights):
    features = np.asarray(features, dtype=np.int64)
    block_rows, block_columns = features.shape[:2]
    window_rows = block_rows - (OFFSETS_Y - 1)
    window_columns = block_columns - (OFFSETS_X - 1)
    if window_rows <= 0 or window_columns <= 0:
        return np.zeros((max(window_rows, 0), max(window_columns, 0)), dtype=np.int64)
    dots = block_dots(features, weights)
    scores = np.zeros((window_rows, window_columns), dtype=np.int64)
    for oy in range(OFFSETS_Y):
        for ox in range(OFFSETS_X):
            o = OFFSETS_X * oy + ox
            scores += dots[oy:oy + window_rows, ox:ox + window_columns, o]
    assert int(scores.min()) >= -(1 << 27) and int(scores.max()) < (1 << 27)
    return scores


# Records

def detection_records(scores, threshold, level):
    records = []
    window_rows, window_columns = np.asarray(scores).shape
    for wy in range(window_rows):
        for wx in range(window_columns):
            score = int(scores[wy, wx])
            if score > threshold:
                records.append(wx | (wy << 8) | ((level & 7) << 16) | ((score & SCORE_MASK) << 32))
    return records


def end_record(level, count, rows, row_cut, rows_short, rows_long):
    assert 0 <= count < (1 << 16) and 0 <= rows < (1 << 11)
    return (rows | ((level & 7) << 16) | (count << 32) | (int(bool(rows_short)) << 48)
            | (int(bool(rows_long)) << 49) | (int(bool(row_cut)) << 50) | (1 << 63))


def reset_record():
    return (1 << 51) | (1 << 63)


# Stream packing

def pack_image(image, pad=None):
    """Pixel beats as (tlast, data); `pad` ([rows, unused bytes]), when given, fills the unused bytes."""
    image = np.asarray(image, dtype=np.int64)
    rows, width = image.shape
    per_row = beats_per_row(width)
    padded = np.zeros((rows, per_row * 8), dtype=np.int64)
    if pad is not None:
        padded[:, width:] = np.asarray(pad, dtype=np.int64).reshape(rows, per_row * 8 - width)
    padded[:, :width] = image
    data = np.zeros((rows, per_row), dtype=np.uint64)
    grouped = padded.reshape(rows, per_row, 8).astype(np.uint64)
    for byte in range(8):
        data |= grouped[:, :, byte] << np.uint64(8 * byte)
    words = [int(value) for value in data.ravel()]
    return [(int(index == len(words) - 1), word) for index, word in enumerate(words)]


def unpack_beats(beats, width):
    """Image from pixel beat data; returns (image, row_cut). A cut row is completed with zeros."""
    words = [data if not isinstance(data, tuple) else data[1] for data in beats]
    per_row = beats_per_row(width)
    rows = (len(words) + per_row - 1) // per_row
    row_cut = len(words) % per_row != 0
    padded = np.zeros(rows * per_row, dtype=np.uint64)
    padded[:len(words)] = np.array(words, dtype=np.uint64)
    grouped = padded.reshape(rows, per_row)
    pixels = np.zeros((rows, per_row, 8), dtype=np.int64)
    for byte in range(8):
        pixels[:, :, byte] = ((grouped >> np.uint64(8 * byte)) & np.uint64(255)).astype(np.int64)
    image = pixels.reshape(rows, per_row * 8)[:, :width].astype(np.uint8)
    return image, row_cut


def weight_words(weights):
    weights = np.asarray(weights, dtype=np.int64).reshape(-1)
    assert weights.size == OFFSETS * FEATURES
    assert int(weights.min()) >= -128 and int(weights.max()) <= 127
    data = [int(value) & 255 for value in weights] + [0] * (WEIGHT_WORDS * 8 - weights.size)
    return [sum(data[8 * word + byte] << (8 * byte) for byte in range(8))
            for word in range(WEIGHT_WORDS)]


def words_to_weights(words):
    data = [(int(words[n // 8]) >> (8 * (n % 8))) & 255 for n in range(OFFSETS * FEATURES)]
    signed = [value - 256 if value > 127 else value for value in data]
    return np.array(signed, dtype=np.int64).reshape(OFFSETS, FEATURES)


def config_packet(operation, start, words, count=None):
    """Configuration beats as (tuser, tlast, data); `count` defaults to the number of words."""
    if count is None:
        count = len(words)
    header = (operation & 15) | ((start & 511) << 16) | ((count & 1023) << 32)
    beats = [header] + [int(word) & MASK64 for word in words]
    return [(TUSER_CONFIG_FIRST if index == 0 else TUSER_CONFIG, int(index == len(beats) - 1), data)
            for index, data in enumerate(beats)]


def register_packet(start, values):
    return config_packet(OPERATION_REGISTERS, start, values)


def level_packet(image, pad=None):
    """Pixel beats as (tuser, tlast, data)."""
    return [(TUSER_PIXEL_FIRST if index == 0 else TUSER_PIXEL, tlast, data)
            for index, (tlast, data) in enumerate(pack_image(image, pad))]


# Levels

def level_sizes(width, rows):
    cells = (width // 8, rows // 8)
    blocks = (max(cells[0] - 1, 0), max(cells[1] - 1, 0))
    windows = (max(blocks[0] - 6, 0), max(blocks[1] - 14, 0))
    return dict(width=width, rows=rows, cells=cells, blocks=blocks, windows=windows)


def run_level(image, weights, threshold, level, next_level=True, height=None, row_cut=False):
    image = np.asarray(image, dtype=np.uint8)
    rows, width = image.shape
    assert 16 <= width <= 960 and 1 <= rows < (1 << 11)
    assert -(1 << 27) <= threshold < (1 << 27)
    if height is None:
        height = rows

    hist = cell_histograms(image)
    features = block_features(hist)
    scores = window_scores(features, weights)
    records = detection_records(scores, threshold, level)
    end = end_record(level, len(records), rows, row_cut, rows < height, rows > height)
    det_beats = [(0, record) for record in records] + [(1, end)]

    next_image = rescale(image, height)
    level_beats = []
    if next_level and next_image.shape[0] > 0:
        level_beats = pack_image(next_image)

    return dict(level_beats=level_beats, det_beats=det_beats, next_image=next_image,
                hist=hist, features=features, scores=scores, records=records)


def run_level_from_beats(beats, width, weights, threshold, level, next_level=True, height=None):
    """A level from its pixel beat data, applying the input rules for rows and cut rows."""
    image, row_cut = unpack_beats(beats, width)
    return run_level(image, weights, threshold, level, next_level, height, row_cut)


# Invariant from the specification: x0 + 1 <= W - 1 for X < Wn at every width
for _width in range(16, 961):
    assert (((next_width(_width) - 1) * STEP) >> 16) + 1 <= _width - 1
