from .codec import clamp, signed

BEAT_BYTES = 16


# CALIBRATION FORMAT

def corner_grid(width, height):
    """Corner rows and corners a row for two slices of the given width."""
    return height // 8 + 1, 2 * width // 8 + 1


def beats_per_row(columns):
    return 1 + -(-(columns - 1) // 3)


def pack_corner(corner):
    bits = 0
    for colour, (gain, offset) in enumerate(corner):
        bits |= ((offset & 0x1FF) << 12 | gain & 0xFFF) << (21 * colour)
    return bits


def unpack_corner(bits):
    corner = []
    for colour in range(3):
        field = bits >> (21 * colour) & 0x1FFFFF
        corner.append((field & 0xFFF, signed(field >> 12, 9)))
    return tuple(corner)


def write_calibration(targets):
    """Delta-codes rows of target corners. A step that does not fit its delta
    field is limited, so the corners actually stored are returned as well."""
    beats = []
    stored = []
    for row in targets:
        columns = len(row)
        current = row[0]
        corners = [current]
        row_beats = [pack_corner(current)]
        for beat in range(1, beats_per_row(columns)):
            bits = 0
            for slot in range(3):
                index = 3 * beat - 2 + slot
                if index >= columns:
                    break
                step = []
                field = 0
                for colour in range(3):
                    gain_delta = clamp(row[index][colour][0] - current[colour][0], -128, 127)
                    offset_delta = clamp(row[index][colour][1] - current[colour][1], -32, 31)
                    step.append((current[colour][0] + gain_delta,
                                 current[colour][1] + offset_delta))
                    field |= ((offset_delta & 0x3F) << 8 | gain_delta & 0xFF) << (14 * colour)
                bits |= field << (42 * slot)
                current = tuple(step)
                corners.append(current)
            row_beats.append(bits)
        beats.extend(row_beats)
        stored.append(corners)
    return beats, stored


def read_calibration(read_beat, base, rows, columns):
    """Expands corner rows from memory. read_beat(address) gives a 128-bit beat."""
    count = beats_per_row(columns)
    corner_rows = []
    for row in range(rows):
        address = base + BEAT_BYTES * row * count
        current = unpack_corner(read_beat(address))
        corners = [current]
        for beat in range(1, count):
            bits = read_beat(address + BEAT_BYTES * beat)
            for slot in range(3):
                if len(corners) == columns:
                    break
                field = bits >> (42 * slot)
                step = []
                for colour in range(3):
                    delta = field >> (14 * colour)
                    gain = (current[colour][0] + signed(delta & 0xFF, 8)) & 0xFFF
                    offset = signed((current[colour][1] + signed(delta >> 8 & 0x3F, 6)) & 0x1FF, 9)
                    step.append((gain, offset))
                current = tuple(step)
                corners.append(current)
        corner_rows.append(corners)
    return corner_rows


def corner_row_words(corners):
    """Corner-row SRAM words: corner 2k in bits 62:0, corner 2k+1 in bits 125:63."""
    words = []
    for k in range(0, len(corners), 2):
        word = pack_corner(corners[k])
        if k + 1 < len(corners):
            word |= pack_corner(corners[k + 1]) << 63
        words.append(word)
    return words


# DEMURA

def demura(pixel, corners, fx, fy):
    """pixel is (R, G, B); corners are c00, c10, c01, c11 as unpacked corners."""
    weights = ((8 - fx) * (8 - fy), fx * (8 - fy), (8 - fx) * fy, fx * fy)
    result = []
    for colour, value in enumerate(pixel):
        gain = (sum(w * c[colour][0] for w, c in zip(weights, corners)) + 32) >> 6
        offset = (sum(w * c[colour][1] for w, c in zip(weights, corners)) + 32) >> 6
        result.append(clamp((value * gain + 2048 * offset + 1024) >> 11, 0, 1023))
    return tuple(result)


def tile_corners(corner_rows, slice_index, width, x, y):
    cx = slice_index * width // 8 + (x >> 3)
    cy = y >> 3
    return (corner_rows[cy][cx], corner_rows[cy][cx + 1],
            corner_rows[cy + 1][cx], corner_rows[cy + 1][cx + 1])


# OVERDRIVE

def overdrive(previous, current, table):
    """table[i][j] is the signed delta at previous 128 i and current 128 j."""
    i, fu = previous >> 7, previous & 127
    j, fv = current >> 7, current & 127
    delta = (table[i][j] * (128 - fu) * (128 - fv)
             + table[i + 1][j] * fu * (128 - fv)
             + table[i][j + 1] * (128 - fu) * fv
             + table[i + 1][j + 1] * fu * fv
             + 8192) >> 14
    return clamp(current + delta, 0, 1023)
