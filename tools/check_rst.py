#!/usr/bin/env python3
"""Parse reStructuredText documents and fail on any warning or error."""
import io
import sys

import docutils.core
import docutils.utils


def check(path):
    stream = io.StringIO()
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    docutils.core.publish_doctree(
        text,
        source_path=path,
        settings_overrides={"report_level": 2, "halt_level": 5, "warning_stream": stream},
    )
    return [line for line in stream.getvalue().splitlines() if line.startswith(path)]


def main(paths):
    if not paths:
        print("check_rst: no documents given")
        return 1
    failures = 0
    for path in paths:
        messages = check(path)
        for message in messages:
            print(message)
        failures += bool(messages)
    print(f"check_rst: {len(paths) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
