#!/usr/bin/env python3
# ===========================================================================
# stamp.py : content hash of a stage's inputs, rewritten on change
# ===========================================================================

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE...] [--text TEXT...]")
    stamp = sys.argv[1]
    arguments = sys.argv[2:]
    texts = []
    if "--text" in arguments:
        split = arguments.index("--text")
        arguments, texts = arguments[:split], arguments[split + 1:]

    digest = hashlib.sha256()
    for path in arguments:
        if not os.path.isfile(path):
            sys.exit("stamp: input %s not found" % path)
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(handle.read())
        digest.update(b"\0")
    for text in texts:
        digest.update(text.encode() + b"\0")
    value = digest.hexdigest() + "\n"

    # The file is left alone when nothing changed, so make sees its old date
    # and the stage behind it is not run again.
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == value:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(value)


if __name__ == "__main__":
    main()
