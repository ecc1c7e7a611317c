#!/usr/bin/env python3
"""Parse every reStructuredText document and fail on any docutils warning or error."""
import io
import sys
from pathlib import Path

try:
    from docutils.core import publish_doctree
    from docutils.utils import Reporter
except ImportError:
    sys.exit("doccheck: docutils is not installed")


def check(path):
    stream = io.StringIO()
    settings = {"warning_stream": stream, "report_level": Reporter.WARNING_LEVEL,
                "halt_level": Reporter.SEVERE_LEVEL + 1}
    text = path.read_text()
    # Sphinx roles are outside plain docutils, so read them as literal text here.
    for role in (":doc:", ":ref:", ":numref:"):
        text = text.replace(role, "")
    publish_doctree(text, source_path=str(path), settings_overrides=settings)
    return stream.getvalue().strip()


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else "doc")
    paths = sorted(folder.rglob("*.rst"))
    if not paths:
        sys.exit(f"doccheck: no documents under {folder}")
    failed = 0
    for path in paths:
        problems = check(path)
        if problems:
            failed += 1
            print(f"{path}:\n{problems}")
    print(f"doccheck: {len(paths) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
