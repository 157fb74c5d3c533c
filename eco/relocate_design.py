#!/usr/bin/env python3
import json
import os
import sys


# Sign-off reads every path from the project root, so a path that names a file or folder of the
# patched copy gets the copy's folder in front. The flow settings are not in the copy and stay.
def relocate(value, source):
    if isinstance(value, list):
        return [relocate(item, source) for item in value]
    if isinstance(value, dict):
        return {key: relocate(item, source) for key, item in value.items()}
    if isinstance(value, str) and os.path.exists(os.path.join(source, value)):
        return os.path.join(source, value)
    return value


def main():
    source, output = sys.argv[1], sys.argv[2]
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)
    for key in ("files", "bench", "spec", "model", "flow"):
        design[key] = relocate(design[key], source)
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
