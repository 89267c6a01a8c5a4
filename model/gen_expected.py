#!/usr/bin/env python3
# Expected result streams

import argparse
import glob
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ccalf_model  # noqa: E402

END_MARKER = 1 << 67
CASES = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))


def exp_word(first, last, data):
    return f"{(first << 65) | (last << 64) | data:017x}"


def display_path(path):
    relative = os.path.relpath(path)
    return os.path.abspath(path) if relative.startswith("..") else relative


def generate(pics_path):
    """Write NAME.exp next to NAME.pics and return the number of messages."""
    name = os.path.splitext(os.path.basename(pics_path))[0]
    exp_path = os.path.splitext(pics_path)[0] + ".exp"
    pictures = ccalf_model.read_pics(pics_path)
    lines = [f"// model/gen_expected.py generated this file from {name}.pics",
             "// Each word: bit 67 end marker, bit 65 first, bit 64 last, [63:0] res_data"]
    count = 0
    start = time.monotonic()
    print(f"{name}: {len(pictures)} pictures")

    for index, number, desc, messages in ccalf_model.iter_case(pictures):
        if desc["core_reset_before"]:
            lines.append(f"// core reset before picture index {index}")
        picture_text = (f"{desc['width']} x {desc['height']} kind {desc['kind']} "
                        f"seed {desc['seed']:#x}")
        if not desc["enable"]:
            print(f"  picture {number}: {picture_text}, disabled, no message")
            lines.append(f"// picture {number} disabled, no message")
            continue
        if not messages:
            print(f"  picture {number}: {picture_text}, cut at {desc['cut']} beats, no message")
            lines.append(f"// picture {number} cut at {desc['cut']} beats, no message")
            continue

        for message in messages:
            # Record one message
            beats = len(message.beats)
            print(f"  picture {number} slice {message.slice}: N {message.ctus}, "
                  f"{beats} beats, decision limit {message.limit} cycles ({picture_text})")
            lines.append(f"// picture {number} slice {message.slice}")
            lines.append(f"// {beats} beats, N {message.ctus}, decision limit {message.limit} cycles")
            lines.extend(exp_word(*beat) for beat in message.beats)
            count += 1

    lines.append(f"{END_MARKER:017x}")
    with open(exp_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{name}: {count} messages written to {display_path(exp_path)} "
          f"in {time.monotonic() - start:.1f} s")
    return count


def main(argv=None):
    parser = argparse.ArgumentParser(description="Regenerate NAME.exp from NAME.pics.")
    parser.add_argument("pics", nargs="*",
                        help="case descriptions (default: every tests/cases/*.pics)")
    args = parser.parse_args(argv)

    paths = args.pics or sorted(glob.glob(os.path.join(CASES, "*.pics")))
    if not paths:
        print("no .pics files found", file=sys.stderr)
        return 1
    for path in paths:
        generate(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
