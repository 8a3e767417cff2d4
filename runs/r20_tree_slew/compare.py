#!/usr/bin/env python3
"""Compare two readings of tree_nets.tcl by driver name.

Generator of the comparison tables in this folder:
    compare.py ESTIMATE ROUTED [COUNT]
lists the nets whose routed slowest load is largest, with the estimate's
figure and their ratio, and the drivers over 30 ps and 45 ps in ESTIMATE by
master. Exits 1 on a file without a 'tree_nets:' count line.
"""
import statistics
import sys


def read(path):
    nets, ended = {}, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NET "):
                _, name, master, loads, slew, _x, _y = line.split()
                nets[name] = (master, int(loads), float(slew))
            elif line.startswith("tree_nets: "):
                ended = True
    if not ended:
        sys.exit(f"compare.py: {path} has no count line (session did not end)")
    return nets


estimate, routed = read(sys.argv[1]), read(sys.argv[2])
count = int(sys.argv[3]) if len(sys.argv) > 3 else 12
pairs = sorted(((routed[n][2], estimate[n][2], n, routed[n][0]) for n in routed if n in estimate), reverse=True)
print(f"# {len(pairs)} nets in both readings; slowest load at SS in func, ps")
print(f"{'estimate':>9} {'routed':>7} {'ratio':>6}  driver (master)")
for late, early, name, master in pairs[:count]:
    print(f"{early:9.1f} {late:7.1f} {late / max(early, 1.0):6.2f}  {name} ({master})")
ratios = [late / early for late, early, _, _ in pairs if early > 20.0]
print(f"# ratio routed/estimate over {len(ratios)} nets above 20 ps: median {statistics.median(ratios):.2f}, "
      f"max {max(ratios):.2f}")
for limit in (30.0, 45.0):
    masters = {}
    for master, _, slew in estimate.values():
        if slew > limit:
            masters[master] = masters.get(master, 0) + 1
    print(f"# estimate over {limit:.0f} ps: " + ", ".join(f"{n} {m}" for m, n in sorted(masters.items())))
