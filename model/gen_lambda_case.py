#!/usr/bin/env python3
# LAMBDA bit 11 case

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ccalf_model as model  # noqa: E402
import gen_expected  # noqa: E402
import stimulus  # noqa: E402

# Clearing bit 11 of LAMBDA lowers every rate term by 2^21 per rate bit. A CTU changes its choice only
# where its distortion gap to a candidate with more rate bits lies between the two rate-term
# differences. In natural pictures of 16 and 32 rows such a CTU mostly switches below LAMBDA 0x2000,
# so few seeds qualify. One pass keeps the candidates of both values the same, so the gap can be read
# off one CTU.
LAMBDA = 0x3840
FAULT = LAMBDA & ~(1 << 11)
HEIGHT = 16
PASSES = 1
WIDTHS = (256, 320, 384, 448, 512)
CASE = os.path.join(gen_expected.CASES, "lambda.pics")


def rate_term(lam, index, count):
    return lam * model.rate_bits(index, count) * 1024


def split_ctus(stats):
    """CTUs of both components whose pass 1 choice differs between LAMBDA and FAULT."""
    found = []
    for component in (0, 1):
        component_stats = model.component_statistics(stats, component)
        trace = []
        model.decide_component(component_stats, LAMBDA, 1, trace)
        candidates = [trace[0].filters[k] for k in trace[0].candidates]
        for n, s in enumerate(component_stats):
            R, E = s[:model.R_COUNT], s[model.R_COUNT:]
            good = model.select(R, E, candidates, LAMBDA)
            bad = model.select(R, E, candidates, FAULT)
            if good == bad:
                continue
            costs = model.select_costs(R, E, candidates, 0)
            found.append(dict(component=component, ctu=n, count=len(candidates),
                              good=good, bad=bad, good_distortion=costs[good],
                              bad_distortion=costs[bad],
                              good_class=trace[0].candidates[good - 1] if good else 0,
                              bad_class=trace[0].candidates[bad - 1] if bad else 0))
    return found


def message_changes(width, seed):
    """Statistics of slice 0 and the number of its message beats that differ at FAULT."""
    picture = stimulus.make_picture(width, HEIGHT, stimulus.KIND_NATURAL, seed)
    stats = model.ctu_statistics(picture, 0)
    columns, _ = model.ctu_grid(width, HEIGHT, 0)
    good = model.slice_message(0, 0, columns, stats, LAMBDA, PASSES, 0)
    bad = model.slice_message(0, 0, columns, stats, FAULT, PASSES, 0)
    return stats, sum(a != b for a, b in zip(good, bad)) + abs(len(good) - len(bad))


def find_picture(widths, first, last):
    """Smallest picture, then first seed, whose message changes at FAULT."""
    for width in widths:
        for seed in range(first, last + 1):
            stats, beats = message_changes(width, seed)
            splits = split_ctus(stats) if beats else []
            if splits:
                return width, seed, beats, splits
            print(f"{width} x {HEIGHT} seed {seed:#x}: no change")
    return None


def describe(split):
    """Figures of one CTU that changes its choice."""
    count = split["count"]
    gap = split["good_distortion"] - split["bad_distortion"]
    rate_good = rate_term(LAMBDA, split["bad"], count) - rate_term(LAMBDA, split["good"], count)
    rate_fault = rate_term(FAULT, split["bad"], count) - rate_term(FAULT, split["good"], count)
    return gap, rate_fault, rate_good


def choice_name(class_number):
    return f"class {class_number}" if class_number else "off"


def case_text(width, seed, split):
    fields = (width, HEIGHT, LAMBDA, PASSES, 0, 1, stimulus.KIND_NATURAL, seed, 0, 0)
    gap, rate_fault, rate_good = describe(split)
    component = ("Cb", "Cr")[split["component"]]
    lines = [
        f"// LAMBDA bit 11: with the bit cleared ({LAMBDA:#06x} read as {FAULT:#06x}), {component} CTU "
        f"{split['ctu']} of picture 0 slice 0",
        f"// moves from {choice_name(split['good_class'])} to {choice_name(split['bad_class'])}, "
        f"and the message of that slice changes. The distortion of {choice_name(split['bad_class'])}",
        f"// is {gap:,} below that of {choice_name(split['good_class'])}, while their rate terms "
        f"differ by {rate_good:,} at {LAMBDA:#06x}",
        f"// and by {rate_fault:,} at {FAULT:#06x}. model/gen_lambda_case.py generated this file.",
        "// width    height   lambda   passes   dump     enable   kind     seed     cut      reset",
        " ".join(f"{value:08X}" for value in fields),
        "FFFFFFFF",
    ]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write tests/cases/lambda.pics and lambda.exp.")
    parser.add_argument("--first", type=lambda text: int(text, 0), default=1, help="first seed to try")
    parser.add_argument("--last", type=lambda text: int(text, 0), default=64, help="last seed to try")
    args = parser.parse_args(argv)

    found = find_picture(WIDTHS, args.first, args.last)
    if found is None:
        print(f"no picture of {HEIGHT} rows and seeds {args.first:#x} to {args.last:#x} changes "
              f"its message at LAMBDA {FAULT:#06x}", file=sys.stderr)
        return 1
    width, seed, beats, splits = found
    print(f"{width} x {HEIGHT} seed {seed:#x}: {beats} beats of the message change at LAMBDA {FAULT:#06x}")
    for split in splits:
        gap, rate_fault, rate_good = describe(split)
        print(f"  {('Cb', 'Cr')[split['component']]} CTU {split['ctu']}: "
              f"{choice_name(split['good_class'])} becomes {choice_name(split['bad_class'])}, "
              f"distortion gap {gap:,} between rate terms {rate_fault:,} and {rate_good:,}")

    with open(CASE, "w") as handle:
        handle.write(case_text(width, seed, splits[0]))
    gen_expected.generate(CASE)
    return 0


if __name__ == "__main__":
    sys.exit(main())
