#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

HEADING = re.compile(r"^# ([A-Z][A-Z0-9 ]*)$")
PREAMBLE = "-"               # lines above the first heading


def fail(message):
    print(f"stamp: {message}", file=sys.stderr)
    sys.exit(1)


def sections(text, names):
    wanted = {name.replace("_", " ") for name in names}
    found = set()
    kept = []
    current = PREAMBLE
    for line in text.splitlines():
        heading = HEADING.match(line)
        if heading:
            current = heading.group(1)
        if current in wanted:
            kept.append(line)
            found.add(current)
    missing = wanted - found
    if missing:
        fail(f"no section {', '.join(sorted(missing))}")
    return "\n".join(kept)


def main():
    parser = argparse.ArgumentParser(description="Rewrite a stage's stamp only when the content of its inputs changes.")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*",
                        help="files, or FILE:NAME+NAME for the lines under those capitals headings ('-' for the lines above the first)")
    parser.add_argument("--value", action="append", default=[], help="a setting that the stage reads")
    arguments = parser.parse_args()

    digest = hashlib.sha256()
    for value in arguments.value:
        digest.update(b"value\0" + value.encode() + b"\0")
    for item in arguments.inputs:
        path, _, names = item.partition(":")
        if not Path(path).is_file():
            fail(f"missing input {path}")
        content = Path(path).read_bytes()
        if names:
            content = sections(content.decode(), names.split("+")).encode()
        digest.update(Path(path).name.encode() + b"\0" + content + b"\0")

    stamp = Path(arguments.stamp)
    line = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)
    print(f"stamp: inputs of {stamp.name} changed")


if __name__ == "__main__":
    main()
