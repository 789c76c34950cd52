#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tomllib

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
parser = argparse.ArgumentParser(description="Worst drop per rail and phase from the runs of scripts/ir_requirements.tcl.")
parser.add_argument("build", help="folder with one xNN folder per phase, each holding VDD.result and VSS.result")
parser.add_argument("--configs", required=True, help="folder of the phase configurations that the runs used")
parser.add_argument("--limits", default=os.path.join(root, "signoff", "vireo_tr.limits.toml"))
parser.add_argument("--macro-mw", default="", help="macro power the runs used, for the title")
parser.add_argument("--ohms", default="", help="resistances that replaced the extraction rules' ones, for the title")
arguments = parser.parse_args()

with open(arguments.limits, "rb") as stream:
    limit = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
if not isinstance(limit, (int, float)):
    print("ir requirements: FAIL (%s has no limits.ir_drop_pct)" % arguments.limits)
    sys.exit(1)

# Every phase configuration must have both results, because a phase left out
# could hold the worst drop.
phases = sorted(re.search(r"_x(\d+)\.toml$", path).group(1)
                for path in glob.glob(os.path.join(arguments.configs, "*_x[0-9]*.toml")))
if not phases:
    print("ir requirements: FAIL (no phase configurations in %s)" % arguments.configs)
    sys.exit(1)

rows = []
failed = []
worst = {}
for phase in phases:
    cells = []
    verdict = "PASS"
    for net in ("VDD", "VSS"):
        path = os.path.join(arguments.build, "x" + phase, net + ".result")
        try:
            with open(path) as stream:
                fields = stream.read().split()
            if fields[0] != net or len(fields) != 8:
                raise ValueError
            percent, millivolts, instance = float(fields[1]), float(fields[2]), fields[3]
        except (OSError, ValueError, IndexError):
            cells.append("no result")
            verdict = "FAIL"
            failed.append("x%s %s has no result" % (phase, net))
            continue
        cells.append("%.2f%% (%.1f mV)" % (percent, millivolts))
        if percent > limit:
            verdict = "FAIL"
            failed.append("x%s %s %.2f%% at %s" % (phase, net, percent, instance))
        if net not in worst or percent > worst[net][0]:
            worst[net] = (percent, phase)
    rows.append(("+%d" % int(phase), cells[0], cells[1], verdict))

title = "Static drop with macros at %s, %s, %s" % (arguments.macro_mw or "their Liberty power",
                                                  "resistances " + arguments.ohms if arguments.ohms else "resistances of the extraction rules",
                                                  arguments.build)
print(title)
print("%-6s  %-18s  %-18s  %s" % ("shift", "VDD", "VSS", "verdict"))
for row in rows:
    print("%-6s  %-18s  %-18s  %s" % row)
if failed:
    print("ir requirements: FAIL (%s; limit %.1f%%)" % ("; ".join(failed), limit))
    sys.exit(1)
print("ir requirements: PASS (worst VDD %.2f%% at +%d um, VSS %.2f%% at +%d um; limit %.1f%%)"
      % (worst["VDD"][0], int(worst["VDD"][1]), worst["VSS"][0], int(worst["VSS"][1]), limit))
