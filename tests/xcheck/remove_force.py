#!/usr/bin/env python3
# ----------------------------------------------------------------------
# remove_force.py
# Copies with the reset force of one clock gate removed
# ----------------------------------------------------------------------

import argparse
import re
import sys

# ======================================================================
# Gates
# ======================================================================

# Name, level, RTL file, instance in that file, instance names in the
# final netlist ('*' for an index), and the probe that must fail
GATES = [
    ("slice-mark", "rxdl_slice", "rtl/slice/word_sender.sv", "u_mark_gate",
     "u_word_sender.u_mark_gate.u_icg",
     "u_slice0.sq_class unknown"),
    ("slice-word", "rxdl_slice", "rtl/slice/word_sender.sv", "u_word_gate",
     "u_word_sender.g_word_lane[*].u_word_gate.u_icg",
     "u_slice0.sq_data unknown"),
    ("slice-remote", "rxdl_slice", "rtl/slice/tx_return.sv", "u_remote_gate",
     "u_tx_return.u_remote_gate.u_icg",
     "u_slice0.tx_remote unknown"),
    ("slice-carry", "rxdl_slice", "rtl/slice/realign.sv", "u_carry_gate",
     "u_realign.g_class[*].u_carry_gate.u_icg",
     "u_slice0.u_realign.g_class[0].u_carry_gate closed in reset"),
    ("slice-entry", "rxdl_slice", "rtl/slice/class_out_queue.sv", "u_entry_gate",
     "g_queue[*].u_class_out_queue.g_entry[*].u_entry_gate.u_icg",
     "u_slice0.g_queue[0].u_class_out_queue.g_entry[0].slot_valid[0] unknown"),
    ("slice-lane", "rxdl_slice", "rtl/slice/class_out_queue.sv", "u_lane_gate",
     "g_queue[*].u_class_out_queue.g_entry[*].g_lane[*].u_lane_gate.u_icg",
     "u_slice0.g_queue[0].u_class_out_queue.g_entry[0].g_lane[0].u_lane_gate closed in reset"),
    ("slice-fields", "rxdl_slice", "rtl/slice/seq_check.sv", "u_fields_gate",
     "u_seq_check.u_fields_gate.u_icg",
     "u_slice0.u_seq_check.verdict_seq[0] unknown"),
    ("slice-data", "rxdl_slice", "rtl/slice/hold_buffer.sv", "u_data_gate",
     "u_hold_buffer.u_data_gate.u_icg",
     "u_slice0.u_hold_buffer.u_data_gate closed in reset"),
    ("queue-exit", "rxdl_queue", "rtl/queue/class_ctrl.sv", "u_gate",
     "g_class[*].u_ctrl.g_entry[*].u_gate.u_icg",
     "u_queue.g_class[0].u_ctrl.g_entry[0].entry[0] unknown"),
    ("queue-meta", "rxdl_queue", "rtl/queue/word_meta_store.sv", "u_gate",
     "g_class[*].u_ctrl.u_meta_store.g_row[*].u_gate.u_icg",
     "u_queue.g_class[0].u_ctrl.u_meta_store.g_row[0].row[0] unknown"),
    ("queue-input", "rxdl_queue", "rtl/queue/queue_lane.sv", "u_input_gate",
     "g_lane[*].u_lane.g_class[*].u_input_gate.u_icg",
     "u_queue.g_lane[0].u_lane.g_class[0].input_word[0] unknown"),
    ("queue-write", "rxdl_queue", "rtl/queue/queue_lane.sv", "u_write_gate",
     "g_lane[*].u_lane.g_class[*].u_write_gate.u_icg",
     "u_queue.g_lane[0].u_lane.g_class[0].write_word[0] unknown"),
    ("queue-entry", "rxdl_queue", "rtl/queue/queue_lane.sv", "u_entry_gate",
     "g_lane[*].u_lane.g_class[*].g_entry[*].u_entry_gate.u_icg",
     "u_queue.g_lane[0].u_lane.g_class[0].g_entry[0].u_entry_gate closed in reset"),
    ("queue-output", "rxdl_queue", "rtl/queue/queue_lane.sv", "u_output_gate",
     "g_lane[*].u_lane.g_class[*].u_output_gate.u_icg",
     "u_queue.fab0_data unknown"),
]


