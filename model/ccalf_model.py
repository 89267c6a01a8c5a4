#!/usr/bin/env python3
# CC-ALF reference model

import argparse
import os
import sys
from dataclasses import dataclass, field
from operator import mul, sub

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stimulus  # noqa: E402

TAPS = 7
SLICE_ROWS = 256
CTU_SIZE = 128
STATS_PER_CTU = 42

LEVELS = (0, 1, -1, 2, -2, 4, -4, 8, -8, 16, -16, 32, -32, 64, -64)

# Statistics order (interface, Statistics dump)
PAIRS = tuple((i, j) for i in range(TAPS) for j in range(i, TAPS))
PAIR_INDEX = {**{(i, j): n for n, (i, j) in enumerate(PAIRS)},
              **{(j, i): n for n, (i, j) in enumerate(PAIRS)}}
DIAGONAL = tuple(PAIR_INDEX[i, i] for i in range(TAPS))
R_COUNT = len(PAIRS)
E_CB = R_COUNT
E_CR = R_COUNT + TAPS

SLICE_MARK = 0xA5
COMPONENT_MARK = 0x5A

PICS_FIELDS = ("width", "height", "lambda", "passes", "dump", "enable",
               "kind", "seed", "cut", "core_reset_before")
PICS_END = 0xFFFFFFFF


class WidthError(AssertionError):
    pass


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def check_width(value, bits, what):
    """Raise when a value that the specification bounds needs more bits."""
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise WidthError(f"{what} = {value} does not fit in {bits} bits")
    return value


# Geometry

