#!/usr/bin/env python3
# ============================================================================
# stamp.py : content hash of a flow stage's inputs
# ============================================================================

"""Write STAMP only when the hash of the named inputs differs from it.

    python3 flow/stamp.py build/flow/1_synth.hash rtl/a.sv flow/synth.tcl

make runs this before every stage and compares the stamp's date with the
stage product, so a stage is redone when an input's content changes and not
when a file is only touched or checked out again. Each input counts by its
file name and content, not by the path it was given by, so that a build
folder named by another path (an absolute BUILD, say) keeps its stamps.
"""

import hashlib
import pathlib
import sys


def digest(inputs):
    total = hashlib.sha256()
    for name in inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            raise SystemExit(f"stamp.py: input {name} does not exist")
        total.update(path.name.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest() + "\n"


def main(argv):
    if len(argv) < 3:
        raise SystemExit(__doc__)
    stamp = pathlib.Path(argv[1])
    value = digest(argv[2:])
    if stamp.is_file() and stamp.read_text() == value:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"{stamp}: inputs changed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
