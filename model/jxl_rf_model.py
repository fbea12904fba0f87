from dataclasses import dataclass

# PIXEL FORMAT
CHANNEL_BITS = 12
CHANNEL_MIN = -2048
CHANNEL_MAX = 2047
WEIGHT_ONE = 128
SIGMA_SHIFT = 36
IN_LAST_BIT = 44
OUT_LAST_BIT = 36


def rnd(value, shift):
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def sat12(value, stats=None):
    if stats is not None and not CHANNEL_MIN <= value <= CHANNEL_MAX:
        stats["saturated"] += 1
    return max(CHANNEL_MIN, min(CHANNEL_MAX, value))


def unpack_pixel(word):
    channels = []
    for c in range(3):
        field = (word >> (CHANNEL_BITS * c)) & 0xFFF
        channels.append(field - 4096 if field & 0x800 else field)
    return tuple(channels)


def pack_pixel(pixel):
    word = 0
    for c, value in enumerate(pixel):
        word |= (value & 0xFFF) << (CHANNEL_BITS * c)
    return word


def input_word(pixel, sigma, last):
    return int(last) << IN_LAST_BIT | sigma << SIGMA_SHIFT | pack_pixel(pixel)


def split_input_word(word):
    return word & ((1 << 36) - 1), (word >> SIGMA_SHIFT) & 0xFF, bool(word >> IN_LAST_BIT & 1)


# REGISTERS
REGISTER_NAMES = (
    "STRIP",
    "ENABLE",
    "GAB_X",
    "GAB_Y",
    "GAB_B",
    "EPF0_SCALE",
    "EPF1_SCALE",
    "EPF2_SCALE",
    "EPF_MULT",
    "EPF_BORDER",
    "EPF_SKIP",
)

RESET_REGISTERS = {
    "STRIP": 256,
    "ENABLE": 0xF,
    "GAB_X": 63 << 16 | 118,
    "GAB_Y": 63 << 16 | 118,
    "GAB_B": 63 << 16 | 118,
    "EPF0_SCALE": 2 << 16 | 4 << 8 | 32,
    "EPF1_SCALE": 2 << 16 | 4 << 8 | 32,
    "EPF2_SCALE": 2 << 16 | 4 << 8 | 32,
    "EPF_MULT": 32 << 16 | 24 << 8 | 16,
    "EPF_BORDER": 96,
    "EPF_SKIP": 255,
}


@dataclass(frozen=True)
class Config:
    width: int
    phase: int
    gaborish_enable: bool
    pass_enable: tuple
    edge: tuple  # per channel
    corner: tuple
    scales: tuple  # per pass, per channel
    mult: tuple  # per pass
    border: int
    skip: int


def byte(value, index):
    return (value >> (8 * index)) & 0xFF


def decode(registers):
    strip = registers["STRIP"]
    enable = registers["ENABLE"]
    gaborish = [registers[name] for name in ("GAB_X", "GAB_Y", "GAB_B")]
    scales = [registers[name] for name in ("EPF0_SCALE", "EPF1_SCALE", "EPF2_SCALE")]
    width = strip & 0x1FF
    if not 16 <= width <= 256:
        raise ValueError(f"strip width {width} is outside 16 to 256")
    return Config(
        width=width,
        phase=(strip >> 16) & 7,
        gaborish_enable=bool(enable & 1),
        pass_enable=tuple(bool(enable >> (k + 1) & 1) for k in range(3)),
        edge=tuple(value & 0x3FF for value in gaborish),
        corner=tuple((value >> 16) & 0x3FF for value in gaborish),
        scales=tuple(tuple(byte(value, c) for c in range(3)) for value in scales),
        mult=tuple(byte(registers["EPF_MULT"], k) for k in range(3)),
        border=registers["EPF_BORDER"] & 0xFF,
        skip=registers["EPF_SKIP"] & 0xFF,
    )


# BLOCKS AND MIRRORING
def block_column(x, phase):
    return (x + (8 - phase) % 8) >> 3


def column_in_block(x, phase):
    return (x + (8 - phase) % 8) & 7


def on_block_edge(x, y, phase):
    return column_in_block(x, phase) in (0, 7) or (y & 7) in (0, 7)


def mirror(i, n):
    # A strip below 4 rows needs more than one reflection. Its values are unspecified.
    while i < 0 or i >= n:
        i = -1 - i if i < 0 else 2 * n - 1 - i
    return i


def extend(image, radius):
    height = len(image)
    width = len(image[0])
    columns = [mirror(x, width) for x in range(-radius, width + radius)]
    return [[image[mirror(y, height)][x] for x in columns] for y in range(-radius, height + radius)]


def block_sigmas(sigmas, width, height, phase):
    blocks = {}
    for y in range(0, height, 8):
        for x in range(width):
            if x == 0 or column_in_block(x, phase) == 0:
                blocks[block_column(x, phase), y >> 3] = sigmas[y * width + x]
    return [[blocks[block_column(x, phase), y >> 3] for x in range(width)] for y in range(height)]


# GABORISH
def gaborish(window, edge, corner, stats=None):
    center_weight = 1024 - 4 * edge - 4 * corner
    edges = window[0][1] + window[1][0] + window[1][2] + window[2][1]
    corners = window[0][0] + window[0][2] + window[2][0] + window[2][2]
    total = center_weight * window[1][1] + edge * edges + corner * corners
    return sat12(rnd(total, 10), stats)


def gaborish_stage(image, config, stats=None):
    padded = extend(image, 1)
    output = []
    for y, row in enumerate(image):
        output_row = []
        for x in range(len(row)):
            window = [line[x : x + 3] for line in padded[y : y + 3]]
            pixel = []
            for c in range(3):
                channel = [[p[c] for p in line] for line in window]
                pixel.append(gaborish(channel, config.edge[c], config.corner[c], stats))
            output_row.append(tuple(pixel))
        output.append(output_row)
    return output


