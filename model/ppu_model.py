#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

# SIZES
LANES = 8
CHANNELS = 32
INDEX_BITS = 20
TILE_STRIDE = 15
BATCH_POINTS = 128
BINS = 8
FILL_BEATS = 128

UN_MIN = -(1 << 27)
UN_MAX = (1 << 27) - 1

# REGISTER ADDRESSES
REG_MATRIX_LAST = 0x0B
REG_IMAGE_WIDTH = 0x10
REG_IMAGE_HEIGHT = 0x11
CFG_TARGET_ALL = 8
CFG_TARGET_TOP = 15


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# REGISTERS

@dataclass
class LaneRegisters:
    matrix: list = field(default_factory=lambda: [[0] * 4 for _ in range(3)])
    width: int = 0
    height: int = 0

    def write(self, address, data):
        if address <= REG_MATRIX_LAST:
            row, column = divmod(address, 4)
            if row > 2:
                return
            if column == 3:
                self.matrix[row][column] = signed(data, 32)
            else:
                self.matrix[row][column] = signed(data, 24)
        elif address == REG_IMAGE_WIDTH:
            self.width = data & 0x7FF
        elif address == REG_IMAGE_HEIGHT:
            self.height = data & 0x3FF


def reset_sectors():
    return [(32 * k, 32 * k + 31) for k in range(LANES)]


@dataclass
class BlockRegisters:
    lanes: list = field(default_factory=lambda: [LaneRegisters() for _ in range(LANES)])
    sectors: list = field(default_factory=reset_sectors)

    def write(self, word):
        target = (word >> 60) & 15
        address = (word >> 32) & 0xFF
        data = word & 0xFFFFFFFF
        if target < LANES:
            self.lanes[target].write(address, data)
        elif target == CFG_TARGET_ALL:
            for lane in self.lanes:
                lane.write(address, data)
        elif target == CFG_TARGET_TOP and address < LANES:
            self.sectors[address] = (data & 0xFF, (data >> 8) & 0xFF)


def config_word(target, address, data):
    return (target << 60) | ((address & 0xFF) << 32) | (data & 0xFFFFFFFF)


def point_word(index, azimuth, x, y, z):
    return ((unsigned(index, 20) << 44) | (unsigned(azimuth, 8) << 36)
            | (unsigned(x, 12) << 24) | (unsigned(y, 12) << 12) | unsigned(z, 12))


def split_point(word):
    return (word >> 44) & 0xFFFFF, (word >> 36) & 0xFF, signed(word >> 24, 12), signed(word >> 12, 12), signed(word, 12)


# SECTOR ROUTING

def sector_holds(start, end, code):
    if start <= end:
        return start <= code <= end
    return code >= start or code <= end


def route(sectors, code):
    cameras = [k for k, (start, end) in enumerate(sectors) if sector_holds(start, end, code)]
    return cameras[:2]


# PROJECTION

@dataclass
class Projection:
    outside: bool
    depth: int
    u: int = 0
    v: int = 0
    tile_x: int = 0
    tile_y: int = 0
    local_x: int = 0
    local_y: int = 0
    frac_x: int = 0
    frac_y: int = 0
    x0: int = 0
    y0: int = 0


def reciprocal_seed(t):
    return (1 << 24) // (32768 + 512 * t + 256)


def reciprocal(w):
    p = w.bit_length() - 1
    if p >= 15:
        n = w >> (p - 15)
    else:
        n = w << (15 - p)
    t = (n >> 9) & 63
    r0 = reciprocal_seed(t)
    e = (1 << 25) - n * r0
    r1 = (r0 * e) >> 15
    return p, r1


def normalise(value, p):
    if p >= 15:
        scaled = value >> (p - 15)
    else:
        scaled = value << (15 - p)
    return max(UN_MIN, min(UN_MAX, scaled))


def project(lane, x, y, z):
    m = lane.matrix
    u_term, v_term, w = (m[r][0] * x + m[r][1] * y + m[r][2] * z + m[r][3] for r in range(3))
    if w <= 0:
        return Projection(outside=True, depth=0)

    depth = min(255, w >> 15)
    p, r1 = reciprocal(w)
    u = (normalise(u_term, p) * r1) >> 29
    v = (normalise(v_term, p) * r1) >> 29

    inside = 0 <= u < (lane.width - 1) * 16 and 0 <= v < (lane.height - 1) * 16
    result = Projection(outside=not inside, depth=depth, u=u, v=v)
    if inside:
        x0, y0 = u >> 4, v >> 4
        result.x0, result.y0 = x0, y0
        result.frac_x, result.frac_y = u & 15, v & 15
        result.tile_x, result.tile_y = x0 // TILE_STRIDE, y0 // TILE_STRIDE
        result.local_x = x0 - TILE_STRIDE * result.tile_x
        result.local_y = y0 - TILE_STRIDE * result.tile_y
    return result


