import numpy as np

PIXEL = 0
CONFIG = 1

APPLIED = 0
IN_FRAME = 1
BAD_ADDRESS = 2
RESERVED = 3

WIDTH_ADDRESS = 0x400
WIDTH_MIN = 64
WIDTH_MAX = 1920
WIDTH_RESET = 1920
BIAS_OFFSET = 96
SHIFT_OFFSET = 112
SHIFT_MAX = 23
PADDED = 0xFFFFFFFF

ACCUMULATOR_MIN = -(1 << 23)
ACCUMULATOR_MAX = (1 << 23) - 1

# taps for rows (columns) y-2 .. y+1 and y-1 .. y+2
CUBIC_EVEN = (-3, 29, 111, -9)
CUBIC_ODD = (-9, 111, 29, -3)

STAGE_SIZES = {
    "first": (72, 8),
    "depthwise": (72, 8),
    "pointwise": (64, 8),
    "output": (32, 4),
}


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


class Stage:
    def __init__(self, kind):
        self.kind = kind
        weight_count, bias_count = STAGE_SIZES[kind]
        self.weights = np.zeros(weight_count, dtype=np.int64)
        self.biases = np.zeros(bias_count, dtype=np.int64)
        self.shift = 0

    def write(self, offset, data):
        if offset < len(self.weights):
            self.weights[offset] = signed(data, 8)
            return APPLIED
        if BIAS_OFFSET <= offset < BIAS_OFFSET + len(self.biases):
            self.biases[offset - BIAS_OFFSET] = signed(data, 16)
            return APPLIED
        if offset == SHIFT_OFFSET and data <= SHIFT_MAX:
            self.shift = data
            return APPLIED
        return BAD_ADDRESS


class Config:
    def __init__(self, layers=3):
        if not 1 <= layers <= 3:
            raise ValueError(f"LAYERS must be 1 to 3, not {layers}")
        self.layers = layers
        self.stages = [Stage("first")]
        for _ in range(layers):
            self.stages.append(Stage("depthwise"))
            self.stages.append(Stage("pointwise"))
        self.stages.append(Stage("output"))
        self.width = WIDTH_RESET

    def write(self, address, data):
        page = address >> 10
        if page == 0:
            stage = (address >> 7) & 0x7
            if stage >= len(self.stages):
                return BAD_ADDRESS
            return self.stages[stage].write(address & 0x7F, data)
        if address == WIDTH_ADDRESS and WIDTH_MIN <= data <= WIDTH_MAX:
            self.width = data
            return APPLIED
        return BAD_ADDRESS


def requantize(accumulator, shift):
    accumulator = np.asarray(accumulator, dtype=np.int64)
    if accumulator.size:
        assert accumulator.min() >= ACCUMULATOR_MIN
        assert accumulator.max() <= ACCUMULATOR_MAX
    if shift == 0:
        return accumulator
    return (accumulator + (1 << (shift - 1))) >> shift


def feature_limit(value):
    return np.clip(value, 0, 255)


def residual_limit(value):
    return np.clip(value, -512, 511)


def replicate(plane, border):
    return np.pad(plane, border, mode="edge")


def window_sum(plane, kernel):
    height, width = plane.shape
    padded = replicate(plane, 1)
    total = np.zeros((height, width), dtype=np.int64)
    for i in range(3):
        for j in range(3):
            total += kernel[i, j] * padded[i:i + height, j:j + width]
    return total


def first_layer(luma, stage):
    kernels = stage.weights.reshape(8, 3, 3)
    accumulators = [window_sum(luma, kernels[c]) + stage.biases[c] for c in range(8)]
    return feature_limit(requantize(np.stack(accumulators), stage.shift))


def depthwise_layer(features, stage):
    kernels = stage.weights.reshape(8, 3, 3)
    accumulators = [window_sum(features[c], kernels[c]) + stage.biases[c] for c in range(8)]
    return feature_limit(requantize(np.stack(accumulators), stage.shift))


