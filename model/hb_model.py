from dataclasses import dataclass
import math

GRID = 64
TILES = 8
KERNEL_TAPS = 9
CHANNELS = 8
GROUPS = 4
BANKS_PER_GROUP = 4
WORDS_PER_BANK = 256
WORDS_PER_BEAT = 4
TAPS_PER_WORD = 2
QUADS = GRID // 2
BANK_BEATS = QUADS * QUADS

QUADRANT_TILES = ((0, 1), (3, 2), (4, 5), (7, 6))  # (outer, inner) of quadrants NW, NE, SW, SE

ROUND_HALF = 1 << 14
PRODUCT_SHIFT = 15


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# GEOMETRY

@dataclass(frozen=True)
class Geometry:
    width: int = GRID
    height: int = GRID
    out_width: int = GRID
    out_height: int = GRID
    stride: int = 1
    dilation: int = 1

    def __post_init__(self):
        for size in (self.width, self.height, self.out_width, self.out_height):
            if not 1 <= size <= GRID:
                raise ValueError(f"size {size} outside 1 to {GRID}")
        for step in (self.stride, self.dilation):
            if not 1 <= step <= 4:
                raise ValueError(f"stride or dilation {step} outside 1 to 4")

    @classmethod
    def from_registers(cls, in_size, out_size, step):
        return cls(width=(in_size & 63) + 1,
                   height=((in_size >> 16) & 63) + 1,
                   out_width=(out_size & 63) + 1,
                   out_height=((out_size >> 16) & 63) + 1,
                   stride=(step & 3) + 1,
                   dilation=((step >> 8) & 3) + 1)

    def registers(self):
        in_size = (self.width - 1) | ((self.height - 1) << 16)
        out_size = (self.out_width - 1) | ((self.out_height - 1) << 16)
        step = (self.stride - 1) | ((self.dilation - 1) << 8)
        return in_size, out_size, step

    @property
    def pixels(self):
        return self.out_width * self.out_height

    def tile_pixels(self, tile):
        if self.pixels <= tile:
            return 0
        return math.ceil((self.pixels - tile) / TILES)

    def tile_taps(self, tile):
        return KERNEL_TAPS * self.tile_pixels(tile)

    def tile_words(self, tile):
        return math.ceil(self.tile_taps(tile) / TAPS_PER_WORD)

    def tile_beats(self, tile):
        return math.ceil(self.tile_words(tile) / WORDS_PER_BEAT)


# TAPS AND POSITIONS

@dataclass(frozen=True)
class Tap:
    dx: int  # signed sixteenths, -2048 to 2047
    dy: int
    modulation: int  # 128 is 1.0

    def pack(self):
        return (to_unsigned(self.dx, 12)
                | (to_unsigned(self.dy, 12) << 12)
                | ((self.modulation & 0xFF) << 24))

    @classmethod
    def unpack(cls, word):
        return cls(dx=to_signed(word, 12),
                   dy=to_signed(word >> 12, 12),
                   modulation=(word >> 24) & 0xFF)


@dataclass(frozen=True)
class Position:
    x0: int
    fx: int
    y0: int
    fy: int

    @property
    def integer(self):
        return self.fx == 0 and self.fy == 0

    @property
    def kind(self):
        return "integer" if self.integer else "fractional"

    def corners(self):
        right = (self.x0 + 1) % GRID
        below = (self.y0 + 1) % GRID
        return ((self.x0, self.y0), (right, self.y0),
                (self.x0, below), (right, below))

    def weights(self):
        return ((16 - self.fx) * (16 - self.fy),
                self.fx * (16 - self.fy),
                (16 - self.fx) * self.fy,
                self.fx * self.fy)