# INTERPOLATION

def interpolate(a, b, c, d, fx, fy):
    features = []
    for channel in range(CHANNELS):
        acc = (a[channel] * (16 - fx) * (16 - fy) + b[channel] * fx * (16 - fy)
               + c[channel] * (16 - fx) * fy + d[channel] * fx * fy)
        features.append((acc + 128) >> 8)
    return features


def paint(lane, camera, x, y, z, pixel):
    """pixel(camera, image_x, image_y) gives the 32 signed features of one image pixel."""
    projection = project(lane, x, y, z)
    if projection.outside:
        return projection, [0] * CHANNELS
    x0, y0 = projection.x0, projection.y0
    features = interpolate(pixel(camera, x0, y0), pixel(camera, x0 + 1, y0),
                           pixel(camera, x0, y0 + 1), pixel(camera, x0 + 1, y0 + 1),
                           projection.frac_x, projection.frac_y)
    return projection, features


# RESULT WORD

def result_word(features, index, camera, outside, depth):
    word = 0
    for channel, value in enumerate(features):
        word |= unsigned(value, 8) << (8 * channel)
    word |= unsigned(index, 20) << 256
    word |= (camera & 7) << 276
    word |= int(outside) << 279
    word |= (depth & 0xFF) << 280
    return word


# BATCHES

def batch_bins(projections):
    """Tiles of each batch in the order their bins open, for batches closed only by size and bins."""
    batches = []
    bins = []
    count = 0
    for projection in projections:
        tile = None if projection.outside else (projection.tile_x, projection.tile_y)
        needs_bin = tile is not None and tile not in bins
        if count == BATCH_POINTS or (needs_bin and len(bins) == BINS):
            batches.append(bins)
            bins = []
            count = 0
        if tile is not None and tile not in bins:
            bins.append(tile)
        count += 1
    if count:
        batches.append(bins)
    return batches


# SELF-TEST

def check(name, got, expected):
    if got != expected:
        raise AssertionError(f"{name}: got {got}, expected {expected}")


