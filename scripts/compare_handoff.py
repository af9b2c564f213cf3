#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_handoff.py
# Hand-off constraints timed alone, against sign-off's port slacks
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import shlex
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "scripts", "port_slacks.tcl")
GROUPS = ["stream", "image", "apb", "irq", "scan", "reset"]
CHECKS = ["setup", "hold"]

# A reproduced sign-off figure must agree to the last digit of sta.tsv.
REPRODUCED_PS = 0.01


def read_table(path):
    table = {"warnings": None, "warning_lines": [], "worst": {}, "group": {}, "port": {}}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "sdc_warning" and len(fields) == 2:
                table["warning_lines"].append(fields[1])
            elif kind == "sdc_warnings" and len(fields) == 2:
                table["warnings"] = int(fields[1])
            elif kind == "worst" and len(fields) == 3:
                table["worst"][fields[1]] = value(fields[2])
            elif kind in ("group", "port") and len(fields) == 4:
                table[kind][(fields[1], fields[2])] = value(fields[3])
            else:
                raise ValueError(f"{path}:{number}: unread line: {line.strip()}")
    if table["warnings"] is None or set(table["worst"]) != set(CHECKS):
        raise ValueError(f"{path}: incomplete table")
    return table


def value(text):
    return None if text == "none" else float(text)


# Worst slack of each endpoint as sign-off wrote it, in ps.
def read_signoff(path):
    worst, ports = {}, {}
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst[{"max": "setup", "min": "hold"}[fields[1]]] = float(fields[2]) * 1000
            elif fields[0] == "slack" and fields[3] == "1":
                key = (fields[5], {"max": "setup", "min": "hold"}[fields[1]])
                slack = float(fields[4]) * 1000
                ports[key] = min(slack, ports.get(key, slack))
    if set(worst) != set(CHECKS) or not ports:
        raise ValueError(f"{path}: no worst slacks or port slacks")
    return worst, ports


