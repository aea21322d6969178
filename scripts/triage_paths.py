#!/usr/bin/env python3
# =============================================================================
# triage_paths.py    Failing setup endpoints grouped by unit pair
# =============================================================================
import collections
import sys


def unit_of(name):
    parts = name.replace("/", ".").split(".")
    if "u_core" in parts:
        index = parts.index("u_core")
        if index + 1 < len(parts):
            return parts[index + 1]
    return parts[0]


groups = collections.defaultdict(list)
with open(sys.argv[1]) as table:
    for line in table:
        slack, start, end = line.rstrip("\n").split("\t")[:3]
        groups[(unit_of(start), unit_of(end))].append((float(slack), start, end))

limit = int(sys.argv[2]) if len(sys.argv) > 2 else 30
print(f"{'worst':>8} {'count':>6}  from -> to, worst endpoint")
for (source, target), paths in sorted(groups.items(), key=lambda item: min(item[1])[0])[:limit]:
    worst = min(paths)
    print(f"{worst[0]:8.3f} {len(paths):6d}  {source} -> {target}, {worst[2]}")
