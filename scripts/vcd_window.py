#!/usr/bin/env python3
import argparse
import mmap
import re
import sys

UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}


def parse_args():
    parser = argparse.ArgumentParser(
        description="Write each span of a VCD that was dumped between $dumpvars or $dumpon and $dumpoff "
        "as a VCD of its own, and check that the spans are the windows given.")
    parser.add_argument("vcd")
    parser.add_argument("--window", nargs=4, action="append", required=True,
                        metavar=("NAME", "START_NS", "END_NS", "OUT"), help="in the order of the dump")
    return parser.parse_args()


def time_before(dump, position):
    mark = dump.rfind(b"\n#", 0, position)
    if mark < 0:
        return None
    return int(dump[mark + 2:dump.find(b"\n", mark + 2)])


def main():
    args = parse_args()
    with open(args.vcd, "rb") as file:
        dump = mmap.mmap(file.fileno(), 0, access=mmap.ACCESS_READ)

    # HEADER
    header_end = dump.find(b"$enddefinitions")
    if header_end < 0:
        print(f"{args.vcd}: no $enddefinitions")
        return 1
    header_end = dump.find(b"\n", header_end) + 1
    header = dump[:header_end]
    match = re.search(rb"\$timescale\s+(\d+)\s*(fs|ps|ns|us)\s+\$end", header)
    if not match:
        print(f"{args.vcd}: no timescale")
        return 1
    tick_ns = int(match.group(1)) * UNITS[match.group(2).decode()] / 1e-9

    # SPANS
    # A span opens with the values that hold at its start, which the reader takes as initial values,
    # and ends at the time mark of $dumpoff, so that the reader takes exactly the span's time.
    position = header_end
    failed = False
    for number, (name, start_ns, end_ns, out) in enumerate(args.window):
        keyword = b"$dumpvars" if number == 0 else b"$dumpon"
        opening = dump.find(b"\n" + keyword, position - 1) + 1
        if opening <= 0:
            print(f"window {name}: no {keyword.decode()} in the dump")
            return 1
        values_end = dump.find(b"$end", opening) + len(b"$end")
        closing = dump.find(b"\n$dumpoff", values_end) + 1
        if closing <= 0:
            print(f"window {name}: no $dumpoff after {keyword.decode()}")
            return 1
        start = time_before(dump, opening)
        end = time_before(dump, closing)
        want_start = round(float(start_ns) / tick_ns)
        want_end = round(float(end_ns) / tick_ns)
        if start != want_start or end != want_end:
            print(f"window {name}: dumped from {start} to {end}, expected {want_start} to {want_end} "
                  f"(ticks of {tick_ns} ns)")
            failed = True
        with open(out, "wb") as window:
            window.write(header)
            window.write(b"#%d\n$dumpvars" % start)
            window.write(dump[opening + len(keyword):closing])
        print(f"window {name} {start * tick_ns:.0f} to {end * tick_ns:.0f} ns: {out}")
        position = closing + 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
