#!/usr/bin/env python3
# Power record of a level

import argparse
import collections
import math
import pathlib
import re
import sys
import tomllib

# Register groups
# Each group is a label, patterns on the register name (the instance name up to its first "$")
# and the load-share keys that measure it. In a pattern "*" matches any text and every other
# character, brackets included, stands for itself. A flop goes to the first group that matches;
# after this list come one group per unit for its other flops, then the flow's own flops.
REGISTER_GROUPS = [
    ("linked bitmap of u_dequeue",
     ["u_dequeue.g_linked[*].bits[*]", "u_dequeue.g_linked[*].g_word[*].word_bits[*]"],
     ["dequeue_linked_b0", "dequeue_linked_b1", "dequeue_linked_b2", "dequeue_linked_b3"]),
    ("free bitmaps of u_alloc",
     ["u_alloc.g_bank[*].free_bits[*]", "u_alloc.g_bank[*].g_group[*].word_bits[*]"],
     ["alloc_free_b0", "alloc_free_b1", "alloc_free_b2", "alloc_free_b3"]),
    ("candidates of u_alloc",
     ["u_alloc.g_bank[*].candidate*"],
     ["alloc_candidate_b0", "alloc_candidate_b1", "alloc_candidate_b2", "alloc_candidate_b3"]),
    ("slot bits of u_scheduler",
     ["u_scheduler.g_slot[*].g_used.ready_bit", "u_scheduler.g_slot[*].g_used.flight_bit"],
     ["scheduler_slots"]),
    ("counters of u_regs",
     ["u_regs.accepted_count*", "u_regs.dropped_count*", "u_regs.sent_count*", "u_regs.batch_count*",
      "u_regs.g_counter[*].low*", "u_regs.g_counter[*].high*"],
     ["regs_accepted", "regs_dropped", "regs_sent", "regs_batches"]),
    ("answer of u_regs",
     ["u_regs.rdata_q*", "u_regs.err_q*"],
     ["regs_read_data"]),
    ("control of u_regs",
     ["u_regs.ctrl*", "u_regs.scratch*"],
     ["regs_ctrl_scratch"]),
    ("sequencer of u_mbist",
     ["u_mbist.running", "u_mbist.element*", "u_mbist.write", "u_mbist.background", "u_mbist.address*",
      "u_mbist.small_enable", "u_mbist.start_previous"],
     ["mbist_sequencer"]),
    ("compare flags of u_mbist",
     ["u_mbist.check_*", "u_mbist.compare_*"],
     ["mbist_compare"]),
    ("read summaries of u_mbist",
     ["u_mbist.any_one*", "u_mbist.any_zero*"],
     ["mbist_read_summary"]),
    ("results of u_mbist",
     ["u_mbist.fail_flags*", "u_mbist.done_flag"],
     ["mbist_results"]),
    ("TCK synchroniser of u_mbist", ["u_mbist.u_tck_sync.*"], []),
    ("link queues", ["u_link_queue*"], []),
    ("pass-through", ["u_passthru.*"], []),
]

FLOW_GROUPS = [
    ("spare flops", ["spare*"], []),
    ("scan lock-up latches", ["scan_lockup_*"], []),
    ("top-level flops", ["running", "port_open", "datapath_rst_n"], []),
]

KINDS = ["flops", "clock gates", "clock buffers", "port buffers", "other buffers", "hold buffers",
         "logic", "macros"]

