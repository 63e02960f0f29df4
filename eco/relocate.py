#!/usr/bin/env python3
"""Point the source paths of the patched design file and file lists at the patched copy."""

import re
import sys


def main():
    root, old, new = sys.argv[1:4]
    for name in sys.argv[4:]:
        path = f"{root}/{name}"
        with open(path) as source:
            text = source.read()
        if name.endswith(".json"):
            text, count = re.subn(r'"' + re.escape(old), '"' + new, text)
        else:
            text, count = re.subn(r"^" + re.escape(old), new, text, flags=re.M)
        if count == 0:
            sys.exit(f"relocate: no path under {old} in {path}")
        with open(path, "w") as target:
            target.write(text)
        print(f"relocate: {count} paths in {path}")


if __name__ == "__main__":
    main()
