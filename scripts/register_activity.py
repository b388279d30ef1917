#!/usr/bin/env python3
# ============================================================================
# register_activity.py : load share of every register group
# ============================================================================

import argparse
import collections
import json
import re
import sys

# Enable cones are followed by recursion
sys.setrecursionlimit(100000)

TOP        = "ipm"
ROOTS      = {"bclk_root": "bclk", "aclk_root": "aclk", "adc_clk_root": "adc_clk", "dclk_root": "dclk"}
DOMAINS    = ["bclk", "aclk", "adc_clk", "dclk"]
GATE_CELLS = {"sg13g2_slgcp_1": ("CLK", "GATE", "GCLK")}

# Flip-flop types: enable, sync reset, async reset
# $sdffce resets only under its enable, so the enable alone is its load
# condition, while the reset of $sdffe acts on its own and adds to it.
FLIP_FLOPS = {
    "$dff":    (False, False, False),
    "$dffe":   (True,  False, False),
    "$adff":   (False, False, True),
    "$adffe":  (True,  False, True),
    "$sdff":   (False, True,  False),
    "$sdffe":  (True,  True,  False),
    "$sdffce": (True,  True,  False),
}
BITWISE   = {"$and", "$or", "$xor", "$xnor", "$not", "$mux", "$pos", "$buf"}
UNCOVERED = {"$dlatch", "$adlatch", "$sr", "$dffsr", "$dffsre", "$aldff", "$aldffe", "$ff", "$mem_v2"}

# Signals that the check counts by their RTL names
REFERENCES = {
    "turn_start":  ("turn_start_pulse", 0, 1),
    "bclk_reset":  ("bclk_rst_sync_n",  0, 0),
    "frame_start": ("u_fit_engine.at",  0, 1),
}
TURN_CYCLES  = 330
FRAME_CYCLES = 6
SHADOW_GROUP = "u_axi_registers.cfg_threshold"
FRAME_GROUP  = "u_fit_engine.query_slot"


def fail(message):
    print("register_activity: FAIL: " + message)
    sys.exit(1)


def parameter(cell, name):
    return int(cell["parameters"][name], 2)


# ============================================================================
# Netlist names
# ============================================================================
class Names:
    def __init__(self, module):
        self.wires = {name for name, net in module["netnames"].items() if not net["hide_name"]}
        self.aliases = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            width = len(net["bits"])
            offset = net.get("offset", 0)
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                index = offset + (width - 1 - position if net.get("upto") else position)
                scalar = width == 1 and offset == 0
                self.aliases[bit].append((net["hide_name"], name, index, scalar))
        for bit in self.aliases:
            self.aliases[bit].sort(key=lambda alias: (alias[0], alias[1].count("."), len(alias[1]), alias[1]))

    def named(self, bit, name):
        return any(alias[1] == name for alias in self.aliases.get(bit, []))

    def find(self, name, index):
        for bit, aliases in self.aliases.items():
            for alias in aliases:
                if alias[1] == name and alias[2] == index:
                    return bit
        fail(f"no net {name}[{index}] in the netlist")

    def public(self, bit):
        return [name if scalar else f"{name}[{index}]"
                for hidden, name, index, scalar in self.aliases.get(bit, []) if not hidden]

    def text(self, bit):
        if isinstance(bit, str):
            return "1'b" + bit
        hidden, name, index, scalar = self.aliases[bit][0]
        return name if scalar else f"{name}[{index}]"

    def verilog(self, bit):
        if isinstance(bit, str):
            return "1'b" + bit
        hidden, name, index, scalar = self.aliases[bit][0]
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
            name = "\\" + name + " "
        return name if scalar else f"{name}[{index}]"


def term(names, bit, polarity, verilog):
    text = names.verilog(bit) if verilog else names.text(bit)
    return text if polarity else "!" + text


# The group is the declared variable: indices are dropped, and so are the
# elements and fields of a struct array, which proc names one by one
def group_of(register, wires):
    base = re.sub(r"(\[[^\]]*\])+$", "", register)
    for cut in re.finditer(r"[.\[]", base):
        prefix = base[:cut.start()]
        if prefix in wires:
            return prefix
    return base


