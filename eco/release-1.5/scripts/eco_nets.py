import re
import sys


def sections(path):
    nets = {}
    other = []
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                section = None
                continue
            if section is None:
                other.append(line)
            else:
                if line.lstrip().startswith("- "):
                    current = line.split()[1]
                    nets[current] = [line]
                elif current is not None:
                    nets[current].append(line)
                if line.rstrip().endswith(" ;"):
                    current = None
    return other, nets


def length(statement):
    total = 0
    for line in statement:
        for layer, x1, y1, x2, y2 in re.findall(r"(?:ROUTED|NEW) (\w+) (?:\d+ )?\( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)", line):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            total += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
    return total / 1000.0


base_def, eco_def, net_list, report = sys.argv[1:5]
listed = {}
for line in open(net_list):
    if line.strip():
        kind, name = line.split()[:2]
        listed[name] = kind

base_other, base_nets = sections(base_def)
eco_other, eco_nets = sections(eco_def)
failures = []
if base_other != eco_other:
    changed = sum(1 for before, after in zip(base_other, eco_other) if before != after)
    failures.append(f"{changed + abs(len(base_other) - len(eco_other))} lines outside the nets section differ")

classes = {"touched": [], "new": [], "untouched": [], "clock": []}
for name, statement in eco_nets.items():
    before = base_nets.get(name)
    if before == statement:
        continue
    if listed.get(name) == "touched" and before is not None:
        classes["touched"].append(name)
    elif listed.get(name) == "new" and before is None:
        classes["new"].append(name)
    elif any("USE CLOCK" in line for line in statement):
        classes["clock"].append(name)
    else:
        classes["untouched"].append(name)
gone = [name for name in base_nets if name not in eco_nets]
if gone:
    failures.append(f"{len(gone)} nets of the base layout are gone")
if classes["untouched"] or classes["clock"]:
    failures.append(f"{len(classes['untouched'])} untouched and {len(classes['clock'])} clock nets rerouted")
unlisted = [name for name, kind in listed.items() if name not in classes[kind]]
if unlisted:
    failures.append(f"listed nets unchanged or missing: {' '.join(unlisted[:5])}")

with open(report, "w") as out:
    out.write("| class | nets rerouted |\n|---|---|\n")
    for kind in ("touched", "new", "untouched", "clock"):
        out.write(f"| {kind} | {len(classes[kind])} |\n")
    out.write("\n| net | class | 1.4 length (um) | 1.5 length (um) |\n|---|---|---|---|\n")
    for kind in ("touched", "new", "untouched", "clock"):
        for name in sorted(classes[kind]):
            before = f"{length(base_nets[name]):.1f}" if name in base_nets else "-"
            out.write(f"| {name} | {kind} | {before} | {length(eco_nets[name]):.1f} |\n")

counts = ", ".join(f"{kind} {len(names)}" for kind, names in classes.items())
if failures:
    print(f"eco_nets: FAIL, {'; '.join(failures)} ({counts})")
    sys.exit(1)
print(f"eco_nets: PASS, rerouted nets by class: {counts}; every other section unchanged")
