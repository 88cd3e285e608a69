"""Writes the top-level testbench's vectors (tests/cases/NAME.{in,lvl,det}.hex) from the reference model."""

import argparse
import os
import sys
import time

os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hog_model as model

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# Terminator line of every file. Real beats never have it: the generator checks each line.
TERMINATOR = "1FFFFFFFFFFFFFFFF"

REGISTER_RESET = dict(width=960, height=540, level=0, threshold=0, next_level=1)


# Synthetic images

def scene(seed, rows, width, edges=False):
    rng = np.random.default_rng(seed)
    y = np.arange(rows, dtype=np.int64)[:, None]
    x = np.arange(width, dtype=np.int64)[None, :]
    image = 40 + (x * 120) // max(width, 1) + (y * 60) // max(rows, 1) + np.zeros((rows, width), dtype=np.int64)

    # rectangles
    for _ in range(max(2, (rows * width) // 12000)):
        top = int(rng.integers(0, rows))
        left = int(rng.integers(0, width))
        height = int(rng.integers(8, max(9, rows // 2)))
        span = int(rng.integers(8, max(9, width // 4)))
        image[top:top + height, left:left + span] = int(rng.integers(0, 256))

    # upright bars of pedestrian size
    for _ in range(max(2, width // 40)):
        left = int(rng.integers(0, width))
        top = int(rng.integers(0, max(1, rows - 40)))
        image[top:top + int(rng.integers(40, 130)), left:left + int(rng.integers(6, 20))] = int(rng.integers(0, 256))

    # diagonal stripes
    stripe_top = int(rng.integers(0, rows))
    stripe_left = int(rng.integers(0, width))
    stripes = ((x + y) // 6) % 2 == 0
    region = (y >= stripe_top) & (y < stripe_top + 48) & (x >= stripe_left) & (x < stripe_left + 96)
    image = np.where(region & stripes, 230, np.where(region, 25, image))

    image = image + rng.integers(-6, 7, (rows, width))

    # strong edges on both sides, four pixels wide, shifting with the row
    if edges:
        for column in list(range(4)) + list(range(width - 4, width)):
            phase = ((column + y[:, 0] // 5) % 4) < 2
            image[:, column] = np.where(phase, 255, 0)

    return np.clip(image, 0, 255).astype(np.uint8)


def random_weights(seed):
    return np.random.default_rng(seed).integers(-128, 128, (model.OFFSETS, model.FEATURES))


def threshold_for(image, weights, share):
    """Threshold that lets about `share` of the level's windows clear."""
    scores = model.window_scores(model.block_features(model.cell_histograms(image)), weights).ravel()
    if scores.size == 0:
        return 0
    return int(np.sort(scores)[min(scores.size - 1, int(scores.size * (1 - share)))])


# Engine state as seen from the ports

class Stream:

    def __init__(self):
        self.in_beats = []
        self.lvl_beats = []
        self.det_beats = []
        self.weight_memory = [None] * 512
        self.registers = dict(REGISTER_RESET)
        self.levels = []

    def config(self, beats):
        """Sends a configuration packet and applies it as the input stage does."""
        self.in_beats.extend(beats)
        header = beats[0][2]
        operation = header & 15
        start = (header >> 16) & 511
        count = (header >> 32) & 1023
        for index, (_, _, data) in enumerate(beats[1:]):
            address = start + index
            if index >= count or address > 511:
                continue
            if operation == model.OPERATION_WEIGHTS:
                self.weight_memory[address] = data
            elif operation == model.OPERATION_REGISTERS:
                self.write_register(address, data)

    def write_register(self, address, data):
        if address == 0:
            self.registers["width"] = min(960, max(16, data & 1023))
        elif address == 1:
            self.registers["height"] = data & 2047
        elif address == 2:
            self.registers["level"] = data & 7
        elif address == 3:
            value = data & model.SCORE_MASK
            self.registers["threshold"] = value - (1 << 28) if value >> 27 else value
        elif address == 4:
            self.registers["next_level"] = data & 1

    def set_registers(self, width, height, level, threshold, next_level, sign_extend=False):
        threshold_word = threshold & (model.MASK64 if sign_extend else model.SCORE_MASK)
        self.config(model.register_packet(0, [width, height, level, threshold_word, next_level]))

    def load_weights(self, weights):
        self.config(model.config_packet(model.OPERATION_WEIGHTS, 0, model.weight_words(weights)))

    def weights(self):
        words = self.weight_memory[:model.WEIGHT_WORDS]
        assert None not in words, "weights not loaded"
        return model.words_to_weights(words)

    def level(self, beats):
        """Sends pixel beat data as one level packet and appends the expected outputs."""
        self.in_beats.extend((model.TUSER_PIXEL_FIRST if index == 0 else model.TUSER_PIXEL,
                              int(index == len(beats) - 1), data)
                             for index, data in enumerate(beats))
        registers = self.registers
        result = model.run_level_from_beats(beats, registers["width"], self.weights(),
                                            registers["threshold"], registers["level"],
                                            bool(registers["next_level"]), registers["height"])
        self.lvl_beats.extend(result["level_beats"])
        self.det_beats.extend(result["det_beats"])
        self.levels.append(result)
        return result

    def image_level(self, image, pad_seed=None):
        pad = None
        rows, width = image.shape
        unused = model.beats_per_row(width) * 8 - width
        if pad_seed is not None and unused:
            pad = np.random.default_rng(pad_seed).integers(1, 256, (rows, unused))
        return self.level([data for _, data in model.pack_image(image, pad)])


def chain(stream, image, weights, threshold, levels, first_level=0, last_next_level=True):
    """Levels fed back from the model's own level output."""
    for index in range(levels):
        rows, width = image.shape
        next_level = 1 if index < levels - 1 or last_next_level else 0
        stream.set_registers(width, rows, first_level + index, threshold, next_level)
        if index == 0:
            stream.load_weights(weights)
        result = stream.image_level(image)
        image = result["next_image"]
        if image.shape[0] == 0:
            break


# Cases

def case_workload():
    stream = Stream()
    image = scene(101, 260, 960)
    chain(stream, image, random_weights(102), -(1 << 27), 1)
    return stream


def case_small():
    stream = Stream()
    image = scene(201, 144, 136)
    weights = random_weights(202)
    chain(stream, image, weights, threshold_for(image, weights, 0.4), 3)
    return stream


def case_edges():
    stream = Stream()
    image = scene(301, 128, 960, edges=True)
    weights = random_weights(302)
    chain(stream, image, weights, threshold_for(image, weights, 0.3), 1)
    return stream


def case_partial_group():
    stream = Stream()
    weights = random_weights(402)
    image = scene(401, 136, 100)
    stream.set_registers(100, 136, 0, threshold_for(image, weights, 0.5), 1)
    stream.load_weights(weights)
    stream.image_level(image, pad_seed=403)
    image = scene(404, 136, 72)
    stream.set_registers(72, 136, 1, threshold_for(image, weights, 0.5), 1)
    stream.image_level(image)
    return stream


def case_height(offset):
    stream = Stream()
    image = scene(501, 136, 104)
    weights = random_weights(502)
    stream.set_registers(104, 136 + offset, 2, threshold_for(image, weights, 0.5), 1)
    stream.load_weights(weights)
    stream.image_level(image)
    return stream


def case_row_cut():
    stream = Stream()
    image = scene(601, 136, 120)
    weights = random_weights(602)
    stream.set_registers(120, 136, 1, threshold_for(image, weights, 0.5), 1)
    stream.load_weights(weights)
    beats = [data for _, data in model.pack_image(image)]
    result = stream.level(beats[:-8])
    assert result["det_beats"][-1][1] >> 50 & 1
    return stream


def case_config_between():
    stream = Stream()
    first = random_weights(702)
    image = scene(701, 136, 128)
    stream.set_registers(128, 136, 0, threshold_for(image, first, 0.4), 1)
    stream.load_weights(first)
    stream.image_level(image)

    # a level of one beat, with the next packet right behind it
    result = stream.level([0x0807060504030201])
    assert result["det_beats"][-1][1] >> 50 & 1

    # dropped packet, ignored register address, sign-extended threshold
    second = random_weights(703)
    image = scene(704, 144, 112)
    stream.config(model.config_packet(0, 0, [0x5555] * 6))
    stream.set_registers(112, 144, 5, threshold_for(image, second, 0.4), 0, sign_extend=True)
    stream.config(model.register_packet(7, [0x1234]))

    # reload in three packets: the second overwrites bad words of the first, the third
    # carries two beats past its count
    words = model.weight_words(second)
    bad = [word ^ 0x0101010101010101 for word in words]
    stream.config(model.config_packet(model.OPERATION_WEIGHTS, 0, words[:250] + bad[250:300]))
    stream.config(model.config_packet(model.OPERATION_WEIGHTS, 250, words[250:470]))
    stream.config(model.config_packet(model.OPERATION_WEIGHTS, 470, words[470:] + bad[:2], count=3))
    assert (stream.weights() == second).all()
    stream.image_level(image)
    return stream


def case_queued_write():
    """A one-word weight write directly behind a 64 x 128 level, then a second level that
    reads the new word."""
    stream = Stream()
    weights = random_weights(902)
    stream.load_weights(weights)
    stream.set_registers(64, 128, 0, -(1 << 27), 1)
    stream.image_level(scene(901, 128, 64))
    old = model.weight_words(weights)[311]
    word = int(np.random.default_rng(903).integers(0, 1 << 63, dtype=np.uint64)) | (1 << 63)
    assert word != old
    stream.config(model.config_packet(model.OPERATION_WEIGHTS, 311, [word]))
    stream.image_level(scene(904, 128, 64))
    return stream


def case_frame():
    stream = Stream()
    image = scene(801, 540, 960)
    weights = random_weights(802)
    chain(stream, image, weights, threshold_for(image, weights, 0.1), 5, last_next_level=False)
    return stream


CASES = {
    "workload": case_workload,
    "small": case_small,
    "edges": case_edges,
    "partial_group": case_partial_group,
    "height_long": lambda: case_height(1),
    "height_short": lambda: case_height(-1),
    "row_cut": case_row_cut,
    "config_between": case_config_between,
    "queued_write": case_queued_write,
    "frame": case_frame,
}

DEFAULT_CASES = [name for name in CASES if name != "frame"]


# Files

def write_lines(path, values):
    with open(path, "w") as handle:
        for value in values:
            line = "%017X" % value
            assert line != TERMINATOR and len(line) == 17
            handle.write(line + "\n")
        handle.write(TERMINATOR + "\n")


def write_case(name, stream, directory):
    base = os.path.join(directory, name)
    write_lines(base + ".in.hex", [(tuser << 65) | (tlast << 64) | data
                                   for tuser, tlast, data in stream.in_beats])
    write_lines(base + ".lvl.hex", [(tlast << 64) | data for tlast, data in stream.lvl_beats])
    write_lines(base + ".det.hex", [(tlast << 64) | data for tlast, data in stream.det_beats])
    sizes = sum(os.path.getsize(base + suffix) for suffix in (".in.hex", ".lvl.hex", ".det.hex"))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="cases to write (default: all but frame)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()

    names = arguments.cases or DEFAULT_CASES
    os.makedirs(arguments.out, exist_ok=True)
    for name in names:
        start = time.time()
        stream = CASES[name]()
        size = write_case(name, stream, arguments.out)
        detections = sum(1 for tlast, _ in stream.det_beats if not tlast)
        levels = " ".join("%dx%d" % result["hist"].shape[1::-1] for result in stream.levels)
        print("%-15s in %6d  lvl %6d  det %5d  levels %d (cells %s)  %7.1f kB  %5.1f s"
              % (name, len(stream.in_beats), len(stream.lvl_beats), detections, len(stream.levels),
                 levels, size / 1000, time.time() - start))


if __name__ == "__main__":
    main()
