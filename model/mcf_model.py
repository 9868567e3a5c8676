from dataclasses import dataclass

import numpy as np

# GEOMETRY
FRAMES = 16
LINES = 32
SLICES = 8
LINES_PER_SLICE = 4
DEPTH = 32                  # axial samples of a tile row
BLOCKS = 2
BLOCK_DEPTH = 16
SAMPLES_PER_BEAT = 4
BEATS_PER_FRAME = 256
BEATS_PER_ROW = FRAMES * BEATS_PER_FRAME

# LATENCY
PASS1_DELAY = 128           # T
PASS1_CYCLES = 2816         # P1
TICK_ALLOWANCE = 74         # M
LATENCY = BEATS_PER_ROW + PASS1_DELAY + PASS1_CYCLES + TICK_ALLOWANCE

# REGISTERS
MC_BYPASS = 1
WF_BYPASS = 2
STORE_ROWS = 8
STORE_WORDS = STORE_ROWS * BLOCKS * FRAMES
FRAME_ERRORS_MAX = 0xFFFF

# BLOCK MATCHING
AXIAL_LAGS = np.arange(-3, 4)
LATERAL_LAGS = np.arange(-1, 2)
LAG_ORDER = (
    (0, 0), (-1, 0), (1, 0), (0, -1), (0, 1),
    (-2, 0), (2, 0), (-1, -1), (1, -1), (-1, 1), (1, 1),
    (-3, 0), (3, 0), (-2, -1), (2, -1), (-2, 1), (2, 1),
    (-3, -1), (3, -1), (-3, 1), (3, 1),
)
ORDER_AXIAL = np.array([lag[0] for lag in LAG_ORDER])
ORDER_LATERAL = np.array([lag[1] for lag in LAG_ORDER])
FRACTION_LIMIT = 8

# INTERPOLATOR
INTERPOLATOR_TAPS = np.array([
    [0, 256, 0, 0],
    [-5, 248, 16, -3],
    [-9, 236, 34, -5],
    [-12, 224, 52, -8],
    [-14, 210, 70, -10],
    [-15, 194, 89, -12],
    [-16, 179, 107, -14],
    [-16, 161, 126, -15],
    [-16, 144, 144, -16],
    [-15, 125, 162, -16],
    [-14, 107, 179, -16],
    [-12, 88, 195, -15],
    [-10, 70, 210, -14],
    [-8, 52, 224, -12],
    [-5, 34, 236, -9],
    [-3, 17, 247, -5],
], dtype=np.int64)

# WALL FILTER
LINEAR_BASIS = 2 * np.arange(FRAMES, dtype=np.int64) - 15
QUADRATIC_BASIS = (LINEAR_BASIS ** 2 - 85) // 4
LINEAR_GAIN = 12336
QUADRATIC_GAIN = 2937


def sat16(value):
    return np.clip(value, -32768, 32767)


def clamp_axial(index):
    return np.clip(index, 0, DEPTH - 1)


# ENVELOPE AND REFERENCE
def envelope(i_part, q_part):
    i_part = np.asarray(i_part, dtype=np.int64)
    q_part = np.asarray(q_part, dtype=np.int64)
    return np.minimum(255, (np.abs(i_part) + np.abs(q_part)) >> 8)


def reference_lines(reference):
    """Frame 0 lines -1 to 4 of every slice, shape (slices, 6, depth).

    Clamping the image line gives the left halo of slice 0 and the right
    halo of slice 7 as repeats of their own edge lines.
    """
    offsets = np.arange(-1, LINES_PER_SLICE + 1)
    image_lines = LINES_PER_SLICE * np.arange(SLICES)[:, None] + offsets[None, :]
    return np.asarray(reference)[np.clip(image_lines, 0, LINES - 1)]


def block_sums(envelopes):
    """Sums S(da, dl), shape (frames, slices, blocks, 7, 3), from envelopes (frames, lines, depth)."""
    envelopes = np.asarray(envelopes, dtype=np.int64)
    frames = envelopes.shape[0]
    window = reference_lines(envelopes[0])
    own = envelopes.reshape(frames, SLICES, LINES_PER_SLICE, DEPTH)
    sums = np.empty((frames, SLICES, BLOCKS, len(AXIAL_LAGS), len(LATERAL_LAGS)), dtype=np.int64)
    axial = np.arange(DEPTH)

    for axial_index, axial_lag in enumerate(AXIAL_LAGS):
        shifted = window[:, :, clamp_axial(axial + axial_lag)]
        for lateral_index, lateral_lag in enumerate(LATERAL_LAGS):
            first = 1 + lateral_lag
            reference = shifted[:, first:first + LINES_PER_SLICE, :]
            difference = np.abs(own - reference[None])
            difference = difference.reshape(frames, SLICES, LINES_PER_SLICE, BLOCKS, BLOCK_DEPTH)
            sums[..., axial_index, lateral_index] = difference.sum(axis=(2, 4))
    return sums


