from dataclasses import dataclass, field

REGISTER_COUNT = 150
OD_TABLE_REGISTER = 28


def default_od_table():
    return [[[0] * 9 for _ in range(9)] for _ in range(3)]


@dataclass
class Image:
    demura_en: bool = False
    overdrive_en: bool = False
    slice_width: int = 48
    frame_height: int = 8
    rc_model_size: int = 4096
    rc_threshold: list = field(default_factory=lambda: [0] * 14)
    rc_qp: list = field(default_factory=lambda: [0] * 15)
    cal_base: int = 0
    fs_base: list = field(default_factory=lambda: [0, 0])
    od_table: list = field(default_factory=default_od_table)   # [colour][previous][current], signed


def pack_image(image):
    registers = [0] * REGISTER_COUNT
    registers[0] = int(image.demura_en) | int(image.overdrive_en) << 1
    registers[1] = image.slice_width & 0x7FF
    registers[2] = image.frame_height & 0xFFF
    registers[3] = image.rc_model_size & 0x3FFF
    for k, threshold in enumerate(image.rc_threshold):
        registers[4 + k] = threshold & 0x3FFF
    for k, qp in enumerate(image.rc_qp):
        registers[18 + k // 4] |= (qp & 0xF) << (4 * (k % 4))

    # LOW HALF FIRST
    for register, address in ((22, image.cal_base), (24, image.fs_base[0]), (26, image.fs_base[1])):
        registers[register] = address & 0xFFFF
        registers[register + 1] = (address >> 16) & 0xFFF

    for colour in range(3):
        for i in range(9):
            for j in range(9):
                byte = 81 * colour + 9 * i + j
                value = image.od_table[colour][i][j] & 0xFF
                registers[OD_TABLE_REGISTER + byte // 2] |= value << (8 * (byte % 2))
    return registers


def unpack_image(registers):
    def signed_byte(value):
        return value - 256 if value & 0x80 else value

    def address(register):
        return registers[register] | (registers[register + 1] & 0xFFF) << 16

    image = Image()
    image.demura_en = bool(registers[0] & 1)
    image.overdrive_en = bool(registers[0] & 2)
    image.slice_width = registers[1] & 0x7FF
    image.frame_height = registers[2] & 0xFFF
    image.rc_model_size = registers[3] & 0x3FFF
    image.rc_threshold = [registers[4 + k] & 0x3FFF for k in range(14)]
    image.rc_qp = [(registers[18 + k // 4] >> (4 * (k % 4))) & 0xF for k in range(15)]
    image.cal_base = address(22)
    image.fs_base = [address(24), address(26)]
    image.od_table = default_od_table()
    for colour in range(3):
        for i in range(9):
            for j in range(9):
                byte = 81 * colour + 9 * i + j
                value = (registers[OD_TABLE_REGISTER + byte // 2] >> (8 * (byte % 2))) & 0xFF
                image.od_table[colour][i][j] = signed_byte(value)
    return image


def image_errors(image):
    errors = []
    if not (48 <= image.slice_width <= 1920 and image.slice_width % 24 == 0):
        errors.append("slice_width")
    if not (8 <= image.frame_height <= 3840 and image.frame_height % 8 == 0):
        errors.append("frame_height")
    if not 1024 <= image.rc_model_size <= 8192:
        errors.append("rc_model_size")
    if any(not 0 <= qp <= 11 for qp in image.rc_qp):
        errors.append("rc_qp")
    if image.cal_base % 16:
        errors.append("cal_base")
    if any(base % 8 for base in image.fs_base):
        errors.append("fs_base")
    return errors
