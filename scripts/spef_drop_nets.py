#!/usr/bin/env python3
"""Copy a SPEF without the *D_NET sections of the nets listed in a file."""

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    source, target, listing = sys.argv[1:4]
    with open(listing) as names:
        dropped = {plain(line.strip()) for line in names if line.strip()}
    indices = set()
    found = set()
    kept = 0
    removed = 0
    with open(source) as spef, open(target, "w") as out:
        in_map = False
        skipping = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*"):
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    name = plain(fields[1].strip())
                    if name in dropped:
                        indices.add(fields[0])
                        found.add(name)
                else:
                    in_map = False
            elif in_map and not line.strip():
                pass
            if line.startswith("*D_NET"):
                in_map = False
                net = line.split()[1]
                skipping = net in indices or plain(net) in dropped
                if skipping:
                    removed += 1
                    if not net.startswith("*"):
                        found.add(plain(net))
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = dropped - found
    print(f"spef: {kept} nets kept, {removed} dropped, {len(missing)} listed nets not found")
    for name in sorted(missing)[:20]:
        print(f"spef: not found: {name}")
    if removed == 0 and dropped:
        sys.exit(1)


if __name__ == "__main__":
    main()
