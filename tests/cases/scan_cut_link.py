#!/usr/bin/env python3
import re
import sys

# Opens the scan input of one flop in a copy of a netlist, for the scan check to reject.
# Usage: scan_cut_link.py NETLIST COPY [FLOP_INDEX]
source, copy = sys.argv[1], sys.argv[2]
index = int(sys.argv[3]) if len(sys.argv) > 3 else 100

with open(source) as handle:
    text = handle.read()

flop = re.compile(r"(\n\s*SDF\w+\s+(\\\S+\s|\w+)\s*\([^;]*?\.SI\()([^)]*)(\))")
matches = list(flop.finditer(text))
if len(matches) <= index:
    sys.exit(f"{source} has only {len(matches)} scan flops")
match = matches[index]
text = text[:match.start(3)] + text[match.end(3):]

with open(copy, "w") as handle:
    handle.write(text)
print(f"opened SI of {match.group(2).strip()}, which was on net {match.group(3).strip()}")
