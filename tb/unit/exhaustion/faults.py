"""Planted RTL faults for the exhaustion testbench, each one replacement in a copy of one RTL file."""
import sys
from pathlib import Path

# name: (RTL file, text, replacement, check that must fail)
FAULTS = {
    # Admission looks at the free count alone, so a frame is admitted while
    # the open frames already hold every free chunk.
    "room_without_reservations": (
        "rtl/freelist/free_list.sv",
        "  assign room            = !available[CHUNK_W] && available >= (CHUNK_W+1)'(RESERVE_CHUNKS);",
        "  assign room            = free_count >= CHUNK_W'(RESERVE_CHUNKS);",
        "admitted_whole"),
    # Each admission sets aside one chunk too few.
    "short_reservation": (
        "rtl/freelist/free_list.sv",
        "  assign admitted_chunks = (admit ? 5'(RESERVE_CHUNKS) : 5'd0) | (host_admit ? host_amount : 5'd0);",
        "  assign admitted_chunks = (admit ? 5'(RESERVE_CHUNKS - 1) : 5'd0) | (host_admit ? host_amount : 5'd0);",
        "admitted_whole"),
    # The writer gives back one chunk more than it kept.
    "writer_returns_extra": (
        "rtl/writer/chunk_writer.sv",
        "  assign release_count = release_amount;",
        "  assign release_count = release_amount + 5'd1;",
        "counts"),
    # Chunks freed by the drain never land in the free FIFO.
    "drain_frees_lost": (
        "rtl/freelist/free_list.sv",
        "      staged_free <= free_request != '0 || punt_free_grant;",
        "      staged_free <= free_request[NUM_PORTS-1:0] != '0 || punt_free_grant;",
        "no_leak"),
}


def main():
    if sys.argv[1] == "list":
        for name, (path, _, _, check) in FAULTS.items():
            print(name, path, check)
        return 0
    if sys.argv[1] == "apply":
        name, folder = sys.argv[2], Path(sys.argv[3])
        path, text, replacement, _ = FAULTS[name]
        target = folder / Path(path).name
        source = target.read_text()
        if source.count(text) != 1:
            print(f"fault {name}: the text to replace occurs {source.count(text)} times in {path}")
            return 1
        target.write_text(source.replace(text, replacement))
        print(f"fault {name}: planted in {target}")
        return 0
    print("usage: faults.py list | apply NAME FOLDER")
    return 1


if __name__ == "__main__":
    sys.exit(main())