# PEAK AND SUBPIXEL FIT
def find_peak(sums):
    """Winning (da, dl) and its sum for sums shaped (..., 7, 3)."""
    sums = np.asarray(sums, dtype=np.int64)
    ranked = sums[..., ORDER_AXIAL + 3, ORDER_LATERAL + 1]
    rank = np.argmin(ranked, axis=-1)
    return ORDER_AXIAL[rank], ORDER_LATERAL[rank], ranked.min(axis=-1)


def subpixel_fraction(minus, centre, plus):
    minus = np.asarray(minus, dtype=np.int64)
    centre = np.asarray(centre, dtype=np.int64)
    plus = np.asarray(plus, dtype=np.int64)
    curvature = minus - 2 * centre + plus
    slope = minus - plus
    divisor = np.where(curvature > 0, curvature, 1)
    magnitude = np.minimum(FRACTION_LIMIT, (8 * np.abs(slope)) // divisor)
    return np.where(curvature > 0, np.sign(slope) * magnitude, 0)


def pack_word(axial, lateral, best):
    axial = np.asarray(axial, dtype=np.int64)
    lateral = np.asarray(lateral, dtype=np.int64)
    best = np.asarray(best, dtype=np.int64)
    return (axial & 0xFF) | ((lateral & 0xFF) << 8) | ((best & 0x3FFF) << 16)


def signed8(field):
    return ((np.asarray(field, dtype=np.int64) & 0xFF) ^ 0x80) - 0x80


def unpack_word(word):
    word = np.asarray(word, dtype=np.int64)
    return signed8(word), signed8(word >> 8), (word >> 16) & 0x3FFF


def raw_words(sums):
    """Displacement words from block sums; frame 0 is zero by definition."""
    sums = np.asarray(sums, dtype=np.int64)
    axial, lateral, best = find_peak(sums)
    flat = sums.reshape(sums.shape[:-2] + (len(AXIAL_LAGS) * len(LATERAL_LAGS),))

    def sum_at(axial_lag, lateral_lag):
        index = (np.clip(axial_lag, -3, 3) + 3) * 3 + np.clip(lateral_lag, -1, 1) + 1
        return np.take_along_axis(flat, index[..., None], axis=-1)[..., 0]

    axial_fraction = np.where(
        np.abs(axial) < 3,
        subpixel_fraction(sum_at(axial - 1, lateral), best, sum_at(axial + 1, lateral)),
        0)
    lateral_fraction = np.where(
        lateral == 0,
        subpixel_fraction(sum_at(axial, -1), best, sum_at(axial, 1)),
        0)
    words = pack_word(16 * axial + axial_fraction, 16 * lateral + lateral_fraction, best)
    words[0] = 0
    return words


# LATERAL MEDIAN
def median_of_three(first, second, third):
    return np.sort(np.stack([first, second, third]), axis=0)[1]


def lateral_median(words):
    """Filtered words from raw words shaped (frames, slices, blocks)."""
    words = np.asarray(words, dtype=np.int64)
    slices = np.arange(SLICES)
    left = words[:, np.maximum(slices - 1, 0)]
    right = words[:, np.minimum(slices + 1, SLICES - 1)]
    left_axial, left_lateral, _ = unpack_word(left)
    own_axial, own_lateral, own_best = unpack_word(words)
    right_axial, right_lateral, _ = unpack_word(right)
    axial = median_of_three(left_axial, own_axial, right_axial)
    lateral = median_of_three(left_lateral, own_lateral, right_lateral)
    return pack_word(axial, lateral, own_best)


# INTERPOLATOR
def interpolate(samples, displacement):
    """I(x, a, d) along the last axis, d in sixteenths per output sample."""
    samples = np.asarray(samples, dtype=np.int64)
    displacement = np.broadcast_to(np.asarray(displacement, dtype=np.int64), samples.shape)
    whole = np.arange(samples.shape[-1]) + (displacement >> 4)
    weights = INTERPOLATOR_TAPS[displacement & 15]
    total = np.full(samples.shape, 128, dtype=np.int64)
    for tap in range(4):
        index = clamp_axial(whole + tap - 1)
        total += weights[..., tap] * np.take_along_axis(samples, index, axis=-1)
    return sat16(total >> 8)


# WALL FILTER
def wall_filter(realigned):
    """Polynomial-regression clutter filter over frames on axis 0."""
    realigned = np.asarray(realigned, dtype=np.int64)
    shape = (FRAMES,) + (1,) * (realigned.ndim - 1)
    linear = LINEAR_BASIS.reshape(shape)
    quadratic = QUADRATIC_BASIS.reshape(shape)
    mean = realigned.sum(axis=0)
    slope = (linear * realigned).sum(axis=0)
    bend = (quadratic * realigned).sum(axis=0)
    fit = ((mean << 20) + slope * LINEAR_GAIN * linear
           + bend * QUADRATIC_GAIN * quadratic + (1 << 23)) >> 24
    return sat16(realigned - fit)


def clutter_filter(realigned, bypass):
    if bypass:
        return np.asarray(realigned, dtype=np.int64)
    return wall_filter(realigned)


# TILE ROW
@dataclass
class TileResult:
    samples: np.ndarray     # (frames, I/Q, lines, depth)
    raw: np.ndarray         # (frames, slices, blocks)
    filtered: np.ndarray    # (frames, slices, blocks)


def displacement_map(filtered):
    """Filtered axial displacement of every sample, shape (frames, 1, lines, depth)."""
    axial, _, _ = unpack_word(filtered)
    lines = np.arange(LINES) // LINES_PER_SLICE
    blocks = np.arange(DEPTH) // BLOCK_DEPTH
    return axial[:, lines[:, None], blocks[None, :]][:, None]


def process_tile_row(samples, mode=0):
    """Filter one tile row of samples shaped (frames, I/Q, lines, depth)."""
    samples = np.asarray(samples, dtype=np.int64)
    envelopes = envelope(samples[:, 0], samples[:, 1])
    raw = raw_words(block_sums(envelopes))
    filtered = lateral_median(raw)

    if mode & MC_BYPASS:
        shift = np.zeros((FRAMES, 1, LINES, DEPTH), dtype=np.int64)
    else:
        shift = displacement_map(filtered)

    realigned = interpolate(samples, -shift)
    cleaned = clutter_filter(realigned, mode & WF_BYPASS)
    output = interpolate(cleaned, shift)
    return TileResult(output, raw, filtered)


# STREAM ORDER
def beat_position(index):
    """Slice, line of the slice and axial beat of beat n of a frame."""
    return index % SLICES, (index // SLICES) % LINES_PER_SLICE, index // (SLICES * LINES_PER_SLICE)


def beats_to_tile(values):
    """Samples (frames, I/Q, lines, depth) from the 4,096 data words of a tile row."""
    data = b"".join(int(value).to_bytes(16, "little") for value in values)
    words = np.frombuffer(data, dtype="<i2").astype(np.int64)
    words = words.reshape(FRAMES, DEPTH // SAMPLES_PER_BEAT, LINES_PER_SLICE, SLICES,
                          SAMPLES_PER_BEAT, 2)
    return words.transpose(0, 5, 3, 2, 1, 4).reshape(FRAMES, 2, LINES, DEPTH)


def tile_to_beats(samples):
    """The 4,096 data words of a tile row, in stream order."""
    samples = np.asarray(samples, dtype=np.int64).reshape(
        FRAMES, 2, SLICES, LINES_PER_SLICE, DEPTH // SAMPLES_PER_BEAT, SAMPLES_PER_BEAT)
    data = np.ascontiguousarray(samples.transpose(0, 4, 3, 2, 5, 1)).astype("<i2").tobytes()
    return [int.from_bytes(data[16 * beat:16 * beat + 16], "little") for beat in range(BEATS_PER_ROW)]


def expected_first(index, tile_rows):
    row, position = divmod(index, BEATS_PER_ROW)
    return int(position == 0 and row % tile_rows == 0)


# STREAM
@dataclass
class StreamResult:
    beats: list             # (out_first, out_data)
    store: np.ndarray       # (slices, 256) displacement store words
    written: np.ndarray     # (slices, 256) True where the stream wrote
    frame_errors: int       # every mismatch, before the register saturates


def row_modes(modes, rows):
    if np.isscalar(modes):
        return [int(modes)] * rows
    modes = [int(mode) for mode in modes]
    if len(modes) < rows:
        raise ValueError("fewer mode entries than tile rows")
    return modes


def run_stream(beats, tile_rows, modes=0):
    """Expected output, displacement stores and framing errors of an input stream.

    beats is a list of (in_first, in_data) pairs holding whole tile rows, and
    modes either one mode value or one per tile row (MC bypass bit 0, WF bypass bit 1).
    """
    tile_rows = tile_rows if tile_rows else 256
    if len(beats) % BEATS_PER_ROW:
        raise ValueError("the stream must hold whole tile rows")
    rows = len(beats) // BEATS_PER_ROW
    modes = row_modes(modes, rows)

    frame_errors = sum(int(first) != expected_first(index, tile_rows)
                       for index, (first, _) in enumerate(beats))

    store = np.zeros((SLICES, STORE_WORDS), dtype=np.int64)
    written = np.zeros((SLICES, STORE_WORDS), dtype=bool)
    output = []
    for row in range(rows):
        chunk = beats[row * BEATS_PER_ROW:(row + 1) * BEATS_PER_ROW]
        result = process_tile_row(beats_to_tile([value for _, value in chunk]), modes[row])

        start = row * BEATS_PER_ROW
        for position, value in enumerate(tile_to_beats(result.samples)):
            output.append((expected_first(start + position, tile_rows), value))

        base = (row % tile_rows) % STORE_ROWS * BLOCKS * FRAMES
        words = result.filtered.transpose(1, 2, 0).reshape(SLICES, BLOCKS * FRAMES)
        store[:, base:base + BLOCKS * FRAMES] = words
        written[:, base:base + BLOCKS * FRAMES] = True

    return StreamResult(output, store, written, frame_errors)