def self_test():
    # reciprocal table and the stated ranges
    seeds = [reciprocal_seed(t) for t in range(64)]
    check("r0 range", (min(seeds), max(seeds)), (257, 508))
    worst = 0.0
    low_e, high_e, low_r1, high_r1 = 1 << 40, 0, 1 << 40, 0
    for n in range(32768, 65536):
        r0 = seeds[(n >> 9) & 63]
        e = (1 << 25) - n * r0
        r1 = (r0 * e) >> 15
        low_e, high_e = min(low_e, e), max(high_e, e)
        low_r1, high_r1 = min(low_r1, r1), max(high_r1, r1)
        worst = max(worst, abs(r1 * n / 2 ** 33 - 1))
    check("e range", (low_e, high_e), (16648700, 16928768))
    check("r1 range", (low_r1, high_r1), (131072, 262128))
    check("r1 error below 9e-5", worst < 9e-5, True)
    check("tile divide", all((x * 4370) >> 16 == x // 15 for x in range(2048)), True)

    # W = 2^15: p = 15, n = 32768, t = 0, r0 = 508, e = 16908288, r1 = 262128
    check("reciprocal of 2^15", reciprocal(1 << 15), (15, 262128))
    # W = 3: p = 1, n = 49152, t = 32, r0 = 339, e = 16891904, r1 = 174754
    check("reciprocal of 3", reciprocal(3), (1, 174754))

    # Identity-like camera: U = 100 W, V = 20 W, W = 2^15 z
    lane = LaneRegisters()
    lane.write(0x00, 100 << 15)
    lane.write(0x05, 20 << 15)
    lane.write(0x0A, 1 << 15)
    lane.write(REG_IMAGE_WIDTH, 200)
    lane.write(REG_IMAGE_HEIGHT, 100)
    # z = 1: W = 32768, Un = 3276800, u = 3276800 * 262128 >> 29 = 1599 (99.94 px)
    # Vn = 655360, v = 655360 * 262128 >> 29 = 319 (19.94 px)
    p = project(lane, 1, 1, 1)
    check("u", p.u, 1599)
    check("v", p.v, 319)
    check("depth", p.depth, 1)
    check("outside", p.outside, False)
    check("pixel", (p.x0, p.frac_x, p.y0, p.frac_y), (99, 15, 19, 15))
    check("tile", (p.tile_x, p.local_x, p.tile_y, p.local_y), (6, 9, 1, 4))

    # behind the camera and on the plane of the camera
    check("behind", project(lane, 1, 1, -1), Projection(outside=True, depth=0))
    check("on plane", project(lane, 1, 1, 0), Projection(outside=True, depth=0))

    # depth saturates at 255 once W >= 2^23
    far = project(lane, 0, 0, 256)
    check("far depth", far.depth, 255)

    # u = 3183 is inside below (IW - 1) 16 = 3184 and outside below 3168
    edge = LaneRegisters()
    edge.write(0x00, 199 << 15)
    edge.write(0x0A, 1 << 15)
    edge.write(REG_IMAGE_WIDTH, 200)
    edge.write(REG_IMAGE_HEIGHT, 100)
    check("edge u", project(edge, 1, 0, 1).u, 3183)
    check("edge inside", project(edge, 1, 0, 1).outside, False)
    edge.write(REG_IMAGE_WIDTH, 199)
    check("edge outside", project(edge, 1, 0, 1).outside, True)

    # negative U clamps and stays outside
    lane.write(0x03, signed(0x80000000, 32))
    check("clamped outside", project(lane, 0, 0, 1).outside, True)

    # register widths: column 0 takes data[23:0] signed, width data[10:0]
    regs = LaneRegisters()
    regs.write(0x01, 0xAB800000)
    regs.write(REG_IMAGE_WIDTH, 0xFFFFF801)
    regs.write(0x0C, 5)
    check("column sign", regs.matrix[0][1], -(1 << 23))
    check("width bits", regs.width, 1)

    # bilinear weights: fx = 8, fy = 0 between 0 and 127 gives (16256 + 128) >> 8 = 64
    zeros, highs = [0] * CHANNELS, [127] * CHANNELS
    check("half step", interpolate(zeros, highs, zeros, highs, 8, 0)[0], 64)
    check("corner a", interpolate([-128] * CHANNELS, highs, highs, highs, 0, 0)[5], -128)
    check("corner d", interpolate(zeros, zeros, zeros, [-7] * CHANNELS, 15, 15)[0], -6)
    check("flat", interpolate([-3] * CHANNELS, [-3] * CHANNELS, [-3] * CHANNELS, [-3] * CHANNELS, 7, 9)[31], -3)

    # sector routing: reset split, wrap through code 0, overlap and a third holder
    check("reset route", route(reset_sectors(), 100), [3])
    sectors = reset_sectors()
    sectors[7] = (220, 5)
    sectors[0] = (250, 40)
    check("wrap overlap", route(sectors, 2), [0, 7])
    check("wrap edge", route(sectors, 6), [0])
    sectors[1] = (32, 80)
    sectors[2] = (60, 100)
    sectors[3] = (64, 72)
    check("two lowest", route(sectors, 70), [1, 2])
    sectors[3] = (200, 210)
    check("dropped", route(sectors, 120), [])

    # result word fields
    word = result_word([-1] + [0] * 31, 0xABCDE, 5, True, 200)
    check("word features", word & 0xFF, 0xFF)
    check("word index", (word >> 256) & 0xFFFFF, 0xABCDE)
    check("word camera", (word >> 276) & 7, 5)
    check("word outside", (word >> 279) & 1, 1)
    check("word depth", word >> 280, 200)

    # configuration words
    block = BlockRegisters()
    block.write(config_word(CFG_TARGET_TOP, 3, 0x1234))
    block.write(config_word(CFG_TARGET_ALL, REG_IMAGE_HEIGHT, 77))
    block.write(config_word(12, REG_IMAGE_HEIGHT, 5))
    block.write(config_word(CFG_TARGET_TOP, 9, 0))
    check("top write", block.sectors[3], (0x34, 0x12))
    check("broadcast", [lane.height for lane in block.lanes], [77] * LANES)

    # bins: a ninth tile opens the next batch, 128 points close one
    inside = [Projection(False, 1, tile_x=t, tile_y=0) for t in range(10)]
    check("ninth tile", batch_bins(inside), [[(t, 0) for t in range(8)], [(8, 0), (9, 0)]])
    many = [Projection(False, 1, tile_x=t % 2, tile_y=0) for t in range(130)]
    check("full batch", batch_bins(many), [[(0, 0), (1, 0)], [(0, 0), (1, 0)]])
    print("ppu_model self-test passed")


def main():
    parser = argparse.ArgumentParser(description="Volcano-PPU reference model")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        self_test()
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
