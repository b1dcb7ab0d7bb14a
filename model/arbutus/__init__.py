from .image import Image, pack_image, unpack_image, image_errors
from .codec import (rgb_to_ycocg, ycocg_to_rgb, encode_slice, decode_slice,
                    frame_stream, split_frame, split_frames, max_frame_words)
from .correction import (corner_grid, write_calibration, read_calibration,
                         corner_row_words, demura, overdrive)
from .core import Core, pack_pixel
