#!/usr/bin/env python3
# ==============================================================================
# stamp.py : rewrites a stage stamp when its inputs' content changes
# ==============================================================================

import hashlib
import sys
from pathlib import Path


def digest(files, words):
    total = hashlib.sha256()
    for word in words:
        total.update(b"text\0" + word.encode() + b"\0")
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        total.update(b"file\0" + name.encode() + b"\0" + hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def main(arguments):
    if len(arguments) < 2:
        sys.exit("usage: stamp.py STAMP [--text WORD]... FILE...")
    stamp, rest = Path(arguments[0]), arguments[1:]
    words, files = [], []
    while rest:
        if rest[0] == "--text":
            if len(rest) < 2:
                sys.exit("stamp: --text needs a word")
            words.append(rest[1])
            rest = rest[2:]
        else:
            files.append(rest.pop(0))
    line = digest(files, words) + "\n"

    # The stamp keeps its date unless the content changed, so make redoes
    # only the stages whose inputs really differ.
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)


if __name__ == "__main__":
    main(sys.argv[1:])
