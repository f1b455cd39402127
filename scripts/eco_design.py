import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
with open(source) as handle:
    design = json.load(handle)


def rooted(paths):
    return [f"{prefix}/{path}" for path in paths]


design["files"] = rooted(design["files"])
design["inc"] = rooted(design["inc"])
design["model"] = f"{prefix}/{design['model']}"
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = rooted(bench[key])
json.dump(design, sys.stdout, indent=2)
print()