def pointwise_sum(features, stage):
    outputs = len(stage.biases)
    matrix = stage.weights.reshape(outputs, 8)
    accumulators = np.tensordot(matrix, features, axes=(1, 0))
    return accumulators + stage.biases[:, None, None]


def pointwise_layer(features, stage):
    return feature_limit(requantize(pointwise_sum(features, stage), stage.shift))


def output_layer(features, stage):
    return residual_limit(requantize(pointwise_sum(features, stage), stage.shift))


def residuals(luma, config):
    features = first_layer(luma, config.stages[0])
    for k in range(1, config.layers + 1):
        features = depthwise_layer(features, config.stages[2 * k - 1])
        features = pointwise_layer(features, config.stages[2 * k])
    return output_layer(features, config.stages[-1])


def cubic_pass(plane, axis):
    # even outputs take offsets -2..1, odd outputs -1..2, so pad two on each side
    length = plane.shape[axis]
    padding = [(0, 0), (0, 0)]
    padding[axis] = (2, 2)
    padded = np.pad(plane, padding, mode="edge")
    results = []
    for taps, start in ((CUBIC_EVEN, 0), (CUBIC_ODD, 1)):
        total = np.zeros(plane.shape, dtype=np.int64)
        for k, tap in enumerate(taps):
            total += tap * np.take(padded, range(start + k, start + k + length), axis=axis)
        results.append((total + 64) >> 7)
    return results


def cubic(luma):
    # indexed [row parity][column parity], each of the input's size
    vertical = cubic_pass(luma.astype(np.int64), axis=0)
    return [cubic_pass(rows, axis=1) for rows in vertical]


def upscale(luma, config):
    residual = residuals(luma, config)
    interpolated = cubic(luma)
    quadrants = []
    for channel in range(4):
        row_parity, column_parity = divmod(channel, 2)
        quadrants.append(np.clip(interpolated[row_parity][column_parity] + residual[channel], 0, 1023))
    return quadrants


def pixel_beats(luma, config):
    height, width = luma.shape
    top_left, top_right, bottom_left, bottom_right = upscale(luma, config)
    beats = top_left | (top_right << 10) | (bottom_left << 20) | (bottom_right << 30)
    beats[:, width - 1] |= 1 << 40
    beats[0, 0] |= 1 << 41
    return [int(beat) for beat in beats.reshape(-1)]


def ack_beat(word, status):
    return (1 << 42) | (status << 28) | (word & 0x0FFFFFFF)


class Frame:
    def __init__(self, width):
        self.width = width
        self.luma = []
        self.indices = []

    def add(self, luma, index):
        self.luma.append(luma)
        self.indices.append(index)

    def pad(self):
        short = -len(self.luma) % self.width
        self.luma.extend([self.luma[-1]] * short)
        self.indices.extend([PADDED] * short)

    def lag_records(self):
        height = len(self.luma) // self.width
        first = self.indices[0]
        last_row = self.indices[(height - 1) * self.width]
        return [(index, first, last_row, height, self.width) for index in self.indices]

    def image(self):
        return np.array(self.luma, dtype=np.int64).reshape(-1, self.width)


class Result:
    def __init__(self):
        self.blocks = []
        self.acks = []
        self.lags = []
        self.frames = []
        self.open_frame = False


def run(words, layers=3):
    config = Config(layers)
    result = Result()
    frame = None

    for index, word in enumerate(words):
        header = word >> 30

        if header == PIXEL:
            first = (word >> 28) & 1
            last = (word >> 29) & 1
            if frame is None:
                if not first:
                    continue
                frame = Frame(config.width)
            frame.add(word & 0x3FF, index)
            if last:
                frame.pad()
                image = frame.image()
                result.blocks.extend(pixel_beats(image, config))
                result.lags.extend(frame.lag_records())
                result.frames.append(image.shape)
                frame = None

        elif header == CONFIG:
            if frame is not None:
                status = IN_FRAME
            else:
                status = config.write((word >> 16) & 0xFFF, word & 0xFFFF)
            result.acks.append(ack_beat(word, status))

        else:
            result.acks.append(ack_beat(word, RESERVED))

    result.open_frame = frame is not None
    return result
