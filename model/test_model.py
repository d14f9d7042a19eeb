import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_cases as cases
import sru_model as model

OUTPUT_STAGE = 7


def pixels(beat):
    return [(beat >> (10 * k)) & 0x3FF for k in range(4)]


def flat_frame(width, height, value):
    return cases.frame_words(np.full((height, width), value, dtype=np.int64))


def statuses(result):
    return [(ack >> 28) & 3 for ack in result.acks]


def test_requantize_rounds_half_up():
    expected = {(5, 1): 3, (-5, 1): -2, (-6, 2): -1, (-7, 2): -2, (3, 2): 1,
                (-1, 1): 0, (-2, 1): -1, (7, 0): 7, (-7, 0): -7}
    for (accumulator, shift), value in expected.items():
        assert model.requantize(accumulator, shift) == value, (accumulator, shift)


def test_limits():
    assert list(model.feature_limit(np.array([-1, 0, 255, 256]))) == [0, 0, 255, 255]
    assert list(model.residual_limit(np.array([-513, -512, 511, 512]))) == [-512, -512, 511, 511]


def test_flat_image_with_zero_network():
    for value in (0, 1, 511, 1023):
        result = model.run([cases.width_word(64)] + flat_frame(64, 3, value))
        assert len(result.blocks) == 64 * 3
        assert all(pixels(beat) == [value] * 4 for beat in result.blocks)


def test_cubic_columns_replicate_border():
    image = np.zeros((1, 64), dtype=np.int64)
    image[0, 0] = 128
    image[0, 63] = 128
    result = model.run([cases.width_word(64)] + cases.frame_words(image))
    assert pixels(result.blocks[0]) == [137, 102, 137, 102]
    assert pixels(result.blocks[1]) == [26, 0, 26, 0]
    assert pixels(result.blocks[62]) == [0, 26, 0, 26]
    assert pixels(result.blocks[63]) == [102, 137, 102, 137]


def test_cubic_rows_replicate_border_without_limit():
    # the residual of pixel (2x, 2y+1) exposes the unlimited vertical result
    image = np.zeros((3, 64), dtype=np.int64)
    image[0] = 1023
    words = [cases.width_word(64), cases.config_word(cases.stage_address(OUTPUT_STAGE, 98), 100)]
    result = model.run(words + cases.frame_words(image))
    top, middle, bottom = result.blocks[0], result.blocks[64], result.blocks[128]
    assert pixels(top) == [1023, 1023, 915, 815]
    assert pixels(middle) == [208, 208, 28, 0]
    assert pixels(bottom) == [0, 0, 100, 0]


def test_network_path_and_pixel_shuffle():
    words = [
        cases.width_word(64),
        cases.config_word(cases.stage_address(0, 4), 1),
        cases.config_word(cases.stage_address(0, model.SHIFT_OFFSET), 1),
    ]
    for k in range(1, 4):
        words.append(cases.config_word(cases.stage_address(2 * k - 1, 4), 1))
        words.append(cases.config_word(cases.stage_address(2 * k, 0), 1))
    words.append(cases.config_word(cases.stage_address(OUTPUT_STAGE, 8), 1))
    words.append(cases.config_word(cases.stage_address(OUTPUT_STAGE, 24), 0xFF))
    result = model.run(words + flat_frame(64, 2, 300) + flat_frame(64, 2, 600))
    assert pixels(result.blocks[0]) == [300, 450, 300, 150]
    assert pixels(result.blocks[128]) == [600, 855, 600, 345]


def test_relu_and_output_saturation():
    words = [
        cases.width_word(64),
        cases.config_word(cases.stage_address(0, 4), 1),
        cases.config_word(cases.stage_address(0, model.BIAS_OFFSET), 0xFE70),
        cases.config_word(cases.stage_address(1, model.BIAS_OFFSET), 7),
        cases.config_word(cases.stage_address(1, 4), 1),
        cases.config_word(cases.stage_address(2, 0), 1),
        cases.config_word(cases.stage_address(3, 4), 1),
        cases.config_word(cases.stage_address(4, 0), 1),
        cases.config_word(cases.stage_address(5, 4), 1),
        cases.config_word(cases.stage_address(6, 0), 1),
        cases.config_word(cases.stage_address(OUTPUT_STAGE, 0), 1),
        cases.config_word(cases.stage_address(OUTPUT_STAGE, 97), 0xFC18),
        cases.config_word(cases.stage_address(OUTPUT_STAGE, 98), 600),
    ]
    result = model.run(words + flat_frame(64, 1, 300) + flat_frame(64, 1, 700))
    # the first layer clips 300 - 400 to 0, and the depthwise bias adds 7
    assert pixels(result.blocks[0]) == [307, 0, 811, 300]
    assert pixels(result.blocks[64]) == [955, 188, 1023, 700]


