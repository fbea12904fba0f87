import random
import re
from pathlib import Path

import numpy as np
import pytest

import gen_cases
import jxl_rf_model as model

REPOSITORY = Path(__file__).resolve().parent.parent


def random_strip(rng, regs, rows, count=None, low=-2048, high=2047):
    width = regs["STRIP"] & 0x1FF
    count = rows * width if count is None else count
    pixels = []
    for i in range(count):
        pixel = tuple(rng.randint(low, high) for _ in range(3))
        pixels.append((model.pack_pixel(pixel), rng.randrange(256), i == count - 1))
    return pixels


def output_pixels(words):
    return [model.unpack_pixel(word) for word in words]


def input_pixels(pixels):
    return [model.unpack_pixel(data) for data, _, _ in pixels]


def exact_quotient(total, wsum):
    magnitude = (2 * abs(total) + wsum) // (2 * wsum)
    return model.sat12(-magnitude if total < 0 else magnitude)


# ROUNDING AND HAND EXAMPLES
@pytest.mark.parametrize(
    "value, shift, expected",
    [(3, 1, 2), (-3, 1, -2), (5, 2, 1), (-5, 2, -1), (6, 2, 2), (-6, 2, -2), (512, 10, 1), (-512, 10, -1), (511, 10, 0), (-511, 10, 0), (0, 4, 0)],
)
def test_round_half_away_from_zero(value, shift, expected):
    assert model.rnd(value, shift) == expected


def test_saturate():
    assert [model.sat12(v) for v in (-5000, -2049, -2048, 2047, 2048, 9000)] == [-2048, -2048, -2048, 2047, 2047, 2047]


def test_gaborish_by_hand():
    impulse = [[0, 0, 0], [0, 7, 0], [0, 0, 0]]
    assert model.gaborish(impulse, 118, 63) == 2  # 7 * 300 / 1024 = 2.05

    # Center 2047, edges -2048, corners 2047: -7160 * 2047 - 1023 * 8192 + 1023 * 8188 = -14660612, so -14317 before clamping.
    checker = [[2047, -2048, 2047], [-2048, 2047, -2048], [2047, -2048, 2047]]
    assert model.gaborish(checker, 1023, 1023) == -2048


def test_weight_by_hand():
    center = (10, 20, 30)
    differences = [(100, 200, 100), (-50, -200, 100), (60, 100, -100), (-40, -100, -50), (50, 200, -50)]
    center_patch = [center] * 5
    neighbor_patch = [tuple(v + d for v, d in zip(center, step)) for step in differences]

    # SAD 300, 800, 400 with scales 32, 4, 2 give raw 13600 and D = 13608 >> 4 = 850
    assert model.distance(center_patch, neighbor_patch, (32, 4, 2)) == 850

    # Edge center, mult 24, s 200, border 1.5: 460832 >> 6 = 7200
    k = model.multiplier(24, 200, 96, True)
    assert k == 7200
    assert model.multiplier(24, 200, 96, False) == 4800

    # 850 * 7200 + 32768 = 6152768, so t = 93 and w = 35
    assert model.pass_weight(center_patch, neighbor_patch, (32, 4, 2), k) == 35
    assert model.weight(850, 20000) == 0
    assert model.weight(0, 65535) == 128
    assert model.weight(1, 32768) == 127
    assert model.weight(1, 32767) == 128


# NORMALIZATION
def test_flat_sum_normalizes_to_its_pixel():
    for wsum in range(128, 1665):
        for value in range(-2048, 2048, 7):
            assert model.normalize(wsum * value, wsum) == value, (wsum, value)
        assert model.normalize(wsum * 2047, wsum) == 2047
        assert model.normalize(wsum * -2048, wsum) == -2048


