#!/usr/bin/env python3
import argparse
import re

# Run 27 has a CKINVDCx16 (rebuffer7330) that drives 36 loads and a receive-in ready register
# (net _011238_) with 2 sinks. Moving the inverter's input onto that register gives 38 sinks
# counted through the clock-class inverter, but only 3 when it is counted as a load.
parser = argparse.ArgumentParser()
parser.add_argument("routed_def")
parser.add_argument("bad_def")
parser.add_argument("--inverter", default="rebuffer7330")
parser.add_argument("--register-net", default="_011238_")
arguments = parser.parse_args()

text = open(arguments.routed_def).read()
start = text.index("\nNETS ")
head, nets = text[:start], text[start:]

# MOVE THE INVERTER INPUT
connection = f"( {arguments.inverter} A )"
if nets.count(connection) != 1:
    raise SystemExit(f"{connection} found {nets.count(connection)} times, expected once")
nets = nets.replace(connection, "", 1)
found = re.search(r"\n    - " + re.escape(arguments.register_net) + " ", nets)
if not found:
    raise SystemExit(f"net {arguments.register_net} not found")
nets = nets[:found.end()] + connection + " " + nets[found.end():]

open(arguments.bad_def, "w").write(head + nets)
