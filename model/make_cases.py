#!/usr/bin/env python3
import argparse
import itertools
import os
import sys
from dataclasses import dataclass, field

import numpy as np

from arbutus import (Core, Image, decode_slice, encode_slice, frame_stream, max_frame_words,
                     pack_image, rgb_to_ycocg, write_calibration)
from arbutus.codec import GROUP_BITS, MUX_BITS, slice_bit
from arbutus.correction import BEAT_BYTES, corner_grid

CAL_BASE = 0x0100000
FS_BASE = [0x0400000, 0x0800000]
NEVER = 0xFFFFFFFF
CASE_NAMES = ("workload", "small_frame", "drift", "settings_change", "reset_case", "escape", "tall")


# RATE-CONTROL SETTINGS

def rc_default():
    return dict(rc_model_size=4096,
                rc_threshold=[64, 128, 256, 384, 512, 768, 1024, 1280, 1536, 1792, 2048, 2304,
                              2816, 3328],
                rc_qp=[0, 0, 1, 1, 2, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11])


def rc_alternate():
    return dict(rc_model_size=3072,
                rc_threshold=[32, 96, 192, 320, 448, 640, 896, 1152, 1408, 1664, 1920, 2176,
                              2432, 2688],
                rc_qp=[1, 1, 2, 2, 3, 3, 4, 4, 5, 6, 7, 8, 9, 10, 11])


def rc_largest_drift():
    # qp stops at 6, where full-range noise still costs well over 24 bits a
    # group. Fullness then climbs into the forced qp 11 band for the largest drift.
    return dict(rc_model_size=8192,
                rc_threshold=[512 * k for k in range(1, 15)],
                rc_qp=[0, 1, 2, 3, 4, 5, 6, 6, 6, 6, 6, 6, 6, 6, 6])


def od_table(rng, strength):
    table = []
    for colour_gain in (1.0, 0.9, 1.15):
        colour = []
        for i in range(9):
            row = []
            for j in range(9):
                step = j - i
                value = strength * colour_gain * step * 128 * (1 - abs(step) / 12)
                if step:
                    value += rng.integers(-2, 3)
                row.append(int(np.clip(np.rint(value), -128, 127)))
            colour.append(row)
        table.append(colour)
    return table


def make_image(width, height, demura_en, overdrive_en, rc, table):
    return Image(demura_en=demura_en, overdrive_en=overdrive_en, slice_width=width,
                 frame_height=height, cal_base=CAL_BASE, fs_base=list(FS_BASE), od_table=table,
                 **rc)


# PICTURE CONTENT

def glyph_strokes(rng, canvas, left, top, columns, lines, ink, paper):
    canvas[top - 1:top + 6 * lines, left - 1:left + 4 * columns] = paper
    for line in range(lines):
        for column in range(columns):
            glyph = rng.random((5, 3)) < 0.45
            glyph[:, 0] |= rng.random() < 0.5
            y0 = top + 6 * line
            x0 = left + 4 * column
            canvas[y0:y0 + 5, x0:x0 + 3][glyph] = ink


def scene(rng, width, height, busy):
    yy, xx = np.mgrid[0:height, 0:width].astype(float)
    canvas = np.zeros((height, width, 3))

    # smooth background
    for colour in range(3):
        start = rng.uniform(150, 500)
        canvas[..., colour] = (start + rng.uniform(-300, 400) * xx / width
                               + rng.uniform(-200, 300) * yy / height)

    # soft highlights
    for _ in range(3 + 3 * busy):
        cx, cy = rng.uniform(0, width), rng.uniform(0, height)
        radius = rng.uniform(3, 12)
        amplitude = rng.uniform(-250, 350, 3)
        canvas += amplitude * np.exp(-((xx - cx) ** 2 + (yy - cy) ** 2) / (2 * radius ** 2))[..., None]

    # hard edges
    for _ in range(2 + 4 * busy):
        x0, y0 = rng.integers(0, width - 8), rng.integers(0, height - 4)
        size_x, size_y = rng.integers(6, 40), rng.integers(3, height)
        canvas[y0:y0 + size_y, x0:x0 + size_x] = rng.uniform(0, 1023, 3)

    # textured patches
    for _ in range(1 + 2 * busy):
        x0, y0 = rng.integers(0, width - 16), rng.integers(0, max(1, height - 8))
        size_x, size_y = rng.integers(10, 30), rng.integers(6, 16)
        patch = canvas[y0:y0 + size_y, x0:x0 + size_x]
        patch += rng.normal(0, rng.uniform(20, 120), patch.shape)

    # text
    for _ in range(1 + busy):
        left = int(rng.integers(2, width - 48))
        top = int(rng.integers(2, max(3, height - 14)))
        lines = 2 if height >= 16 else 1
        glyph_strokes(rng, canvas, left, top, 10, lines, rng.uniform(0, 120, 3),
                      rng.uniform(800, 1000, 3))
    return canvas


