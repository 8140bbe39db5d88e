#!/usr/bin/env python3
"""Design file of an ECO."""

import argparse
import json
import sys
from pathlib import Path


def fail(message):
    print(f"eco-design: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, type=Path, help="the grade's design file")
    parser.add_argument("--sources", required=True, type=Path, help="folder of the patched copy")
    parser.add_argument("--folders", required=True, nargs="+", help="source folders that the copy holds")
    parser.add_argument("--out", required=True, type=Path, help="design file to write")
    arguments = parser.parse_args()

    if not arguments.design.is_file():
        fail(f"no design file {arguments.design}")
    design = json.loads(arguments.design.read_text())

    # Point every path inside a copied folder at the patched copy
    def patched(path):
        if Path(path).parts[0] not in arguments.folders:
            return path
        copy = arguments.sources / path
        if not copy.exists():
            fail(f"the patched copy has no {copy}")
        return str(copy)

    moved = 0
    for key in ("files", "inc"):
        entries = design.get(key) or []
        design[key] = [patched(path) for path in entries]
        moved += sum(new != old for new, old in zip(design[key], entries))
    if design.get("model"):
        design["model"] = patched(design["model"])
    if moved == 0:
        fail(f"{arguments.design} lists no source inside {', '.join(arguments.folders)}")

    # Write the design file
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco-design: wrote {arguments.out} from {arguments.design}, {moved} sources from {arguments.sources}")


if __name__ == "__main__":
    main()
