#!/usr/bin/env python3
"""Content stamp for make: prints STAMP after rewriting it only when the hash of the named files
has changed, so that a target that depends on STAMP is redone on a change of content, not of date."""

import hashlib
import pathlib
import sys


def main():
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        digest.update(name.encode() + b"\0")
        digest.update(path.read_bytes() if path.is_file() else b"missing")
        digest.update(b"\0")
    text = digest.hexdigest() + "\n"
    stamp.parent.mkdir(parents=True, exist_ok=True)
    if not stamp.is_file() or stamp.read_text() != text:
        stamp.write_text(text)
    print(stamp)


if __name__ == "__main__":
    main()