def unit_of(group):
    return group.split(".")[0] if "." in group else TOP


# Data inputs of the multiplexers in front of one bit, a few levels deep
def mux_cone(drivers, bit, depth=6):
    seen = set()
    frontier = [bit]
    for _ in range(depth):
        following = []
        for item in frontier:
            if isinstance(item, str) or item in seen:
                continue
            seen.add(item)
            source = drivers.get(item)
            if source is None or source[1]["type"] not in ("$mux", "$pmux"):
                continue
            connections = source[1]["connections"]
            width = len(connections["Y"])
            position = source[3]
            following.append(connections["A"][position])
            following += connections["B"][position::width]
        frontier = following
    return seen


# ============================================================================
# Enable copies
# ============================================================================
# Memory mapping gives each bit of a word its own copy of the write enable
# (a wide multiplexer of constants, ANDed with the address decode bit by
# bit). Bitwise logic is therefore compared as an expression, so that the
# copies share one counter and one row.
def negate(expression):
    if expression in ("0", "1"):
        return "1" if expression == "0" else "0"
    if expression[0] == "not":
        return expression[1]
    return ("not", expression)


class Logic:
    def __init__(self, drivers, names):
        self.drivers = drivers
        self.names = names
        self.memo = {}
        self.chosen = {}

    def expression(self, bit):
        if isinstance(bit, str):
            return bit
        if bit in self.memo:
            return self.memo[bit]
        result = ("net", bit)
        source = self.drivers.get(bit)
        if source is not None and source[1]["type"] in BITWISE:
            cell, position = source[1], source[3]
            width = len(cell["connections"]["Y"])
            inputs = [port for port in ("A", "B") if port in cell["connections"]]
            if all(len(cell["connections"][port]) == width for port in inputs):
                operands = [self.expression(cell["connections"][port][position]) for port in inputs]
                if cell["type"] == "$mux":
                    operands.append(self.expression(cell["connections"]["S"][0]))
                result = simplify(cell["type"], operands)
        self.memo[bit] = result
        return result

    # One net stands for every copy: the leaf if the copies are plain
    # buffers or inverters of one net, else the copy with the plainest name
    def offer(self, bit, polarity):
        expression = self.expression(bit)
        if not polarity:
            expression = negate(expression)
        if isinstance(expression, str):
            candidate = (expression, 1)
        elif expression[0] == "net":
            candidate = (expression[1], 1)
        elif expression[0] == "not" and expression[1][0] == "net":
            candidate = (expression[1][1], 0)
        else:
            candidate = (bit, polarity)
        current = self.chosen.get(expression)
        if current is None or self.rank(candidate) < self.rank(current):
            self.chosen[expression] = candidate

    def rank(self, candidate):
        bit, polarity = candidate
        if isinstance(bit, str):
            return (-1, 0, 0, bit, polarity)
        hidden, name, index, _ = self.names.aliases[bit][0]
        return (hidden, name.count("."), len(name), name, index, polarity)

    def signal(self, bit, polarity):
        expression = self.expression(bit)
        return self.chosen[expression if polarity else negate(expression)]


def simplify(kind, operands):
    if kind in ("$pos", "$buf"):
        return operands[0]
    if kind == "$not":
        return negate(operands[0])
    if kind == "$mux":
        low, high, select = operands
        if low == high or select == "0":
            return low
        if select == "1":
            return high
        if (low, high) == ("0", "1"):
            return select
        if (low, high) == ("1", "0"):
            return negate(select)
        return ("mux", select, low, high)
    first, second = sorted(operands, key=repr)
    if kind == "$and":
        if "0" in operands:
            return "0"
        if first == "1" or first == second:
            return second
        if second == "1":
            return first
    if kind == "$or":
        if "1" in operands:
            return "1"
        if first == "0" or first == second:
            return second
        if second == "0":
            return first
    return (kind, first, second)


