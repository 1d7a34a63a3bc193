#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

# Saving of one gated sg13g2_sdfrbpq_1 at 115 MHz, and the cost of one gate over five flops
FLOP_SAVING_UW = 3.2
GATE_COST_UW = 2.5
FLOPS_PER_GATE = 5

# unit, group, counter path, flop name pattern, candidate enables, note
# A group with several counters (one per entry or slot) adds their loads and enable cycles.
GROUPS = [
    ("column arbiters", "entry period", r"g_column\[\d+\]\.g_entry\[\d+\]\.u_period", None,
     ["entry_valid[i] | flight_valid"], "entry", 6),
    ("column arbiters", "entry row", r"g_column\[\d+\]\.g_entry\[\d+\]\.u_row", None,
     ["entry_valid[i] | flight_valid"], "entry", 5),
    ("column arbiters", "entry code", r"g_column\[\d+\]\.g_entry\[\d+\]\.u_code", None,
     ["entry_valid[i] | flight_valid"], "entry", 10),
    ("column arbiters", "entry valid", r"g_column\[\d+\]\.g_entry\[\d+\]\.u_valid", r"g_column\[\d+\]\.u_arbiter\.entry_valid\[",
     ["entry_valid[i] | flight_valid"], None, None),
    ("column arbiters", "pending mask (gated)", r"g_column\[\d+\]\.u_pending", r"g_column\[\d+\]\.u_arbiter\.g_pending\[",
     ["take | grant"], None, None),
    ("column arbiters", "period counters", r"g_column\[\d+\]\.u_period_counters",
     r"g_column\[\d+\]\.u_arbiter\.(next_period|snapshot_period)\[", ["take | seed_valid"], None, None),
    ("column arbiters", "grant row and period", r"g_column\[\d+\]\.u_grant",
     r"g_column\[\d+\]\.u_arbiter\.(col_grant_row|grant_period)\[", ["grant"], None, None),
    ("column arbiters", "flight row and period", r"g_column\[\d+\]\.u_flight",
     r"g_column\[\d+\]\.u_arbiter\.(flight_row|flight_period)\[", ["col_grant_valid"], None, None),
    ("column arbiters", "watermark", r"g_column\[\d+\]\.u_watermark", r"g_column\[\d+\]\.u_arbiter\.out_watermark\[",
     [], None, None),
    ("column arbiters", "admission window", r"g_column\[\d+\]\.u_window", r"g_column\[\d+\]\.u_arbiter\.window_(base|span)\[",
     [], None, None),
    ("tree level 1", "heads", r"g_tree\[\d+\]\.g_first\[\d+\]\.u_node\.g_head\[\d+\]",
     r"g_tree\[\d+\]\.u_tree\.g_first\[\d+\]\.u_node\.u_buffer\.head_event\[", ["filled[h] | a_valid | b_valid"], None, None),
    ("tree level 1", "store slots", r"g_tree\[\d+\]\.g_first\[\d+\]\.u_node\.g_slot\[\d+\]",
     r"g_tree\[\d+\]\.u_tree\.g_first\[\d+\]\.u_node\.u_buffer\.g_store\.slot\[", ["free", "free and input valid"], None, None),
    ("tree level 1", "occupancy pointers watermark and take", r"g_tree\[\d+\]\.g_first\[\d+\]\.u_node\.u_control",
     r"g_tree\[\d+\]\.u_tree\.g_first\[\d+\]\.u_node\.(prefer_b|u_buffer\.(filled|watermark|g_store\.(read|write)_pointer))", [],
     None, None),
    ("tree level 2", "heads", r"g_tree\[\d+\]\.g_second\[\d+\]\.u_node\.g_head\[\d+\]",
     r"g_tree\[\d+\]\.u_tree\.g_second\[\d+\]\.u_node\.u_buffer\.head_event\[", ["filled[h] | a_valid | b_valid"], None, None),
    ("tree level 2", "store slots", r"g_tree\[\d+\]\.g_second\[\d+\]\.u_node\.g_slot\[\d+\]",
     r"g_tree\[\d+\]\.u_tree\.g_second\[\d+\]\.u_node\.u_buffer\.g_store\.slot\[", ["free", "free and input valid"], None, None),
    ("tree level 2", "occupancy pointers watermark and take", r"g_tree\[\d+\]\.g_second\[\d+\]\.u_node\.u_control",
     r"g_tree\[\d+\]\.u_tree\.g_second\[\d+\]\.u_node\.(prefer_b|u_buffer\.(filled|watermark|g_store\.(read|write)_pointer))", [],
     None, None),
    ("tree top nodes", "heads", r"g_tree\[\d+\]\.u_top\.g_head\[\d+\]",
     r"g_tree\[\d+\]\.u_tree\.u_top\.u_buffer\.head_event\[", ["filled[h] | a_valid | b_valid"], None, None),
    ("tree top nodes", "store slots", r"g_tree\[\d+\]\.u_top\.g_slot\[\d+\]",
     r"g_tree\[\d+\]\.u_tree\.u_top\.u_buffer\.g_store\.slot\[", ["free", "free and input valid"], None, None),
    ("tree top nodes", "occupancy pointers watermark and take", r"g_tree\[\d+\]\.u_top\.u_control",
     r"g_tree\[\d+\]\.u_tree\.u_top\.(prefer_b|u_buffer\.(filled|watermark|g_store\.(read|write)_pointer))", [], None, None),
    ("tree stages", "heads", r"g_stage\[\d+\]\.u_stage\.g_head\[\d+\]",
     r"u_root\.g_stage\[\d+\]\.u_stage\.u_buffer\.head_event\[", ["filled[h] | in_valid"], None, None),
    ("tree stages", "store slots", r"g_stage\[\d+\]\.u_stage\.g_slot\[\d+\]",
     r"u_root\.g_stage\[\d+\]\.u_stage\.u_buffer\.g_store\.slot\[", ["free", "free and input valid"], None, None),
    ("tree stages", "occupancy pointers and watermark", r"g_stage\[\d+\]\.u_stage\.u_control",
     r"u_root\.g_stage\[\d+\]\.u_stage\.u_buffer\.(filled|watermark|g_store\.(read|write)_pointer)", [], None, None),
    ("root", "pair node heads", r"g_pair\[\d+\]\.u_pair\.g_head\[\d+\]",
     r"u_root\.g_pair\[\d+\]\.u_pair\.u_buffer\.head_event\[", ["filled[h] | a_valid | b_valid"], None, None),
    ("root", "pair node store slots", r"g_pair\[\d+\]\.u_pair\.g_slot\[\d+\]",
     r"u_root\.g_pair\[\d+\]\.u_pair\.u_buffer\.g_store\.slot\[", ["free", "free and input valid"], None, None),
    ("root", "pair node control", r"g_pair\[\d+\]\.u_pair\.u_control",
     r"u_root\.g_pair\[\d+\]\.u_pair\.(prefer_b|u_buffer\.(filled|watermark|g_store\.(read|write)_pointer))", [], None, None),
    ("root", "spine event and bank", r"g_spine\[\d+\]\.u_spine", r"u_root\.(spine_event|spine_bank)\[", ["take[s]"],
     None, None),
    ("root", "watermark take and spine valid", r"u_root_state",
     r"u_root\.(watermark|prefer_b|spine_valid|spine_last|stalled|marker_done)", [], None, None),
    ("bank router and queues", "queue entries", r"g_queue\[\d+\]\.g_entry\[\d+\]\.u_entry",
     r"u_router\.g_queue\[\d+\]\.u_queue\.entry\[", ["filled[i] | write valid"], None, None),
    ("bank router and queues", "queue occupancy", r"g_queue\[\d+\]\.u_filled", r"u_router\.g_queue\[\d+\]\.u_queue\.filled\[",
     [], None, None),
    ("histogram channels", "accumulate", r"g_channel\[\d+\]\.u_u_bank_g\d_accumulate",
     r"u_bank_g\d\.accumulate_", ["update_valid | accumulate_valid"], None, None),
    ("histogram channels", "fetch", r"g_channel\[\d+\]\.u_u_bank_g\d_fetch", r"u_bank_g\d\.fetch_(word|count)",
     ["issue"], None, None),
    ("histogram channels", "add", r"g_channel\[\d+\]\.u_u_bank_g\d_add", r"u_bank_g\d\.add_(word|count)",
     ["fetch_valid"], None, None),
    ("histogram channels", "forwarding", r"g_channel\[\d+\]\.u_u_bank_g\d_forward", r"u_bank_g\d\.forward_data",
     ["write_sampled"], None, None),
    ("histogram channels", "read registers (gated)", r"g_channel\[\d+\]\.u_u_bank_g\d_read",
     r"u_bank_g\d\.g_read_slice\[", ["read_returning"], None, None),
    ("histogram channels", "channel data", r"g_channel\[\d+\]\.u_channel_data", r"u_channel\.channel_data\[",
     ["returned_valid"], None, None),
    ("readout", "record pipeline (gated)", r"u_readout_pipeline", r"u_readout\.g_pipeline_slice\[", ["active"], None, None),
    ("readout", "active and clearing", r"u_readout_state", r"u_readout\.(active|clearing)\$", [], None, None),
    ("formatter", "beat buffer", r"g_beat\[\d+\]\.u_beat", r"u_formatter\.entry_data\[", ["push & write_pointer == i"],
     None, None),
    ("formatter", "link register", r"u_link", r"u_formatter\.link_data\[", ["load & buffer_ready"], None, None),
    ("formatter", "frame number", r"u_frame_number", r"u_formatter\.frame_number\[", ["number_step"], None, None),
    ("registers", "counters", r"g_counter\[\d+\]\.u_counter", r"u_registers\.g_counter\[", [], None, None),
    ("registers", "frame totals", r"u_frame_totals", r"u_registers\.frame_(moment|photons)\[", [], None, None),
    ("frame control", "state and period count", r"u_frame_(state|remaining)",
     r"u_frame_control\.(state|remaining_high|remaining_low)\[", [], None, None),
]


