#!/usr/bin/env python3
# Design file of the rehearsal copy

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the grade's design file")
    parser.add_argument("--copy", required=True, help="folder of the copy, from the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    copy = os.path.normpath(args.copy)

    # Point the RTL, model and bench into the copy
    design["files"] = [os.path.join(copy, name) for name in design["files"]]
    design["model"] = os.path.join(copy, design["model"])
    bench = design["bench"]
    bench["files"] = [os.path.join(copy, name) for name in bench["files"]]
    bench["data"] = [os.path.join(copy, name) for name in bench["data"]]

    # The bench opens tests/cases/NAME from the project root, so each run names its
    # case files in the copy by a path that climbs back out of tests/cases
    cases = os.path.join("..", "..", copy, "tests", "cases")
    runs = []
    for entry in bench["plusargs"]:
        words = entry.split()
        tests = [word[len("+test="):] for word in words if word.startswith("+test=")]
        if len(tests) != 1 or any(word.startswith("+case=") for word in words):
            sys.exit(f"rehearsal design: run '{entry}' needs exactly one +test and no +case")
        runs.append(" ".join(words + [f"+case={cases}/{tests[0]}"]))
    bench["plusargs"] = runs

    # Check every named file of the copy
    missing = [name for name in design["files"] + bench["files"] + bench["data"] + [design["model"]]
               if not os.path.exists(name)]
    if missing:
        sys.exit(f"rehearsal design: missing in the copy: {' '.join(missing)}")
    for run in runs:
        name = run.split("+case=")[1]
        for suffix in (".pics", ".exp"):
            if not os.path.isfile(os.path.join("tests", "cases", name + suffix)):
                sys.exit(f"rehearsal design: tests/cases/{name}{suffix} does not open from the root")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"rehearsal design: {args.out} with {len(runs)} runs on {copy}")


if __name__ == "__main__":
    main()