# ============================================================================
# Flip-flops, their clocks and their load conditions
# ============================================================================
def flip_flop_slices(module, names):
    drivers = {}
    for cell_name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for position, bit in enumerate(cell["connections"][port]):
                    drivers[bit] = (cell_name, cell, port, position)
    logic = Logic(drivers, names)
    for cell in module["cells"].values():
        for port in ("EN", "SRST"):
            if cell["type"] in FLIP_FLOPS and port in cell["connections"]:
                logic.offer(cell["connections"][port][0], parameter(cell, port + "_POLARITY"))

    def clock_of(bit):
        for root, domain in ROOTS.items():
            if names.named(bit, root):
                return domain, None
        name, cell, port, _ = drivers.get(bit, (None, None, None, None))
        if cell is not None and cell["type"] in GATE_CELLS:
            clock_port, gate_port, gated_port = GATE_CELLS[cell["type"]]
            if port == gated_port:
                domain, gate = clock_of(cell["connections"][clock_port][0])
                if gate is None:
                    return domain, cell["connections"][gate_port][0]
        fail(f"clock net {names.text(bit)} reaches no clock root")

    slices = []
    unchanged = []
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in UNCOVERED:
            fail(f"{cell_name} is a {kind}, which the table does not cover")
        if kind not in FLIP_FLOPS:
            continue
        has_enable, has_sync_reset, has_async_reset = FLIP_FLOPS[kind]
        register = cell["attributes"].get("register")
        if register is None:
            fail(f"flip-flop {cell_name} carries no register name")
        clock = cell["connections"]["CLK"][0]
        if parameter(cell, "CLK_POLARITY") != 1:
            fail(f"{register} is clocked on the falling edge")
        domain, gate = clock_of(clock)

        # Load condition
        enable_text = []
        condition = []
        if gate is not None:
            enable_text.append("gate " + names.text(gate))
        if has_enable:
            enable, polarity = logic.signal(cell["connections"]["EN"][0], parameter(cell, "EN_POLARITY"))
            enable_text.append(term(names, enable, polarity, False))
            condition.append(term(names, enable, polarity, True))
            if kind == "$sdffe":
                reset, polarity = logic.signal(cell["connections"]["SRST"][0], parameter(cell, "SRST_POLARITY"))
                enable_text[-1] += " | " + term(names, reset, polarity, False)
                condition.append(term(names, reset, polarity, True))
        enable_text = " & ".join(enable_text) if enable_text else "-"
        condition = " || ".join(f"({item})" for item in condition) if condition else "1'b1"
        slices.append({
            "aliases": [names.public(bit) for bit in cell["connections"]["Q"]],
            "group": group_of(register, names.wires),
            "width": parameter(cell, "WIDTH"),
            "domain": domain,
            "clock": names.verilog(clock),
            "condition": condition,
            "enable": enable_text,
            "sync_reset": "y" if has_sync_reset else "n",
            "async_reset": "y" if has_async_reset else "n",
        })

        # A register that loads every cycle is also counted in the cycles
        # where D differs from Q, which bounds what an added enable can save
        if not has_enable and gate is None:
            q_bits = cell["connections"]["Q"]
            d_bits = cell["connections"]["D"]
            feedback = any(q_bit in mux_cone(drivers, d_bit) for q_bit, d_bit in zip(q_bits, d_bits))
            unchanged.append({
                "group": group_of(register, names.wires),
                "width": len(q_bits),
                "feedback": "feedback" if feedback else "-",
                "clock": names.verilog(clock),
                "condition": "{" + ", ".join(names.verilog(bit) for bit in reversed(d_bits)) + "} != {"
                             + ", ".join(names.verilog(bit) for bit in reversed(q_bits)) + "}",
            })
    return slices, unchanged


