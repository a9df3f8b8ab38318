#!/usr/bin/env python3
"""Worst setup paths at slow and hold paths at fast of a routed database, as a table."""
import os
import re
import subprocess
import sys

database, parasitics, out = sys.argv[1], sys.argv[2], sys.argv[3]
os.makedirs(out, exist_ok=True)
failed = False
for corner, spef, check in (("slow", "slow_1p08V_125C.spef", "setup"), ("fast", "fast_1p32V_m40C.spef", "hold")):
    report = os.path.join(out, "%s_%s.rpt" % (check, corner))
    print("timing %s at %s" % (check, corner), flush=True)
    environment = dict(os.environ, PATHS_CORNER=corner, PATHS_DB=database,
                       PATHS_SPEF=os.path.join(parasitics, spef), PATHS_REPORT=report,
                       FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    run = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", "tests/worst_paths/paths.tcl"],
                         env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, universal_newlines=True)
    if run.returncode != 0 or not os.path.isfile(report):
        print(run.stdout[-2000:])
        print("WORST PATHS FAIL: the %s session did not finish" % corner)
        failed = True
        continue
    paths = open(report).read().split("Startpoint: ")[1:]
    if len(paths) < 10:
        print("WORST PATHS FAIL: %d paths in %s, 10 expected" % (len(paths), report))
        failed = True
    print("| Slack (ns) | Startpoint | Endpoint | Cells | Largest stage |")
    print("| --- | --- | --- | --- | --- |")
    for text in paths:
        start = text.split()[0]
        end = re.search(r"Endpoint: (\S+)", text).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack", text).group(1)
        # Keep the data path: from the startpoint's clock pin or port to the data arrival
        data = text.split("data arrival time")[0]
        launch = data.split(start.split("$")[0], 1)[-1] if "/" in start else data
        stages = re.findall(r"^\s*(?:\d+\s+)?([\d.]+)\s+[\d.]+\s+[v^]\s+(\S+)/\w+ \((sg13g2_\w+|RM_\w+)\)", launch, re.M)
        cells = len(stages)
        largest = max(stages, key=lambda stage: float(stage[0])) if stages else ("0", "-", "-")
        print("| %s | %s | %s | %d | %s %s ns |" % (slack, start, end, cells, largest[2], largest[0]))
print("WORST PATHS %s" % ("FAIL" if failed else "DONE"))
sys.exit(1 if failed else 0)
