import random

import numpy as np
import pytest

import make_cases
from arbutus import (Core, Image, corner_row_words, decode_slice, demura, encode_slice,
                     frame_stream, image_errors, max_frame_words, overdrive, pack_image,
                     read_calibration, rgb_to_ycocg, split_frame, unpack_image, write_calibration,
                     ycocg_to_rgb)
from arbutus.codec import qp_from_fullness, quantize, required_size, slice_bit
from arbutus.correction import BEAT_BYTES, unpack_corner

RATE_SETTINGS = {
    "default": make_cases.rc_default(),
    "alternate": make_cases.rc_alternate(),
    "largest_drift": make_cases.rc_largest_drift(),
}


def slice_image(width, height, rc="default"):
    return Image(slice_width=width, frame_height=height, **RATE_SETTINGS[rc])


# CONTENT

def content(kind, width, height, seed=1):
    rng = np.random.default_rng(seed)
    if kind == "natural":
        frame = make_cases.natural_frames(seed, width, height, 1, busy=True)[0][:, :width]
    elif kind == "noise":
        frame = rng.integers(0, 1024, (height, width, 3))
    elif kind == "gradient":
        yy, xx = np.mgrid[0:height, 0:width]
        frame = np.stack([xx * 21 % 1024, yy * 60 % 1024, (xx * yy) % 1024], axis=-1)
    elif kind == "edges":
        frame = np.zeros((height, width, 3), dtype=int)
        frame[:, width // 3:] = (1023, 0, 512)
        frame[height // 2:, :width // 2] = (0, 1023, 1023)
    elif kind == "flat":
        frame = np.full((height, width, 3), 0)
    return [[rgb_to_ycocg(*map(int, frame[y, x])) for x in range(width)] for y in range(height)]


@pytest.fixture(scope="module")
def cases():
    return {name: make_cases.build_case(name) for name in make_cases.CASE_NAMES}


# CODEC

@pytest.mark.parametrize("rc", sorted(RATE_SETTINGS))
@pytest.mark.parametrize("kind", ["natural", "noise", "gradient", "edges", "flat"])
def test_round_trip(kind, rc):
    image = slice_image(48, 16, rc)
    code = encode_slice(content(kind, 48, 16), image)
    decode = decode_slice(code.words, image)
    assert decode.recon == code.recon
    assert decode.fullness == code.fullness
    assert decode.taken == code.taken
    assert not decode.stream_error
    assert 48 <= decode.funnel_low and decode.funnel_high <= 95


def test_round_trip_through_frame_stream():
    image = slice_image(48, 8)
    codes = [encode_slice(content(kind, 48, 8), image) for kind in ("noise", "flat")]
    stream = frame_stream(codes[0].words, codes[1].words)
    assert [sof for sof, _ in stream] == [1] + [0] * (len(stream) - 1)
    assert len(stream) == 2 * max(len(code.words) for code in codes)
    lanes = split_frame([word for _, word in stream])
    for lane, code in zip(lanes, codes):
        assert decode_slice(lane, image).recon == code.recon


def test_lossless_luma_at_qp_0():
    image = slice_image(48, 8)
    image.rc_threshold = [8191] * 14
    image.rc_qp = [0] * 15
    source = content("gradient", 48, 8)
    code = encode_slice(source, image)
    assert [[pixel[0] for pixel in row] for row in code.recon] == \
        [[pixel[0] for pixel in row] for row in source]


def test_quantizer_and_sizes():
    assert quantize(5, 1) == 3
    assert quantize(-5, 1) == -3
    assert quantize(4, 2) == 1
    assert quantize(2047, 1) == 1023
    assert quantize(-2047, 1) == -1024
    assert quantize(1023, 11) == 0
    assert quantize(-2047, 12) == 0
    assert required_size([0, 0, 0]) == 0
    assert required_size([-1, 0, 0]) == 1
    assert required_size([1, 0, 0]) == 2
    assert required_size([3, -4, 0]) == 3
    assert required_size([-1024, 0, 0]) == 11
    assert required_size([1023, 0, 0]) == 11


def test_qp_from_fullness():
    image = slice_image(48, 8)
    assert qp_from_fullness(0, image) == image.rc_qp[0]
    assert qp_from_fullness(64, image) == image.rc_qp[0]
    assert qp_from_fullness(65, image) == image.rc_qp[1]
    assert qp_from_fullness(4096 - 136, image) == image.rc_qp[14]
    assert qp_from_fullness(4096 - 135, image) == 11


def test_forced_qp_11_group_costs_3_bits():
    image = slice_image(48, 16)
    image.rc_model_size = 1024
    image.rc_qp = [0] * 15
    code = encode_slice(content("noise", 48, 16), image)
    forced = [n for n, qp in enumerate(code.qp) if qp == 11]
    assert len(forced) > 100
    assert max(code.fullness) <= 1024 - 25
    assert all(code.cost[n] == 3 for n in forced)


# CASE BOUNDS

def test_fullness_bound_on_every_case(cases):
    for built in cases.values():
        case = built["case"]
        for result in built["results"]:
            image = case.image_a
            if case.switch is not None and result.index >= case.switch:
                image = case.image_b
            top = image.rc_model_size
            if result.index != case.escape_frame:
                top -= 25
            for decode in result.decodes:
                assert 0 <= min(decode.fullness)
                assert max(decode.fullness) <= top


def test_drift_bound_on_every_case(cases):
    # Units, padding and funnels only. The read-ahead of three words is the
    # hardware's own and is not modelled.
    largest = 0
    for built in cases.values():
        for result in built["results"]:
            if result.index == built["case"].escape_frame:
                continue
            bits, words = make_cases.drift(result.decodes)
            assert bits <= 8192 + 141
            assert words <= 131
            largest = max(largest, bits)
    assert largest > 7000


def test_frame_word_bound_on_every_case(cases):
    for built in cases.values():
        limit = max_frame_words(built["case"].image_a)
        frame = 0
        for sof, _ in built["stream"]:
            if sof:
                frame = 0
            frame += 1
            assert frame <= limit


def test_funnel_levels_on_every_case(cases):
    for built in cases.values():
        for result in built["results"]:
            for decode in result.decodes:
                assert 48 <= decode.funnel_low and decode.funnel_high <= 95


# ESCAPES

def test_written_escape_decodes_as_written():
    image = slice_image(48, 8)
    escapes = {(5, 0), (9, 2), (20, 1)}
    code = encode_slice(content("natural", 48, 8), image, escapes=escapes)
    decode = decode_slice(code.words, image)
    assert set(decode.escapes) == escapes
    assert decode.stream_error
    assert decode.recon == code.recon
    group, component = 5, 0
    predicted = code.predicted[group][component]
    assert code.unit_prefix[group][component] == 12 - predicted


def test_bit_error_escape_keeps_decoding():
    image = slice_image(48, 8)
    code = encode_slice(content("natural", 48, 8), image)
    group = 30
    words = list(code.words)
    for bit in range(12 - code.predicted[group][0]):
        word, shift = divmod(slice_bit(code, 0, code.unit_offset[group][0] + bit), 64)
        words[word] |= 1 << (63 - shift)
    decode = decode_slice(words, image)
    assert decode.escapes[0] == (group, 0)
    assert decode.stream_error
    assert len(decode.qp) == 48 * 8 // 3
    assert decode.recon[:1] == code.recon[:1]
    assert all(pixel is not None for row in decode.recon for pixel in row)


def test_starved_lane_reads_zeros():
    image = slice_image(48, 8)
    code = encode_slice(content("noise", 48, 8), image)
    decode = decode_slice(code.words[:len(code.words) // 2], image)
    assert decode.starved and decode.stream_error
    assert len(decode.qp) == 48 * 8 // 3


def test_escape_case_flags_only_the_corrupt_frames(cases):
    built = cases["escape"]
    first, short, clean = built["results"]
    assert first.decodes[0].escapes[0] == (built["escape_group"], 0)
    assert all(decode.starved for decode in short.decodes)
    assert not any(decode.stream_error for decode in clean.decodes)
    assert not first.writes and not short.writes and not clean.writes


# COLOUR SPACE

def test_ycocg_round_trip():
    values = list(range(0, 1024, 31)) + [1, 511, 512, 1022, 1023]
    samples = [(r, g, b) for r in values for g in values for b in values]
    rng = random.Random(7)
    samples += [tuple(rng.randrange(1024) for _ in range(3)) for _ in range(50000)]
    for pixel in samples:
        y, co, cg = rgb_to_ycocg(*pixel)
        assert 0 <= y <= 1023 and 0 <= co <= 2047 and 0 <= cg <= 2047
        assert ycocg_to_rgb(y, co, cg) == pixel


def test_ycocg_inverse_clamps_outputs_only():
    # t = -511, G = 512, B = -1022 and R = co + B = 1 before the clamp.
    assert ycocg_to_rgb(0, 2047, 2047) == (1, 512, 0)


# DEMURA AND OVERDRIVE

def test_demura_hand_example():
    corners = [((2048, -10),) * 3, ((2100, 4),) * 3, ((1990, -3),) * 3, ((2200, 7),) * 3]
    # fx 3, fy 5: weights 15, 9, 25, 15. G = 132402 >> 6 = 2068, O = -52 >> 6 = -1,
    # out = (600 * 2068 - 2048 + 1024) >> 11 = 605.
    assert demura((600, 0, 1023), corners, 3, 5) == (605, 0, 1023)
    assert demura((600, 600, 600), corners, 0, 0) == (600 - 10,) * 3


def test_overdrive_hand_example():
    table = [[0] * 9 for _ in range(9)]
    table[2][5], table[3][5], table[2][6], table[3][6] = 40, 30, 50, 36
    table[7][0], table[8][0], table[7][1], table[8][1] = -60, -50, -55, -45
    # u 300, v 700: (665280 + 8192) >> 14 = 41.
    assert overdrive(300, 700, table) == 741
    # u 900, v 100: (-913920 + 8192) >> 14 = -56.
    assert overdrive(900, 100, table) == 44
    assert overdrive(0, 0, table) == 0


# CALIBRATION

def test_calibration_round_trip():
    targets = make_cases.calibration_targets(3, 48, 16)
    targets[1][4] = ((4000, -200),) * 3
    beats, stored = write_calibration(targets)
    memory = {0x100 + BEAT_BYTES * n: beat for n, beat in enumerate(beats)}
    rows = read_calibration(memory.__getitem__, 0x100, 3, 13)
    assert rows == stored
    assert stored[0] == targets[0]
    assert stored[1][4][0] == (stored[1][3][0][0] + 127, stored[1][3][0][1] - 32)
    assert len(beats) == 3 * 5


def test_corner_row_words():
    corners = [((n, -n),) * 3 for n in range(1, 6)]
    words = corner_row_words(corners)
    assert len(words) == 3
    assert unpack_corner(words[1] & (1 << 63) - 1) == corners[2]
    assert unpack_corner(words[1] >> 63) == corners[3]
    assert words[2] >> 63 == 0


# FRAME STORE AND SEQUENCING

def test_frame_store_addresses(cases):
    built = cases["small_frame"]
    width = 48
    for result in built["results"]:
        n = result.index
        assert result.writes[0][0] == make_cases.FS_BASE[n % 2]
        for k, (address, _) in enumerate(result.writes):
            y, x = divmod(k, width)
            assert address == make_cases.FS_BASE[n % 2] + 8 * (y * width + x)
        if result.overdrive_active:
            assert result.reads == [address - make_cases.FS_BASE[n % 2]
                                    + make_cases.FS_BASE[(n + 1) % 2]
                                    for address, _ in result.writes]
    second = built["results"][1]
    assert second.writes[2 * width + 5][0] == 0x800328
    assert second.reads[2 * width + 5] == 0x400328


def test_overdrive_active_rule(cases):
    assert [r.overdrive_active for r in cases["small_frame"]["results"]] == [False, True, True]
    assert [r.overdrive_active for r in cases["settings_change"]["results"]] == [False, True, False, True]
    assert len(cases["settings_change"]["results"][2].writes) == 48 * 16


def test_output_words_and_sidebands(cases):
    for built in cases.values():
        width = built["case"].image_a.slice_width
        for result in built["results"]:
            sof = [word[0] for word in result.output]
            eol = [word[1] for word in result.output]
            assert sof == [1] + [0] * (len(sof) - 1)
            assert eol == [int(k % width == width - 1) for k in range(len(eol))]
            assert all(word[2] >> 60 == 0 for word in result.output)


def test_refused_image_keeps_active_one():
    image = slice_image(48, 8)
    image.fs_base = [0, 0x1000]
    core = Core({})
    core.commit(image)
    core.boundary()
    bad = slice_image(48, 8)
    bad.rc_model_size = 8200
    assert image_errors(bad) == ["rc_model_size"]
    core.commit(bad)
    core.boundary()
    assert core.config_error and core.active is image


def test_image_pack_round_trip():
    case = make_cases.case_definition("settings_change")
    for image in (case.image_a, case.image_b):
        registers = pack_image(image)
        assert len(registers) == 150 and all(0 <= r <= 0xFFFF for r in registers)
        assert unpack_image(registers) == image
    registers = pack_image(case.image_a)
    assert registers[22:28] == [0x0000, 0x0010, 0x0000, 0x0040, 0x0000, 0x0080]
    assert registers[21] >> 8 & 0xF == case.image_a.rc_qp[14]


# VECTOR FILES

def test_written_vector_files(tmp_path):
    for name in ("escape", "settings_change"):
        built = make_cases.build_case(name)
        directory = tmp_path / name
        make_cases.write_case(str(directory), built)

        def lines(file):
            return (directory / file).read_text().split()

        counts = [int(value, 16) for value in lines("counts.hex")]
        assert len(counts) == 8
        assert len(lines("stream.hex")) == counts[0]
        assert len(lines("fswr.hex")) == counts[2]
        assert len(lines("cal.hex")) == counts[3]
        for file, digits in (("ring_a.hex", 4), ("ring_b.hex", 4), ("cal.hex", 32),
                             ("stream.hex", 17), ("pix.hex", 16), ("fswr.hex", 24)):
            assert all(len(line) == digits for line in lines(file))
        assert len(lines("ring_a.hex")) == len(lines("ring_b.hex")) == 150
        assert len(lines("pix.hex")) == counts[1] == counts[4] * counts[6] * counts[7]
        if built["case"].escape_frame is not None:
            skipped = sum(len(result.output) for result in built["results"]
                          if result.index in (built["case"].escape_frame, built["case"].truncated_frame))
            assert int(lines("pix_skip.hex")[0], 16) == skipped
        assert counts[6:] == [built["case"].image_a.slice_width,
                              built["case"].image_a.frame_height]
