"""Power by group from sign-off's per-instance power and the workload run's activity.

usage: power_groups.py SIGNOFF_DIR LIMITS_TOML TABLE DETAIL
"""

import collections
import re
import sys
import tomllib


def fail(message):
    print(f"power_groups: FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


signoff_dir, limits_path, table_path, detail_path = sys.argv[1:5]

try:
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read {limits_path}: {error}")
macro_mw = limits.get("power", {}).get("macro_mw", {})
period_ns = None
for clock in limits.get("timing", {}).get("clock", []):
    if "clk_core" in clock["name"] and "func" in clock.get("modes", ["func"]):
        period_ns = clock["period_ns"]
if not macro_mw or period_ns is None:
    fail(f"{limits_path} gives no macro allowance or no clk_core period")
cycles_per_s = 1e9 / period_ns

# per-instance power
power = {}
leakage = {}
cells = {}
lines = read_lines(f"{signoff_dir}/power/instances.tsv")
if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail("power/instances.tsv has no header")
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != 6:
        fail(f"power/instances.tsv line {number} unread: {line}")
    try:
        power[fields[0]] = float(fields[5])
        leakage[fields[0]] = float(fields[4])
    except ValueError:
        fail(f"power/instances.tsv line {number} unread: {line}")
    cells[fields[0]] = fields[1]
if not power:
    fail("power/instances.tsv holds no instance")

# activity of each pin: transitions per second and duty
activity = {}
pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
lines = read_lines(f"{signoff_dir}/activity/activity.tcl")
for number, line in enumerate(lines, 1):
    if line.startswith("foreach "):
        break
    match = pattern.match(line)
    if not match:
        fail(f"activity/activity.tcl line {number} unread: {line}")
    name = match.group(1).replace("\\", "")
    activity[name] = (float(match.group(2)), float(match.group(3)))
else:
    fail("activity/activity.tcl ends before the loop that applies it")
if not activity:
    fail("activity/activity.tcl holds no pin")

# connectivity of the routed netlist
instance_pattern = re.compile(r"^\s*(sky130\S+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$")
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
pins = {}
driver = {}
outputs = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
text = "\n".join(read_lines(f"{signoff_dir}/layout/final.v"))
for statement in re.split(r";\s*\n", text):
    statement = " ".join(statement.split()) + ";"
    match = instance_pattern.match(statement)
    if not match:
        continue
    name = match.group(2).lstrip("\\")
    connections = {pin: net.strip().lstrip("\\").strip() for pin, net in pin_pattern.findall(match.group(3))}
    pins[name] = connections
    for pin, net in connections.items():
        if pin in outputs and net:
            driver[net] = (name, pin)
# fill, decap and tap cells have no netlist entry
physical = re.compile(r"sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_\d+$")
missing = [name for name in power if name not in pins and not physical.match(cells[name])]
if missing:
    fail(f"{len(missing)} instances of power/instances.tsv are not in layout/final.v, such as {missing[0]}")


def kind_of(name):
    cell = cells[name].replace("sky130_fd_sc_hd__", "")
    if cells[name] in macro_mw:
        return "macro"
    if name.startswith("spare_"):
        return "spare"
    if "lclkp" in cell:
        return "gate"
    # the tree builder also uses plain inverters, under its own instance names
    if re.match(r"clk(buf|inv|invlp|dlybuf)", cell) or re.match(r"clk(buf|load)_", name):
        return "clock"
    if re.match(r"s?e?df", cell):
        return "flop"
    return "logic"


def rate(name, pin):
    key = f"{name}.{pin}"
    if key not in activity:
        fail(f"no activity for {key}")
    return activity[key]


def clock_gate_of(name):
    net = pins[name].get("CLK", "")
    for _ in range(64):
        if net not in driver:
            return None
        source, pin = driver[net]
        if pin == "GCLK":
            return source
        if not re.match(r"sky130_fd_sc_hd__(clk)?(buf|inv)_", cells.get(source, "")):
            return None
        net = pins[source].get("A", "")
    return None


def register_group(name):
    base = re.sub(r"\$_[A-Z0-9_]*_$", "", name)
    return re.sub(r"\[\d+\]$", "", base)


def merged(group):
    return re.sub(r"\[\d+\]", "[*]", group)


totals = collections.Counter()
counts = collections.Counter()
groups = collections.defaultdict(lambda: {"kind": "", "bits": 0, "flop_w": 0.0, "hold_w": 0.0, "gate_w": 0.0,
                                           "load": [], "change": [], "gates": set()})
macro_clock = {}
for name, watts in power.items():
    kind = kind_of(name)
    if kind == "macro":
        macro_clock[name] = rate(name, "clk0")[0] / 2 / cycles_per_s
    if kind != "flop":
        totals[kind] += watts
        counts[kind] += 1
        continue
    gate = clock_gate_of(name)
    enabled = "$_DFFE" in name or "$_SDFFE" in name
    sort = "gated" if gate else "enable" if enabled else "plain"
    totals[sort] += watts
    counts[sort] += 1
    group = groups[register_group(name)]
    group["kind"] = sort
    group["bits"] += 1
    group["flop_w"] += watts
    group["change"].append(rate(name, "Q")[0] / cycles_per_s)
    if sort == "plain":
        group["load"].append(1.0)
        continue
    if gate:
        group["gates"].add(gate)
        group["load"].append(rate(gate, "GCLK")[0] / 2 / cycles_per_s)
        continue
    # the hold term of the cell that drives D gives the enable: the select of a mux, or the pin that is
    # and-ed with Q in an and-or cell; other shapes leave the loads unknown
    source = driver.get(pins[name].get("D", ""), (None, None))[0]
    output = pins[name].get("Q")
    source_pins = pins.get(source, {})
    source_cell = cells.get(source, "")
    if source_cell.startswith("sky130_fd_sc_hd__mux2_") and output in (source_pins["A0"], source_pins["A1"]):
        duty = rate(source, "S")[1]
        group["load"].append(duty if source_pins["A0"] == output else 1.0 - duty)
        group["hold_w"] += power.get(source, 0.0)
    elif re.match(r"sky130_fd_sc_hd__a2+1?o_", source_cell):
        partners = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}
        held = [pin for pin, net in source_pins.items() if net == output and pin in partners]
        if held:
            group["load"].append(1.0 - rate(source, partners[held[0]])[1])
            group["hold_w"] += power.get(source, 0.0)
