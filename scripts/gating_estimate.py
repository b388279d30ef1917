#!/usr/bin/env python3
# ============================================================================
# gating_estimate.py : expected power saving of the clock gates
# ============================================================================

import argparse
import collections
import csv
import math
import re
import sys

# ----------------------------------------------------------------------------
# Figures of the estimate
# ----------------------------------------------------------------------------
# A gated flip-flop's raw data input may toggle while its clock is stopped,
# where the feedback multiplexer held it still before. The estimate charges
# every gated flip-flop one such toggle in three cycles at the D pin's
# internal energy (sg13g2_sdfrbpq_1, typical corner, about 0.020 pJ), and
# counts nothing for the multiplexers that go.
D_TOGGLES_PER_CYCLE = 1.0 / 3.0
D_ENERGY_PJ         = 0.0204
GATE_REGISTERS      = 64
IDLE_SHARE          = 0.01
PERIOD_NS           = {"bclk": 8.005, "adc_clk": 8.005, "aclk": 16.010, "dclk": 10.0}


def fail(message):
    print(f"gating_estimate: FAIL: {message}")
    sys.exit(1)


def read_tsv(path, columns):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or any(column not in rows[0] for column in columns):
        fail(f"{path} lacks one of the columns {', '.join(columns)}")
    return rows


def group_shares(rows):
    shares = {}
    for row in rows:
        entry = shares.setdefault(row["group"], {"domain": row["domain"], "flops": 0, "loads": 0.0, "gates": set()})
        flops = int(row["flip_flops"])
        entry["flops"] += flops
        entry["loads"] += flops * float(row["load_share"])
        if row["enable"].startswith("gate "):
            entry["gates"].add(row["enable"][5:].split(" & ")[0])
    return {group: dict(entry, share=entry["loads"] / entry["flops"]) for group, entry in shares.items()}


def main():
    parser = argparse.ArgumentParser(description="Estimate the power that the clock gates save.")
    parser.add_argument("--register-power", required=True, help="register_clock_power.tcl output of the base")
    parser.add_argument("--instance-power", required=True, help="sign-off's power/instances.tsv of the base")
    parser.add_argument("--base-names", required=True, help="names.tsv of register-activity on the base RTL")
    parser.add_argument("--base-groups", required=True, help="register_groups.tsv on the base RTL")
    parser.add_argument("--gated-groups", required=True, help="register_groups.tsv on the gated RTL")
    parser.add_argument("--base-power-mw", type=float, required=True)
    parser.add_argument("--shadow-gate", default="u_axi_registers.u_shadow_gate.gate_cell")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    registers = read_tsv(arguments.register_power, ["register", "register_w", "leaf_w", "leaf_registers"])
    owner = {}
    for line in open(arguments.base_names):
        alias, group = line.rstrip("\n").split("\t")
        owner[alias] = group
    base = group_shares(read_tsv(arguments.base_groups, ["group", "domain", "flip_flops", "enable", "load_share"]))
    gated = group_shares(read_tsv(arguments.gated_groups, ["group", "domain", "flip_flops", "enable", "load_share"]))
    instances = {row["instance"]: float(row["total_w"]) for row in read_tsv(arguments.instance_power, ["instance", "total_w"])}
    if arguments.shadow_gate not in instances:
        fail(f"no power for {arguments.shadow_gate}")

    # Held flip-flop power per domain, from the base's groups that almost never load
    idle = collections.defaultdict(list)
    unmapped = 0
    for row in registers:
        group = owner.get(row["register"].split("$")[0])
        if group is None or group not in base:
            unmapped += 1
            continue
        row["group"] = group
        if base[group]["share"] < IDLE_SHARE:
            idle[base[group]["domain"]].append(float(row["register_w"]))
    if unmapped > 50:
        fail(f"{unmapped} flip-flops of the base have no register group")
    held = {domain: sum(values) / len(values) for domain, values in idle.items()}
    if "bclk" not in held:
        fail("no held bclk flip-flop in the base")
    held.setdefault("adc_clk", held["bclk"])
    for domain in PERIOD_NS:
        held.setdefault(domain, held["bclk"] * PERIOD_NS["bclk"] / PERIOD_NS[domain])

    # Saving of each gate
    # The gates of an array's entries (one per context or FIFO entry) are
    # reported together under the name with its indices removed.
    per_gate = collections.defaultdict(lambda: {"flops": 0, "saving": 0.0, "toggles": 0.0, "share": 0.0, "domain": "",
                                                "gates": set()})
    for row in registers:
        group = row.get("group")
        if group is None or group not in gated or not gated[group]["gates"]:
            continue
        entry = gated[group]
        gate = re.sub(r"\[\d+\]", "[*]", sorted(entry["gates"])[0])
        domain = entry["domain"]
        share = entry["share"]
        leaf = float(row["leaf_w"]) / int(row["leaf_registers"])
        record = per_gate[gate]
        record["flops"] += 1
        record["gates"] |= entry["gates"]
        record["domain"] = domain
        record["share"] = share
        record["saving"] += (held[domain] + leaf) * (1.0 - share)
        record["toggles"] += D_TOGGLES_PER_CYCLE * D_ENERGY_PJ * 1e-12 / (PERIOD_NS[domain] * 1e-9)

    gate_watts = instances[arguments.shadow_gate]
    lines = [f"{'gate':<60} {'domain':<8} {'flops':>6} {'share':>7} {'copies':>6} {'saving_mW':>10} {'cost_mW':>8}"]
    total_saving = 0.0
    total_cost = 0.0
    total_flops = 0
    for gate, record in sorted(per_gate.items(), key=lambda item: -item[1]["saving"]):
        copies = len(record["gates"]) * math.ceil(record["flops"] / len(record["gates"]) / GATE_REGISTERS)
        cost = copies * gate_watts * PERIOD_NS["bclk"] / PERIOD_NS[record["domain"]] + record["toggles"]
        total_saving += record["saving"]
        total_cost += cost
        total_flops += record["flops"]
        lines.append(f"{gate:<60} {record['domain']:<8} {record['flops']:>6} {record['share']:>7.4f} {copies:>6} "
                     f"{1e3 * record['saving']:>10.3f} {1e3 * cost:>8.3f}")
    estimate = arguments.base_power_mw - 1e3 * (total_saving - total_cost)
    lines.append("")
    lines.append(f"held flip-flop power (uW): " + ", ".join(f"{domain} {1e6 * value:.3f}" for domain, value in sorted(held.items())))
    lines.append(f"gate copy power (uW, bclk): {1e6 * gate_watts:.3f}")
    lines.append(f"gated flip-flops {total_flops}, saving {1e3 * total_saving:.2f} mW, cost {1e3 * total_cost:.2f} mW")
    lines.append(f"estimate {estimate:.2f} mW against {arguments.base_power_mw:.2f} mW before")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-4:]))


if __name__ == "__main__":
    main()
