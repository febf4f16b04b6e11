"""Planted RTL faults of the chunk store, each one replacement in a copy of rtl/store."""
import sys
from pathlib import Path

# name: (file, text, replacement, test that runs it, check that must fail)
FAULTS = {
    "stale_compare": (
        "store_read_scheduler.sv",
        "        live              = capture_valid[r] && !decided[r];",
        "        live              = capture_valid[r];",
        "stress", "answer"),
    "old_snapshot": (
        "store_read_scheduler.sv",
        "      snapshot_valid <= pointer_valid;",
        "      snapshot_valid <= pointer_valid & late_valid;\n      late_valid     <= pointer_valid;",
        "stress", "closed"),
    "no_guard": (
        "store_read_scheduler.sv",
        "      guarded[r] = accepted_valid && accepted_address == {capture_chunk[r], capture_word[r]};",
        "      guarded[r] = 1'b0;",
        "guard", "same_cycle_write"),
    "open_ignored": (
        "store_read_scheduler.sv",
        "                            && (!capture_open[r] || committed[r]);",
        ";",
        "random", "word_written"),
    "no_closed": (
        "store_read_scheduler.sv",
        "        closed[r]         <= live && !capture_link[r] && capture_open[r] && !current[r];",
        "        closed[r]         <= 1'b0;",
        "random", "timeout"),
    "no_first_priority": (
        "store_read_scheduler.sv",
        "    .high    (first_eligible | fetch_high),",
        "    .high    ('0),",
        "stress", "first_priority"),
    "no_arbiter": (
        "store_read_scheduler.sv",
        "  assign read_grant  = (data_grant | link_grant) & {R{!core_reset}};",
        "  assign read_grant  = (data_eligible | link_grant) & {R{!core_reset}};",
        "random", "one_read_each"),
    "commit_partial": (
        "store_write_path.sv",
        "  assign commit_bytes = ram_bytes;",
        "  assign commit_bytes = 5'd31;",
        "fetch_stress", "partial_bytes"),
    "early_done": (
        "store_write_path.sv",
        "  assign write_done      = ram_writer[NUM_PORTS-1:0] & {NUM_PORTS{!core_reset}};",
        "  assign write_done      = coded_writer[NUM_PORTS-1:0] & {NUM_PORTS{!core_reset}};",
        "random", "write_done"),
    "idle_ready": (
        "store_write_path.sv",
        "    .request (write_valid & ~grant),",
        "    .request ('1),",
        "random", "handshake"),
    "any_port_inject": (
        "store_write_path.sv",
        "  assign ecc_inject_used = ecc_inject_armed && |(write_ready & inject_port);",
        "  assign ecc_inject_used = ecc_inject_armed && |write_ready;",
        "ecc", "ecc_inject_used"),
    "lowest_first": (
        "store_round_robin.sv",
        "      above <= order_next;",
        "      above <= reset ? '1 : above;",
        "stress", "write_order"),
    "wrong_link": (
        "store_link_table.sv",
        "      .write_data    (write_entry),",
        "      .write_data    (write_entry ^ LINK_W'(1)),",
        "random", "link_data"),
    "stale_progress": (
        "store_pointer_table.sv",
        "          progress_words[w] <= pointer_words[w];",
        "          progress_words[w] <= pointer_words[w] - 1'b1;",
        "random", "progress"),
    "no_fail_flag": (
        "chunk_store.sv",
        "  assign return_ecc_fail = uncorrectable;",
        "  assign return_ecc_fail = 1'b0;",
        "ecc", "ecc_flags"),
    "passed_ignored": (
        "store_read_scheduler.sv",
        "          fetch_settled[r] = full[k];",
        "          fetch_settled[r] = 1'b0;",
        "fetch", "closed"),
    "grant_recaptured": (
        "store_read_scheduler.sv",
        "      capture_valid  <= read_valid & ~decided;",
        "      capture_valid  <= read_valid;",
        "random", "one_grant"),
    "fetch_recaptured": (
        "store_read_scheduler.sv",
        "      fetch_capture_valid <= fetch_valid & ~fetch_decided;",
        "      fetch_capture_valid <= fetch_valid;",
        "fetch", "one_grant"),
    "move_keeps_commits": (
        "store_pointer_table.sv",
        "        pointer_chunk[w]     <= move_entry[w].rest[CHUNK_W-1:0];\n        pointer_committed[w] <= 2'd0;",
        "        pointer_chunk[w]     <= move_entry[w].rest[CHUNK_W-1:0];",
        "random", "commit_chunk"),
    "move_ignored": (
        "chunk_store.sv",
        "    .move              (link_ready),",
        "    .move              ('0),",
        "random", "moves"),
    "link_unwritten": (
        "store_link_table.sv",
        "      .write_enable  ((|link_ready || host_link_ready) && write_chunk[CHUNK_W-1 -: 2] == 2'(b)),",
        "      .write_enable  ((|link_ready[NUM_PORTS-2:0] || host_link_ready) && write_chunk[CHUNK_W-1 -: 2] == 2'(b)),",
        "random", "moves"),
    "passed_short": (
        "store_read_scheduler.sv",
        "      assign hit[k]  = fetch_passed_valid[r][k] && fetch_passed_chunk[r][k] == fetch_capture_chunk[r];",
        "      assign hit[k]  = k < PASSED - 1 && fetch_passed_valid[r][k] && fetch_passed_chunk[r][k] == fetch_capture_chunk[r];",
        "fetch_stress", "closed_full"),
    "passed_kept": (
        "store_read_scheduler.sv",
        "      assign kept[k] = passed_valid[w][k] && passed_chunk[w][k] != pointer_chunk[w];",
        "      assign kept[k] = passed_valid[w][k];",
        "fetch_stress", "passed_unique"),
    "closing_unheld": (
        "store_read_scheduler.sv",
        "        link_eligible[r]  <= live && capture_link[r] && !current[r] && !capture_closing[r];",
        "        link_eligible[r]  <= live && capture_link[r] && !current[r];",
        "fetch_stress", "closing_link"),
    "drain_closing_unheld": (
        "store_read_scheduler.sv",
        "      drain_eligible      <= drain_capture_valid && !drain_decided && !drain_current && !drain_capture_closing;",
        "      drain_eligible      <= drain_capture_valid && !drain_decided && !drain_current;",
        "fetch_stress", "closing_link"),
    "closing_unpassed": (
        "store_pointer_table.sv",
        "  assign pointer_pass = (move & ~closing_valid) | (start_valid & pointer_valid);",
        "  assign pointer_pass = move & ~closing_valid;",
        "fetch_stress", "closing_fetch"),
    "reset_ungated": (
        "chunk_store.sv",
        "  assign return_valid      = returned & {NUM_READERS{!core_reset}};",
        "  assign return_valid      = returned;",
        "reset", "reset_quiet"),
}

