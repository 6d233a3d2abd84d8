#!/usr/bin/env python3

import argparse
import glob
import os
import re
import subprocess
import sys

TOLERANCE = 0.001  # ns
SESSION_TIMEOUT = 1800  # s
# Exported by the Makefile to every recipe, with the flow grade's figures.
FLOW_VARIABLES = {"ACQ_DIR", "PLACEMENT_LEGALIZED", "SPARE_CELLS"}
ENVIRONMENT_READ = re.compile(r"(::|\$)env\b")


def handoff_environment():
    """The caller's environment without the variables of the committed constraints and the flow."""
    names = set(FLOW_VARIABLES)
    committed = glob.glob("constraints/*.sdc")
    if not committed:
        sys.exit("FAIL: no committed constraints in constraints/, run from the top of the repository")
    for path in committed:
        with open(path) as text:
            names |= set(re.findall(r"env\((\w+)\)", text.read()))
    return {name: value for name, value in os.environ.items() if name not in names}


def run_session(args, corner, sdc, report, environment):
    environment = dict(environment, HANDOFF_DB=args.db, HANDOFF_CORNER=corner,
                       HANDOFF_SPEF=os.path.join(args.spef_dir, f"{corner}.spef"),
                       HANDOFF_SDC=sdc, HANDOFF_REPORT=report)
    if os.path.exists(report):
        os.remove(report)
    log = os.path.splitext(report)[0] + ".log"
    with open(log, "w") as output:
        try:
            status = subprocess.run(["openroad", "-no_init", "-exit", "scripts/handoff_slack.tcl"],
                                    env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            return None, f"{sdc} at {corner} timed out after {SESSION_TIMEOUT} s, see {log}"
        except OSError as error:
            return None, f"openroad can't run: {error}"
    if status != 0 or not os.path.exists(report):
        return None, f"{sdc} at {corner} ended with status {status} and no report ({last_error(log)}), see {log}"
    return parse_report(report)


def last_error(log):
    found = "no error in the log"
    with open(log, errors="replace") as lines:
        for line in lines:
            if line.startswith("Error"):
                found = line.strip()
    return found


def environment_reads(path):
    """Line numbers of the file that read a variable of the environment."""
    with open(path, errors="replace") as lines:
        return [number for number, line in enumerate(lines, 1) if ENVIRONMENT_READ.search(line)]


def parse_report(path):
    slacks = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if len(words) == 2 and words[0] == "helper":
                slacks["helper"] = words[1]
            elif len(words) == 3 and words[0] in ("worst", "setup", "hold"):
                key = (words[1], "") if words[0] == "worst" else (words[0], words[1])
                try:
                    slacks[key] = words[2] if words[2] == "INF" else float(words[2])
                except ValueError:
                    return None, f"{path}:{number}: unparsed slack '{line.strip()}'"
            else:
                return None, f"{path}:{number}: unparsed line '{line.strip()}'"
    for key in ("helper", ("setup", ""), ("hold", "")):
        if key not in slacks:
            return None, f"{path} has no {key}"
    return slacks, None


def differ(committed, handoff):
    if "INF" in (committed, handoff):
        return committed != handoff
    return abs(committed - handoff) > TOLERANCE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef-dir", required=True, help="sign-off parasitics, one CORNER.spef each")
    parser.add_argument("--views", required=True, help="folder with acq_MODE_CORNER.sdc")
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"])
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    failures = 0
    rows = []

    def fail(message):
        nonlocal failures
        failures += 1
        print(f"FAIL: {message}", flush=True)

    # Only the committed constraints get the grade's figures. The hand-off
    # copies are read without them, so one that still needs them stops.
    isolated = handoff_environment()
    for mode in args.modes:
        for corner in args.corners:
            case = f"{mode} {corner}"
            handoff_sdc = os.path.join(args.views, f"acq_{mode}_{corner}.sdc")
            if not os.path.isfile(handoff_sdc):
                fail(f"{case}: {handoff_sdc} is missing")
                continue
            reads = environment_reads(handoff_sdc)
            if reads:
                fail(f"{case}: {handoff_sdc} reads the environment (::env) at line{'s' if len(reads) > 1 else ''} "
                     f"{', '.join(str(number) for number in reads)}")
            committed, error = run_session(args, corner, f"constraints/acq_{mode}.sdc",
                                           os.path.join(args.work, f"committed_{mode}_{corner}.txt"), os.environ)
            if error:
                fail(f"{case}: committed constraints: {error}")
                continue
            handoff, error = run_session(args, corner, handoff_sdc,
                                         os.path.join(args.work, f"handoff_{mode}_{corner}.txt"), isolated)
            if error:
                fail(f"{case}: hand-off constraints: {error}")
                continue

            if handoff["helper"] != "0":
                fail(f"{case}: {handoff_sdc} loaded the sign-off helper")

            for side in ("setup", "hold"):
                before, after = committed[(side, "")], handoff[(side, "")]
                rows.append((mode, corner, side, before, after))
                if differ(before, after):
                    fail(f"{case}: worst {side} slack {after} ns with the hand-off constraints, {before} ns committed")
                else:
                    print(f"PASS: {case}: worst {side} slack {after} ns, as committed", flush=True)

            ports = sorted(key for key in set(committed) | set(handoff) if isinstance(key, tuple) and key[1])
            moved = [key for key in ports
                     if key not in committed or key not in handoff or differ(committed[key], handoff[key])]
            for side, port in moved[:10]:
                fail(f"{case}: {side} slack through {port} {handoff.get((side, port), 'missing')} ns with the "
                     f"hand-off constraints, {committed.get((side, port), 'missing')} ns committed")
            if len(moved) > 10:
                fail(f"{case}: {len(moved) - 10} more port slacks differ")
            if not moved:
                print(f"PASS: {case}: setup and hold slack through each of {len(ports) // 2} ports as committed",
                      flush=True)

    print()
    print(f"{'mode':6} {'corner':13} {'check':6} {'committed':>10} {'hand-off':>10} {'difference':>10}")
    for mode, corner, side, before, after in rows:
        difference = "" if "INF" in (before, after) else f"{after - before:.6f}"
        print(f"{mode:6} {corner:13} {side:6} {before!s:>10} {after!s:>10} {difference:>10}")
    if failures:
        print(f"handoff-check: {failures} failures")
        return 1
    print("handoff-check: the hand-off constraints give the committed slacks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
