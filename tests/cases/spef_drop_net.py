#!/usr/bin/env python3
import sys

# Drops one net from a copy of a SPEF file, for the flat timing to reject.
# Usage: spef_drop_net.py SPEF COPY [NET_INDEX]
source, copy = sys.argv[1], sys.argv[2]
index = int(sys.argv[3]) if len(sys.argv) > 3 else 100

count = -1
dropping = False
dropped = None
with open(source) as lines, open(copy, "w") as target:
    for line in lines:
        if line.startswith("*D_NET"):
            count += 1
            dropping = count == index
            if dropping:
                dropped = line.split()[1]
        if not dropping:
            target.write(line)
        elif line.startswith("*END"):
            dropping = False
if dropped is None:
    sys.exit(f"{source} has only {count + 1} nets")
print(f"dropped net {dropped}")