def find_gate(name):
    for gate in GATES:
        if gate[0] == name:
            return gate
    sys.exit(f"remove_force: no gate {name}")


# ======================================================================
# Edits
# ======================================================================

# The wrapper's force input is tied off at the one instance statement
def edit_rtl(gate, tree):
    path = f"{tree}/{gate[2]}"
    with open(path) as handle:
        text = handle.read()
    statements = list(re.finditer(rf"\bclock_gate\s+{gate[3]}\s*\((.*?)\);", text, re.S))
    if len(statements) != 1:
        sys.exit(f"remove_force: {path} has {len(statements)} clock_gate {gate[3]}")
    statement = statements[0]
    body, count = re.subn(r"(\.force_on\s*)\(\s*rst\s*\)", r"\1(1'b0)", statement.group(1))
    if count != 1:
        sys.exit(f"remove_force: {gate[3]} in {path} has no force_on (rst)")
    text = text[:statement.start(1)] + body + text[statement.end(1):]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"remove_force: {gate[0]}, force_on of {gate[3]} in {gate[2]} tied to 0")


# Synthesis merges the force into the gate's enable, so the netlist
# copy ties the enable pin of every instance of the gate low. The check
# keeps every enable off, so this removes the force alone.
def edit_netlist(gate, netlist, copy):
    with open(netlist) as handle:
        text = handle.read()
    name = re.escape(gate[4]).replace(r"\[\*\]", r"\[\d+\]")
    pattern = re.compile(rf"^(\s*ICG\w+\s+\\{name}\s+\()(.*?)\);", re.M | re.S)
    pieces = []
    last = 0
    count = 0
    for statement in pattern.finditer(text):
        body, tied = re.subn(r"\.ENA\([^()]*\)", ".ENA(1'b0)", statement.group(2))
        if tied != 1:
            sys.exit(f"remove_force: {netlist} has no ENA pin at {statement.group(1).strip()}")
        pieces.append(text[last:statement.start(2)])
        pieces.append(body)
        last = statement.end(2)
        count += 1
    if count == 0:
        sys.exit(f"remove_force: {netlist} has no instance {gate[4]}")
    pieces.append(text[last:])
    with open(copy, "w") as handle:
        handle.write("".join(pieces))
    print(f"remove_force: {gate[0]}, ENA of {count} instances of {gate[4]} in {gate[1]} tied to 0")


# ======================================================================
# Command line
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Remove the reset force of one clock gate "
                                     "in a copy of the RTL or of a final netlist.")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("list", help="gate names")
    for command in ("level", "expect"):
        entry = commands.add_parser(command, help=f"{command} of a gate")
        entry.add_argument("gate")
    rtl = commands.add_parser("rtl", help="edit the copy of the RTL in TREE")
    rtl.add_argument("gate")
    rtl.add_argument("tree")
    netlist = commands.add_parser("netlist", help="write a copy of a level's netlist")
    netlist.add_argument("gate")
    netlist.add_argument("netlist")
    netlist.add_argument("copy")
    options = parser.parse_args()

    if options.command == "list":
        print(" ".join(gate[0] for gate in GATES))
    elif options.command == "level":
        print(find_gate(options.gate)[1])
    elif options.command == "expect":
        print(find_gate(options.gate)[5])
    elif options.command == "rtl":
        edit_rtl(find_gate(options.gate), options.tree)
    else:
        edit_netlist(find_gate(options.gate), options.netlist, options.copy)


if __name__ == "__main__":
    main()
