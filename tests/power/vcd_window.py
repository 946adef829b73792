# ==============================================================================
# vcd_window.py : cut one activity window from a netlist dump
# ==============================================================================

import argparse
import re
import sys

CHUNK = 64 << 20
TIMESTAMP = re.compile(rb"^#(\d+)\s*$", re.M)


def fail(message):
    print(f"VCD WINDOW FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("window")
    parser.add_argument("--start-ps", type=int, required=True)
    parser.add_argument("--end-ps", type=int, required=True)
    args = parser.parse_args()

    if args.end_ps <= args.start_ps:
        fail(f"empty window {args.start_ps} to {args.end_ps} ps")

    try:
        source = open(args.dump, "rb")
    except OSError as error:
        fail(f"cannot read {args.dump}: {error}")
    target = open(args.window, "wb")

    # Header
    signals = 0
    while True:
        line = source.readline()
        if not line:
            fail(f"{args.dump} has no $enddefinitions")
        if line.startswith(b"$timescale") and b"1ps" not in line:
            fail(f"{args.dump} is not in ps: {line.decode().strip()}")
        if line.lstrip().startswith(b"$var"):
            signals += 1
        target.write(line)
        if line.startswith(b"$enddefinitions"):
            break
    if signals == 0:
        fail(f"{args.dump} declares no signals")

    # First values, which the dump writes at its start time
    line = source.readline()
    while line and not line.strip():
        line = source.readline()
    first = TIMESTAMP.match(line)
    if not first:
        fail(f"{args.dump} has no timestamp after its header")
    first_ps = int(first.group(1))
    if first_ps != args.start_ps:
        fail(f"{args.dump} starts at {first_ps} ps, the window at {args.start_ps} ps")

    # OpenSTA takes the values after $dumpvars as initial and the first
    # timestamp as the window start; without the keyword it drops the first change.
    target.write(line)
    target.write(b"$dumpvars\n")

    # Changes up to the end, copied in blocks
    rest = b""
    reached = False
    changes = 0
    while not reached:
        block = source.read(CHUNK)
        if not block:
            break
        block = rest + block
        cut = block.rfind(b"\n") + 1
        block, rest = block[:cut], block[cut:]
        last = TIMESTAMP.search(block, block.rfind(b"\n#") + 1)
        if last and int(last.group(1)) >= args.end_ps:
            for stamp in TIMESTAMP.finditer(block):
                if int(stamp.group(1)) >= args.end_ps:
                    block = block[:stamp.start()]
                    reached = True
                    break
        changes += block.count(b"\n")
        target.write(block)
    source.close()

    if not reached:
        fail(f"{args.dump} ends before {args.end_ps} ps")
    if changes == 0:
        fail(f"{args.dump} has no value change in the window")
    target.write(b"#%d\n" % args.end_ps)
    target.close()
    print(f"window {args.start_ps} to {args.end_ps} ps: {changes} lines, {signals} signals")


if __name__ == "__main__":
    main()