# ============================================================================
# Monitor
# ============================================================================
def monitor(arguments):
    design = json.load(open(arguments.json))
    module = design["modules"][TOP]
    names = Names(module)
    slices, unchanged = flip_flop_slices(module, names)

    counters = {}
    rows = []
    for item in slices:
        key = (item["clock"], item["condition"])
        if key not in counters:
            counters[key] = len(counters)
        item["counter"] = counters[key]
        rows.append(item)

    # Cycles of each domain, the check's reference signals and changes
    extra = []
    roots = {}
    for root, domain in ROOTS.items():
        bit = names.find(root, 0)
        roots[domain] = names.verilog(bit)
        extra.append(("cycles", domain, 0, names.verilog(bit), "1'b1", "-"))
    for label, (name, index, polarity) in REFERENCES.items():
        bit = names.find(name, index)
        extra.append(("reference", label, 0, roots["bclk"], term(names, bit, polarity, True), "-"))
    for item in unchanged:
        extra.append(("changes", item["group"], item["width"], item["clock"], item["condition"],
                      item["feedback"]))

    lines = ["", "  // Activity counters, one per clock and load condition"]
    total = len(counters) + len(extra)
    entries = [(number, clock, condition) for (clock, condition), number in counters.items()]
    entries += [(len(counters) + position, clock, condition)
                for position, (_, _, _, clock, condition, _) in enumerate(extra)]
    for number, clock, condition in entries:
        lines.append(f"  reg [63:0] activity_count_{number} = 64'd0;")
        lines.append(f"  always @(posedge {clock}) if ({condition}) "
                     f"activity_count_{number} <= activity_count_{number} + 64'd1;")
    lines.append("  final begin")
    for number, _, _ in entries:
        lines.append(f"    $display(\"ACTIVITY {number} %0d\", activity_count_{number});")
    lines.append("  end")

    text = open(arguments.netlist).read()
    start = text.find(f"module {TOP}(")
    end = text.find("\nendmodule", start)
    if start < 0 or end < 0:
        fail(f"no module {TOP} in {arguments.netlist}")
    with open(arguments.output, "w") as handle:
        handle.write(text[:end] + "\n".join(lines) + text[end:])

    with open(arguments.registers, "w") as handle:
        handle.write("kind\tgroup\twidth\tdomain\tenable\tsync_reset\tasync_reset\tcounter\n")
        for item in rows:
            handle.write("register\t" + "\t".join(str(item[key]) for key in
                                                  ("group", "width", "domain", "enable", "sync_reset",
                                                   "async_reset", "counter")) + "\n")
        for position, (kind, label, width, _, _, feedback) in enumerate(extra):
            handle.write(f"{kind}\t{label}\t{width}\t-\t{feedback}\t-\t-\t{len(counters) + position}\n")
    with open(arguments.names, "w") as handle:
        for item in rows:
            for aliases in item["aliases"]:
                for alias in aliases:
                    handle.write(f"{alias}\t{item['group']}\n")
    print(f"register_activity: {sum(item['width'] for item in rows)} flip-flops in {len(rows)} slices, "
          f"{len(counters)} load conditions, {total} counters")


# ============================================================================
# Table
# ============================================================================
def read_counts(path):
    counts = {}
    passed = False
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["ACTIVITY"] and len(fields) == 3:
            counts[int(fields[1])] = int(fields[2])
        if line.startswith("BENCH FAIL"):
            fail(f"{path}: {line.strip()}")
        if line.strip() == "BENCH PASS":
            passed = True
    if not passed:
        fail(f"{path}: the run did not print BENCH PASS")
    if not counts:
        fail(f"{path}: no activity counts")
    return counts


def check(rows, cycles, references):
    bclk = cycles["bclk"]
    turns = references["turn_start"]
    reset = references["bclk_reset"]
    frames = references["frame_start"]
    running = bclk - reset
    results = []

    def verdict(ok, text):
        results.append(("pass" if ok else "FAIL") + ": " + text)

    # Hand figures, within one turn for the start before the first marker
    verdict(abs(turns - running / TURN_CYCLES) <= 1,
            f"turn starts {turns} against {running} cycles out of reset / {TURN_CYCLES} = "
            f"{running / TURN_CYCLES:.1f}")
    verdict(abs(frames - running / FRAME_CYCLES) <= TURN_CYCLES / FRAME_CYCLES,
            f"frame starts {frames} against {running} cycles out of reset / {FRAME_CYCLES} = "
            f"{running / FRAME_CYCLES:.1f}")

    # The gated shadow bank also loads in every reset cycle
    shadow = [row for row in rows if row["group"] == SHADOW_GROUP]
    expected = turns + reset
    verdict(len(shadow) == 1 and shadow[0]["load_cycles"] == expected,
            f"{SHADOW_GROUP} loads {', '.join(str(row['load_cycles']) for row in shadow)} times, "
            f"once a turn and in every reset cycle: {turns} + {reset} = {expected}")
    frame = [row for row in rows if row["group"] == FRAME_GROUP]
    verdict(len(frame) == 1 and frame[0]["load_cycles"] == frames,
            f"{FRAME_GROUP} loads {', '.join(str(row['load_cycles']) for row in frame)} times, "
            f"once a frame: {frames}")
    return results


