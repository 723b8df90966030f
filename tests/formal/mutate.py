#!/usr/bin/env python3
import argparse
import re
import sys

# MUTATIONS
# Each edit must match the source exactly once, so a change to the RTL that moves the
# mutated line stops the run instead of proving something else.
MUTATIONS = {
    # survivor, read-stage entry of the in-flight check never matches
    "inflight_read_line": {
        "module": "dce_combine",
        "pattern": r"\(read_line == decode_line\)",
        "replacement": "1'b0",
    },
    # bad input, no line ever in flight
    "inflight_none": {
        "module": "dce_combine",
        "pattern": r"assign decode_in_flight = [^;]*;",
        "replacement": "assign decode_in_flight = 1'b0;",
    },
    # survivor, pending header loaded in every cycle without a high line
    "pending_header_load": {
        "module": "dce_combine_readout",
        "pattern": r"if \(line_high\)( begin\s*pending_header <=)",
        "replacement": r"if (!line_high)\1",
    },
    # bad input, pending header loaded only when a beat goes straight to the output register
    "pending_header_direct": {
        "module": "dce_combine_readout",
        "pattern": r"if \(line_high\)( begin\s*pending_header <=)",
        "replacement": r"if (output_from_line)\1",
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    mutation = MUTATIONS[args.mutation]
    with open(args.source) as handle:
        text = handle.read()

    text, count = re.subn(mutation["pattern"], mutation["replacement"], text)
    if count != 1:
        sys.exit(f"mutation {args.mutation}: {count} matches in {args.source}, expected 1")

    # The copy becomes a module of its own beside the original.
    module = mutation["module"]
    text, count = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"mutation {args.mutation}: module {module} not found in {args.source}")

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"mutation {args.mutation} written to {args.target}")


if __name__ == "__main__":
    main()