def run(command, env, folder, log):
    with open(log, "w") as output:
        status = subprocess.run(command + [SESSION], cwd=folder, env=env, stdout=output,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RuntimeError(f"{' '.join(command)} ended with {status}, see {log}")


# The stand-alone read starts in an empty folder outside the checkout,
# so that nothing in the SDC can reach the project's files.
def session(task):
    kind, mode, corner, command, args = task
    place = os.path.join(args.out, kind, mode)
    os.makedirs(place, exist_ok=True)
    table = os.path.join(place, f"{corner}.tsv")
    log = os.path.join(place, f"{corner}.log")
    env = dict(os.environ, PORT_ROOT=ROOT, PORT_CORNER=corner, PORT_TABLE=table,
               PORT_SPEF=os.path.join(args.signoff, "parasitics", f"{corner}.spef"),
               PORT_LIBERTY="" if args.kit_liberty else os.path.join(args.signoff, "liberty"))
    if kind == "reference":
        env.update(PORT_STYLE="signoff", PORT_SDC=f"constraints/{args.constraints or args.name}.{mode}.sdc",
                   PORT_DB=os.path.join(args.signoff, "layout", "final.odb"))
        run(command, env, place, log)
    else:
        env.update(PORT_STYLE="alone", PORT_NETLIST=args.netlist,
                   PORT_SDC=os.path.join(args.sdc_dir, f"{args.name}.{mode}.{corner}.sdc"))
        folder = tempfile.mkdtemp(prefix="handoff_read_", dir="/tmp")
        try:
            run(command, env, folder, log)
        finally:
            shutil.rmtree(folder)
    return (kind, mode, corner), read_table(table)


def show(number):
    return "none" if number is None else f"{number:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--name", default="needlefish_bf", help="configuration, which names the SDC files")
    parser.add_argument("--constraints", help="name of the sign-off SDC files, if not the configuration's")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timer", default="openroad -no_splash -threads 4 -exit")
    parser.add_argument("--layout", help="a second timer, for the stand-alone read alone")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], help="judged")
    parser.add_argument("--shown", nargs="*", default=["TT"], help="timed and shown, not judged")
    parser.add_argument("--kit-liberty", action="store_true",
                        help="the kit's Liberty files, not sign-off's copies of them")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    for name in ("signoff", "sdc_dir", "netlist", "out"):
        setattr(args, name, os.path.abspath(getattr(args, name)))

    corners = args.corners + [corner for corner in args.shown if corner not in args.corners]
    tasks = []
    for mode in args.modes:
        for corner in corners:
            for path in (os.path.join(args.signoff, "timing", mode, corner, "sta.tsv"),
                         os.path.join(args.signoff, "parasitics", f"{corner}.spef"),
                         os.path.join(args.sdc_dir, f"{args.name}.{mode}.{corner}.sdc")):
                if not os.path.isfile(path):
                    sys.exit(f"FAIL: {path} is missing")
            tasks.append(("reference", mode, corner, shlex.split(args.timer), args))
            tasks.append(("alone", mode, corner, shlex.split(args.timer), args))
            if args.layout:
                tasks.append(("alone_layout", mode, corner, shlex.split(args.layout), args))

    tables, faults = {}, []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for future in concurrent.futures.as_completed([pool.submit(session, task) for task in tasks]):
            try:
                key, table = future.result()
                tables[key] = table
            except (RuntimeError, ValueError, OSError) as error:
                faults.append(str(error))
    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        sys.exit(1)

    lines = []
    for mode in args.modes:
        for corner in corners:
            judged = corner in args.corners
            reference = tables[("reference", mode, corner)]
            alone = tables[("alone", mode, corner)]
            worst, ports = read_signoff(os.path.join(args.signoff, "timing", mode, corner, "sta.tsv"))

            # The reference session must reproduce sign-off before its
            # group figures stand for sign-off's.
            for check in CHECKS:
                if abs(reference["worst"][check] - worst[check]) > REPRODUCED_PS:
                    faults.append(f"{mode} {corner}: reference worst {check} {reference['worst'][check]:.3f} ps, "
                                  f"sign-off {worst[check]:.3f} ps")
            unmatched = [key for key, slack in ports.items()
                         if reference["port"].get(key) is None or abs(reference["port"][key] - slack) > REPRODUCED_PS]
            if unmatched:
                faults.append(f"{mode} {corner}: {len(unmatched)} output port slacks differ from sign-off's, "
                              f"first {unmatched[0]}")
            alone_ports = max((abs(alone["port"][key] - slack) for key, slack in ports.items()
                               if alone["port"].get(key) is not None), default=float("inf"))

            for kind in ("alone", "alone_layout"):
                if (kind, mode, corner) in tables and tables[(kind, mode, corner)]["warnings"]:
                    faults.append(f"{mode} {corner}: {tables[(kind, mode, corner)]['warnings']} warnings "
                                  f"while the hand-off SDC was read ({kind})")
            layout = tables.get(("alone_layout", mode, corner))
            lines.append(f"{mode} {corner}{'' if judged else ' (not judged)'}: sign-off worst setup {worst['setup']:.2f} ps, hold {worst['hold']:.2f} ps, "
                         f"reproduced; {len(ports)} output port slacks reproduced; "
                         f"warnings while read alone {alone['warnings']}"
                         + (f" (second timer {layout['warnings']})" if layout else "")
                         + f"; output ports alone within {alone_ports:.3f} ps of sign-off")

            for group in GROUPS:
                for check in CHECKS:
                    expected = reference["group"].get((group, check))
                    found = alone["group"].get((group, check))
                    if (expected is None) != (found is None):
                        verdict = "FAIL"
                    elif expected is None:
                        verdict = "no path"
                    elif abs(found - expected) <= args.tolerance:
                        verdict = "pass"
                    else:
                        verdict = "FAIL" if judged else "over, not judged"
                    difference = "-" if None in (expected, found) else f"{found - expected:+.2f}"
                    lines.append(f"  {group:<7} {check:<6} sign-off {show(expected):>9}  hand-off {show(found):>9}  "
                                 f"difference {difference:>6}  {verdict}")
                    if verdict == "FAIL":
                        faults.append(f"{mode} {corner} {group} {check}: sign-off {show(expected)}, hand-off {show(found)}")

    lines += [f"FAIL: {fault}" for fault in faults]
    lines.append(f"{'FAIL' if faults else 'pass'}: hand-off constraints against sign-off within {args.tolerance} ps "
                 f"at {' and '.join(args.corners)}")
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
