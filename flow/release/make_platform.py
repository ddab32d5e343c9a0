#!/usr/bin/env python3
"""Run-time copy of the ASAP7 platform without the withdrawn fakeram_256x128 shape."""

import argparse
import gzip
import os
import shutil
import sys

WITHDRAWN = "fakeram_256x128"


def names_withdrawn(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rb") as handle:
            return WITHDRAWN.encode() in handle.read()
    except OSError as error:
        sys.exit(f"make_platform: cannot read {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if os.path.exists(args.output):
        shutil.rmtree(args.output)
    shutil.copytree(args.source, args.output, symlinks=False)

    # Views of the shape: LEF, Liberty, Verilog and any other file named for it
    removed = []
    for folder, _, files in os.walk(args.output):
        for name in files:
            if WITHDRAWN in name:
                path = os.path.join(folder, name)
                os.remove(path)
                removed.append(os.path.relpath(path, args.output))
    for path in sorted(removed):
        print(f"removed {path}")

    # Lists and configurations: the kit names the shape in none of them, and one that did
    # would need its own edit here, so it stops the build
    left = []
    for folder, _, files in os.walk(args.output):
        for name in files:
            path = os.path.join(folder, name)
            if names_withdrawn(path):
                left.append(os.path.relpath(path, args.output))
    if not removed:
        sys.exit(f"make_platform: no view of {WITHDRAWN} found in {args.source}")
    if left:
        sys.exit(f"make_platform: still named in {', '.join(sorted(left))}")
    with open(os.path.join(args.output, "RELEASE"), "w") as stamp:
        stamp.write("".join(f"removed {path}\n" for path in sorted(removed)))
    print(f"{args.output}: {WITHDRAWN} withdrawn, {len(removed)} files removed")


if __name__ == "__main__":
    main()
