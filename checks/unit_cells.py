#!/usr/bin/env python3
# ============================================================================
# unit_cells.py  Cell count by unit from a hierarchical synthesis
# ============================================================================

import re
import sys
from collections import OrderedDict

UNITS = OrderedDict([
    ("Engine datapath", r"u_engine(?!\.u_sequencer)"),
    ("Pass sequencer", r"u_engine\.u_sequencer"),
    ("Memory ports", r"u_(ws_[ab]_bank\d|tf|ir\d|or|ts|tw)(_mux)?\b"),
    ("Ingress", r"u_ingress"),
    ("Tap staging", r"u_tap_stage"),
    ("Egress", r"u_egress"),
    ("Control", r"u_(regs|twiddle_load|reset_sync|sync_enable)"),
])

if len(sys.argv) != 2:
    sys.exit("usage: unit_cells.py synth_stat.txt")

text = open(sys.argv[1]).read()
sections = re.findall(r"^=== (\S+) ===\n(.*?)(?=^=== )", text, re.M | re.S)
if not sections:
    sys.exit("unit_cells.py: no module sections in " + sys.argv[1])

totals = OrderedDict((unit, 0) for unit in list(UNITS) + ["Top level", "Macros"])
for name, body in sections:
    if name == "design":
        continue
    count = re.search(r"^\s+(\d+)\s+\S+\s+cells$", body, re.M)
    if not count:
        sys.exit(f"unit_cells.py: no cell count for {name}")
    local = int(count[1])
    macros = sum(int(n) for n in re.findall(r"^\s+(\d+)\s+\S+\s+fakeram\w+$", body, re.M))
    totals["Macros"] += macros
    local -= macros
    path = name.split("$", 1)[1] if "$" in name else ""
    unit = next((unit for unit, pattern in UNITS.items() if re.search(r"seimas_fdc\." + pattern, path)), None)
    if unit is None:
        if path:
            sys.exit(f"unit_cells.py: {path} belongs to no unit")
        unit = "Top level"
    totals[unit] += local

width = max(len(unit) for unit in totals)
for unit, cells in totals.items():
    print(f"{unit:<{width}}  {cells:>7,}")
print(f"{'Total':<{width}}  {sum(totals.values()):>7,}")
