from dataclasses import dataclass, field

MIDPOINT = (512, 1024, 1024)
MAXIMUM = (1023, 2047, 2047)
MUX_BITS = 48
GROUP_BITS = 24
PAD = 3                     # mux order entry for a padding word


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) & 1 else value


# COLOUR SPACE

def rgb_to_ycocg(r, g, b):
    co = r - b
    t = b + (co >> 1)
    cg = g - t
    y = t + (cg >> 1)
    return y, co + 1024, cg + 1024


def ycocg_to_rgb(y, co, cg):
    co -= 1024
    cg -= 1024
    t = y - (cg >> 1)
    g = cg + t
    b = t - (co >> 1)
    r = co + b
    return clamp(r, 0, 1023), clamp(g, 0, 1023), clamp(b, 0, 1023)


# PREDICTION AND QUANTIZATION

def predict(recon, x, y, component):
    if y == 0:
        return MIDPOINT[component] if x == 0 else recon[y][x - 1][component]
    above = recon[y - 1][x][component]
    if x == 0:
        return above
    left = recon[y][x - 1][component]
    above_left = recon[y - 1][x - 1][component]
    return clamp(left + above - above_left, min(left, above), max(left, above))


def qlevel(qp, component):
    return qp if component == 0 else qp + 1


def quantize(difference, level):
    magnitude = (abs(difference) + ((1 << level) >> 1)) >> level
    return clamp(magnitude if difference >= 0 else -magnitude, -1024, 1023)


def reconstruct(prediction, residual, level, component):
    return clamp(prediction + residual * (1 << level), 0, MAXIMUM[component])


def required_size(residuals):
    if not any(residuals):
        return 0
    return max((q if q >= 0 else ~q).bit_length() + 1 for q in residuals)


def predicted_size(qp, previous_qp, previous_required):
    # The qlevel offset of chroma cancels in the difference, so qp stands in for qlevel.
    if qp == 11:
        return 0
    if previous_qp is None:
        return 0
    return clamp(previous_required + previous_qp - qp, 0, 11)


# RATE CONTROL

def qp_from_fullness(fullness, image):
    if fullness > image.rc_model_size - 136:
        return 11
    level = sum(1 for threshold in image.rc_threshold if fullness > threshold)
    return image.rc_qp[level]


def update_fullness(fullness, cost, model_size):
    fullness += cost - GROUP_BITS
    if fullness < 0:
        return fullness + MUX_BITS, True
    return min(fullness, model_size), False


# ENCODER

@dataclass
class SliceCode:
    words: list                 # 64-bit words of the slice
    recon: list                 # [y][x] reconstructed (Y, Co, Cg)
    qp: list = field(default_factory=list)
    cost: list = field(default_factory=list)
    fullness: list = field(default_factory=list)    # after each group
    taken: list = field(default_factory=list)       # mux bits requested before each group
    unit_offset: list = field(default_factory=list) # [group][component] bit offset in the substream
    unit_prefix: list = field(default_factory=list) # [group][component] prefix length
    predicted: list = field(default_factory=list)   # [group][component] predicted size
    mux_order: list = field(default_factory=list)   # substream (or PAD) of each mux word
    padding: int = 0


def encode_slice(pixels, image, escapes=()):
    """pixels[y][x] is a source (Y, Co, Cg). escapes holds (group, component)
    units that are written as escapes with their residuals in 11 bits."""
    height = len(pixels)
    width = len(pixels[0])
    recon = [[None] * width for _ in range(height)]
    code = SliceCode(words=[], recon=recon)
    substreams = [[], [], []]
    lengths = [0, 0, 0]
    fullness = 0
    previous_qp = None
    previous_required = [0, 0, 0]
    pads = []

    group = 0
    for y in range(height):
        for first in range(0, width, 3):
            qp = qp_from_fullness(fullness, image)
            residuals = [[0] * 3 for _ in range(3)]
            for i in range(3):
                x = first + i
                value = [0, 0, 0]
                for component in range(3):
                    level = qlevel(qp, component)
                    prediction = predict(recon, x, y, component)
                    q = quantize(pixels[y][x][component] - prediction, level)
                    residuals[component][i] = q
                    value[component] = reconstruct(prediction, q, level, component)
                recon[y][x] = tuple(value)

            cost = 0
            offsets = []
            prefixes = []
            predictions = []
            for component in range(3):
                required = required_size(residuals[component])
                predicted = predicted_size(qp, previous_qp, previous_required[component])
                if (group, component) in escapes:
                    size = 11
                    prefix = "1" * (12 - predicted)
                else:
                    size = max(required, predicted)
                    prefix = "1" * (size - predicted) + "0"
                unit = prefix + "".join(format(q & ((1 << size) - 1), "0%db" % size)
                                        for q in residuals[component]) if size else prefix
                offsets.append(lengths[component])
                prefixes.append(len(prefix))
                predictions.append(predicted)
                substreams[component].append(unit)
                lengths[component] += len(unit)
                cost += len(unit)
                previous_required[component] = required

            fullness, pad = update_fullness(fullness, cost, image.rc_model_size)
            code.qp.append(qp)
            code.cost.append(cost)
            code.fullness.append(fullness)
            code.unit_offset.append(offsets)
            code.unit_prefix.append(prefixes)
            code.predicted.append(predictions)
            pads.append(pad)
            previous_qp = qp
            group += 1

    # MUX WORD ORDER
    # The funnel levels follow the decoder exactly, so a request past the end
    # of a substream is answered with a word of zeros.
    unit_lengths = [[len(unit) for unit in substreams[component]] for component in range(3)]
    funnel = [MUX_BITS] * 3
    order = [0, 1, 2]
    for index in range(group):
        code.taken.append(MUX_BITS * len(order))
        for component in range(3):
            funnel[component] -= unit_lengths[component][index]
        if index == group - 1:
            break
        if pads[index]:
            order.append(PAD)
        for component in range(3):
            if funnel[component] < MUX_BITS:
                order.append(component)
                funnel[component] += MUX_BITS
    code.mux_order = order
    code.padding = order.count(PAD)

    # PACKING
    bits = ["".join(substreams[component]) for component in range(3)]
    next_word = [0, 0, 0]
    stream = []
    for entry in order:
        if entry == PAD:
            stream.append("0" * MUX_BITS)
            continue
        start = MUX_BITS * next_word[entry]
        stream.append(bits[entry][start:start + MUX_BITS].ljust(MUX_BITS, "0"))
        next_word[entry] += 1
    code.words = pack_words("".join(stream))
    return code


