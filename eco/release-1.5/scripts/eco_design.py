import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
core_period = float(sys.argv[3]) if len(sys.argv) > 3 else None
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

# the faster grade's copy differs in the core clock alone
if core_period is not None:
    for clock in design["clocks"]:
        if clock["port"] == "clk_core":
            clock["period_ns"] = core_period
            clock["target_ns"] = core_period
json.dump(design, sys.stdout, indent=2)
print()