def table(arguments):
    counts = read_counts(arguments.log)
    slices = []
    extra = {}
    unchanged = []
    for line in list(open(arguments.registers))[1:]:
        kind, group, width, domain, enable, sync_reset, async_reset, counter = line.rstrip("\n").split("\t")
        if kind == "changes":
            unchanged.append((group, int(width), enable, int(counter)))
        if kind != "register":
            extra[kind + ":" + group] = int(counter)
            continue
        slices.append((group, int(width), domain, enable, sync_reset, async_reset, int(counter)))
    missing = [number for number in set(extra.values()) | {item[6] for item in slices} if number not in counts]
    if missing:
        fail(f"{len(missing)} counters missing from {arguments.log}")

    # A deliberately wrong mapping, which the check must refuse
    if arguments.wrong_mapping:
        numbers = sorted({item[6] for item in slices})
        following = {number: numbers[(position + 1) % len(numbers)] for position, number in enumerate(numbers)}
        slices = [item[:6] + (following[item[6]],) for item in slices]

    cycles = {domain: counts[extra["cycles:" + domain]] for domain in DOMAINS}
    references = {label: counts[extra["reference:" + label]] for label in REFERENCES}

    # Rows by group and load condition
    merged = {}
    for group, width, domain, enable, sync_reset, async_reset, counter in slices:
        key = (group, domain, enable, sync_reset, async_reset)
        row = merged.setdefault(key, {
            "group": group, "unit": unit_of(group), "domain": domain, "flip_flops": 0, "enable": enable,
            "cycles": cycles[domain], "load_cycles": counts[counter], "sync_reset": sync_reset,
            "async_reset": async_reset, "enables": 1, "total": False})
        if row["load_cycles"] != counts[counter]:
            fail(f"{group}: one load condition with two counts")
        row["flip_flops"] += width
    rows = list(merged.values())
    for row in rows:
        row["load_share"] = row["load_cycles"] / row["cycles"]

    # Variables, with a total where the bits split across enables
    by_group = collections.defaultdict(list)
    for row in rows:
        by_group[row["group"]].append(row)
    variables = []
    totals = []
    for group, parts in by_group.items():
        if len(parts) == 1:
            variables.append(parts[0])
            continue
        flops = sum(part["flip_flops"] for part in parts)
        share = sum(part["flip_flops"] * part["load_share"] for part in parts) / flops
        totals.append({
            "group": group, "unit": parts[0]["unit"], "domain": ",".join(sorted({part["domain"] for part in parts})),
            "flip_flops": flops, "enable": f"total of {len(parts)} rows", "cycles": parts[0]["cycles"],
            "load_cycles": round(share * parts[0]["cycles"]), "load_share": share,
            "sync_reset": "y" if any(part["sync_reset"] == "y" for part in parts) else "n",
            "async_reset": "y" if any(part["async_reset"] == "y" for part in parts) else "n",
            "enables": len(parts), "total": True})
    variables += totals

    results = check(rows, cycles, references)
    failed = [line for line in results if line.startswith("FAIL")]
    if arguments.check_only:
        for line in results:
            print("register_activity check: " + line)
        sys.exit(3 if failed else 0)

    ordered = sorted(rows + totals, key=lambda row: (row["unit"], -row["flip_flops"], row["group"], not row["total"],
                                                     row["enable"]))
    columns = ["group", "unit", "domain", "flip_flops", "enable", "cycles", "load_cycles", "load_share",
               "sync_reset", "async_reset"]
    with open(arguments.tsv, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in ordered:
            values = dict(row, load_share=f"{row['load_share']:.6f}")
            handle.write("\t".join(str(values[column]) for column in columns) + "\n")

    changes = collections.defaultdict(lambda: [0, 0, False])
    for group, width, feedback, counter in unchanged:
        changes[group][0] += width
        changes[group][1] += width * counts[counter]
        changes[group][2] |= feedback == "feedback"
    synthesized = compare(arguments, rows) if arguments.synthesized else []
    write_summary(arguments, rows, variables, cycles, references, results, changes, synthesized)
    for line in results:
        print("register_activity check: " + line)
    if failed:
        sys.exit(1)


# ============================================================================
# Synthesized netlist
# ============================================================================
# Synthesis names each flip-flop after one alias of its output net, which
# the monitor step listed for every register bit.
def compare(arguments, rows):
    owner = {}
    for line in open(arguments.names):
        alias, group = line.rstrip("\n").split("\t")
        owner[alias] = group
    found = collections.Counter()
    unknown = []
    pattern = re.compile(r"\s*sg13g2_s?df\w+\s+\\?(\S+?)\$_\w+\s*\(")
    for line in open(arguments.synthesized):
        match = pattern.match(line)
        if match:
            name = match.group(1)
            if name in owner:
                found[unit_of(owner[name])] += 1
            else:
                unknown.append(name)
    here = collections.Counter()
    for row in rows:
        here[row["unit"]] += row["flip_flops"]
    out = [f"Flip-flops against the synthesized netlist {arguments.synthesized}",
           f"{'unit':<22} {'here':>6} {'netlist':>8} {'change':>7}",
           "-" * 46]
    for unit in sorted(here):
        out.append(f"{unit:<22} {here[unit]:>6} {found[unit]:>8} {found[unit] - here[unit]:>7}")
    out.append(f"{'no register here':<22} {0:>6} {len(unknown):>8} {len(unknown):>7}")
    out.append("-" * 46)
    total = sum(found.values()) + len(unknown)
    out.append(f"{'all units':<22} {sum(here.values()):>6} {total:>8} {total - sum(here.values()):>7}")
    if unknown:
        out.append("Netlist flip-flops with no register here: " + ", ".join(sorted(unknown)))
    return out


# ============================================================================
# Summary
# ============================================================================
# A register that loads once a frame or once every other cycle sits on the
# bound, and a few loads before the first turn marker tip it over. The
# bounds are therefore widened by 0.1 percent.
HALF  = 0.5 * 1.001
SIXTH = 1 / 6 * 1.001


def summary_line(label, rows):
    flops = sum(row["flip_flops"] for row in rows)
    half = sum(row["flip_flops"] for row in rows if row["load_share"] < HALF)
    sixth = sum(row["flip_flops"] for row in rows if row["load_share"] < SIXTH)
    mean = sum(row["flip_flops"] * row["load_share"] for row in rows) / flops if flops else 0.0
    asynchronous = sum(row["flip_flops"] for row in rows if row["async_reset"] == "y")
    synchronous = sum(row["flip_flops"] for row in rows if row["sync_reset"] == "y")
    return f"{label} {flops:>6} {half:>9} {sixth:>9} {mean:>10.4f} {asynchronous:>6} {synchronous:>6}"


def write_summary(arguments, rows, variables, cycles, references, results, changes, synthesized):
    out = ["Register load share on the workload run", ""]

    out.append("Cycles of each domain over the whole run")
    for domain in DOMAINS:
        out.append(f"  {domain:<8} {cycles[domain]:>9}")
    out.append("")

    # By unit and domain
    header = (f"{'unit':<22} {'domain':<8} {'flops':>6} {'under 1/2':>9} {'under 1/6':>9} "
              f"{'mean share':>10} {'async':>6} {'sync':>6}")
    out.append("Flip-flops by unit and domain: loading in under 1/2 and 1/6 of the cycles (bounds 0.1% wide),")
    out.append("mean share weighted by flip-flops, with an asynchronous and with a synchronous reset")
    out.append(header)
    out.append("-" * len(header))
    for unit, domain in sorted({(row["unit"], row["domain"]) for row in rows}):
        selected = [row for row in rows if row["unit"] == unit and row["domain"] == domain]
        out.append(summary_line(f"{unit:<22} {domain:<8}", selected))
    out.append("-" * len(header))
    for domain in DOMAINS:
        selected = [row for row in rows if row["domain"] == domain]
        out.append(summary_line(f"{'all units':<22} {domain:<8}", selected))
    out.append(summary_line(f"{'all units':<22} {'all':<8}", rows))
    out.append("")

    # Largest variables under half
    low = sorted((row for row in variables if row["load_share"] < HALF),
                 key=lambda row: (-row["flip_flops"], row["group"]))
    header = f"{'group':<44} {'unit':<22} {'domain':<8} {'flops':>6} {'share':>8} {'rows':>5}"
    out.append("The 40 largest variables loading in under half the cycles")
    out.append(header)
    out.append("-" * len(header))
    for row in low[:40]:
        out.append(f"{row['group']:<44} {row['unit']:<22} {row['domain']:<8} {row['flip_flops']:>6} "
                   f"{row['load_share']:>8.4f} {row['enables']:>5}")
    out.append("")

    out.append("Variables of 8 flip-flops or more loading in under half the cycles, by unit")
    for unit in sorted({row["unit"] for row in low}):
        selected = [row for row in low if row["unit"] == unit and row["flip_flops"] >= 8]
        if not selected:
            continue
        out.append(f"  {unit}: {len(selected)} variables, {sum(row['flip_flops'] for row in selected)} flip-flops")
        for row in sorted(selected, key=lambda row: row["group"]):
            out.append(f"    {row['group']:<44} {row['domain']:<8} {row['flip_flops']:>6} {row['load_share']:>8.4f}")
    out.append("")

    # Odd cases
    always = [row for row in rows if row["enable"] != "-" and row["load_cycles"] == row["cycles"]]
    never = [row for row in rows if row["load_cycles"] == 0]
    out.append(f"Enables true in every cycle of the run: {sum(row['flip_flops'] for row in always)} flip-flops")
    for row in sorted(always, key=lambda row: (-row["flip_flops"], row["group"])):
        out.append(f"  {row['group']:<44} {row['flip_flops']:>6}  {row['enable']}")
    out.append(f"Registers that never load in the run: {sum(row['flip_flops'] for row in never)} flip-flops")
    for row in sorted(never, key=lambda row: (-row["flip_flops"], row["group"])):
        out.append(f"  {row['group']:<44} {row['flip_flops']:>6}  {row['enable']}")
    out.append("")

    # Registers without an enable
    header = f"{'group':<52} {'unit':<22} {'domain':<8} {'flops':>6} {'changes':>8}"
    out.append("Registers of 8 flip-flops or more that load in every cycle, with the share of cycles in")
    out.append("which D differs from Q (* where D still selects Q through a multiplexer)")
    out.append(header)
    out.append("-" * len(header))
    listed = []
    for group, (flops, weighted, feedback) in changes.items():
        domain = next(row["domain"] for row in rows if row["group"] == group)
        if flops >= 8 or feedback:
            listed.append((-flops, group, unit_of(group), domain, weighted / flops / cycles[domain], feedback))
    for flops, group, unit, domain, share, feedback in sorted(listed):
        out.append(f"{group + (' *' if feedback else ''):<52} {unit:<22} {domain:<8} {-flops:>6} {share:>8.4f}")
    out.append("")

    if synthesized:
        out += synthesized
        out.append("")

    out.append("Check against figures reasoned by hand")
    out.append("  reference counts: " + ", ".join(f"{label} {count}" for label, count in references.items()))
    for line in results:
        out.append("  " + line)
    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(out) + "\n")


# ============================================================================
# Command line
# ============================================================================
parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)

step = steps.add_parser("monitor")
step.add_argument("--json", required=True)
step.add_argument("--netlist", required=True)
step.add_argument("--output", required=True)
step.add_argument("--registers", required=True)
step.add_argument("--names", required=True)

step = steps.add_parser("table")
step.add_argument("--registers", required=True)
step.add_argument("--names", required=True)
step.add_argument("--log", required=True)
step.add_argument("--tsv")
step.add_argument("--summary")
step.add_argument("--synthesized")
step.add_argument("--wrong-mapping", action="store_true")
step.add_argument("--check-only", action="store_true")

arguments = parser.parse_args()
monitor(arguments) if arguments.step == "monitor" else table(arguments)
