"""Moves every path of a source copy's design.json that points into a copied folder under the copy."""
import json
import os
import sys

root = sys.argv[1]
copied = ("rtl/", "tb/", "model/", "tests/")


def move(value):
    if isinstance(value, dict):
        return {key: move(item) for key, item in value.items()}
    if isinstance(value, list):
        return [move(item) for item in value]
    if isinstance(value, str) and value.startswith(copied):
        path = os.path.join(root, value)
        if not os.path.exists(path):
            sys.exit("copy_paths: design.json names %s, which is not in the copy" % value)
        return path
    return value


name = os.path.join(root, "design.json")
with open(name) as handle:
    design = json.load(handle)
with open(name, "w") as handle:
    json.dump(move(design), handle, indent=2)
    handle.write("\n")