def natural_frames(seed, width, height, frames, busy):
    """Frames of 2 x width pixels panning over one scene, with a little sensor noise."""
    rng = np.random.default_rng(seed)
    speed = 3
    canvas = scene(rng, 2 * width + speed * frames, height, busy)
    result = []
    for frame in range(frames):
        view = canvas[:, speed * frame:speed * frame + 2 * width]
        view = view + rng.normal(0, 3, view.shape)
        result.append(np.clip(np.rint(view), 0, 1023).astype(int))
    return result


def drift_frames(seed, width, height, frames):
    rng = np.random.default_rng(seed)
    result = []
    for _ in range(frames):
        frame = np.zeros((height, 2 * width, 3), dtype=int)
        frame[:, :width] = rng.integers(0, 1024, (height, width, 3))
        result.append(frame)
    return result


# CALIBRATION

def calibration_targets(seed, width, height):
    rng = np.random.default_rng(seed)
    rows, columns = corner_grid(width, height)
    yy, xx = np.mgrid[0:rows, 0:columns].astype(float)
    targets = []
    fields = []
    for _ in range(3):
        shading = 0.04 * np.sin(xx / rng.uniform(3, 7) + rng.uniform(0, 6)) \
            + 0.03 * np.cos(yy / rng.uniform(1, 3) + rng.uniform(0, 6))
        band = rng.integers(0, columns)
        shading += 0.02 * (np.abs(xx - band) < 1.5)
        gain = 2048 * (1 + shading) + rng.normal(0, 6, xx.shape)
        offset = 12 * np.sin(xx / 4 + rng.uniform(0, 6)) + rng.normal(0, 3, xx.shape) - 4
        fields.append((np.clip(np.rint(gain), 1843, 2253).astype(int),
                       np.clip(np.rint(offset), -40, 40).astype(int)))
    for row in range(rows):
        targets.append([tuple((int(fields[c][0][row, column]), int(fields[c][1][row, column]))
                              for c in range(3)) for column in range(columns)])
    return targets


# CASES

@dataclass
class Case:
    name: str
    image_a: Image
    frames: list
    image_b: Image = None
    switch: int = None
    escape_frame: int = None
    truncated_frame: int = None
    calibration: list = field(default_factory=list)


def case_definition(name):
    rng = np.random.default_rng(sum(map(ord, name)))
    table_a = od_table(rng, 0.11)
    if name == "workload":
        width, height = 96, 32
        image = make_image(width, height, True, True, rc_default(), table_a)
        case = Case(name, image, natural_frames(101, width, height, 4, busy=True))
        # Noise across the middle of slice 0 in the last frame drives the
        # fullness through every threshold of the default table.
        noise = np.random.default_rng(102).integers(0, 1024, (24, width, 3))
        case.frames[3][4:28, :width] = noise
    elif name == "small_frame":
        width, height = 48, 16
        image = make_image(width, height, True, True, rc_default(), table_a)
        case = Case(name, image, natural_frames(202, width, height, 3, busy=False))
    elif name == "drift":
        width, height = 96, 16
        image = make_image(width, height, True, True, rc_largest_drift(), table_a)
        case = Case(name, image, drift_frames(303, width, height, 2))
    elif name == "settings_change":
        width, height = 48, 16
        image = make_image(width, height, True, True, rc_default(), table_a)
        case = Case(name, image, natural_frames(404, width, height, 4, busy=True))
        case.image_b = make_image(width, height, False, True, rc_alternate(), od_table(rng, 0.07))
        case.switch = 2
    elif name == "reset_case":
        width, height = 48, 16
        image = make_image(width, height, True, True, rc_default(), table_a)
        case = Case(name, image, natural_frames(505, width, height, 3, busy=True))
        # From line 4 down frame 1 is grey with one code of dither, which keeps
        # the fullness in the padding band to the end of the slices. Frame 2's
        # first word waits at the ingress while a lane asks for its last mux
        # words, and a padding word that the lane does not take must not starve it.
        dither_field(case.frames[1], 4, image)
    elif name == "escape":
        # Overdrive stays off so the clean frame does not depend on the corrupt one.
        width, height = 48, 8
        image = make_image(width, height, True, False, rc_default(), table_a)
        case = Case(name, image, natural_frames(606, width, height, 3, busy=True))
        case.escape_frame = 0
        case.truncated_frame = 1
        # The same image again before frame 1 clears stream_error, so the
        # starved lanes of the short frame must set it on their own.
        case.image_b = image
        case.switch = 1
    elif name == "tall":
        # Over 64 corner rows, so every bit of the row counters is used.
        width, height = 48, 520
        image = make_image(width, height, True, False, rc_default(), table_a)
        case = Case(name, image, natural_frames(707, width, height, 1, busy=True))
    else:
        raise ValueError(name)
    case.calibration = calibration_targets(sum(map(ord, name)) + 7, width, height)
    return case