for group in groups.values():
    group["gate_w"] = sum(power.get(gate, 0.0) for gate in group["gates"])

macros = counts["macro"]
allowance = sum(macro_mw[cells[name]] for name in power if cells[name] in macro_mw)
rows = [
    (f"SRAM allowance, {macros} macros (specification)", allowance),
    ("SRAM clock pins", totals["macro"] * 1e3),
    ("combinational cells", totals["logic"] * 1e3),
    (f"enable registers held by a multiplexer ({counts['enable']})", totals["enable"] * 1e3),
    (f"registers behind clock gates ({counts['gated']})", totals["gated"] * 1e3),
    (f"other flip-flops ({counts['plain']})", totals["plain"] * 1e3),
    (f"clock buffers and inverters ({counts['clock']})", totals["clock"] * 1e3),
    (f"clock gates ({counts['gate']})", totals["gate"] * 1e3),
    (f"spare cells ({counts['spare']})", totals["spare"] * 1e3),
]
spare_leakage = sum(leakage[name] for name in power if kind_of(name) == "spare")
total = sum(value for _, value in rows)


def mean(values):
    return f"{sum(values) / len(values):.4f}" if values else "-"


with open(table_path, "w") as table:
    table.write("| group | mW |\n|---|---|\n")
    for label, value in rows:
        table.write(f"| {label} | {value:.2f} |\n")
    table.write(f"| total | {total:.2f} |\n\n")
    table.write(f"spare cells: {totals['spare'] * 1e6:.4f} uW, of which leakage {spare_leakage * 1e6:.4f} uW\n\n")

    table.write("| macro | clock edges per cycle |\n|---|---|\n")
    for name in sorted(macro_clock):
        table.write(f"| {name} | {macro_clock[name]:.4f} |\n")
    table.write("\n")

    # register groups of both kinds, merged over generate indices
    summary = collections.defaultdict(lambda: {"kind": "", "groups": 0, "bits": 0, "flop_w": 0.0, "hold_w": 0.0,
                                              "gate_w": 0.0, "load": [], "change": []})
    for name, group in groups.items():
        row = summary[(merged(name), group["kind"])]
        row["kind"] = group["kind"]
        row["groups"] += 1
        row["bits"] += group["bits"]
        for key in ("flop_w", "hold_w", "gate_w"):
            row[key] += group[key]
        row["load"] += group["load"]
        row["change"] += group["change"]
    table.write("| register group | kind | groups | bits | loads per cycle | changes per cycle | flops mW | hold muxes mW | gates mW |\n")
    table.write("|---|---|---|---|---|---|---|---|---|\n")
    # registers without an enable are listed from eight bits
    listed = [item for item in summary.items() if item[1]["kind"] != "plain" or item[1]["bits"] >= 8 * item[1]["groups"]]
    for (name, kind), row in sorted(listed, key=lambda item: -(item[1]["flop_w"] + item[1]["hold_w"])):
        table.write(f"| {name} | {kind} | {row['groups']} | {row['bits']} | {mean(row['load'])} | "
                    f"{mean(row['change'])} | {row['flop_w'] * 1e3:.3f} | {row['hold_w'] * 1e3:.3f} | "
                    f"{row['gate_w'] * 1e3:.3f} |\n")

with open(detail_path, "w") as detail:
    detail.write("group\tkind\tbits\tloads_per_cycle\tchanges_per_cycle\tflops_mw\thold_muxes_mw\tgates_mw\n")
    for name in sorted(groups):
        group = groups[name]
        detail.write(f"{name}\t{group['kind']}\t{group['bits']}\t{mean(group['load'])}\t{mean(group['change'])}\t"
                     f"{group['flop_w'] * 1e3:.4f}\t{group['hold_w'] * 1e3:.4f}\t{group['gate_w'] * 1e3:.4f}\n")

# spares hold their inputs still, so their power is leakage of a few nW
print(f"power_groups: total {total:.2f} mW, {len(groups)} register groups, {counts['spare']} spare cells "
      f"{totals['spare'] * 1e6:.4f} uW of which leakage {spare_leakage * 1e6:.4f} uW, table in {table_path}")