def pack_words(bits):
    bits = bits.ljust(-(-len(bits) // 64) * 64, "0")
    return [int(bits[k:k + 64], 2) for k in range(0, len(bits), 64)]


def slice_bit(code, component, offset):
    """Bit position in the slice stream of a bit of one substream."""
    word, bit = divmod(offset, MUX_BITS)
    positions = [n for n, entry in enumerate(code.mux_order) if entry == component]
    return MUX_BITS * positions[word] + bit


# DECODER

class BitSource:
    def __init__(self, words):
        self.words = words
        self.position = 0
        self.starved = False

    def read(self, count):
        value = 0
        for _ in range(count):
            word, bit = divmod(self.position, 64)
            if word < len(self.words):
                value = value << 1 | (self.words[word] >> (63 - bit)) & 1
            else:
                value <<= 1
                self.starved = True
            self.position += 1
        return value


class Funnel:
    def __init__(self):
        self.value = 0
        self.length = 0

    def push(self, word):
        self.value = self.value << MUX_BITS | word
        self.length += MUX_BITS

    def pop(self, count):
        self.length -= count
        value = self.value >> self.length
        self.value &= (1 << self.length) - 1
        return value


@dataclass
class SliceDecode:
    recon: list
    qp: list = field(default_factory=list)
    cost: list = field(default_factory=list)
    fullness: list = field(default_factory=list)
    taken: list = field(default_factory=list)
    escapes: list = field(default_factory=list)     # (group, component)
    starved: bool = False
    funnel_low: int = 1 << 30                       # least funnel level seen before a group
    funnel_high: int = 0

    @property
    def stream_error(self):
        return self.starved or bool(self.escapes)


def decode_slice(words, image):
    width = image.slice_width
    height = image.frame_height
    recon = [[None] * width for _ in range(height)]
    result = SliceDecode(recon=recon)
    source = BitSource(words)
    funnels = [Funnel() for _ in range(3)]
    for funnel in funnels:
        funnel.push(source.read(MUX_BITS))
    fullness = 0
    previous_qp = None
    previous_required = [0, 0, 0]
    groups = width * height // 3

    group = 0
    for y in range(height):
        for first in range(0, width, 3):
            result.taken.append(source.position)
            result.funnel_low = min([result.funnel_low] + [f.length for f in funnels])
            result.funnel_high = max([result.funnel_high] + [f.length for f in funnels])
            qp = qp_from_fullness(fullness, image)

            # ENTROPY DECODE
            residuals = []
            cost = 0
            for component, funnel in enumerate(funnels):
                predicted = predicted_size(qp, previous_qp, previous_required[component])
                limit = 12 - predicted
                for ones in range(limit):
                    if funnel.pop(1) == 0:
                        size = predicted + ones
                        prefix = ones + 1
                        break
                else:
                    size = 11
                    prefix = limit
                    result.escapes.append((group, component))
                values = [signed(funnel.pop(size), size) if size else 0 for _ in range(3)]
                residuals.append(values)
                previous_required[component] = required_size(values)
                cost += prefix + 3 * size

            # RECONSTRUCTION
            for i in range(3):
                x = first + i
                value = [0, 0, 0]
                for component in range(3):
                    prediction = predict(recon, x, y, component)
                    value[component] = reconstruct(prediction, residuals[component][i],
                                                   qlevel(qp, component), component)
                recon[y][x] = tuple(value)

            # RATE CONTROL AND REFILL
            fullness, pad = update_fullness(fullness, cost, image.rc_model_size)
            result.qp.append(qp)
            result.cost.append(cost)
            result.fullness.append(fullness)
            previous_qp = qp
            group += 1
            if group == groups:
                break
            if pad:
                source.read(MUX_BITS)
            for funnel in funnels:
                if funnel.length < MUX_BITS:
                    funnel.push(source.read(MUX_BITS))

    result.starved = source.starved
    return result


# FRAME STREAM

def frame_stream(slice0_words, slice1_words):
    length = max(len(slice0_words), len(slice1_words))
    lanes = [list(words) + [0] * (length - len(words)) for words in (slice0_words, slice1_words)]
    stream = []
    for n in range(length):
        for lane in lanes:
            stream.append((int(not stream), lane[n]))
    return stream


def split_frames(stream):
    frames = []
    for sof, word in stream:
        if sof:
            frames.append([])
        if frames:
            frames[-1].append(word)
    return frames


def split_frame(words):
    return words[0::2], words[1::2]


def max_frame_words(image):
    groups = image.slice_width * image.frame_height // 3
    bits = GROUP_BITS * groups + image.rc_model_size + 3 * 95
    return 2 * -(-bits // 64)
