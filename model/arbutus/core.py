from dataclasses import dataclass, field

from .codec import decode_slice, split_frame, ycocg_to_rgb
from .correction import corner_grid, demura, overdrive, read_calibration, tile_corners
from .image import image_errors


def pack_pixel(pixel):
    red, green, blue = pixel
    return red << 20 | green << 10 | blue


@dataclass
class FrameResult:
    output: list = field(default_factory=list)      # (sof, eol, 60-bit word)
    writes: list = field(default_factory=list)      # (address, 64-bit word)
    reads: list = field(default_factory=list)       # addresses
    decodes: tuple = ()
    overdrive_active: bool = False
    index: int = 0


class Core:
    """Frame sequencing of one core from its reset. calibration maps a byte
    address to a 128-bit beat, and the frame store starts empty."""

    def __init__(self, calibration):
        self.calibration = calibration
        self.frame_store = {}
        self.reset()
        self.stream_error = False
        self.config_error = False
        self.pending = None

    def reset(self):
        self.active = None
        self.frame_index = 0
        self.written_back = False
        self.applied = False

    @property
    def config_valid(self):
        return self.active is not None

    def commit(self, image):
        self.pending = image
        self.stream_error = False

    # FRAME BOUNDARY
    def boundary(self):
        if self.pending is None:
            return
        image, self.pending = self.pending, None
        self.config_error = bool(image_errors(image))
        if not self.config_error:
            self.active = image
            self.applied = True

    def run_frame(self, words):
        self.boundary()
        image = self.active
        if image is None:
            raise RuntimeError("frame sent with no applied configuration")
        width = image.slice_width
        height = image.frame_height
        result = FrameResult(index=self.frame_index)

        # DECODE
        decodes = tuple(decode_slice(lane, image) for lane in split_frame(words))
        result.decodes = decodes
        if any(decode.stream_error for decode in decodes):
            self.stream_error = True
        pixels = [[[ycocg_to_rgb(*decode.recon[y][x]) for x in range(width)]
                   for y in range(height)] for decode in decodes]

        # DEMURA
        if image.demura_en:
            rows, columns = corner_grid(width, height)
            corner_rows = read_calibration(lambda address: self.calibration.get(address, 0),
                                           image.cal_base, rows, columns)
            for lane in range(2):
                for y in range(height):
                    for x in range(width):
                        corners = tile_corners(corner_rows, lane, width, x, y)
                        pixels[lane][y][x] = demura(pixels[lane][y][x], corners, x & 7, y & 7)

        # OVERDRIVE AND WRITE-BACK
        active = image.overdrive_en and self.written_back and not self.applied
        result.overdrive_active = active
        write_base = image.fs_base[self.frame_index % 2]
        read_base = image.fs_base[(self.frame_index + 1) % 2]
        for y in range(height):
            for x in range(width):
                current = [pack_pixel(pixels[lane][y][x]) for lane in range(2)]
                offset = 8 * (y * width + x)
                if image.overdrive_en:
                    result.writes.append((write_base + offset, current[1] << 30 | current[0]))
                shown = current
                if active:
                    result.reads.append(read_base + offset)
                    previous = self.frame_store.get(read_base + offset, 0)
                    shown = []
                    for lane in range(2):
                        word = previous >> (30 * lane)
                        old = (word >> 20 & 0x3FF, word >> 10 & 0x3FF, word & 0x3FF)
                        shown.append(pack_pixel(tuple(
                            overdrive(old[c], pixels[lane][y][x][c], image.od_table[c])
                            for c in range(3))))
                result.output.append((int(x == 0 and y == 0), int(x == width - 1),
                                      shown[1] << 30 | shown[0]))

        for address, word in result.writes:
            self.frame_store[address] = word
        self.written_back = image.overdrive_en
        self.applied = False
        self.frame_index += 1
        return result
