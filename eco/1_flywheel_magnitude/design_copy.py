#!/usr/bin/env python3
"""Design description of the patched copy."""

import json
import sys


def main():
    path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
    with open(path) as handle:
        design = json.load(handle)

    # Point the sources at the copy
    design["files"] = [f"{prefix}/{name}" for name in design["files"]]
    design["inc"] = [f"{prefix}/{name}" for name in design.get("inc") or []]
    bench = design["bench"]
    bench["files"] = [f"{prefix}/{name}" for name in bench["files"]]
    bench["data"] = [f"{prefix}/{name}" for name in bench["data"]]
    design["spec"] = f"{prefix}/{design['spec']}"
    design["model"] = f"{prefix}/{design['model']}"
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
