#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# content_stamp.py
# Stage input digest, rewritten only on change
# -----------------------------------------------------------------------------

import argparse
import hashlib
import pathlib
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write a stage's input stamp")
    parser.add_argument("--param", action="append", default=[], metavar="NAME=VALUE",
                        help="a stage setting that is not a file, such as a thread count")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="+")
    args = parser.parse_args()

    lines = []
    for param in args.param:
        name, equals, value = param.partition("=")
        if not equals or not name:
            sys.exit(f"content_stamp.py: --param {param!r} is not NAME=VALUE")
        lines.append(f"param {name}={' '.join(value.split())}")
    for name in args.inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"content_stamp.py: {name} is missing")
        lines.append(f"{digest(path)}  {path.name}")
    text = "\n".join(lines) + "\n"

    # The stamp keeps its date while its inputs' content is unchanged, so
    # that make reruns a stage for new content only, never for new dates
    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"{stamp}: inputs changed")


if __name__ == "__main__":
    main()