def slice_count(height):
    return -(-height // SLICE_ROWS)


def slice_bounds(height, slice_number):
    """First and last luma rows of a slice."""
    top = slice_number * SLICE_ROWS
    return top, min(top + SLICE_ROWS, height) - 1


def ctu_grid(width, height, slice_number):
    """(C, R) of a slice."""
    top, bottom = slice_bounds(height, slice_number)
    return -(-width // CTU_SIZE), -(-(bottom - top + 1) // CTU_SIZE)


def message_beats(ctus, dump):
    return 11 + 2 * (-(-ctus // 16)) + 24 * ctus * dump


def decision_limit(ctus, passes, dump):
    return passes * (60 * ctus + 12800) + 24 * ctus * dump + 128


# Window

def boundary_applies(y, height):
    """Virtual boundary rule, off in a last CTU row of 124 rows or fewer."""
    last_row_top = (height - 1) // CTU_SIZE * CTU_SIZE
    return not (y >= last_row_top and height - last_row_top <= 124)


def window_rows(y, top, bottom, height):
    """Rows (ra, rb, rc) used for centre row y."""
    ra, rb, rc = y - 1, y + 1, y + 2

    if boundary_applies(y, height):
        v = y % CTU_SIZE
        if v == 122:
            rc = y + 1
        elif v == 124:
            ra = rb = rc = y

    return clamp(ra, top, bottom), clamp(rb, top, bottom), clamp(rc, top, bottom)


def window(picture, slice_number):
    """Yield (yc, d, t_cb, t_cr) for every chroma row of a slice.

    d holds seven lists, one per tap, over xc = 0 .. WIDTH/2-1, and t_cb and
    t_cr the targets of the same positions.
    """
    top, bottom = slice_bounds(picture.height, slice_number)
    originals, alfs = picture.original, picture.alf
    for yc in range(top // 2, bottom // 2 + 1):
        # Pick the four rows
        y = 2 * yc
        ra, rb, rc = window_rows(y, top, bottom, picture.height)
        above, centre = picture.luma[ra], picture.luma[y]
        below, below2 = picture.luma[rb], picture.luma[rc]

        # Split even and odd columns, x-1 clamped at column 0
        centre_even = centre[0::2]
        centre_right = centre[1::2]
        centre_left = [centre[0]] + centre_right[:-1]
        below_right = below[1::2]
        below_left = [below[0]] + below_right[:-1]

        d = (list(map(sub, above[0::2], centre_even)),
             list(map(sub, centre_left, centre_even)),
             list(map(sub, centre_right, centre_even)),
             list(map(sub, below_left, centre_even)),
             list(map(sub, below[0::2], centre_even)),
             list(map(sub, below_right, centre_even)),
             list(map(sub, below2[0::2], centre_even)))
        t_cb = list(map(sub, originals[0][yc], alfs[0][yc]))
        t_cr = list(map(sub, originals[1][yc], alfs[1][yc]))
        yield yc, d, t_cb, t_cr


def position_window(picture, slice_number, xc, yc):
    """(d, t_cb, t_cr) of one chroma position, computed directly."""
    top, bottom = slice_bounds(picture.height, slice_number)
    x, y = 2 * xc, 2 * yc
    ra, rb, rc = window_rows(y, top, bottom, picture.height)
    rows = (ra, y, y, rb, rb, rb, rc)
    columns = (x, x - 1, x + 1, x - 1, x, x + 1, x)
    centre = picture.luma[y][x]
    d = [picture.luma[r][clamp(c, 0, picture.width - 1)] - centre
         for r, c in zip(rows, columns)]
    t_cb = picture.original[0][yc][xc] - picture.alf[0][yc][xc]
    t_cr = picture.original[1][yc][xc] - picture.alf[1][yc][xc]
    return d, t_cb, t_cr


# Statistics

def ctu_statistics(picture, slice_number):
    """42 statistics of every CTU of a slice, in dump order."""
    top, _ = slice_bounds(picture.height, slice_number)
    columns, rows = ctu_grid(picture.width, picture.height, slice_number)
    chroma_width = picture.width // 2
    stats = [[0] * STATS_PER_CTU for _ in range(columns * rows)]

    for yc, d, t_cb, t_cr in window(picture, slice_number):
        ctu_row = (2 * yc - top) // CTU_SIZE
        for column in range(columns):
            # Accumulate one segment
            low = column * (CTU_SIZE // 2)
            high = min(low + CTU_SIZE // 2, chroma_width)
            segment = [tap[low:high] for tap in d]
            acc = stats[ctu_row * columns + column]
            for number, (i, j) in enumerate(PAIRS):
                acc[number] += sum(map(mul, segment[i], segment[j]))
            cb = t_cb[low:high]
            cr = t_cr[low:high]
            for i in range(TAPS):
                acc[E_CB + i] += sum(map(mul, segment[i], cb))
                acc[E_CR + i] += sum(map(mul, segment[i], cr))

    for n, acc in enumerate(stats):
        for number, value in enumerate(acc):
            check_width(value, 33, f"CTU {n} statistic {number}")
    return stats


def component_statistics(stats, component):
    """Per CTU, the 28 R values followed by the 7 E values of one component."""
    offset = E_CB if component == 0 else E_CR
    return [s[:R_COUNT] + s[offset:offset + TAPS] for s in stats]


# Solve

def qdiv(a, p, q):
    """sign(a) * floor(|a| / p), clamped to [-2^q, 2^q - 1]."""
    if p <= 0:
        raise ValueError("qdiv needs a positive divisor")
    magnitude = abs(a) // p
    return clamp(-magnitude if a < 0 else magnitude, -(1 << q), (1 << q) - 1)


def solve(S, B):
    """Coefficients g (1/128) of one class, with active taps and normalized A, b.

    S is the 28 R sums in dump order, B the 7 E sums. A is returned in the
    order of S.
    """
    m = max(S[k] for k in DIAGONAL)
    s = max(0, m.bit_length() - 20)
    A = [v >> s for v in S]
    b = [clamp(v >> s, -(1 << 30), (1 << 30) - 1) for v in B]

    # Eliminate
    W = [[A[PAIR_INDEX[i, j]] if j >= i else 0 for j in range(TAPS)] for i in range(TAPS)]
    y = list(b)
    active = [1] * TAPS
    for k in range(TAPS):
        p = W[k][k]
        if p <= 16:
            active[k] = 0
            continue
        for i in range(k + 1, TAPS):
            if not active[i]:
                continue
            l = qdiv(W[k][i] << 16, p, 24)
            for j in range(i, TAPS):
                if active[j]:
                    W[i][j] = wrap(W[i][j] - ((l * W[k][j]) >> 16), 32)
            y[i] = wrap(y[i] - ((l * y[k]) >> 16), 40)

    # Substitute back
    x = [0] * TAPS
    for k in range(TAPS - 1, -1, -1):
        if not active[k]:
            continue
        acc = y[k] << 16
        for j in range(k + 1, TAPS):
            if active[j]:
                acc = wrap(acc - W[k][j] * x[j], 64)
        x[k] = qdiv(acc, W[k][k], 30)

    g = [clamp((v + 256) >> 9, -127, 127) for v in x]
    return g, active, A, b


# Quantize

def nearest_level(g):
    if g >= 64:
        return 64
    if g <= -64:
        return -64
    return min(LEVELS, key=lambda v: (abs(g - v), abs(v)))


def level_error(v, a_ii, G, b_i):
    return v * v * a_ii + 2 * v * G - 256 * v * b_i


def quantize(g, active, A, b):
    """Filter f of one class from g, one sweep over the taps."""
    f = [nearest_level(g[i]) if active[i] else 0 for i in range(TAPS)]
    for i in range(TAPS):
        if not active[i]:
            continue
        G = sum(f[j] * A[PAIR_INDEX[i, j]] for j in range(TAPS) if j != i)
        a_ii = A[DIAGONAL[i]]
        best = best_error = None
        for v in LEVELS:
            e = check_width(level_error(v, a_ii, G, b[i]), 48, f"level error of tap {i}")
            if best is None or e < best_error:
                best, best_error = v, e
        f[i] = best
    return f


# Select

def distortion(R, E, f):
    """D of one CTU (28 R, 7 E) for filter f."""
    total = 0
    for number, (i, j) in enumerate(PAIRS):
        if i == j:
            total += f[i] * f[i] * R[number]
        else:
            total += 2 * f[i] * f[j] * R[number]
    total -= 256 * sum(fi * ei for fi, ei in zip(f, E))
    return check_width(total, 56, "distortion")


def rate_bits(m, count):
    if m == 0:
        return 1
    if m < count:
        return m + 1
    return count


def select_costs(R, E, candidates, lam):
    """Costs J_0 .. J_M of one CTU for the candidate filters."""
    count = len(candidates)
    costs = [lam * rate_bits(0, count) * 1024]
    for m, f in enumerate(candidates, start=1):
        costs.append(distortion(R, E, f) + lam * rate_bits(m, count) * 1024)
    return costs


def select(R, E, candidates, lam):
    """Index m (0 = off) of the cheapest choice, off winning ties."""
    costs = select_costs(R, E, candidates, lam)
    best = 0
    for m in range(1, len(costs)):
        if costs[m] < costs[best]:
            best = m
    return best


# Decide

@dataclass
class PassTrace:
    number: int
    classes_before: list
    filters: dict = field(default_factory=dict)
    solutions: dict = field(default_factory=dict)
    candidates: list = field(default_factory=list)
    classes_after: list = field(default_factory=list)


def decide_component(stats, lam, passes, trace=None):
    """(filters, indices, passes_run) of one component.

    stats holds one list per CTU, the 28 R values followed by the 7 E values
    of the component. A list given as trace receives a PassTrace per pass.
    """
    count = len(stats)
    classes = [(n % 4) + 1 for n in range(count)]
    for p in range(1, passes + 1):
        record = PassTrace(p, list(classes))

        # Sum, solve and quantize every class
        filters = {}
        for k in range(1, 5):
            members = [stats[n] for n in range(count) if classes[n] == k]
            if not members:
                filters[k] = [0] * TAPS
                continue
            sums = [sum(column) for column in zip(*members)]
            for number, value in enumerate(sums):
                check_width(value, 40, f"class {k} sum {number}")
            g, active, A, b = solve(sums[:R_COUNT], sums[R_COUNT:])
            filters[k] = quantize(g, active, A, b)
            record.solutions[k] = (g, active)

        # Select a class for every CTU
        candidates = [k for k in range(1, 5) if any(filters[k])]
        chosen = [candidates[m - 1] if m else 0
                  for m in (select(s[:R_COUNT], s[R_COUNT:], [filters[k] for k in candidates], lam)
                            for s in stats)]

        record.filters = filters
        record.candidates = candidates
        record.classes_after = list(chosen)
        if trace is not None:
            trace.append(record)

        done = chosen == classes or p == passes
        classes = chosen
        if done:
            break

    used = sorted(set(k for k in classes if k))
    numbers = {k: number for number, k in enumerate(used, start=1)}
    return [filters[k] for k in used], [numbers.get(k, 0) for k in classes], p


# Message

def slice_header(picture_number, slice_number, ctus, columns, dump):
    return ((picture_number & 0xFFFF) | (slice_number << 16) | (ctus << 21)
            | (columns << 27) | (dump << 32) | (SLICE_MARK << 56))


def component_header(count, passes_run, component):
    return count | (passes_run << 3) | (component << 7) | (COMPONENT_MARK << 56)


def filter_word(f):
    return sum((c & 0xFF) << (8 * i) for i, c in enumerate(f))


def index_words(indices):
    words = [0] * (-(-len(indices) // 16))
    for n, index in enumerate(indices):
        words[n // 16] |= index << (4 * (n % 16))
    return words


def dump_words(stats):
    words = []
    for acc in stats:
        for word in range(6):
            value = 0
            for j, statistic in enumerate(acc[7 * word:7 * word + 7]):
                value |= (statistic & ((1 << 36) - 1)) << (36 * j)
            words.extend((value >> (64 * q)) & ((1 << 64) - 1) for q in range(4))
    return words


def slice_message(picture_number, slice_number, columns, stats, lam, passes, dump,
                  traces=None):
    """Beats (first, last, data64) of one slice message."""
    ctus = len(stats)
    data = [slice_header(picture_number, slice_number, ctus, columns, dump)]
    for component in (0, 1):
        trace = [] if traces is not None else None
        filters, indices, passes_run = decide_component(
            component_statistics(stats, component), lam, passes, trace)
        if traces is not None:
            traces.append(trace)
        data.append(component_header(len(filters), passes_run, component))
        data.extend(filter_word(f) for f in filters)
        data.extend([0] * (4 - len(filters)))
        data.extend(index_words(indices))
    if dump:
        data.extend(dump_words(stats))
    last = len(data) - 1
    return [(int(n == 0), int(n == last), word) for n, word in enumerate(data)]


# Case

@dataclass
class Message:
    picture: int
    slice: int
    ctus: int
    columns: int
    passes: int
    dump: int
    beats: list
    stats: list
    traces: list

    @property
    def limit(self):
        return decision_limit(self.ctus, self.passes, self.dump)


def read_pics(path):
    """Picture descriptions of a .pics file, as dicts."""
    words = []
    with open(path) as handle:
        for line in handle:
            words.extend(int(token, 16) for token in line.split("//")[0].split())
    pictures = []
    position = 0
    while True:
        if position >= len(words):
            raise ValueError(f"{path}: missing end word FFFFFFFF")
        if words[position] == PICS_END:
            break
        if position + len(PICS_FIELDS) > len(words):
            raise ValueError(f"{path}: picture {len(pictures)} is incomplete")
        pictures.append(dict(zip(PICS_FIELDS, words[position:position + len(PICS_FIELDS)])))
        position += len(PICS_FIELDS)
    if position + 1 != len(words):
        raise ValueError(f"{path}: words after the end word")
    for number, picture in enumerate(pictures):
        check_description(picture, f"{path}: picture {number}")
    return pictures


def check_description(picture, where):
    width, height = picture["width"], picture["height"]
    if width % 64 or not 128 <= width <= 3840:
        raise ValueError(f"{where}: WIDTH {width} out of range")
    if height % 8 or not 16 <= height <= 4320:
        raise ValueError(f"{where}: HEIGHT {height} out of range")
    if not 1 <= picture["passes"] <= 8:
        raise ValueError(f"{where}: PASSES {picture['passes']} out of range")
    if picture["lambda"] >> 24:
        raise ValueError(f"{where}: LAMBDA {picture['lambda']:#x} wider than 24 bits")
    if picture["kind"] not in (0, 1, 2):
        raise ValueError(f"{where}: unknown kind {picture['kind']}")
    for flag in ("dump", "enable", "core_reset_before"):
        if picture[flag] not in (0, 1):
            raise ValueError(f"{where}: {flag} must be 0 or 1")


def kept_slices(width, height, cut):
    """Slices of a picture whose input is complete after `cut` beats."""
    per_band = width // 4
    total = per_band * height // 2
    slices = slice_count(height)
    if cut == 0 or cut >= total:
        return list(range(slices))
    kept = []
    for number in range(slices - 1):
        # Needs band 0 of the next slice
        needed = ((number + 1) * SLICE_ROWS // 2 + 1) * per_band
        if cut >= needed:
            kept.append(number)
    return kept


def iter_case(pictures, keep_stats=False, keep_traces=False, only=None):
    """Yield (picture index, picture number, description, messages) per picture.

    Pictures whose index is not in `only` (when given) are numbered but not
    computed, and yield None as their messages.
    """
    number = -1
    for index, desc in enumerate(pictures):
        number = 0 if desc["core_reset_before"] or number < 0 else (number + 1) & 0xFFFF
        if only is not None and index not in only:
            yield index, number, desc, None
            continue
        messages = []
        if desc["enable"]:
            width, height = desc["width"], desc["height"]
            slices = kept_slices(width, height, desc["cut"])
            if slices:
                picture = stimulus.make_picture(width, height, desc["kind"], desc["seed"])
            for slice_number in slices:
                columns, _ = ctu_grid(width, height, slice_number)
                stats = ctu_statistics(picture, slice_number)
                traces = [] if keep_traces else None
                beats = slice_message(number, slice_number, columns, stats, desc["lambda"],
                                      desc["passes"], desc["dump"], traces)
                messages.append(Message(number, slice_number, len(stats), columns,
                                        desc["passes"], desc["dump"], beats,
                                        stats if keep_stats else None, traces))
        yield index, number, desc, messages


def run_case(pictures):
    """Every message of a case, in stream order."""
    return [m for _, _, _, messages in iter_case(pictures) for m in messages]


# Readable print

def describe_beat(position, word, ctus, dump):
    indices = -(-ctus // 16)
    cr_start = 6 + indices
    if position == 0:
        return (f"slice header: picture {word & 0xFFFF} slice {(word >> 16) & 31} "
                f"N {(word >> 21) & 63} C {(word >> 27) & 31} dump {(word >> 32) & 1} "
                f"mark {word >> 56:02x}")
    for component, start in ((0, 1), (1, cr_start)):
        name = "Cb" if component == 0 else "Cr"
        if position == start:
            return (f"{name} header: F {word & 7} passes {(word >> 3) & 15} "
                    f"component {(word >> 7) & 1} mark {word >> 56:02x}")
        if start < position <= start + 4:
            taps = [wrap((word >> (8 * i)) & 0xFF, 8) for i in range(TAPS)]
            return f"{name} filter {position - start}: " + " ".join(f"{c:4d}" for c in taps)
        if start + 4 < position <= start + 4 + indices:
            group = position - start - 5
            nibbles = [(word >> (4 * q)) & 15 for q in range(16)]
            nibbles = nibbles[:max(0, min(16, ctus - 16 * group))]
            return f"{name} indices {16 * group}..: " + " ".join(str(v) for v in nibbles)
    offset = position - (11 + 2 * indices)
    ctu, rest = divmod(offset, 24)
    return f"dump CTU {ctu} word {rest // 4} beat {rest % 4}"


def print_message(message, show_dump=False, show_trace=False, out=sys.stdout):
    print(f"picture {message.picture} slice {message.slice}: N {message.ctus} "
          f"C {message.columns}, {len(message.beats)} beats, "
          f"decision limit {message.limit} cycles", file=out)
    for position, (first, last, word) in enumerate(message.beats):
        text = describe_beat(position, word, message.ctus, message.dump)
        if text.startswith("dump") and not show_dump:
            continue
        flags = ("F" if first else "-") + ("L" if last else "-")
        print(f"  {position:5d} {flags} {word:016x}  {text}", file=out)
    if show_dump and message.stats:
        for n, acc in enumerate(message.stats):
            print(f"  CTU {n}: R {acc[:R_COUNT]}", file=out)
            print(f"         E_Cb {acc[E_CB:E_CB + TAPS]} E_Cr {acc[E_CR:E_CR + TAPS]}", file=out)
    if show_trace and message.traces:
        for component, trace in enumerate(message.traces):
            name = "Cb" if component == 0 else "Cr"
            for record in trace:
                print(f"  {name} pass {record.number}: classes {record.classes_before}", file=out)
                for k in range(1, 5):
                    solution = record.solutions.get(k)
                    if solution:
                        print(f"    class {k}: g {solution[0]} active {solution[1]} "
                              f"f {record.filters[k]}", file=out)
                    else:
                        print(f"    class {k}: empty", file=out)
                print(f"    candidates {record.candidates} -> classes {record.classes_after}",
                      file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the result messages of a test case.")
    parser.add_argument("pics", help="test case description (NAME.pics)")
    parser.add_argument("--picture", type=int, help="only this picture index of the file")
    parser.add_argument("--slice", type=int, help="only this slice")
    parser.add_argument("--dump", action="store_true", help="print the statistics dump too")
    parser.add_argument("--trace", action="store_true", help="print every decision pass")
    args = parser.parse_args(argv)

    pictures = read_pics(args.pics)
    only = None if args.picture is None else {args.picture}
    for index, number, desc, messages in iter_case(pictures, keep_stats=args.dump,
                                                   keep_traces=args.trace, only=only):
        if messages is None:
            continue
        print(f"picture index {index} (number {number}): {desc['width']} x {desc['height']} "
              f"kind {desc['kind']} seed {desc['seed']:#x} lambda {desc['lambda']:#x} "
              f"passes {desc['passes']} dump {desc['dump']} enable {desc['enable']} "
              f"cut {desc['cut']}")
        for message in messages:
            if args.slice is None or message.slice == args.slice:
                print_message(message, args.dump, args.trace)
    return 0


if __name__ == "__main__":
    sys.exit(main())
