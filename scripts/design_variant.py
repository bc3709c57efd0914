#!/usr/bin/env python3
# Design file of a patched revision

import argparse
import json

parser = argparse.ArgumentParser(description="Write a copy of design.json whose RTL, testbench and model are "
                                 "the patched copies in a build folder.")
parser.add_argument("--design", default="design.json")
parser.add_argument("--copy", help="folder that holds the patched rtl/, tb/ and model/")
parser.add_argument("--rtl", help="folder that holds a patched rtl/ alone, in place of the design file's")
parser.add_argument("--clock", nargs="*", default=[], metavar="PORT=NS",
                    help="new period and synthesis target of a clock, for a speed grade")
parser.add_argument("--sdc", nargs="*", default=[], help="constraints of the variant's flow")
parser.add_argument("--data", nargs="*", default=[], help="more data files of the testbench")
parser.add_argument("--runs", nargs="*", default=[], help="more testbench runs, as plusargs")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(path):
    if not args.copy:
        return path
    for folder in ("rtl/", "tb/", "model/"):
        if path.startswith(folder):
            return f"{args.copy}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
if args.rtl:
    design["files"] = [f"{args.rtl}/rtl/{path.rsplit('/', 1)[-1]}" for path in design["files"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path.rstrip("/") + "/").rstrip("/") for path in bench["inc"]]
bench["data"] = bench["data"] + args.data
bench["plusargs"] = bench["plusargs"] + args.runs
design["model"] = moved(design["model"])
for item in args.clock:
    port, period = item.split("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        raise SystemExit(f"design_variant: no clock on port {port}")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
if args.sdc:
    design["flow"]["sdc"] = args.sdc

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"design_variant: wrote {args.out} with {len(design['files'])} design files and {len(bench['plusargs'])} runs")