def test_reciprocal_within_one_unit():
    worst = 0
    for wsum in range(128, 1665):
        totals = list(range(-2048 * wsum, 2048 * wsum, 4001)) + [2047 * wsum + wsum // 2, -2048 * wsum]
        for total in totals:
            error = abs(model.normalize(total, wsum) - exact_quotient(total, wsum))
            worst = max(worst, error)
            assert error <= 1, (total, wsum)
        y1, _ = model.reciprocal(wsum)
        assert y1 < 1 << 16
    assert worst == 1


# WHOLE STRIPS
FLAT_CONFIGS = [
    model.RESET_REGISTERS | {"STRIP": 16},
    gen_cases.registers(24, phase=5, scales=gen_cases.TUNED_SCALES, mult=gen_cases.TUNED_MULT, border=255),
    gen_cases.registers(16, phase=2, gaborish=((1023, 1023), (0, 0), (600, 0)), scales=((255, 255, 255),) * 3, mult=(255, 255, 255)),
]


@pytest.mark.parametrize("regs", FLAT_CONFIGS)
@pytest.mark.parametrize("value", [-2048, -1, 0, 1, 777, 2047])
def test_flat_strip_passes_unchanged(regs, value):
    rng = random.Random(value)
    width = regs["STRIP"] & 0x1FF
    pixel = (value, -value - 1, value // 3)
    pixels = [(model.pack_pixel(pixel), rng.randrange(256), i == 10 * width - 1) for i in range(10 * width)]
    words, unspecified = model.filter_strip(regs, pixels)
    assert not unspecified
    assert output_pixels(words) == [pixel] * len(pixels)


def test_disabled_stages_return_center():
    rng = random.Random(1)
    regs = gen_cases.registers(20, enable=0, scales=gen_cases.TUNED_SCALES, mult=gen_cases.TUNED_MULT)
    pixels = random_strip(rng, regs, 9)
    words, _ = model.filter_strip(regs, pixels)
    assert output_pixels(words) == input_pixels(pixels)


def test_skipped_blocks_return_center():
    rng = random.Random(2)
    for enable in (0x2, 0x4, 0x8, 0xE):
        regs = gen_cases.registers(32, phase=3, enable=enable, scales=gen_cases.TUNED_SCALES, mult=gen_cases.TUNED_MULT, skip=100)
        pixels = gen_cases.make_strip(rng, regs, 16, sigma=gen_cases.sigma_from((40, 101, 255)))["pixels"]
        words, _ = model.filter_strip(regs, pixels)
        sigma_of = model.block_sigmas([sigma for _, sigma, _ in pixels], 32, 16, 3)
        skipped = 0
        changed = 0
        for i, (before, after) in enumerate(zip(input_pixels(pixels), output_pixels(words))):
            if sigma_of[i // 32][i % 32] > 100:
                assert after == before
                skipped += 1
            else:
                changed += after != before
        assert skipped > 0
        assert changed > 0


def padded(array, radius):
    return np.pad(array, ((radius, radius), (radius, radius), (0, 0)), mode="symmetric")


def reference_strip(regs, pixels):
    """Filter a strip of whole rows with numpy's symmetric padding and the per-pixel functions."""
    config = model.decode(regs)
    width = config.width
    height = len(pixels) // width
    image = np.array(input_pixels(pixels), dtype=np.int64).reshape(height, width, 3)

    shift = (8 - config.phase) % 8
    block_sigma = {}
    for y in range(0, height, 8):
        for x in range(width):
            if x == 0 or (x + shift) % 8 == 0:
                block_sigma[(x + shift) // 8, y // 8] = pixels[y * width + x][1]

    def window_of(array, y, x, radius):
        rows = array[y : y + 2 * radius + 1, x : x + 2 * radius + 1]
        return [[tuple(int(v) for v in pixel) for pixel in row] for row in rows]

    if config.gaborish_enable:
        source = padded(image, 1)
        output = np.empty_like(image)
        for y in range(height):
            for x in range(width):
                for c in range(3):
                    channel = [[int(v) for v in row] for row in source[y : y + 3, x : x + 3, c]]
                    output[y, x, c] = model.gaborish(channel, config.edge[c], config.corner[c])
        image = output

    for k, radius in enumerate((3, 2, 1)):
        if not config.pass_enable[k]:
            continue
        source = padded(image, radius)
        output = image.copy()
        for y in range(height):
            for x in range(width):
                sigma = block_sigma[(x + shift) // 8, y // 8]
                if sigma > config.skip:
                    continue
                edge = (x + shift) % 8 in (0, 7) or y % 8 in (0, 7)
                multiplier = model.multiplier(config.mult[k], sigma, config.border, edge)
                output[y, x] = model.epf_pixel(window_of(source, y, x, radius), k, config.scales[k], multiplier)
        image = output
    return [tuple(int(v) for v in pixel) for pixel in image.reshape(-1, 3)]


@pytest.mark.parametrize("rows, phase", [(8, 0), (10, 3), (17, 7)])
def test_mirroring_matches_padded_image(rows, phase):
    rng = random.Random(rows)
    regs = gen_cases.registers(16, phase=phase, scales=gen_cases.TUNED_SCALES, mult=gen_cases.TUNED_MULT, border=160, skip=230)
    pixels = gen_cases.make_strip(rng, regs, rows)["pixels"]
    words, _ = model.filter_strip(regs, pixels)
    assert output_pixels(words) == reference_strip(regs, pixels)


def test_padding_completes_the_row_with_zeros():
    rng = random.Random(3)
    regs = gen_cases.registers(16, phase=4, scales=gen_cases.TUNED_SCALES, mult=gen_cases.TUNED_MULT)
    full = gen_cases.make_strip(rng, regs, 21)["pixels"]
    count = 20 * 16 + 6
    cut = full[: count - 1] + [(full[count - 1][0], full[count - 1][1], True)]
    completed = cut[:-1] + [(cut[-1][0], cut[-1][1], False)]
    completed += [(0, rng.randrange(256), False) for _ in range(16 * 21 - count - 1)] + [(0, 0, True)]

    words, unspecified = model.filter_strip(regs, cut)
    reference, _ = model.filter_strip(regs, completed)
    assert not unspecified
    assert len(words) == count
    assert [word >> model.OUT_LAST_BIT for word in words] == [0] * (count - 1) + [1]
    assert words[:-1] == reference[: count - 1]
    assert words[-1] == reference[count - 1] | 1 << model.OUT_LAST_BIT


def test_short_strip_is_unspecified():
    rng = random.Random(4)
    regs = model.RESET_REGISTERS | {"STRIP": 16}
    words, unspecified = model.filter_strip(regs, random_strip(rng, regs, 4))
    assert unspecified
    assert len(words) == 64


def test_strip_must_end_with_last():
    rng = random.Random(5)
    regs = model.RESET_REGISTERS | {"STRIP": 16}
    pixels = random_strip(rng, regs, 8)
    with pytest.raises(ValueError):
        model.filter_strip(regs, pixels[:-1])


# REGISTERS AND VECTORS
def test_reset_values_match_package():
    package = (REPOSITORY / "rtl" / "rf_pkg.sv").read_text()
    number = {}
    for name, base, digits in re.findall(r"localparam logic \[[\d:]+\] (RESET_\w+) = \d+'([dh])([0-9A-Fa-f_]+);", package):
        number[name] = int(digits.replace("_", ""), 10 if base == "d" else 16)
    assert len(number) == 9
    config = model.decode(model.RESET_REGISTERS)
    assert config.width == number["RESET_WIDTH"]
    assert config.phase == number["RESET_PHASE"]
    assert model.RESET_REGISTERS["ENABLE"] == number["RESET_ENABLE"]
    assert config.edge == (number["RESET_GAB_EDGE"],) * 3
    assert config.corner == (number["RESET_GAB_CORNER"],) * 3
    assert model.RESET_REGISTERS["EPF0_SCALE"] == number["RESET_EPF_SCALE"]
    assert model.RESET_REGISTERS["EPF_MULT"] == number["RESET_EPF_MULT"]
    assert config.border == number["RESET_BORDER"]
    assert config.skip == number["RESET_SKIP"]
    assert gen_cases.registers(256) == model.RESET_REGISTERS


def read_words(path):
    return [int(line, 16) for line in path.read_text().splitlines()[1:]]


@pytest.mark.parametrize("name", [name for name, _ in gen_cases.CASES])
def test_case_files_agree_with_model(name):
    directory = REPOSITORY / "tests" / "cases"
    config = read_words(directory / f"{name}.cfg")
    inputs = [model.split_input_word(word) for word in read_words(directory / f"{name}.in")]
    outputs = read_words(directory / f"{name}.out")
    assert len(config) == 1 + 16 * config[0]
    assert config[2] & gen_cases.APPLY
    assert len(inputs) == len(outputs) == sum(config[1 + 16 * i] for i in range(config[0]))

    start = 0
    for i in range(config[0]):
        words = config[1 + 16 * i : 17 + 16 * i]
        count = words[0]
        regs = dict(zip(model.REGISTER_NAMES, words[2:13]))
        assert words[13:] == [0, 0, 0]
        expected, unspecified = model.filter_strip(regs, inputs[start : start + count])
        assert unspecified == bool(words[1] & gen_cases.UNSPECIFIED)
        assert outputs[start : start + count] == expected
        start += count


def test_vectors_are_current(tmp_path):
    assert gen_cases.main(["gen_cases.py", str(tmp_path)]) == 0
    names = sorted(path.name for path in tmp_path.iterdir())
    assert len(names) == 3 * len(gen_cases.CASES)
    for name in names:
        assert (tmp_path / name).read_text() == (REPOSITORY / "tests" / "cases" / name).read_text(), name
