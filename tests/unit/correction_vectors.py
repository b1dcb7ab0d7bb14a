#!/usr/bin/env python3
"""Frames for the correction-chain unit bench, corrected by the reference model."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import arbutus.core  # noqa: E402
from arbutus import Core, Image, corner_grid, rgb_to_ycocg, write_calibration  # noqa: E402
from arbutus.codec import SliceDecode  # noqa: E402
from arbutus.correction import beats_per_row  # noqa: E402

CAL_BASE = 0x0100000
FS_BASE = (0x0400000, 0x0800000)


# STAGE-0 PIXELS
# The bench feeds RGB pixels at stage 0, so the model's decode is replaced by
# a lossless colour-space round trip of those pixels.

def fake_decode(pixels, image):
    return SliceDecode(recon=[[rgb_to_ycocg(*pixel) for pixel in line] for line in pixels])


arbutus.core.split_frame = lambda words: words
arbutus.core.decode_slice = fake_decode


def random_pixels(rng, width, height):
    return [[tuple(rng.randrange(1024) for _ in range(3)) for _ in range(width)]
            for _ in range(height)]


# CALIBRATION

def smooth_calibration(rng, width, height, base):
    rows, columns = corner_grid(width, height)
    targets = [[tuple((rng.randrange(1700, 2400), rng.randrange(-60, 60)) for _ in range(3))
                for _ in range(columns)] for _ in range(rows)]
    beats, _ = write_calibration(targets)
    spare = [(rng.getrandbits(2) << 126) for _ in beats]
    return {base + 16 * k: beat | extra for k, (beat, extra) in enumerate(zip(beats, spare))}


def raw_calibration(rng, width, height, base):
    # Random bits everywhere: deltas wrap the gain and offset, and the bits
    # that the format does not name must be ignored.
    rows, columns = corner_grid(width, height)
    count = rows * beats_per_row(columns)
    return {base + 16 * k: rng.getrandbits(128) for k in range(count)}


def random_table(rng):
    return [[[rng.randrange(-128, 128) for _ in range(9)] for _ in range(9)] for _ in range(3)]


# SCENARIOS
# Each frame: (image or None to keep the active one, apply, refused, reset before, cut)

def scenario(name, rng):
    def image(width, height, demura_en, overdrive_en, swap=False, cal_base=CAL_BASE):
        bases = list(reversed(FS_BASE)) if swap else list(FS_BASE)
        return Image(demura_en=demura_en, overdrive_en=overdrive_en, slice_width=width,
                     frame_height=height, cal_base=cal_base, fs_base=bases,
                     od_table=random_table(rng))

    refused = Image(slice_width=50, frame_height=16)
    if name == "sequence":
        a = image(48, 16, True, True)
        b = image(48, 16, True, True, swap=True)
        c = image(48, 16, False, True)
        frames = [(a, True, False, False, False), (None, False, False, False, False),
                  (refused, True, True, False, False), (None, False, False, False, False),
                  (b, True, False, False, False), (None, False, False, False, False),
                  (c, True, False, False, False), (None, False, False, False, False)]
        return frames, smooth_calibration
    if name == "modes":
        frames = [(image(72, 24, False, False), True, False, False, False),
                  (image(72, 24, True, False), True, False, False, False),
                  (None, False, False, False, False),
                  (image(72, 24, False, True), True, False, False, False),
                  (None, False, False, False, False),
                  (image(72, 24, True, True), True, False, False, False),
                  (None, False, False, False, False)]
        return frames, smooth_calibration
    if name == "wide":
        a = image(1920, 16, True, True)
        frames = [(a, True, False, False, False), (None, False, False, False, False)]
        return frames, smooth_calibration
    if name == "reset":
        a = image(48, 16, True, True)
        frames = [(a, True, False, False, False), (None, False, False, False, False),
                  (None, False, False, False, True), (a, True, False, True, False),
                  (None, False, False, False, False)]
        return frames, smooth_calibration
    if name == "tall":
        # Tile rows of 384 cycles against a slow calibration port, so later
        # rows arrive while the pipeline waits at a tile-row change.
        frames = [(image(48, 64, True, True), True, False, False, False),
                  (None, False, False, False, False)]
        return frames, smooth_calibration
    if name == "sizes":
        # The smallest and the widest frames, and a size change at each apply.
        sizes = [(48, 8), (1920, 8), (72, 16), (96, 24)]
        images = [image(w, h, True, True, cal_base=CAL_BASE + 0x40000 * k)
                  for k, (w, h) in enumerate(sizes)]
        frames = [(images[0], True, False, False, False), (None, False, False, False, False),
                  (images[1], True, False, False, False), (None, False, False, False, False),
                  (images[2], True, False, False, False),
                  (images[3], True, False, False, False), (None, False, False, False, False)]
        return frames, smooth_calibration
    if name == "raw":
        frames = [(image(96, 16, True, True), True, False, False, False),
                  (None, False, False, False, False)]
        return frames, raw_calibration
    raise SystemExit(f"unknown scenario {name}")


# FILES

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def pack_table(table):
    value = 0
    for colour in range(3):
        for i in range(9):
            for j in range(9):
                value |= (table[colour][i][j] & 0xFF) << (8 * (81 * colour + 9 * i + j))
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scenario", default="sequence")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    frames, calibration_maker = scenario(args.scenario, rng)
    calibration = {}
    for image in {id(entry[0]): entry[0] for entry in frames if entry[0] is not None}.values():
        if image.slice_width % 24 == 0:
            calibration.update(calibration_maker(rng, image.slice_width, image.frame_height,
                                                 image.cal_base))
    core = Core(calibration)

    controls, tables, pixels, outputs, writes, reads, counts = [], [], [], [], [], [], []
    active = None
    for image, apply, refused, reset_before, cut in frames:
        if reset_before:
            core.reset()
        if apply:
            core.commit(image)
        if apply and not refused:
            active = image
        width, height = active.slice_width, active.frame_height
        lanes = [random_pixels(rng, width, height) for _ in range(2)]
        result = core.run_frame(lanes)
        assert not apply or core.config_error == refused
        flags = int(reset_before) << 5 | int(cut) << 4 | int(refused) << 3 | int(apply) << 2 \
            | int(active.overdrive_en) << 1 | int(active.demura_en)
        controls.append(flags << 108 | active.slice_width << 96 | active.frame_height << 84
                        | active.cal_base << 56 | active.fs_base[0] << 28 | active.fs_base[1])
        tables.append(pack_table(active.od_table))
        for y in range(height):
            for x in range(width):
                pixels.append(arbutus.core.pack_pixel(lanes[1][y][x]) << 30
                              | arbutus.core.pack_pixel(lanes[0][y][x]))
        outputs.extend(word for _, _, word in result.output)
        writes.extend(address << 64 | word for address, word in result.writes)
        reads.extend(result.reads)
        rows, columns = corner_grid(width, height)
        beats = rows * beats_per_row(columns) if active.demura_en else 0
        counts.append(len(result.writes) << 64 | len(result.reads) << 32 | beats)

    os.makedirs(args.out, exist_ok=True)
    write_lines(os.path.join(args.out, "control.hex"), controls, 29)
    write_lines(os.path.join(args.out, "table.hex"), tables, 486)
    write_lines(os.path.join(args.out, "pixels.hex"), pixels, 15)
    write_lines(os.path.join(args.out, "expected.hex"), outputs, 15)
    write_lines(os.path.join(args.out, "writes.hex"), writes, 23)
    write_lines(os.path.join(args.out, "reads.hex"), reads or [0], 7)
    write_lines(os.path.join(args.out, "counts.hex"), counts, 24)
    write_lines(os.path.join(args.out, "cal.hex"),
                [address << 128 | beat for address, beat in sorted(calibration.items())], 39)
    with open(os.path.join(args.out, "frames.txt"), "w") as handle:
        handle.write(f"{len(frames)} {len(pixels)} {len(calibration)}\n")


if __name__ == "__main__":
    main()
