#!/usr/bin/env python3
# ----------------------------------------------------------------------
# memory_peak.py
# Peak memory of a command and all that it starts
# ----------------------------------------------------------------------
"""Usage: memory_peak.py --out FILE [--every SECONDS] -- COMMAND ...

Runs COMMAND and samples, every few seconds, the resident memory of its
whole process tree and the memory in use on the machine. Writes the
peaks and the command's exit status to FILE and exits with the
command's status. Fails when /proc cannot be read."""

import argparse
import os
import subprocess
import sys
import time


def meminfo():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, value = line.split(":", 1)
            values[name] = int(value.split()[0])
    return values["MemTotal"] - values["MemAvailable"]


def tree_rss(root):
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            children.setdefault(int(fields[1]), []).append(int(entry))
            rss[int(entry)] = int(fields[21]) * os.sysconf("SC_PAGE_SIZE") // 1024
        except (OSError, IndexError, ValueError):
            continue
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--every", type=float, default=5.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit(__doc__)
    base = meminfo()
    start = time.time()
    process = subprocess.Popen(command)
    tree_peak = 0
    machine_peak = base
    while process.poll() is None:
        tree_peak = max(tree_peak, tree_rss(process.pid))
        machine_peak = max(machine_peak, meminfo())
        time.sleep(args.every)
    minutes = (time.time() - start) / 60.0
    with open(args.out, "w") as handle:
        handle.write(f"command {' '.join(command)}\n")
        handle.write(f"exit {process.returncode}\n")
        handle.write(f"minutes {minutes:.1f}\n")
        handle.write(f"tree peak {tree_peak / 1048576.0:.1f} GiB\n")
        handle.write(f"machine peak {machine_peak / 1048576.0:.1f} GiB, {base / 1048576.0:.1f} GiB in use at the start\n")
    sys.exit(process.returncode)


if __name__ == "__main__":
    main()
