#!/usr/bin/env python3
"""Run a command and record its wall time, CPU time and peak memory.

The peak is the largest sum of resident set sizes over the command and all its descendants, sampled every
--interval seconds from /proc. Shared pages count once for each process that maps them, so the figure is an
upper bound. CPU time is the user and system time of every descendant that was waited for.

    measure_run.py --name dsrc --out build/measure/dsrc.json -- signoff run signoff/dsrc.toml -j 7

The command's exit status is passed on. A command that cannot be started fails with status 127.
"""

import argparse
import json
import os
import resource
import subprocess
import sys
import time


def tree_rss_kib(root):
    """Sum of VmRSS over root and its descendants, in KiB."""
    parents = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/status") as status:
                ppid = None
                vmrss = 0
                for line in status:
                    if line.startswith("PPid:"):
                        ppid = int(line.split()[1])
                    elif line.startswith("VmRSS:"):
                        vmrss = int(line.split()[1])
        except (FileNotFoundError, ProcessLookupError, PermissionError):
            continue
        if ppid is None:
            continue
        pid = int(entry)
        parents[pid] = ppid
        rss[pid] = vmrss
    total = 0
    for pid, kib in rss.items():
        walk = pid
        while walk and walk != root:
            walk = parents.get(walk)
        if walk == root:
            total += kib
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True, help="JSON file for the figures")
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    start = time.time()
    try:
        child = subprocess.Popen(command)
    except OSError as error:
        print(f"measure_run: cannot start {command[0]}: {error}", file=sys.stderr)
        return 127
    peak = 0
    while child.poll() is None:
        peak = max(peak, tree_rss_kib(child.pid))
        time.sleep(args.interval)
    wall = time.time() - start
    usage = resource.getrusage(resource.RUSAGE_CHILDREN)
    cpu = usage.ru_utime + usage.ru_stime
    figures = {
        "name": args.name,
        "command": command,
        "status": child.returncode,
        "wall_s": round(wall, 1),
        "cpu_s": round(cpu, 1),
        "mean_cores": round(cpu / wall, 2) if wall > 0 else 0,
        "peak_rss_gib": round(peak / 1048576, 2),
        "interval_s": args.interval,
    }
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(figures, handle, indent=1)
        handle.write("\n")
    print(f"measure_run: {args.name}: status {child.returncode}, {wall:.0f} s, {cpu:.0f} s CPU, "
          f"peak {peak / 1048576:.1f} GiB")
    return child.returncode


if __name__ == "__main__":
    sys.exit(main())