# Faults that no longer change the design's behaviour, with the reason. They
# are kept here and not run.
EQUIVALENT = {
    # A passed list holds each chunk once, so at most one entry hits and the
    # order of the scan decides nothing.
    "passed_oldest": (
        "store_read_scheduler.sv",
        "      for (int k = PASSED - 1; k >= 0; k--)",
        "      for (int k = 0; k < PASSED; k++)",
        "fetch_stress", "commit_chunk"),
}

# Declarations some faults need.
EXTRA = {
    "old_snapshot": ("store_read_scheduler.sv",
                     "  logic [W-1:0]              snapshot_valid;\n",
                     "  logic [W-1:0]              snapshot_valid;\n  logic [W-1:0]              late_valid;\n"),
}


def apply(name, directory):
    file, text, replacement, _, _ = FAULTS[name] if name in FAULTS else EQUIVALENT[name]
    edits = [(file, text, replacement)]
    if name in EXTRA:
        edits.append(EXTRA[name])
    for file, text, replacement in edits:
        path = Path(directory) / file
        source = path.read_text()
        if source.count(text) != 1:
            sys.exit(f"{name}: the text to replace occurs {source.count(text)} times in {file}")
        path.write_text(source.replace(text, replacement))


if __name__ == "__main__":
    if sys.argv[1] == "list":
        for name, (_, _, _, test, check) in FAULTS.items():
            print(name, test, check)
    else:
        apply(sys.argv[2], sys.argv[3])
