import sys
from pathlib import Path

folder = Path(sys.argv[1])


def read(name):
    rows = {}
    for line in (folder / name).read_text().split("\n"):
        if line.strip():
            net, pins, slew, slack = line.split()
            rows[net] = (int(pins), float(slew), float(slack) if slack != "INF" else float("inf"))
    return rows


before_setup, before_hold = read("1.0_ss.txt"), read("1.0_ff.txt")
after_setup, after_hold = read("1.1_ss.txt"), read("1.1_ff.txt")


def shown(value):
    return "inf" if value == float("inf") else f"{value:.3f}"


print(f"{'net':60s} {'pins':>9s} {'slew ss (ns)':>15s} {'setup ss (ns)':>17s} {'hold ff (ns)':>17s}")
worst_setup = worst_hold = float("inf")
worst_slew = 0.0
for net in before_setup:
    pins_before, slew_before, setup_before = before_setup[net]
    pins_after, slew_after, setup_after = after_setup[net]
    hold_before, hold_after = before_hold[net][2], after_hold[net][2]
    worst_setup = min(worst_setup, setup_after)
    worst_hold = min(worst_hold, hold_after)
    worst_slew = max(worst_slew, slew_after)
    print(f"{net:60s} {pins_before:4d} {pins_after:4d} {slew_before:7.3f} {slew_after:7.3f} "
          f"{shown(setup_before):>8s} {shown(setup_after):>8s} {shown(hold_before):>8s} {shown(hold_after):>8s}")
print(f"nets {len(before_setup)}")
print(f"after: worst slew {worst_slew:.3f} ns, worst setup {shown(worst_setup)} ns, worst hold {shown(worst_hold)} ns")
held = worst_setup >= 0 and worst_hold >= 0
print("eco_nets " + ("PASS: every loaded net keeps" if held else "FAIL: a loaded net has lost its") + " non-negative slack")
sys.exit(0 if held else 1)
