#!/usr/bin/env python3
"""Frames for the decoder-lane unit bench, coded and decoded by the reference model."""
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from arbutus import Image, decode_slice, encode_slice, rgb_to_ycocg, ycocg_to_rgb  # noqa: E402

CONFIG_WORDS = 37


# RATE-CONTROL SETTINGS

def rc_plain():
    return dict(rc_model_size=4096,
                rc_threshold=[64, 128, 256, 384, 512, 768, 1024, 1280, 1536, 1792, 2048, 2560,
                              3072, 3584],
                rc_qp=[0, 1, 2, 3, 4, 5, 6, 6, 7, 7, 8, 8, 9, 10, 11])


def rc_tight():
    # A small model and a qp table that stops at 6, so noise drives the
    # fullness into the forced qp 11 band.
    return dict(rc_model_size=1024,
                rc_threshold=[40 * k for k in range(1, 15)],
                rc_qp=[0, 1, 2, 3, 4, 5, 6, 6, 6, 6, 6, 6, 6, 6, 6])


def rc_unordered():
    # Thresholds out of order: the level is a count, not a position.
    return dict(rc_model_size=2048,
                rc_threshold=[900, 30, 600, 90, 1500, 200, 60, 400, 1200, 300, 150, 800, 1000, 20],
                rc_qp=[2, 0, 1, 3, 5, 4, 7, 6, 8, 9, 10, 8, 9, 11, 10])


# PICTURES

def picture(rng, kind, width, height):
    yy, xx = np.mgrid[0:height, 0:width].astype(float)
    if kind == "flat":
        rgb = np.ones((height, width, 3)) * rng.integers(0, 1024, 3)
    elif kind == "noise":
        rgb = rng.integers(0, 1024, (height, width, 3)).astype(float)
    elif kind == "gradient":
        rgb = np.stack([300 + 500 * xx / width, 200 + 600 * yy / height,
                        900 - 700 * xx / width], axis=-1)
        rgb += rng.normal(0, 4, rgb.shape)
    else:
        rgb = np.stack([400 + 300 * np.sin(xx / 5 + c) * np.cos(yy / 3 - c) for c in range(3)],
                       axis=-1)
        for _ in range(6):
            x0, y0 = rng.integers(0, width - 6), rng.integers(0, height - 2)
            rgb[y0:y0 + rng.integers(2, height), x0:x0 + rng.integers(3, 30)] = \
                rng.uniform(0, 1023, 3)
        rgb += rng.normal(0, rng.uniform(0, 40), rgb.shape)
    return np.clip(np.rint(rgb), 0, 1023).astype(int)


def to_ycocg(rgb):
    height, width, _ = rgb.shape
    return [[rgb_to_ycocg(*map(int, rgb[y, x])) for x in range(width)] for y in range(height)]


def pack(value):
    y, co, cg = value
    return y << 22 | co << 11 | cg


# FRAMES

def frame(rng, width, height, rc, kinds, escapes=0, corrupt=False):
    image = Image(slice_width=width, frame_height=height, **rc)
    groups = width * height // 3
    lanes = []
    for lane in range(2):
        if kinds[lane] == "ones":
            # every prefix is an escape, so the fullness climbs by 111 bits a group
            words = [(1 << 64) - 1] * (groups * 3 * 45 // 64 + 1)
        elif corrupt:
            count = int(rng.integers(groups // 4, groups))
            words = [int(high) << 32 | int(low)
                     for high, low in rng.integers(0, 1 << 32, (count, 2))]
        else:
            chosen = {(int(rng.integers(0, groups)), int(rng.integers(0, 3)))
                      for _ in range(escapes)}
            pixels = to_ycocg(picture(rng, kinds[lane], width, height))
            words = encode_slice(pixels, image, escapes=chosen).words
        lanes.append(words)
    length = max(len(words) for words in lanes)
    decodes = []
    for lane in range(2):
        # The shorter slice is extended with zero words, as on the link.
        lanes[lane] = lanes[lane] + [0] * (length - len(lanes[lane]))
        decodes.append(decode_slice(lanes[lane], image))
    return image, lanes, decodes


def write_frame(folder, index, image, lanes, decodes, zero_fill):
    config = [image.slice_width, image.frame_height, image.rc_model_size]
    config += image.rc_threshold + image.rc_qp
    config += [len(lanes[0]), len(lanes[1]), int(zero_fill)]
    # The bench counts error pulses, one for each group with an escape.
    config += [len({group for group, _ in decode.escapes}) for decode in decodes]
    assert len(config) == CONFIG_WORDS
    with open(os.path.join(folder, "f%d_cfg.hex" % index), "w") as out:
        out.write("".join("%08x\n" % value for value in config))
    for lane in range(2):
        with open(os.path.join(folder, "f%d_w%d.hex" % (index, lane)), "w") as out:
            out.write("".join("%016x\n" % word for word in lanes[lane]))
        recon = decodes[lane].recon
        with open(os.path.join(folder, "f%d_p%d.hex" % (index, lane)), "w") as out:
            for row in recon:
                out.write("".join("%08x\n" % pack(value) for value in row))
        with open(os.path.join(folder, "f%d_c%d.hex" % (index, lane)), "w") as out:
            for row in recon:
                for value in row:
                    red, green, blue = ycocg_to_rgb(*value)
                    out.write("%08x\n" % (red << 20 | green << 10 | blue))


CASES = {
    # name: list of (width, height, rc, kinds, escapes, corrupt)
    "mixed": [(48, 8, rc_plain(), ("gradient", "shapes"), 0, False),
              (96, 16, rc_plain(), ("shapes", "noise"), 0, False),
              (72, 8, rc_unordered(), ("flat", "shapes"), 0, False)],
    "tight": [(96, 16, rc_tight(), ("noise", "flat"), 0, False),
              (48, 16, rc_tight(), ("noise", "gradient"), 0, False)],
    "escape": [(48, 8, rc_plain(), ("shapes", "gradient"), 6, False),
               (48, 8, rc_plain(), ("flat", "noise"), 0, False)],
    "wide": [(1920, 8, rc_plain(), ("shapes", "gradient"), 0, False)],
    "flat": [(48, 16, rc_plain(), ("flat", "flat"), 0, False),
             (96, 8, rc_plain(), ("gradient", "flat"), 0, False)],
    "ones": [(96, 16, rc_plain(), ("ones", "noise"), 0, False)],
    "tall": [(48, 3840, rc_plain(), ("gradient", "shapes"), 0, False)],
    "corrupt": [(48, 8, rc_plain(), ("", ""), 0, True),
                (48, 8, rc_plain(), ("gradient", "shapes"), 0, False)],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for the case folders")
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    for name in args.cases:
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        rng = np.random.default_rng(sum(map(ord, name)))
        frames = CASES[name]
        for index, (width, height, rc, kinds, escapes, corrupt) in enumerate(frames):
            image, lanes, decodes = frame(rng, width, height, rc, kinds, escapes, corrupt)
            write_frame(folder, index, image, lanes, decodes, zero_fill=corrupt)
            print("%s frame %d: %dx%d, %d words a lane, escapes %s, largest fullness %d"
                  % (name, index, width, height, len(lanes[0]),
                     [len(d.escapes) for d in decodes], max(max(d.fullness) for d in decodes)))
        with open(os.path.join(folder, "frames.hex"), "w") as out:
            out.write("%08x\n" % len(frames))


if __name__ == "__main__":
    main()