def test_widths_64_and_65():
    for width in (64, 65):
        words = [cases.width_word(width)] + cases.frame_words(cases.synthetic_image(width, 2, seed=1))
        result = model.run(words)
        assert len(result.blocks) == 2 * width
        lines = [index for index, beat in enumerate(result.blocks) if beat >> 40 & 1]
        assert lines == [width - 1, 2 * width - 1]
        frames = [index for index, beat in enumerate(result.blocks) if beat >> 41 & 1]
        assert frames == [0]
        assert all(record[3:] == (2, width) for record in result.lags)


def test_short_last_row_is_padded():
    image = cases.synthetic_image(64, 2, seed=2)
    short = [cases.width_word(64)] + cases.frame_words(image, last_column=10)
    image[1, 11:] = image[1, 10]
    full = [cases.width_word(64)] + cases.frame_words(image)
    short_result = model.run(short)
    assert short_result.blocks == model.run(full).blocks
    indices = [record[0] for record in short_result.lags]
    assert indices[64 + 11:] == [model.PADDED] * 53
    assert indices[64 + 10] == 64 + 10 + 1
    assert short_result.lags[0][1:] == (1, 65, 2, 64)


def test_pixels_outside_a_frame_are_dropped():
    frame = flat_frame(64, 1, 500)
    stray = [cases.pixel_word(9), cases.pixel_word(1023, last=True)]
    result = model.run([cases.width_word(64)] + stray + frame + stray)
    assert len(result.blocks) == 64
    assert len(result.acks) == 1


def test_acknowledgment_statuses():
    frame = flat_frame(64, 1, 10)
    words = [
        cases.width_word(64),
        cases.config_word(0x401, 64),
        cases.config_word(cases.stage_address(3, model.SHIFT_OFFSET), 24),
        cases.config_word(cases.stage_address(3, model.SHIFT_OFFSET), 23),
        cases.width_word(63),
        cases.width_word(1921),
        cases.reserved_word(2, 0x0400_0040),
        cases.reserved_word(3, 0x3123_4567),
    ] + frame[:5] + [cases.width_word(128), cases.reserved_word(2, 5)] + frame[5:]
    result = model.run(words)
    assert statuses(result) == [0, 2, 2, 0, 2, 2, 3, 3, 1, 3]
    assert result.acks[0] == (1 << 42) | (0x400 << 16) | 64
    assert result.acks[7] == (1 << 42) | (3 << 28) | 0x0123_4567
    assert result.acks[8] == (1 << 42) | (1 << 28) | (0x400 << 16) | 128
    assert len(result.blocks) == 64


def test_stage_numbers_follow_layers():
    words = [cases.config_word(cases.stage_address(stage, model.SHIFT_OFFSET), 1) for stage in range(8)]
    assert statuses(model.run(words, layers=1)) == [0, 0, 0, 0, 2, 2, 2, 2]
    assert statuses(model.run(words, layers=3)) == [0] * 8


def test_config_case_shows_what_was_applied():
    load = cases.config_words(cases.workload_config())
    words = cases.case_config(load)
    result = model.run(words)
    acknowledged = [index for index, word in enumerate(words) if word >> 30 != model.PIXEL]
    rejected = [acknowledged[n] for n, status in enumerate(statuses(result)) if status == 1]
    assert len(rejected) == 4

    # the words inside the frame must change nothing
    kept = [word for index, word in enumerate(words) if index not in rejected]
    assert model.run(kept).blocks == result.blocks

    # the word after the frame's last pixel must change the next frame only
    after = acknowledged[acknowledged.index(rejected[-1]) + 1]
    assert words[after - 1] >> 29 & 1
    changed = model.run(words[:after] + words[after + 1:]).blocks
    assert changed[:128] == result.blocks[:128]
    assert changed[128:256] != result.blocks[128:256]
    assert changed[256:] == result.blocks[256:]


def test_malformed_case_ends_with_an_exact_frame():
    load = cases.config_words(cases.workload_config())
    words = cases.case_malformed(load)
    tail = cases.frame_words(cases.synthetic_image(64, 3, seed=53))
    alone = model.run(load + [cases.width_word(64)] + tail)
    assert model.run(words).blocks[-192:] == alone.blocks


def test_case_files_are_current(tmp_path):
    for name, words in cases.build_cases().items():
        cases.write_case(tmp_path, name, words)
        for kind in ("words", "blocks", "acks", "lag"):
            path = f"{name}.{kind}.hex"
            assert (tmp_path / path).read_text() == (cases.CASES_DIR / path).read_text(), path
