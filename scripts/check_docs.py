#!/usr/bin/env python3
"""Parse reStructuredText documents and fail on any warning or error.

Each file is parsed with docutils; every system message of level WARNING (2)
or higher is printed with its file and line, and the script exits with 1 if
there is any, or if a named file is missing or empty.
"""
import argparse
import sys
from pathlib import Path

import docutils.utils
from docutils.frontend import get_default_settings
from docutils.parsers.rst import Parser


def check(path):
    """Return the messages of level 2 and higher that parsing the file gives."""
    text = path.read_text(encoding="utf-8")
    if not text.strip():
        return [f"{path}: empty document"]
    messages = []

    def observer(msg):
        level = int(msg["level"])
        if level >= docutils.utils.Reporter.WARNING_LEVEL:
            line = msg.get("line", "?")
            what = msg.children[0].astext() if msg.children else msg.astext()
            messages.append(f"{path}:{line}: {msg['type']}: {what.strip()}")

    # The observer collects every message; nothing is printed or halts the
    # parse, so that one run lists all of a file's problems.
    opts = get_default_settings(Parser)
    opts.report_level = docutils.utils.Reporter.SEVERE_LEVEL + 1
    opts.halt_level = docutils.utils.Reporter.SEVERE_LEVEL + 1
    opts.warning_stream = False
    opts.file_insertion_enabled = False
    opts.raw_enabled = False
    document = docutils.utils.new_document(str(path), opts)
    document.reporter.attach_observer(observer)
    Parser().parse(text, document)
    return messages


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("files", nargs="+", type=Path)
    args = ap.parse_args()
    bad = []
    for path in args.files:
        if not path.is_file():
            bad.append(f"{path}: missing")
            continue
        bad.extend(check(path))
    for line in bad:
        print(line)
    if bad:
        print(f"documents: {len(bad)} problem(s) in {len(args.files)} file(s)")
        return 1
    print(f"documents: {len(args.files)} file(s) parsed without warnings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
