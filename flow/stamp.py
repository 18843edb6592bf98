#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp.py
# Content stamp of a flow stage's inputs
# ----------------------------------------------------------------------------

"""Write the hash of the named files and words to STAMP, only if it changed.

Make compares a stage's output with its stamp, so a stage reruns when the
content of an input changes and never for a newer date alone.
"""

import hashlib
import pathlib
import sys


def main() -> int:
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        path = pathlib.Path(item)
        digest.update(item.encode())
        if path.is_file():
            with path.open("rb") as handle:
                for chunk in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(chunk)
        elif "=" not in item:
            print(f"stamp.py: missing input {item}", file=sys.stderr)
            return 1
    text = digest.hexdigest() + "\n"
    if not stamp.is_file() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
