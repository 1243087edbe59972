#!/usr/bin/env python3
"""Writes the design description of a patched copy of the sources: the RTL and bench files of
design.json that the copy holds are named in the copy, all else stays as it is. The copy may hold
RTL, bench files or both.

    patched_design.py design.json COPY_DIR [+test=NAME ...] > COPY_DIR/../design.json

Plusargs after COPY_DIR are added to the bench's runs: the tests that the patched bench adds.
"""

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3 or not all(arg.startswith("+") for arg in sys.argv[3:]):
        sys.exit(__doc__)
    design = json.loads(Path(sys.argv[1]).read_text())
    copy = Path(sys.argv[2])

    def moved(path):
        return str(copy / path) if (copy / path).is_file() else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    for plusarg in sys.argv[3:]:
        if plusarg in design["bench"]["plusargs"]:
            sys.exit(f"patched_design.py: {plusarg} is already a run of the bench")
        design["bench"]["plusargs"].append(plusarg)
    named = design["files"] + design["bench"]["files"] + [design["model"]]
    if all(not path.startswith(str(copy)) for path in named):
        sys.exit(f"patched_design.py: no file of {sys.argv[1]} is in {copy}")
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
