#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# content_stamp.py
# Stage input digest, rewritten only on change
# -----------------------------------------------------------------------------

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
    if len(sys.argv) < 3:
        sys.exit("usage: content_stamp.py STAMP INPUT...")
    stamp = pathlib.Path(sys.argv[1])
    lines = []
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"content_stamp.py: {name} is missing")
        lines.append(f"{digest(path)}  {path.name}")
    text = "\n".join(lines) + "\n"

    # The stamp keeps its date while its inputs' content is unchanged, so
    # that make reruns a stage for new content only, never for new dates
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"{stamp}: inputs changed")


if __name__ == "__main__":
    main()