def slice_pixels(frame, lane, width):
    return [[rgb_to_ycocg(*map(int, frame[y, lane * width + x])) for x in range(width)]
            for y in range(frame.shape[0])]


def overruns_padding(lanes):
    """True when a lane's last mux-word requests follow a group that sees a
    fullness below 21 but takes no padding word, and its last stream word
    holds less than a mux word of fill. In phase 1 of that group the stall
    request counts a padding word that the frame does not hold. The shorter
    lane is filled out with zero words, so only the longer one can end this
    way."""
    words = max(len(code.words) for code in lanes)
    for code in lanes:
        fill = 64 * words - MUX_BITS * len(code.mux_order)
        before = [0] + code.fullness[:-1]
        for group in range(len(code.cost) - 1):
            last_requests = code.taken[group + 1] == code.taken[-1]
            if fill < MUX_BITS and last_requests and before[group] < 21 \
                    and before[group] + code.cost[group] >= GROUP_BITS:
                return True
    return False


def dither_field(frame, first_line, image):
    """Grey with one code of dither from first_line down. The dither seed is
    the first from 0 with which the frame overruns_padding."""
    for seed in itertools.count():
        dither = np.random.default_rng(seed).random(frame[first_line:, :, 0].shape) < 0.5
        frame[first_line:] = (512 + dither)[..., None]
        lanes = [encode_slice(slice_pixels(frame, lane, image.slice_width), image)
                 for lane in range(2)]
        if overruns_padding(lanes):
            return seed