def fail(message):
    print(f"ACTIVITY FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_counts(path):
    counts = {}
    bench_pass = False
    with open(path) as log:
        for number, line in enumerate(log, 1):
            if line.startswith("BENCH PASS"):
                bench_pass = True
            if not line.startswith("POWER_COUNT "):
                continue
            fields = line.split()
            try:
                values = [int(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: not a count in {line.strip()}")
            if len(values) < 3 or (len(values) - 3) % 3:
                fail(f"{path}:{number}: {len(values)} counts")
            name = re.sub(r"^aer_tb\.u_power_monitor\.", "", fields[1])
            name = re.sub(r"\.unnamedblk\d+$", "", name)
            width, cycles, loads = values[:3]
            enables = [tuple(values[3 + 3 * e:6 + 3 * e]) for e in range((len(values) - 3) // 3)]
            counts[name] = (width, cycles, loads, enables)
    if not bench_pass:
        fail(f"{path}: the bench did not pass")
    if not counts:
        fail(f"{path}: no counts")
    return counts


def read_flops(path):
    flops = []
    with open(path) as table:
        table.readline()
        for line in table:
            fields = line.split("\t")
            if len(fields) != 6:
                fail(f"{path}: line with {len(fields)} fields")
            if re.match(r"sg13g2_s?dfr", fields[1]):
                flops.append(fields[0])
    if not flops:
        fail(f"{path}: no flops")
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="bench log with the monitor's counts")
    parser.add_argument("--run", required=True, help="signoff run folder, for the flop names of its netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    counts = read_counts(args.log)
    flops = read_flops(f"{args.run}/power/instances.tsv")
    cycles_seen = {entry[1] for entry in counts.values()}
    if len(cycles_seen) != 1:
        fail(f"counters saw different cycle counts {sorted(cycles_seen)}")
    cycles = cycles_seen.pop()

    used = set()
    entry_flops = collections.Counter()
    rows = []
    for unit, group, counter, flop_pattern, enables, share, share_bits in GROUPS:
        members = [name for name in counts if re.fullmatch(counter + r"(\.u_(head|slot))?", name)]
        if not members:
            fail(f"no counter matches {counter}")
        used.update(members)
        width = sum(counts[name][0] for name in members)
        loads = sum(counts[name][2] for name in members)
        if share:
            # entry fields share the entry array's flops by their bit widths
            total = sum(1 for name in flops if re.search(r"g_column\[\d+\]\.u_arbiter\.entry\[", name))
            flop_count = round(total * share_bits / 21)
        else:
            flop_count = sum(1 for name in flops if re.search(flop_pattern, name))
            if flop_count == 0:
                fail(f"no flop matches {flop_pattern}")
        row = {"unit": unit, "group": group, "counters": len(members), "rtl_bits": width, "flops": flop_count,
               "load_duty": loads / (cycles * len(members))}
        for index, enable in enumerate(enables):
            if any(len(counts[name][3]) <= index for name in members):
                fail(f"{counter}: no count for enable {enable}")
            high = sum(counts[name][3][index][0] for name in members)
            missed = sum(counts[name][3][index][1] for name in members)
            missed_needed = sum(counts[name][3][index][2] for name in members)
            duty = high / (cycles * len(members))
            saving = flop_count * ((1 - duty) * FLOP_SAVING_UW - GATE_COST_UW / FLOPS_PER_GATE) / 1000
            if "(gated)" in group:
                saving = None
            row[f"enable{index}"] = (enable, duty, missed, missed_needed, saving)
        rows.append(row)
    unused = set(counts) - used
    if unused:
        fail(f"counters in no group: {sorted(unused)[:3]}")

    with open(f"{args.out}/activity.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "group", "counters", "rtl_bits", "flops", "load_duty", "enable", "enable_duty",
                         "loads_outside_enable", "used_loads_outside_enable", "net_saving_mw"])
        for row in rows:
            enables = [row[key] for key in ("enable0", "enable1") if key in row] or [("", None, None, None, None)]
            for enable, duty, missed, missed_needed, saving in enables:
                writer.writerow([row["unit"], row["group"], row["counters"], row["rtl_bits"], row["flops"],
                                 f"{row['load_duty']:.4f}", enable, "" if duty is None else f"{duty:.4f}",
                                 "" if missed is None else missed, "" if missed_needed is None else missed_needed,
                                 "" if saving is None else f"{saving:.2f}"])
    print(f"cycles {cycles}, counters {len(counts)}, groups {len(rows)}")
    print("ACTIVITY PASS")


if __name__ == "__main__":
    main()
