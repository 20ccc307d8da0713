"""Print a design description with its RTL, bench and model moved into the patched copy."""

import json
import sys

COPIED = ("rtl/", "tb/", "model/")


def moved(path, folder):
    return f"{folder}/{path}" if path.startswith(COPIED) else path


def main():
    source, folder = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, folder) for path in design["files"]]
    design["bench"]["files"] = [moved(path, folder) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], folder)
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