CELL_FAMILIES = [
    ("macro", re.compile(r"fakeram|fakeregfile")),
    ("flop", re.compile(r"DFF|SDF|DHL|DLL")),
    ("gate", re.compile(r"ICG")),
    ("buffer", re.compile(r"BUF|HB")),
    ("inverter", re.compile(r"INV|CKINV")),
    ("physical", re.compile(r"FILLER|DECAP|TAPCELL")),
    ("combinational", re.compile(r"A2O1A1|O2A1O1|AND|NAND|OR|NOR|XOR|XNOR|AO|OA|MAJ|FA|HA|TIE")),
]

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
SUPPLY_NAMES = {"VDD", "VSS", "VPWR", "VGND"}
CLOCK_PORTS = ["clk", "hclk", "tck"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_ORIGINS = {"port": "from a clock port", "tied": "tied off", "logic": "from logic",
                 "undriven": "not driven", "loop": "in a loop of buffers"}


def fail(message):
    print(f"power_record: error: {message}", file=sys.stderr)
    sys.exit(1)


def warn(message):
    print(f"power_record: warning: {message}", file=sys.stderr)


def progress(message):
    print(f"power_record: {message}", flush=True)


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def family(cell):
    base = re.sub(r"_ASAP7_\w+$", "", cell)
    for name, pattern in CELL_FAMILIES:
        if pattern.match(base):
            return name
    return None


def name_unit(instance):
    match = re.match(r"(u_[A-Za-z0-9_]+)\.", instance)
    return match.group(1) if match else None


def name_pattern(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def percent(share):
    return "—" if share is None else f"{100 * share:.2f}"


def key_list(keys):
    if not keys:
        return "—"
    numbered = [re.fullmatch(r"(.*?)(\d+)", key) for key in keys]
    if len(keys) > 2 and all(numbered) and len({match.group(1) for match in numbered}) == 1:
        numbers = [int(match.group(2)) for match in numbered]
        if numbers == list(range(numbers[0], numbers[0] + len(numbers))):
            return f"{keys[0]}..{numbers[-1]}"
    return ", ".join(keys)


def write_table(lines, header, rows, right):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).rjust(width) if column in right else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    lines += [border, line(header), border] + [line(row) for row in rows] + [border, ""]


def net_bits(position):
    # Parse one net expression of the netlist into its bits
    kind, value = kinds[position], values[position]
    if value == "{" and kind == "symbol":
        bits = []
        position += 1
        while True:
            part, position = net_bits(position)
            bits += part
            if values[position] == ",":
                position += 1
            elif values[position] == "}":
                return bits, position + 1
            else:
                fail(f"netlist: unexpected {values[position]!r} in a concatenation at line {line_of(position)}")
    if kind == "constant":
        return [None], position + 1
    if kind not in ("word", "escaped"):
        return [], position
    position += 1
    if values[position] == "[" and kinds[position] == "symbol":
        high = int(values[position + 1])
        if values[position + 2] == ":":
            low = int(values[position + 3])
            position += 5
        else:
            low = high
            position += 3
        step = -1 if high >= low else 1
        return [f"{value}[{bit}]" for bit in range(high, low + step, step)], position
    if value in vectors:
        high, low = vectors[value]
        step = -1 if high >= low else 1
        return [f"{value}[{bit}]" for bit in range(high, low + step, step)], position
    return [value], position


def line_of(position):
    return netlist_text.count("\n", 0, offsets[position]) + 1


def expect(position, symbol):
    if values[position] != symbol or kinds[position] != "symbol":
        fail(f"netlist: expected {symbol!r} at line {line_of(position)}, found {values[position]!r}")
    return position + 1


def canonical(net):
    while net in aliases:
        net = aliases[net]
    return net


def clock_source(net):
    # Follow a clock pin back through buffers and inverters
    for step in range(64):
        if net in input_ports:
            return "port"
        driver = drivers.get(net)
        if not driver:
            return "undriven"
        instance, pin = driver[0]
        cell_family = families[instance]
        if cell_family == "gate" and pin == "GCLK":
            return "gate"
        if cell_family in ("buffer", "inverter"):
            net = pin_nets[instance].get("A")
            continue
        return "tied" if netlist_cells[instance].startswith("TIE") else "logic"
    return "loop"


def share_figures(group_keys):
    if load_shares is None or not group_keys:
        return None, None, None, None
    present = [key for key in group_keys if key in load_shares]
    if not present:
        return None, None, None, None
    whole_flops = sum(load_shares[key]["all"][0] for key in present)
    whole = sum(load_shares[key]["all"][0] * load_shares[key]["all"][1] for key in present) / max(whole_flops, 1)
    words = []
    for key in present:
        entries = load_shares[key]
        words += [entries[word][1] for word in entries if word != "all"] or [entries["all"][1]]
    return whole, sum(words) / len(words), max(words), whole_flops


# Read the command line
parser = argparse.ArgumentParser(description="Write the power record of one level as reStructuredText.")
parser.add_argument("--instances", required=True, help="per-instance power table (TSV, watts)")
parser.add_argument("--netlist", required=True, help="routed netlist of the same layout")
parser.add_argument("--load-share", help="simulator log with load_share and gate_share lines")
parser.add_argument("--limits", help="sign-off limits file; its power.macro_mw estimates are added in the summary")
parser.add_argument("--title", required=True, help="heading of the record")
parser.add_argument("--out", required=True, help="reStructuredText file to write")
options = parser.parse_args()

# Read the power table
table_text = read_text(options.instances)
table_lines = table_text.splitlines()
if not table_lines or table_lines[0].split("\t") != COLUMNS:
    fail(f"{options.instances}: header is not {' '.join(COLUMNS)}")
power = {}
cells = {}
table_sum = 0.0
for number, text in enumerate(table_lines[1:], start=2):
    fields = text.split("\t")
    if len(fields) != len(COLUMNS):
        fail(f"{options.instances}:{number}: {len(fields)} columns instead of {len(COLUMNS)}")
    instance, cell = fields[0], fields[1]
    try:
        internal, switching, leakage, total = (float(field) for field in fields[2:])
    except ValueError:
        fail(f"{options.instances}:{number}: a power column is not a number")
    if not all(math.isfinite(value) and value >= 0 for value in (internal, switching, leakage, total)):
        fail(f"{options.instances}:{number}: a power column is negative or not finite")
    if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
        fail(f"{options.instances}:{number}: total_w is not the sum of its parts")
    if not instance or instance in power:
        fail(f"{options.instances}:{number}: instance {instance!r} is empty or repeated")
    power[instance] = total
    cells[instance] = cell
    table_sum += total
progress(f"read {len(power)} instances, {table_sum * 1e3:.3f} mW, from {options.instances}")

# Tokenize the netlist
netlist_text = read_text(options.netlist)
token = re.compile(r"\s*(?:(?P<comment>//[^\n]*|/\*.*?\*/)|\\(?P<escaped>\S+)|(?P<word>[A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(?P<number>\d+)"
                   r"|(?P<symbol>[()\[\]{}:;,.=#])|(?P<other>\S))", re.S)
kinds, values, offsets = [], [], []
for match in token.finditer(netlist_text):
    kind = match.lastgroup
    if kind == "comment":
        continue
    if kind == "other":
        kinds.append(kind)
        offsets.append(match.start(kind))
        fail(f"netlist: unexpected character {match.group(kind)!r} at line {line_of(len(offsets) - 1)}")
    kinds.append(kind)
    values.append(match.group(kind))
    offsets.append(match.start(kind))
kinds.append("end")
values.append("")
offsets.append(len(netlist_text))

# Parse the netlist statements
ports = {}
vectors = {}
aliases = {}
connections = {}
netlist_cells = {}
modules = 0
position = 0
while kinds[position] != "end":
    kind, value = kinds[position], values[position]
    if kind == "word" and value == "module":
        modules += 1
        while values[position] != ";":
            position += 1
        position += 1
    elif kind == "word" and value == "endmodule":
        position += 1
    elif kind == "word" and value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
        position += 1
        width = None
        if values[position] == "[":
            width = (int(values[position + 1]), int(values[position + 3]))
            position = expect(position + 4, "]")
        while values[position] != ";":
            if kinds[position] in ("word", "escaped"):
                name = values[position]
                if width:
                    vectors[name] = width
                if value in ("input", "output", "inout"):
                    ports[name] = value
            elif values[position] != ",":
                fail(f"netlist: unexpected {values[position]!r} in a declaration at line {line_of(position)}")
            position += 1
        position += 1
    elif kind == "word" and value == "assign":
        left, position = net_bits(position + 1)
        position = expect(position, "=")
        right, position = net_bits(position)
        position = expect(position, ";")
        if len(left) != len(right):
            fail(f"netlist: assign of {len(right)} bits to {len(left)} at line {line_of(position - 1)}")
        for target, source in zip(left, right):
            if target is not None and source is not None and canonical(target) != canonical(source):
                aliases[canonical(target)] = canonical(source)
    elif kind in ("word", "escaped") and kinds[position + 1] in ("word", "escaped"):
        cell, instance = value, values[position + 1]
        position = expect(position + 2, "(")
        pins = []
        while values[position] != ")":
            position = expect(position, ".")
            pin = values[position]
            position = expect(position + 1, "(")
            bits, position = net_bits(position)
            position = expect(position, ")")
            pins += [(pin, bit) for bit in bits if bit is not None]
            if values[position] == ",":
                position += 1
        position = expect(position + 1, ";")
        if instance in connections:
            fail(f"netlist: instance {instance} appears twice")
        connections[instance] = pins
        netlist_cells[instance] = cell
    else:
        fail(f"netlist: cannot parse the statement at line {line_of(position)}, starting {value!r}")
if modules != 1:
    fail(f"netlist: {modules} modules; a flat netlist of one module is expected")

# Connect pins to nets
input_ports = set()
output_ports = set()
for name, direction in ports.items():
    if name in vectors:
        high, low = vectors[name]
        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    else:
        bits = [name]
    for bit in bits:
        (input_ports if direction == "input" else output_ports).add(canonical(bit))
drivers = collections.defaultdict(list)
sinks = collections.defaultdict(list)
pin_nets = {}
outputs = {}
families = {}
for instance, pins in connections.items():
    cell_family = family(netlist_cells[instance])
    families[instance] = cell_family
    pin_nets[instance] = {}
    outputs[instance] = []
    for pin, net in pins:
        if pin in SUPPLY_NAMES or net in SUPPLY_NAMES:
            continue
        net = canonical(net)
        pin_nets[instance][pin] = net
        if pin in OUTPUT_PINS or (cell_family == "macro" and pin.endswith("_out")):
            drivers[net].append((instance, pin))
            outputs[instance].append(net)
        else:
            sinks[net].append((instance, pin))
progress(f"read {len(connections)} instances and {len(set(drivers) | set(sinks))} nets from {options.netlist}")

# Match the power table to the netlist
physical = {instance for instance in power if family(cells[instance]) == "physical"}
netlist_physical = {instance for instance in connections if families[instance] == "physical"}
missing = sorted(instance for instance in power if instance not in connections and instance not in physical)
extra = sorted(instance for instance in connections if instance not in power and instance not in netlist_physical)
for instance in missing[:10]:
    warn(f"power-table instance {instance} is not in the netlist")
if missing:
    fail(f"{len(missing)} instances of the power table are not in the netlist")
for instance in power:
    if instance in connections and netlist_cells[instance] != cells[instance]:
        fail(f"instance {instance} is {cells[instance]} in the power table and {netlist_cells[instance]} in the netlist")
if extra:
    warn(f"{len(extra)} netlist instances are not in the power table, for example {extra[0]}")
physical_power = sum(power[instance] for instance in physical)
if physical_power > 0:
    warn(f"fill, tap and decap cells draw {physical_power * 1e3:.6f} mW")
progress(f"matched {len(power) - len(physical)} instances; fill, tap and decap: {len(physical)} in the power table, "
         f"{len(netlist_physical)} in the netlist")

# Trace the clock network
clock_cells = set()
for port in CLOCK_PORTS:
    if canonical(port) not in input_ports:
        fail(f"netlist: clock port {port} is not an input")
queue = collections.deque((canonical(port), False) for port in CLOCK_PORTS)
clock_nets = {canonical(port) for port in CLOCK_PORTS}
below_gate = set()
while queue:
    net, gated = queue.popleft()
    for instance, pin in sinks.get(net, []):
        cell_family = families[instance]
        if cell_family in ("buffer", "inverter") and pin == "A":
            clock_cells.add(instance)
            if gated:
                below_gate.add(instance)
            following = pin_nets[instance].get("Y")
            following_gated = gated
        elif cell_family == "gate" and pin == "CLK":
            following = pin_nets[instance].get("GCLK")
            following_gated = True
        else:
            continue
        if following and following not in clock_nets:
            clock_nets.add(following)
            queue.append((following, following_gated))
progress(f"traced {len(clock_nets)} clock nets and {len(clock_cells)} clock buffers and inverters "
         f"from {', '.join(CLOCK_PORTS)}")

# Classify each instance by kind
kind_of = {}
for instance, cell in cells.items():
    if instance in physical:
        continue
    cell_family = family(cell)
    nets = pin_nets[instance]
    if cell_family == "macro":
        kind = "macros"
    elif cell_family == "flop":
        kind = "flops"
    elif cell_family == "gate":
        kind = "clock gates"
    elif instance in clock_cells:
        kind = "clock buffers"
    elif re.fullmatch(r"hold\d+", instance) and cell_family == "buffer":
        kind = "hold buffers"
    elif cell_family == "buffer" and (nets.get("A") in input_ports or nets.get("Y") in output_ports
                                      or re.fullmatch(r"(input|output)\d+", instance)):
        kind = "port buffers"
    elif cell_family == "buffer":
        kind = "other buffers"
    elif cell_family in ("inverter", "combinational"):
        kind = "logic"
    else:
        fail(f"cannot classify instance {instance} of cell {cell}")
    kind_of[instance] = kind

# Attribute each instance to a unit
# An unnamed cell goes to the unit that most of the first named instances in its fan-out belong
# to; the search passes through further unnamed cells, flops included.
unit_of = {}
searched = 0
for instance, kind in kind_of.items():
    unit = name_unit(instance)
    if unit:
        unit_of[instance] = unit
        continue
    if kind in ("clock buffers", "clock gates"):
        unit_of[instance] = "clock tree"
        continue
    if kind == "port buffers":
        unit_of[instance] = "ports"
        continue
    searched += 1
    reached = collections.Counter()
    seen = {instance}
    queue = collections.deque([instance])
    while queue:
        current = queue.popleft()
        for net in outputs[current]:
            for sink, pin in sinks.get(net, []):
                if sink in seen:
                    continue
                seen.add(sink)
                sink_unit = name_unit(sink)
                if sink_unit:
                    reached[sink_unit] += 1
                else:
                    queue.append(sink)
    unit_of[instance] = min(reached, key=lambda name: (-reached[name], natural(name))) if reached else "top"
progress(f"attributed {searched} unnamed cells by their fan-out, "
         f"{sum(1 for instance in unit_of if unit_of[instance] == 'top')} of them to top")

# Sum power by unit and kind
matrix = collections.defaultdict(float)
kind_power = collections.defaultdict(float)
kind_count = collections.Counter()
for instance, kind in kind_of.items():
    matrix[unit_of[instance], kind] += power[instance]
    kind_power[kind] += power[instance]
    kind_count[kind] += 1
units = sorted({unit for unit, kind in matrix if unit.startswith("u_")}, key=natural)
units += [unit for unit in ("clock tree", "ports", "top") if any((unit, kind) in matrix for kind in KINDS)]
matrix_sum = sum(matrix.values())
if abs(matrix_sum + physical_power - table_sum) > 1e-3 * table_sum:
    fail(f"the units add up to {matrix_sum * 1e3:.3f} mW, the power table to {table_sum * 1e3:.3f} mW")

# Trace the flops' clock pins
flops = sorted((instance for instance, kind in kind_of.items() if kind == "flops"), key=natural)
clock_of = {instance: clock_source(pin_nets[instance].get("CLK")) for instance in flops}
sources = collections.Counter(clock_of.values())
progress(f"traced the clocks of {len(flops)} flops: " + ", ".join(f"{count} {source}" for source, count in sorted(sources.items())))

# Read the load-share log
load_shares = None
gate_shares = None
if options.load_share:
    load_shares = {}
    gate_shares = {}
    for number, text in enumerate(read_text(options.load_share).splitlines(), start=1):
        fields = text.split()
        if not fields or fields[0] not in ("load_share", "gate_share"):
            continue
        where = f"{options.load_share}:{number}"
        if fields[0] == "load_share" and len(fields) == 6 and (fields[2] == "all" or fields[2].isdigit()) \
                and all(field.isdigit() for field in fields[3:]):
            flop_count, changes, cycles = (int(field) for field in fields[3:])
            word = fields[2] if fields[2] == "all" else int(fields[2])
            entries = load_shares.setdefault(fields[1], {})
            if word in entries:
                fail(f"{where}: {fields[1]} word {word} appears twice")
            if cycles == 0 or changes > cycles:
                fail(f"{where}: {changes} changes in {cycles} cycles")
            entries[word] = (flop_count, changes / cycles)
        elif fields[0] == "gate_share" and len(fields) == 5 and all(field.isdigit() for field in fields[2:]):
            word, opened, cycles = (int(field) for field in fields[2:])
            entries = gate_shares.setdefault(fields[1], {})
            if word in entries:
                fail(f"{where}: {fields[1]} word {word} appears twice")
            if cycles == 0 or opened > cycles:
                fail(f"{where}: open on {opened} of {cycles} cycles")
            entries[word] = opened / cycles
        else:
            fail(f"{where}: cannot parse {text.strip()!r}")
    for key, entries in load_shares.items():
        if "all" not in entries:
            fail(f"{options.load_share}: {key} has no line for the whole group")
    progress(f"read {len(load_shares)} load-share groups and {len(gate_shares)} candidate enables from {options.load_share}")

# Assign flops to register groups
flop_units = sorted({name_unit(instance) for instance in flops if name_unit(instance)}, key=natural)
groups = REGISTER_GROUPS + [(f"other flops of {unit}", [f"{unit}.*"], []) for unit in flop_units] + FLOW_GROUPS
compiled = [[name_pattern(pattern) for pattern in patterns] for label, patterns, keys in groups]
members = collections.defaultdict(list)
unmatched = []
for instance in flops:
    register = instance.split("$", 1)[0]
    for index, patterns in enumerate(compiled):
        if any(pattern.fullmatch(register) for pattern in patterns):
            members[index].append(instance)
            break
    else:
        unmatched.append(instance)
for instance in unmatched:
    warn(f"flop {instance} matches no register group")
if unmatched:
    fail(f"{len(unmatched)} flops match no register group")
if sum(len(group) for group in members.values()) != len(flops) or len(flops) != kind_count["flops"]:
    fail("the register groups do not add up to the flops of the power table")
progress(f"placed {len(flops)} flops in {len(members)} register groups")

# Check the load-share keys
notes = []
used_keys = {key for label, patterns, keys in groups for key in keys}
if load_shares is not None:
    for key in sorted(used_keys - set(load_shares)):
        warn(f"load-share key {key} is not in the log")
        notes.append(f"The log has no line for ``{key}``.")
    for key in sorted(set(load_shares) - used_keys):
        warn(f"load-share key {key} of the log belongs to no register group")
        notes.append(f"The log's ``{key}`` belongs to no register group.")

# Build the register-group rows
group_rows = []
for index, (label, patterns, keys) in enumerate(groups):
    group = members.get(index, [])
    if not group and index >= len(REGISTER_GROUPS):
        continue
    gated = sum(1 for instance in group if clock_of[instance] == "gate")
    whole, mean, largest, logged_flops = share_figures(keys)
    if logged_flops is not None and logged_flops != len(group):
        warn(f"{label}: the log counts {logged_flops} flops, the netlist {len(group)}")
        notes.append(f"For {label} the log counts {logged_flops} flops and the netlist {len(group)}.")
    if keys and load_shares is None:
        whole_text = "not measured"
    else:
        whole_text = percent(whole)
    group_rows.append([label, len(group), gated, milliwatts(sum(power[instance] for instance in group)),
                       whole_text, percent(mean), percent(largest), key_list(keys)])
gated_flops = [instance for instance in flops if clock_of[instance] == "gate"]
ungated_flops = [instance for instance in flops if clock_of[instance] != "gate"]
group_rows.append(["total", len(flops), len(gated_flops), milliwatts(kind_power["flops"]), "", "", "", ""])

# Write the record
script = pathlib.Path(__file__).resolve()
try:
    script_name = str(script.relative_to(script.parents[1]))
except ValueError:
    script_name = sys.argv[0]
lines = [options.title, "=" * len(options.title), ""]
lines += [f"These tables are generated by ``{script_name}``; edit the script or its inputs, not this file.",
          "Inputs:", ""]
lines += [f"- power table: ``{options.instances}``", f"- netlist: ``{options.netlist}``"]
if options.load_share:
    lines.append(f"- load-share log: ``{options.load_share}``")
if options.limits:
    lines.append(f"- limits: ``{options.limits}``")
lines.append("")

# Write the unit and kind table
lines += ["Power by unit and kind", "----------------------", "", "In mW.", ""]
rows = []
for unit in units:
    row = [unit] + [milliwatts(matrix[unit, kind]) if (unit, kind) in matrix else "" for kind in KINDS]
    rows.append(row + [milliwatts(sum(matrix[unit, kind] for kind in KINDS))])
rows.append(["total"] + [milliwatts(kind_power[kind]) for kind in KINDS] + [milliwatts(matrix_sum)])
write_table(lines, ["unit"] + KINDS + ["total"], rows, set(range(1, len(KINDS) + 2)))
lines += [
    "Instances named ``u_NAME.…`` belong to unit ``u_NAME``; the SRAM wrappers (``u_desc*``, ``u_link*``, "
    "``u_ctx_*``) are units of their own. A cell without a unit in its name that is not a clock-tree or "
    "port buffer goes to the unit that most of the first named instances in its fan-out belong to, "
    "followed through further unnamed cells, or to ``top`` if it reaches none; unnamed clock buffers "
    "and clock gates form the row ``clock tree``, unnamed port buffers the row ``ports``. "
    "The row ``top`` thus holds cells whose fan-out reaches only ports or nothing, such as "
    "logic in front of output buffers, tie cells and spare cells.",
    "",
    f"Fill, tap and decap cells ({len(physical)} instances, {milliwatts(physical_power)} mW) are left out.",
    "",
    "Clock buffers are the buffers and inverters on the nets traced from the ports "
    + ", ".join(f"``{port}``" for port in CLOCK_PORTS)
    + " through buffers, inverters and clock gates. Port buffers are the other buffers on a top-level "
    "port and the cells named ``input…`` and ``output…``; hold buffers are those named ``hold`` and a "
    "number. Latches count as flops, and inverters off the clock network as logic.",
    "",
]

# Write the kind totals
lines += ["Power by kind", "-------------", ""]
rows = [[kind, kind_count[kind], milliwatts(kind_power[kind]), f"{100 * kind_power[kind] / matrix_sum:.2f}"]
        for kind in KINDS]
rows.append(["total", sum(kind_count.values()), milliwatts(matrix_sum), "100.00"])
write_table(lines, ["kind", "cells", "mW", "% of total"], rows, {1, 2, 3})

# Write the register groups
lines += ["Register groups", "---------------", ""]
write_table(lines, ["group", "flops", "gated", "mW", "loads %", "word mean %", "word max %", "load-share keys"],
            group_rows, {1, 2, 3, 4, 5, 6})
lines += [
    "A flop is gated when its clock pin leads back through buffers and inverters to the output of a "
    "clock gate. The power is that of the group's flops alone. The load columns give the share of "
    "workload cycles on which the group's value changes, measured on the RTL: for the whole group and, "
    "as mean and maximum, for its words. Where a group has several keys (one per bank or counter), "
    "the whole figure is their mean weighted by flops, not the share for all of them together, and the "
    "words of all keys count; a key without word lines counts as one word.",
    "",
]
if load_shares is None:
    lines += ["No load-share log was given, so no load share is shown.", ""]
for note in notes:
    lines += [f"- {note}"]
if notes:
    lines.append("")

# Write the summary
clock_network = kind_power["clock buffers"] + kind_power["clock gates"]
logic_power = matrix_sum - kind_power["macros"]
lines += ["Summary", "-------", ""]
rows = [
    ["total", milliwatts(matrix_sum)],
    ["macros", milliwatts(kind_power["macros"])],
    ["logic (total less macros)", milliwatts(logic_power)],
    ["logic: clock network (clock buffers and clock gates)", milliwatts(clock_network)],
    ["logic: flops", milliwatts(kind_power["flops"])],
    ["logic: rest", milliwatts(logic_power - clock_network - kind_power["flops"])],
    [f"flops, gated ({len(gated_flops)})", milliwatts(sum(power[instance] for instance in gated_flops))],
    [f"flops, not gated ({len(ungated_flops)})", milliwatts(sum(power[instance] for instance in ungated_flops))],
]

# Add the macro estimates of the limits file
# The per-instance table holds only what the macros' Liberty models give; sign-off adds the
# estimates of power.macro_mw on top, so they are shown apart and only when the file is given.
if options.limits:
    try:
        estimates = tomllib.loads(read_text(options.limits)).get("power", {}).get("macro_mw", {})
    except tomllib.TOMLDecodeError as error:
        fail(f"{options.limits}: {error}")
    macro_cells = collections.Counter(cells[instance] for instance, kind in kind_of.items() if kind == "macros")
    for cell in sorted(set(macro_cells) - set(estimates)):
        warn(f"{options.limits} has no power.macro_mw estimate for {cell}")
    estimate = sum(count * estimates.get(cell, 0.0) for cell, count in macro_cells.items()) * 1e-3
    rows += [[f"macro estimates of the limits file ({sum(macro_cells.values())} macros)", milliwatts(estimate)],
             ["total with the macro estimates", milliwatts(matrix_sum + estimate)]]
write_table(lines, ["figure", "mW"], rows, {1})
origins = collections.Counter(clock_of[instance] for instance in ungated_flops)
origin_texts = [f"{count} have a clock {CLOCK_ORIGINS[source]}" for source, count in sorted(origins.items())]
lines += ["Of the flops that are not gated, " + ", ".join(origin_texts) + ".", ""]

# Write the clock network
# Buffers below a clock gate stop with it, the trunk's run on every cycle.
trunk = [instance for instance in clock_cells if instance not in below_gate]
gates = [instance for instance, kind in kind_of.items() if kind == "clock gates"]
lines += ["Clock network", "-------------", ""]
rows = [
    ["clock trunk buffers (clk, hclk, tck)", len(trunk), milliwatts(sum(power[instance] for instance in trunk))],
    ["clock buffers below clock gates", len(below_gate), milliwatts(sum(power[instance] for instance in below_gate))],
    ["clock gates", len(gates), milliwatts(sum(power[instance] for instance in gates))],
]
write_table(lines, ["part", "cells", "mW"], rows, {1, 2})

# Write the candidate enables
if gate_shares:
    lines += ["Candidate clock-gate enables", "----------------------------", "",
              "Share of workload cycles on which a candidate enable is high, measured on the RTL.", ""]
    rows = [[name, len(entries), percent(sum(entries.values()) / len(entries)), percent(max(entries.values()))]
            for name, entries in sorted(gate_shares.items(), key=lambda item: natural(item[0]))]
    write_table(lines, ["enable", "words", "open mean %", "open max %"], rows, {1, 2, 3})

try:
    pathlib.Path(options.out).write_text("\n".join(lines).rstrip("\n") + "\n")
except OSError as error:
    fail(f"cannot write {options.out}: {error.strerror}")
progress(f"wrote {options.out}: total {matrix_sum * 1e3:.3f} mW, macros {kind_power['macros'] * 1e3:.3f} mW, "
         f"logic {logic_power * 1e3:.3f} mW")