def tap_pixel(geometry, tile, index):
    pixel = tile + TILES * (index // KERNEL_TAPS)
    return pixel % geometry.out_width, pixel // geometry.out_width


def tap_base(geometry, tile, index):
    out_x, out_y = tap_pixel(geometry, tile, index)
    kernel = index % KERNEL_TAPS
    kernel_x, kernel_y = kernel % 3, kernel // 3
    return (out_x * geometry.stride + kernel_x * geometry.dilation,
            out_y * geometry.stride + kernel_y * geometry.dilation)


def clamp(value, low, high):
    return max(low, min(high, value))


def tap_position(geometry, tile, index, tap):
    base_x, base_y = tap_base(geometry, tile, index)
    x = clamp(16 * base_x + tap.dx, 0, 16 * (geometry.width - 1))
    y = clamp(16 * base_y + tap.dy, 0, 16 * (geometry.height - 1))
    return Position(x0=x >> 4, fx=x & 15, y0=y >> 4, fy=y & 15)


# BANK MAP

@dataclass(frozen=True)
class BankLocation:
    group: int
    bank: int
    word: int
    quadrant: int
    tile: int
    local_bank: int


def bank_location(x, y):
    group = 2 * (y & 1) + (x & 1)
    quad_x, quad_y = x >> 1, y >> 1
    bank = ((quad_x & 3) + (quad_y & 3)) & 3
    word = (quad_y << 3) | (quad_x >> 2)
    quadrant = (group + bank) & 3
    outer, inner = QUADRANT_TILES[quadrant]
    tile = outer if group < 2 else inner
    return BankLocation(group, bank, word, quadrant, tile, group & 1)


def bank_owner(group, bank):
    """Tile and local bank that hold bank (group, bank)."""
    outer, inner = QUADRANT_TILES[(group + bank) & 3]
    return (outer if group < 2 else inner), group & 1


# PIXELS AND INPUT TILE

def pack_pixel(channels):
    word = 0
    for channel, value in enumerate(channels):
        word |= to_unsigned(value, 8) << (8 * channel)
    return word


def unpack_pixel(word):
    return tuple(to_signed(word >> (8 * channel), 8) for channel in range(CHANNELS))


class InputTile:
    def __init__(self, pixels=None):
        if pixels is None:
            pixels = [[(0,) * CHANNELS for _ in range(GRID)] for _ in range(GRID)]
        self.pixels = pixels  # pixels[y][x] is a tuple of eight signed channels

    @classmethod
    def random(cls, rng):
        return cls([[tuple(rng.randrange(-128, 128) for _ in range(CHANNELS))
                     for _ in range(GRID)] for _ in range(GRID)])

    def pixel(self, x, y):
        return self.pixels[y][x]

    def set_pixel(self, x, y, channels):
        self.pixels[y][x] = tuple(channels)

    def word(self, x, y):
        return pack_pixel(self.pixels[y][x])


# LOAD BEATS

def bank_beat(image, quad_x, quad_y):
    data = 0
    for group in range(GROUPS):
        x = 2 * quad_x + (group & 1)
        y = 2 * quad_y + (group >> 1)
        data |= image.word(x, y) << (64 * group)
    return (quad_y << 5) | quad_x, data


def bank_beats(image):
    return [bank_beat(image, index % QUADS, index // QUADS) for index in range(BANK_BEATS)]


@dataclass(frozen=True)
class BankWrite:
    tile: int
    local_bank: int
    lane: int
    word: int
    data: int


def bank_writes(address, data):
    """Split a bank beat into the write that each receiving tile performs."""
    quad_x, quad_y = address & 31, (address >> 5) & 31
    writes = []
    for group in range(GROUPS):
        location = bank_location(2 * quad_x + (group & 1), 2 * quad_y + (group >> 1))
        writes.append(BankWrite(location.tile, location.local_bank, group, location.word,
                                (data >> (64 * group)) & ((1 << 64) - 1)))
    return writes


def offset_words(taps):
    words = []
    for first in range(0, len(taps), TAPS_PER_WORD):
        even = taps[first].pack()
        odd = taps[first + 1].pack() if first + 1 < len(taps) else 0
        words.append(even | (odd << 32))
    return words


def offset_beats(tile_taps):
    """Offset beats of a run in the rotating order, as (tile, ld_data)."""
    per_tile = []
    for taps in tile_taps:
        words = offset_words(taps)
        beats = []
        for first in range(0, len(words), WORDS_PER_BEAT):
            data = 0
            for lane, word in enumerate(words[first:first + WORDS_PER_BEAT]):
                data |= word << (64 * lane)
            beats.append(data)
        per_tile.append(beats)

    order = []
    for beat in range(max((len(beats) for beats in per_tile), default=0)):
        for tile, beats in enumerate(per_tile):
            if beat < len(beats):
                order.append((tile, beats[beat]))
    return order


def decode_offset_beats(beats, geometry):
    """Rebuild every tile's taps from offset beats, dropping words past the run."""
    words = [[] for _ in range(TILES)]
    for tile, data in beats:
        for lane in range(WORDS_PER_BEAT):
            words[tile].append((data >> (64 * lane)) & ((1 << 64) - 1))
    taps = []
    for tile in range(TILES):
        count = geometry.tile_taps(tile)
        tile_taps = []
        for word in words[tile][:geometry.tile_words(tile)]:
            tile_taps.append(Tap.unpack(word & 0xFFFFFFFF))
            tile_taps.append(Tap.unpack(word >> 32))
        taps.append(tile_taps[:count])
    return taps


# SAMPLE ARITHMETIC

def saturate(value):
    return clamp(value, -128, 127)


def modulate(accumulator, modulation):
    return saturate((accumulator * modulation + ROUND_HALF) >> PRODUCT_SHIFT)


def accumulate(image, position):
    if position.integer:
        return [256 * value for value in image.pixel(position.x0, position.y0)]
    corner_pixels = [image.pixel(x, y) for x, y in position.corners()]
    weights = position.weights()
    return [sum(weight * pixel[channel] for weight, pixel in zip(weights, corner_pixels))
            for channel in range(CHANNELS)]


def sample(image, geometry, tile, index, tap):
    position = tap_position(geometry, tile, index, tap)
    channels = [modulate(value, tap.modulation) for value in accumulate(image, position)]
    return pack_pixel(channels)


def run_samples(image, geometry, tile_taps):
    """Every tile's samples in tap order."""
    return [[sample(image, geometry, tile, index, tap) for index, tap in enumerate(taps)]
            for tile, taps in enumerate(tile_taps)]


def read_addresses(geometry, tile, index, tap):
    """Crossbar reads of a tap as (group, bank, word), one for an integer tap and four otherwise."""
    position = tap_position(geometry, tile, index, tap)
    corners = position.corners()[:1] if position.integer else position.corners()
    reads = []
    for x, y in corners:
        location = bank_location(x, y)
        reads.append((location.group, location.bank, location.word))
    return reads
