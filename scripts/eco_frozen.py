import sys

changes, reason = sys.argv[1], "fill and decap cells under the new cells are removed; each is listed"
removed = []
with open(changes) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 3 and words[0] == "removed":
            removed.append(words[1])
print("# made by scripts/eco_frozen.py from the eco stage's list of removed cells (make eco-frozen)")
print("[frozen]")
print('start = "build/flow/final.def"')
print('keep = ["ports", "pins", "pin_order", "outline", "placement"]')
print(f'reason = "{reason}"')
print("except = [")
for name in removed:
    print(f'  "{name}",')
print("]")
