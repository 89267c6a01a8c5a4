#!/usr/bin/env python3
# CC-ALF test pictures

import argparse
import sys
from dataclasses import dataclass

MASK = 0xFFFFFFFF

KIND_NATURAL = 0
KIND_BARS = 1
KIND_BLACK = 2

# Kind 0 target filters, one row per u
TARGET_TABLE = (
    (8, -4, -4, 2, 16, 2, -8),
    (-16, 4, 4, 0, 0, 0, 8),
    (4, 8, 8, -2, -4, -2, 0),
    (0, 0, 0, 0, 0, 0, 0),
)


def mix(value):
    value &= MASK
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK
    value ^= value >> 16
    return value


def h(seed, plane, x, y):
    return mix(seed * 0x9E3779B1 + plane * 0x85EBCA77 + y * 0xC2B2AE3D + x * 0x27D4EB2F)


def hash_row(seed, plane, y, count):
    """h(seed, plane, x, y) for x = 0 .. count-1."""
    start = (seed * 0x9E3779B1 + plane * 0x85EBCA77 + y * 0xC2B2AE3D) & MASK
    row = []
    append = row.append
    for x in range(count):
        v = (start + x * 0x27D4EB2F) & MASK
        v ^= v >> 16
        v = (v * 0x7FEB352D) & MASK
        v ^= v >> 15
        v = (v * 0x846CA68B) & MASK
        v ^= v >> 16
        append(v)
    return row


@dataclass
class Picture:
    width: int
    height: int
    kind: int
    seed: int
    luma: list          # rows of WIDTH samples
    original: tuple     # (Cb, Cr), rows of WIDTH/2 samples
    alf: tuple          # (Cb, Cr), rows of WIDTH/2 samples


def make_luma(width, height, kind, seed):
    if kind == KIND_NATURAL:
        rows = []
        for y in range(height):
            noise = hash_row(seed, 0, y, width)
            rows.append([((3 * x + 2 * y) & 511) + (noise[x] & 255) + 128 for x in range(width)])
        return rows
    if kind == KIND_BARS:
        row = [64 + 128 * ((8 * x) // width) for x in range(width)]
        return [list(row) for _ in range(height)]
    return [[0] * width for _ in range(height)]


def tap_differences(luma, xc, yc, width, height):
    """Seven differences with both coordinates clamped to the picture."""
    x, y = 2 * xc, 2 * yc
    last_x, last_y = width - 1, height - 1
    centre = luma[y][x]
    samples = ((x, y - 1), (x - 1, y), (x + 1, y), (x - 1, y + 1),
               (x, y + 1), (x + 1, y + 1), (x, y + 2))
    return [luma[min(max(sy, 0), last_y)][min(max(sx, 0), last_x)] - centre
            for sx, sy in samples]


def natural_chroma(luma, width, height, seed):
    chroma_width = width // 2
    original = ([], [])
    alf = ([], [])
    for yc in range(height // 2):
        # Build the clamped difference columns of this chroma row
        y = 2 * yc
        above = luma[max(y - 1, 0)]
        centre = luma[y]
        below = luma[min(y + 1, height - 1)]
        below2 = luma[min(y + 2, height - 1)]
        even = centre[0::2]
        centre_right = centre[1::2]
        below_right = below[1::2]
        samples = (above[0::2], [centre[0]] + centre_right[:-1], centre_right,
                   [below[0]] + below_right[:-1], below[0::2], below_right, below2[0::2])
        e = [[s - c for s, c in zip(tap, even)] for tap in samples]

        for component in (0, 1):
            # Weight the differences by the row of each 64-position block
            weighted = []
            for low in range(0, chroma_width, 64):
                u = (low // 64) & 3
                if component == 0:
                    t0, t1, t2, t3, t4, t5, t6 = TARGET_TABLE[u]
                else:
                    t0, t1, t2, t3, t4, t5, t6 = (-t for t in TARGET_TABLE[(u + 1) & 3])
                high = min(low + 64, chroma_width)
                weighted.extend(
                    t0 * a + t1 * b + t2 * c + t3 * d + t4 * f + t5 * g + t6 * k
                    for a, b, c, d, f, g, k in zip(*(tap[low:high] for tap in e)))

            orig_hash = hash_row(seed, 1 + component, yc, chroma_width)
            noise_hash = hash_row(seed, 3 + component, yc, chroma_width)
            orow = [200 + (v & 511) for v in orig_hash]
            arow = [min(max(o - ((w >> 7) + (n & 31) - 16), 0), 1023)
                    for o, w, n in zip(orow, weighted, noise_hash)]
            original[component].append(orow)
            alf[component].append(arow)
    return original, alf


def bars_chroma(width, height, seed):
    chroma_width = width // 2
    original = ([], [])
    alf = ([], [])
    for component in (0, 1):
        orow = [300 + 50 * ((16 * xc) // width) + 20 * component for xc in range(chroma_width)]
        for yc in range(height // 2):
            noise = hash_row(seed, 3 + component, yc, chroma_width)
            original[component].append(list(orow))
            alf[component].append([o - ((n & 15) - 8) for o, n in zip(orow, noise)])
    return original, alf


def make_picture(width, height, kind, seed):
    if width % 4 or height % 2 or width < 4 or height < 2:
        raise ValueError(f"picture {width} x {height} is not a whole number of beats")
    seed &= MASK
    luma = make_luma(width, height, kind, seed)
    if kind == KIND_NATURAL:
        original, alf = natural_chroma(luma, width, height, seed)
    elif kind == KIND_BARS:
        original, alf = bars_chroma(width, height, seed)
    elif kind == KIND_BLACK:
        zero = [[[0] * (width // 2) for _ in range(height // 2)] for _ in (0, 1)]
        original = (zero[0], zero[1])
        alf = ([list(r) for r in zero[0]], [list(r) for r in zero[1]])
    else:
        raise ValueError(f"unknown content kind {kind}")
    return Picture(width, height, kind, seed, luma, original, alf)


def sample_beat(picture, band, index):
    """160-bit sample beat `index` of band `band` (interface, Sample beat)."""
    top = picture.luma[2 * band]
    bottom = picture.luma[2 * band + 1]
    x = 4 * index
    xc = 2 * index
    fields = (top[x:x + 4] + bottom[x:x + 4]
              + picture.alf[0][band][xc:xc + 2] + picture.alf[1][band][xc:xc + 2]
              + picture.original[0][band][xc:xc + 2] + picture.original[1][band][xc:xc + 2])
    beat = 0
    for position, value in enumerate(fields):
        beat |= (value & 0x3FF) << (10 * position)
    return beat


def sample_beats(picture):
    """Every beat of the picture in stream order."""
    per_band = picture.width // 4
    return [sample_beat(picture, band, index)
            for band in range(picture.height // 2) for index in range(per_band)]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the sample beats of a test picture.")
    parser.add_argument("width", type=int)
    parser.add_argument("height", type=int)
    parser.add_argument("kind", type=int, choices=(0, 1, 2))
    parser.add_argument("seed", type=lambda text: int(text, 0))
    parser.add_argument("--count", type=int, default=0, help="print only the first COUNT beats")
    args = parser.parse_args(argv)

    picture = make_picture(args.width, args.height, args.kind, args.seed)
    beats = sample_beats(picture)
    if args.count:
        beats = beats[:args.count]
    per_band = args.width // 4
    for number, beat in enumerate(beats):
        print(f"band {number // per_band:4d} beat {number % per_band:4d}  {beat:040x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
