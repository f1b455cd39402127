import argparse
import collections
import re
import sys


def fail(message):
    print(f"stage_slack: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(prog="stage_slack.py")
parser.add_argument("signoff", help="sign-off folder")
parser.add_argument("--period", type=float, help="clk_core period the folder was timed at, ns (default: its own)")
parser.add_argument("--at", type=float, help="clk_core period to judge at, ns (default: the timed period)")
parser.add_argument("--margin", type=float, default=0.1, help="watch margin, ns")
parser.add_argument("--run", help="name of the run for the first line of each file (default: the folder)")
parser.add_argument("--table", required=True, help="table of slack by unit and stage")
parser.add_argument("--watch", required=True, help="endpoints within the margin of failing")
arguments = parser.parse_args()

path = f"{arguments.signoff}/timing/func/ss_100C_1v60/sta.tsv"
try:
    with open(path) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    fail(f"cannot read {path}: {error}")

# clocks, register clocks, constraints and setup rows
periods = {}
flop_clock = {}
macros = set()
port_clock = {}
max_delays = []
rows = []
for number, line in enumerate(lines, 1):
    fields = line.split("\t")
    kind = fields[0]
    if kind == "clock":
        try:
            periods[fields[1]] = float(fields[2])
        except (IndexError, ValueError):
            fail(f"{path} line {number} unread: {line}")
    elif kind == "sink":
        if len(fields) != 4 or not fields[2].endswith("/CLK"):
            fail(f"{path} line {number} unread: {line}")
        flop_clock[fields[2][:-len("/CLK")]] = fields[1]
    elif kind == "macro_pin":
        if len(fields) != 2 or "/" not in fields[1]:
            fail(f"{path} line {number} unread: {line}")
        macros.add(fields[1].rsplit("/", 1)[0])
    elif kind == "sdc" and len(fields) < 2:
        fail(f"{path} line {number} unread: {line}")
    elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-max" in fields:
        clocks = [field[len("clocks:"):] for field in fields if field.startswith("clocks:")]
        ports = [token[len("ports:"):] for token in fields[-1].split() if token.startswith("ports:")]
        if len(clocks) != 1 or not ports:
            fail(f"{path} line {number} unread: {line}")
        for port in ports:
            port_clock[port] = clocks[0]
    elif kind == "sdc" and fields[1] == "set_max_delay":
        try:
            bound = float(fields[-1])
            source = fields[fields.index("-from") + 1]
            target = fields[fields.index("-to") + 1] if "-to" in fields else ""
        except (ValueError, IndexError):
            fail(f"{path} line {number} unread: {line}")
        max_delays.append((source.split(), target.split(), bound, number, line))
    elif kind == "slack":
        try:
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise ValueError
            int(fields[3])
            slack = float(fields[4])
        except ValueError:
            fail(f"{path} line {number} unread: {line}")
        if fields[1] == "max" and fields[2] in ("setup", "output setup"):
            rows.append((fields[5], fields[6], slack, number, line))
if not rows:
    fail(f"{path} holds no setup rows")
if "clk_core" not in periods:
    fail(f"{path} defines no clk_core")

timed = periods["clk_core"]
if arguments.period is not None and abs(arguments.period - timed) > 0.0005:
    fail(f"{path} times clk_core at {timed:.3f} ns, not {arguments.period:.3f} ns")
judged = timed if arguments.at is None else arguments.at
hclk = periods.get("hclk")
change = judged - timed

# the constraints bound both crossings by the shorter period and the reset pins by half of clk_core, and a bound
# of any other form stops the script, since how it follows the period is unknown
reset_ports = set()
for sources, targets, bound, number, line in max_delays:
    if all(source.startswith("ports:") for source in sources) and not targets:
        if abs(bound - timed / 2) > 0.0005:
            fail(f"{path} line {number}: reset bound is not half of clk_core: {line}")
        reset_ports.update(source[len("ports:"):] for source in sources)
    elif sources[0].startswith("clocks:") and targets and targets[0].startswith("clocks:"):
        if hclk is None or abs(bound - min(timed, hclk)) > 0.0005:
            fail(f"{path} line {number}: crossing bound is not the shorter period: {line}")
    else:
        fail(f"{path} line {number}: no rule for this bound: {line}")

# clock of every hierarchy level that holds flip-flops of one clock
level_clocks = collections.defaultdict(set)
for instance, clock in flop_clock.items():
    parts = instance.split(".")
    for depth in range(1, len(parts)):
        level_clocks[".".join(parts[:depth])].add(clock)


def clock_of(pin):
    if "/" not in pin:
        return port_clock.get(pin)
    instance = pin.rsplit("/", 1)[0]
    if instance in flop_clock:
        return flop_clock[instance]
    parts = instance.split(".")
    for depth in range(len(parts) - 1, 0, -1):
        clocks = level_clocks.get(".".join(parts[:depth]))
        if clocks:
            return next(iter(clocks)) if len(clocks) == 1 else None
    return None


def shift_of(endpoint, startpoint, number, line):
    if startpoint in reset_ports:
        return "reset pin to its synchronizer", change / 2
    launch = clock_of(startpoint)
    capture = clock_of(endpoint)
    if launch is None or capture is None:
        fail(f"{path} line {number}: no clock found for {startpoint if launch is None else endpoint}: {line}")
    if launch != capture:
        return "clk_core and hclk crossing", min(judged, hclk) - min(timed, hclk)
    if launch != "clk_core":
        return f"{launch} to {capture}", 0.0
    # the SRAM Liberty times dout from the falling edge of clk0
    if "/" in startpoint and startpoint.rsplit("/", 1)[0] in macros:
        return "SRAM read to its capture register", change / 2
    if "/" not in startpoint or "/" not in endpoint:
        return "clk_core port (budget in ns)", change
    return "clk_core to clk_core", change


# units and stages, first match wins
lane = r"^u_core\.g_lane\[\d+\]\.u_lane\."
plan = [
    ("lane filter", [
        ("window load", lane + r"window_"),
        ("tap select", lane + r"fire_select"),
        ("products", lane + r"u_filter\.product_"),
        ("complex sum", lane + r"u_filter\.complex_"),
        ("accumulate", lane + r"u_filter\.sum_"),
        ("control", lane + r"u_filter\."),
    ]),
    ("lane update", [
        ("tap select", lane + r"(update|source)_select"),
        ("delay line", lane + r"(delay_line|u_delay_gate)"),
        ("product", lane + r"u_update\.product_"),
        ("tap write", lane + r"g_set\["),
        ("dither", lane + r"u_dither\."),
    ]),
    ("error unit", [
        ("squares and dispersion", r"^u_core\.u_error\.(dispersion_1|y_1_|valid_1|parity_1|symbol_1|shift_1|apply_1)"),
        ("product", r"^u_core\.u_error\.(product_|valid_2|shift_2|apply_2)"),
        ("step and rounding", r"^u_core\.u_error\.g_entry\[\d+\]\.value_"),
        ("queue", r"^u_core\.u_error\.(count|entry_apply|g_entry\[\d+\]\.u_entry_gate)"),
    ]),
    ("combiner", [("-", r"^u_core\.u_combiner\.")]),
    ("context control", [
        ("error sum", r"^u_core\.u_context\.(error_sum|u_sum_gate)"),
        ("end sum", r"^u_core\.u_context\.(end_sum|u_end_sum_gate)"),
        ("end power", r"^u_core\.u_context\.end_power"),
        ("others", r"^u_core\.u_context\."),
    ]),
    ("output queue", [
        ("entry gates", r"^u_core\.u_output\.g_entry\[\d+\]\.u_entry_gate"),
        ("entries and outputs", r"^(u_core\.u_output\.|sym_)"),
    ]),
    ("stager", [("-", r"^(u_core\.u_stager\.|ch_ready$)")]),
    ("tap store control", [("-", r"^u_core\.(u_tap_store|u_init)\.")]),
    ("issue control", [("-", r"^u_core\.u_issue\.")]),
    ("AHB slave and bridge", [
        ("slave", r"^(u_ahb_slave\.|ahb_)"),
        ("bridge", r"^u_bridge_core\."),
    ]),
    ("SRAM wrappers", [
        ("read capture", r"^(g_tap_bank\[\d+\]\.u_bank|u_context_bank)\.read_data"),
        ("macro inputs", r"^(g_tap_bank\[\d+\]\.u_bank|u_context_bank)\.u_sram/"),
        ("launch and gates", r"^(g_tap_bank\[\d+\]\.u_bank|u_context_bank)\."),
    ]),
]
patterns = [(unit, stage, re.compile(pattern)) for unit, stages in plan for stage, pattern in stages]


def register_of(pin):
    return re.sub(r"\$_[A-Z0-9_]+_(?=/|$)", "", pin)


def place_of(pin):
    name = register_of(pin)
    for unit, stage, pattern in patterns:
        if pattern.search(name):
            return unit, stage
    instance = name.rsplit("/", 1)[0] if "/" in name else name
    return "other", instance.rsplit(".", 1)[0] if "." in instance else "top level"


# worst row of each endpoint at the judged period
endpoints = {}
kinds = collections.Counter()
kind_change = {}
for endpoint, startpoint, slack, number, line in rows:
    kind, shift = shift_of(endpoint, startpoint, number, line)
    kinds[kind] += 1
    kind_change[kind] = shift
    if endpoint not in endpoints or slack + shift < endpoints[endpoint][0]:
        endpoints[endpoint] = (slack + shift, slack, startpoint, kind)

order = [(unit, stage) for unit, stages in plan for stage, _ in stages]
stages = collections.defaultdict(list)
for endpoint, entry in endpoints.items():
    place = place_of(endpoint)
    if place not in order:
        order.append(place)
    stages[place].append((entry[0], endpoint))

margin = arguments.margin
run = arguments.run or arguments.signoff
first = (f"made by scripts/stage_slack.py from {run}, timing/func/ss_100C_1v60/sta.tsv, setup at ss, clk_core timed "
         f"at {timed:.3f} ns and judged at {judged:.3f} ns, margin {margin:.3f} ns\n")

table = [("unit", "stage", "endpoints", "failing", f"within {margin:.3f} ns", "worst (ns)", "worst endpoint")]
for unit, stage in order:
    entries = sorted(stages[(unit, stage)])
    failing = sum(1 for slack, _ in entries if slack < 0)
    near = sum(1 for slack, _ in entries if 0 <= slack < margin)
    worst = (f"{entries[0][0]:+.3f}", register_of(entries[0][1])) if entries else ("-", "-")
    table.append((unit, stage, str(len(entries)), str(failing), str(near)) + worst)
slacks = [entry[0] for entry in endpoints.values()]
table.append(("total", "", str(len(slacks)), str(sum(1 for slack in slacks if slack < 0)),
              str(sum(1 for slack in slacks if 0 <= slack < margin)), f"{min(slacks):+.3f}", ""))
widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]

with open(arguments.table, "w") as output:
    output.write(first + "\n")
    for row in table:
        output.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    output.write("\nsetup rows by kind of path, and the change of their slack\n")
    for kind in sorted(kinds, key=lambda kind: -kinds[kind]):
        output.write(f"{kind:40} {kinds[kind]:6}  {kind_change[kind]:+.3f} ns\n")

watched = sorted((entry[0], endpoint) + entry[1:] for endpoint, entry in endpoints.items() if 0 <= entry[0] < margin)
with open(arguments.watch, "w") as output:
    output.write(first)
    output.write(f"slack_{judged:.3f}\tslack_{timed:.3f}\tunit\tstage\tendpoint\tstartpoint\n")
    for slack, endpoint, slack_timed, startpoint, kind in watched:
        unit, stage = place_of(endpoint)
        output.write(f"{slack:+.3f}\t{slack_timed:+.3f}\t{unit}\t{stage}\t{register_of(endpoint)}\t"
                     f"{register_of(startpoint)}\n")

print(f"stage_slack: {len(slacks)} endpoints at {judged:.3f} ns, {table[-1][3]} failing, {len(watched)} within "
      f"{margin:.3f} ns, table in {arguments.table}, list in {arguments.watch}")
