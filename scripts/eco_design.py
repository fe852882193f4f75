import json
import sys

# The copy's design.json, with its paths counted from the project's root
root = sys.argv[1].rstrip("/")
design = json.load(open(f"{root}/design.json"))


def moved(paths):
    return [f"{root}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"][key])
json.dump(design, sys.stdout, indent=2)
print()
