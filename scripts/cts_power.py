#!/usr/bin/env python3
import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import time

OPENROAD_SECONDS = 3600
SIM_SECONDS = 7200
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4"]


def fail(message):
    print(f"power-cts: FAIL, {message}")
    sys.exit(1)


def run(command, log_path, seconds, env=None):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=seconds,
                                    cwd=ROOT, env=env)
    except subprocess.TimeoutExpired:
        fail(f"{os.path.basename(command[0])} ran over {seconds} s, see {log_path}")
    return result.returncode


def digest(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()


def recorded_digest(path):
    with open(path) as activity:
        for line in activity:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "netlist_sha256":
                return fields[1]
            if fields[:1] == ["net"]:
                break
    fail(f"{path} does not name the netlist it was recorded on")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="clock-tree database")
    parser.add_argument("--work", required=True)
    parser.add_argument("--activity", help="activity file to use instead of a new workload run")
    args = parser.parse_args()

    db = os.path.abspath(args.db)
    work = os.path.abspath(args.work)
    if not os.path.isfile(db):
        fail(f"missing {db}")
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # NETLIST

    # scripts/write_netlist.tcl sources the flow settings, which raise the
    # thread count to 8, so the netlist is written by a script of its own.
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {{{db}}}\nwrite_verilog {{{netlist}}}\n")
    log_path = os.path.join(work, "netlist.log")
    status = run(OPENROAD + [script], log_path, OPENROAD_SECONDS)
    if status != 0 or not os.path.isfile(netlist):
        fail(f"the netlist of {db} was not written, see {log_path}")

    # WORKLOAD RUN

    activity = os.path.abspath(args.activity) if args.activity else os.path.join(work, "activity.txt")
    if args.activity is None:
        log_path = os.path.join(work, "workload_sim.log")
        status = run([sys.executable, os.path.join(HERE, "workload_sim.py"), "--netlist", netlist,
                      "--out", activity, "--work", os.path.join(work, "sim")], log_path, SIM_SECONDS)
        with open(log_path) as log:
            sys.stdout.write(log.read())
        if status != 0:
            fail(f"the workload run failed, see {log_path}")
    if not os.path.isfile(activity):
        fail(f"missing {activity}")
    if recorded_digest(activity) != digest(netlist):
        fail(f"{activity} was recorded on another netlist than the one of {db}")

    # POWER

    report = os.path.join(work, "power.rpt")
    env = dict(os.environ, CTS_POWER_DB=db, CTS_POWER_ACTIVITY=activity, CTS_POWER_REPORT=report,
               CTS_POWER_UNANNOTATED=os.path.join(work, "unannotated.txt"))
    log_path = os.path.join(work, "power.log")
    status = run(OPENROAD + [os.path.join(HERE, "cts_power.tcl")], log_path, OPENROAD_SECONDS, env)
    with open(log_path) as log:
        lines = [line.rstrip("\n") for line in log if line.startswith("power-cts:")]
    for line in lines:
        print(line)
    if status != 0:
        if not any(line.startswith("power-cts: FAIL") for line in lines):
            fail(f"openroad stopped with status {status}, see {log_path}")
        sys.exit(1)
    if not any(line.startswith("power-cts: total ") for line in lines):
        fail(f"the power session printed no total, see {log_path}")
    print(f"power-cts: done in {time.time() - started:.0f} s, report in {report}")


if __name__ == "__main__":
    main()
