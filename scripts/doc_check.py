#!/usr/bin/env python3
# ===========================================================================
# doc_check.py : every reStructuredText document renders with no warning
# ===========================================================================
# Each file named, or every .rst file at the top of doc/ and flow/ when none
# is named, is rendered with docutils. Any warning or error fails the check,
# and so does a missing docutils or a file that cannot be read.

import glob
import io
import os
import sys

try:
    import docutils.core
except ImportError:
    sys.exit("doc_check: FAIL, docutils is not installed")


def render(path):
    messages = io.StringIO()
    try:
        docutils.core.publish_string(
            open(path, encoding="utf-8").read(), source_path=path, writer_name="null",
            settings_overrides={"report_level": 2, "halt_level": 5, "warning_stream": messages,
                                "input_encoding": "utf-8"})
    except Exception as error:  # a crash of the renderer is a failure too
        return ["%s: %s" % (path, error)]
    return [line for line in messages.getvalue().splitlines() if line.strip()]


def main():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    paths = sys.argv[1:] or sorted(glob.glob(os.path.join(root, "doc", "*.rst")) +
                                   glob.glob(os.path.join(root, "flow", "*.rst")))
    if not paths:
        sys.exit("doc_check: FAIL, no document found")
    failed = 0
    for path in paths:
        problems = render(path)
        if problems:
            failed += 1
            print("doc_check: FAIL %s" % os.path.relpath(path, root))
            for line in problems[:20]:
                print("  " + line)
    print("doc_check: %d documents, %d with problems" % (len(paths), failed))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