# EDGE-PRESERVING PASSES
PLUS = ((0, 0), (0, -1), (-1, 0), (1, 0), (0, 1))
CENTER_ONLY = ((0, 0),)
ADJACENT = ((0, -1), (-1, 0), (1, 0), (0, 1))
WITHIN_TWO = tuple((dx, dy) for dy in range(-2, 3) for dx in range(-2, 3) if 1 <= abs(dx) + abs(dy) <= 2)

PASS_NEIGHBORS = (WITHIN_TWO, ADJACENT, ADJACENT)
PASS_PATCH = (PLUS, PLUS, CENTER_ONLY)
PASS_RADIUS = (3, 2, 1)


def distance(center_patch, neighbor_patch, scales):
    raw = 0
    for c in range(3):
        sad = 0
        for neighbor, center in zip(neighbor_patch, center_patch):
            sad += abs(neighbor[c] - center[c])
        raw += scales[c] * sad
    return min(65535, (raw + 8) >> 4)


def multiplier(mult, sigma, border, on_edge):
    if not on_edge:
        return mult * sigma
    return min(65535, (mult * sigma * border + 32) >> 6)


def weight(dist, k):
    t = (dist * k + 32768) >> 16
    return WEIGHT_ONE - t if t < WEIGHT_ONE else 0


def pass_weight(center_patch, neighbor_patch, scales, k):
    return weight(distance(center_patch, neighbor_patch, scales), k)


# NORMALIZATION
# Seeds are taken on m bits 9:5, 32 of them. With 16 seeds one Newton step
# leaves q up to two units low near full scale, and a flat image would drift.
SEED_BITS = 5
SEED = tuple(((1 << 23) // (1040 + 32 * i) + 1) >> 1 for i in range(1 << SEED_BITS))


def reciprocal(wsum):
    lead = wsum.bit_length() - 1
    m = wsum << (10 - lead)
    y0 = SEED[(m >> (10 - SEED_BITS)) & ((1 << SEED_BITS) - 1)]
    e = (1 << 23) - m * y0
    y1 = (y0 * e + (1 << 17)) >> 18
    return y1, lead


def normalize(total, wsum, stats=None):
    y1, lead = reciprocal(wsum)
    q = (abs(total) * y1 + (1 << (15 + lead))) >> (16 + lead)
    return sat12(-q if total < 0 else q, stats)


def epf_pixel(window, pass_index, scales, k, stats=None):
    radius = PASS_RADIUS[pass_index]
    patch = PASS_PATCH[pass_index]
    center = window[radius][radius]
    center_patch = [window[radius + ey][radius + ex] for ex, ey in patch]
    totals = [WEIGHT_ONE * value for value in center]
    wsum = WEIGHT_ONE
    for dx, dy in PASS_NEIGHBORS[pass_index]:
        neighbor_patch = [window[radius + dy + ey][radius + dx + ex] for ex, ey in patch]
        w = pass_weight(center_patch, neighbor_patch, scales, k)
        if stats is not None:
            stats["weight", pass_index, w] += 1
        neighbor = window[radius + dy][radius + dx]
        for c in range(3):
            totals[c] += w * neighbor[c]
        wsum += w
    return tuple(normalize(total, wsum, stats) for total in totals)


def epf_stage(image, pass_index, config, sigma_of, stats=None):
    radius = PASS_RADIUS[pass_index]
    size = 2 * radius + 1
    padded = extend(image, radius)
    output = []
    for y, row in enumerate(image):
        output_row = []
        for x, center in enumerate(row):
            sigma = sigma_of[y][x]
            if sigma > config.skip:
                if stats is not None:
                    stats["skipped"] += 1
                output_row.append(center)
                continue
            k = multiplier(config.mult[pass_index], sigma, config.border, on_block_edge(x, y, config.phase))
            window = [line[x : x + size] for line in padded[y : y + size]]
            output_row.append(epf_pixel(window, pass_index, config.scales[pass_index], k, stats))
        output.append(output_row)
    return output


# STRIPS
def filter_strip(registers, pixels, stats=None):
    """Filter one strip of (data, sigma, last) inputs and return (output words, values unspecified)."""
    config = decode(registers)
    width = config.width
    count = len(pixels)
    if count == 0 or not pixels[-1][2] or any(last for _, _, last in pixels[:-1]):
        raise ValueError("a strip must end with its only pix_in_last pixel")

    # Padding completes the last row with zero pixels, and a block first met in the padding gets sigma zero.
    height = -(-count // width)
    padding = height * width - count
    data = [unpack_pixel(word) for word, _, _ in pixels] + [(0, 0, 0)] * padding
    sigmas = [sigma for _, sigma, _ in pixels] + [0] * padding
    image = [data[y * width : (y + 1) * width] for y in range(height)]
    sigma_of = block_sigmas(sigmas, width, height, config.phase)

    if config.gaborish_enable:
        image = gaborish_stage(image, config, stats)
    for pass_index in range(3):
        if config.pass_enable[pass_index]:
            image = epf_stage(image, pass_index, config, sigma_of, stats)

    words = [pack_pixel(image[i // width][i % width]) for i in range(count)]
    words[-1] |= 1 << OUT_LAST_BIT
    return words, height < 8


def run_strips(strips, stats=None):
    """Filter a list of (registers, pixels) strips, each alone, and return one (words, unspecified) per strip."""
    return [filter_strip(registers, pixels, stats) for registers, pixels in strips]