def inject_escape(code, image):
    """Overwrites the prefix of one Y unit with ones up to its limit. The first
    unit from the middle of the slice that keeps fullness in range is taken."""
    groups = len(code.qp)
    for group in range(groups // 2, groups):
        if code.qp[group] == 11:
            continue
        start = code.unit_offset[group][0]
        limit = 12 - code.predicted[group][0]
        words = list(code.words)
        for bit in range(limit):
            position = slice_bit(code, 0, start + bit)
            word, shift = divmod(position, 64)
            words[word] |= 1 << (63 - shift)
        decode = decode_slice(words, image)
        if (group, 0) in decode.escapes and 0 <= min(decode.fullness) \
                and max(decode.fullness) <= image.rc_model_size:
            return words, group
    raise RuntimeError("no unit found for the escape")


def build_case(name):
    case = case_definition(name)
    beats, _ = write_calibration(case.calibration)
    memory = {CAL_BASE + BEAT_BYTES * n: beat for n, beat in enumerate(beats)}
    core = Core(memory)
    core.commit(case.image_a)

    stream = []
    results = []
    codes = []
    escape_group = None
    for index, frame in enumerate(case.frames):
        image = case.image_a
        if case.switch is not None and index >= case.switch:
            image = case.image_b
            if index == case.switch:
                core.commit(image)
        width = image.slice_width
        lanes = [encode_slice(slice_pixels(frame, lane, width), image) for lane in range(2)]
        codes.append(lanes)
        lane_words = [code.words for code in lanes]
        if index == case.escape_frame:
            lane_words[0], escape_group = inject_escape(lanes[0], image)
            # Spare zero words after each slice, which the lanes drop once the
            # frame is decoded, so the corrupt lane ends the frame without
            # starving and only the escape flags the error.
            lane_words = [list(words) + [0] * 16 for words in lane_words]
        words = frame_stream(*lane_words)
        if index == case.truncated_frame:
            # The link ends the frame early, so both lanes run out of words.
            words = words[:len(words) // 4 * 2]
        stream.extend(words)

        result = core.run_frame([word for _, word in words])
        results.append(result)

        # SELF-CHECK
        clean = index not in (case.escape_frame, case.truncated_frame)
        for lane in range(2):
            decode = result.decodes[lane]
            if clean and (decode.recon != lanes[lane].recon or decode.stream_error):
                raise RuntimeError("%s frame %d lane %d: decoder differs from encoder"
                                   % (name, index, lane))
            if index == case.escape_frame and not decode.stream_error and lane == 0:
                raise RuntimeError("%s frame %d: escape not flagged" % (name, index))

    return dict(case=case, beats=beats, stream=stream, results=results, codes=codes,
                escape_group=escape_group)


# OUTPUT FILES

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_case(directory, built):
    case = built["case"]
    results = built["results"]
    os.makedirs(directory, exist_ok=True)
    image_b = case.image_b or case.image_a

    write_lines(os.path.join(directory, "ring_a.hex"), pack_image(case.image_a), 4)
    write_lines(os.path.join(directory, "ring_b.hex"), pack_image(image_b), 4)
    write_lines(os.path.join(directory, "cal.hex"), built["beats"], 32)
    write_lines(os.path.join(directory, "stream.hex"),
                (sof << 64 | word for sof, word in built["stream"]), 17)

    # The corrupt frame keeps its words, as the model decodes them, so that
    # pix.hex has one line per output word in every case.
    skipped = 0
    output = []
    for result in results:
        if result.index in (case.escape_frame, case.truncated_frame):
            skipped += len(result.output)
        output.extend(sof << 61 | eol << 60 | data for sof, eol, data in result.output)
    write_lines(os.path.join(directory, "pix.hex"), output, 16)
    if case.escape_frame is not None:
        write_lines(os.path.join(directory, "pix_skip.hex"), [skipped], 8)

    writes = [address << 64 | data for result in results for address, data in result.writes]
    write_lines(os.path.join(directory, "fswr.hex"), writes, 24)

    counts = [len(built["stream"]), len(output), len(writes), len(built["beats"]),
              len(results), NEVER if case.switch is None else case.switch,
              case.image_a.slice_width, case.image_a.frame_height]
    write_lines(os.path.join(directory, "counts.hex"), counts, 8)


# STATISTICS

def drift(decodes):
    first, second = decodes
    bits = max(abs(a - b) for a, b in zip(first.taken, second.taken))
    words = max(abs(-(-a // 64) + (-b // 64)) for a, b in zip(first.taken, second.taken))
    return bits, words


def statistics(built):
    case = built["case"]
    cost = groups = 0
    fullness = []
    drift_bits = drift_words = 0
    frame_words = []
    padding = 0
    for index, result in enumerate(built["results"]):
        if index == case.escape_frame:
            continue
        for decode in result.decodes:
            cost += sum(decode.cost)
            groups += len(decode.cost)
            fullness.extend(decode.fullness)
        bits, words = drift(result.decodes)
        drift_bits = max(drift_bits, bits)
        drift_words = max(drift_words, words)
        padding += sum(code.padding for code in built["codes"][index])
    frames = [0]
    for sof, _ in built["stream"]:
        if sof and frames[-1]:
            frames.append(0)
        frames[-1] += 1
    return dict(bits_per_group=cost / groups, fullness_max=max(fullness),
                model_size=case.image_a.rc_model_size,
                drift_bits=drift_bits, drift_words=drift_words, padding=padding,
                frame_words=max(frames), frame_bound=max_frame_words(case.image_a))


def main():
    parser = argparse.ArgumentParser()
    here = os.path.dirname(os.path.abspath(__file__))
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASE_NAMES))
    arguments = parser.parse_args()

    print("%-16s %9s %6s %6s %11s %11s %8s %12s"
          % ("case", "bits/grp", "F max", "M", "drift bits", "drift words", "padding",
             "words/frame"))
    for name in arguments.cases:
        built = build_case(name)
        write_case(os.path.join(arguments.out, name), built)
        stats = statistics(built)
        print("%-16s %9.2f %6d %6d %11d %11d %8d %5d of %4d"
              % (name, stats["bits_per_group"], stats["fullness_max"], stats["model_size"],
                 stats["drift_bits"], stats["drift_words"], stats["padding"],
                 stats["frame_words"], stats["frame_bound"]))
        if built["escape_group"] is not None:
            print("%-16s escape written over the Y unit of slice 0 group %d"
                  % ("", built["escape_group"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
