import sys


def net_statements(path):
    statements = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - ") or line.startswith("- "):
                current = line.split()[1]
                statements[current] = [line]
            elif current is not None:
                statements[current].append(line)
            if line.rstrip().endswith(" ;") and current is not None:
                current = None
    return statements


patched, routed_def, net_list, output = sys.argv[1:5]
names = [line.split()[1] for line in open(net_list) if line.strip()]
routed = net_statements(routed_def)

missing = [name for name in names if name not in routed]
unrouted = [name for name in names if name in routed and not any("ROUTED" in line for line in routed[name])]
if missing or unrouted:
    sys.exit(f"eco_splice: FAIL, missing {missing[:5]}, unrouted {unrouted[:5]}")

replaced = 0
inside = False
skipping = False
with open(patched) as source, open(output, "w") as target:
    for line in source:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        if inside and not skipping and (line.startswith("    - ") or line.startswith("- ")):
            name = line.split()[1]
            if name in routed and name in names:
                target.writelines(routed[name])
                replaced += 1
                skipping = not line.rstrip().endswith(" ;")
                continue
        if skipping:
            skipping = not line.rstrip().endswith(" ;")
            continue
        target.write(line)

if replaced != len(names):
    sys.exit(f"eco_splice: FAIL, {replaced} of {len(names)} nets spliced")
print(f"eco_splice: {replaced} routed nets spliced into {output}")
