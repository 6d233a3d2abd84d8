#!/usr/bin/env python3

import argparse
import math
import os
import re
import subprocess
import sys

from handoff_check import handoff_environment

# The models are written with an ideal edge at the clock ports and take the
# output load from a seven-point table. Their clock-to-output slacks differ
# from flat timing by up to 0.030 ns at ss in run D2 on that account alone.
TOLERANCE = 0.040  # ns
# Asynchronous reset pins: the models give them no arc, and the block bounds
# their wire to the synchroniser itself, which flat timing must show met.
ASYNCHRONOUS = ("rst_core_n", "rst_ring_n")
SESSION_TIMEOUT = 1800  # s
SHOWN_FAILURES = 10


# Both sessions read the hand-off constraints, which must not need the
# variables that the committed ones read.
def run_session(command, environment, report, log):
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, env=dict(handoff_environment(), **environment), stdout=output,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            return None, f"timed out after {SESSION_TIMEOUT} s, see {log}"
        except OSError as error:
            return None, f"{command[0]} can't run: {error}"
    if status != 0 or not os.path.exists(report):
        return None, f"ended with status {status} and no report, see {log}"
    return parse_report(report)


def parse_report(path):
    report = {"clocks": set(), "setup": {}, "hold": {}}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) == 2 and words[0] == "clock":
                report["clocks"].add(words[1])
            elif len(words) == 2 and words[0] == "helper" and words[1] in ("0", "1"):
                report["helper"] = words[1]
            elif len(words) == 3 and words[0] in ("worst", "setup", "hold"):
                try:
                    slack = math.inf if words[2] == "INF" else float(words[2])
                except ValueError:
                    return None, f"{path}:{number}: unparsed slack '{line.strip()}'"
                if words[0] == "worst":
                    report[("worst", words[1])] = slack
                else:
                    report[words[0]][words[1]] = slack
            else:
                return None, f"{path}:{number}: unparsed line '{line.strip()}'"
    for side in ("setup", "hold"):
        if ("worst", side) not in report:
            return None, f"{path} has no worst {side} slack"
    if not report["setup"] or set(report["setup"]) != set(report["hold"]):
        return None, f"{path} lists no ports, or not setup and hold for each"
    return report, None


def constant_ports(sdc, ports):
    """Ports that the constraints hold by case analysis."""
    held = set()
    with open(sdc) as lines:
        for line in lines:
            match = re.match(r"\s*set_case_analysis\s+[01]\s+\[get_ports\s+\{?([^\]\}]+)\}?\s*\]", line)
            if not match:
                continue
            for pattern in match.group(1).split():
                expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
                found = {port for port in ports if expression.match(port)}
                if not found:
                    raise ValueError(f"{sdc}: set_case_analysis names {pattern}, which matches no port")
                held |= found
    return held


def text(slack):
    return "unconstrained" if slack is None or math.isinf(slack) else f"{slack:.6f} ns"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef-dir", required=True, help="sign-off parasitics, one CORNER.spef each")
    parser.add_argument("--views", required=True, help="folder with acq_CORNER.lib, acq_shift_CORNER.lib, acq_MODE_CORNER.sdc")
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

    for name in [args.db] + [os.path.join(args.spef_dir, f"{corner}.spef") for corner in args.corners]:
        if not os.path.isfile(name) or os.path.getsize(name) == 0:
            fail(f"{name} is missing or empty")
    if failures:
        print(f"model-check: {failures} failures")
        return 1

    for mode in args.modes:
        for corner in args.corners:
            case = f"{mode} {corner}"
            stem = os.path.join(args.work, f"{mode}_{corner}")
            model_lib = os.path.join(args.views, f"acq_{corner}.lib" if mode == "func" else f"acq_shift_{corner}.lib")
            sdc = os.path.join(args.views, f"acq_{mode}_{corner}.sdc")
            missing = [path for path in (model_lib, sdc) if not os.path.isfile(path) or os.path.getsize(path) == 0]
            if missing:
                fail(f"{case}: {', '.join(missing)} missing or empty")
                continue

            # Model and flat sessions
            model, error = run_session(
                ["sta", "-no_init", "-exit", "scripts/model_slack.tcl"],
                {"MODEL_LIB": model_lib, "MODEL_CORNER": corner, "MODEL_SDC": sdc,
                 "MODEL_WRAPPER": f"{stem}_top.v", "MODEL_REPORT": f"{stem}_model.txt"},
                f"{stem}_model.txt", f"{stem}_model.log")
            if error:
                fail(f"{case}: model session {error}")
                continue
            flat, error = run_session(
                ["openroad", "-no_init", "-exit", "scripts/handoff_slack.tcl"],
                {"HANDOFF_DB": args.db, "HANDOFF_CORNER": corner,
                 "HANDOFF_SPEF": os.path.join(args.spef_dir, f"{corner}.spef"),
                 "HANDOFF_SDC": sdc, "HANDOFF_REPORT": f"{stem}_flat.txt"},
                f"{stem}_flat.txt", f"{stem}_flat.log")
            if error:
                fail(f"{case}: flat session {error}")
                continue

            # A clock port's flat slack is that of the worst path it clocks,
            # inside the block too, which the model does not hold.
            clocks = model["clocks"]
            if not clocks:
                fail(f"{case}: the model session found no clock port")
                continue
            print(f"ok: {case}: clock ports {' '.join(sorted(clocks))} left out, their flat slack includes "
                  f"the block's own paths", flush=True)

            # Ports under case analysis read 0 on both sides and are not
            # compared.
            try:
                held = constant_ports(sdc, set(model["setup"]) | set(flat["setup"]))
            except ValueError as error:
                fail(f"{case}: {error}")
                continue
            if held:
                print(f"ok: {case}: {len(held)} ports held by case analysis, not compared", flush=True)

            for port in ASYNCHRONOUS:
                if port in held:
                    continue
                model_slacks = [model[side].get(port, math.inf) for side in ("setup", "hold")]
                bound = flat["setup"].get(port)
                if not all(math.isinf(slack) for slack in model_slacks):
                    fail(f"{case}: the model times the asynchronous {port} "
                         f"(setup {text(model_slacks[0])}, hold {text(model_slacks[1])})")
                elif bound is None or math.isinf(bound) or bound < 0:
                    fail(f"{case}: the block's bound on {port} is not met flat ({text(bound)})")
                else:
                    print(f"ok: {case}: {port} asynchronous, no arc in the model, its bound met flat "
                          f"by {bound:.6f} ns", flush=True)

            # Port slacks
            ports = sorted((set(model["setup"]) | set(flat["setup"])) - clocks - set(ASYNCHRONOUS) - held)
            if not ports:
                fail(f"{case}: no ports found")
                continue
            differences = {"setup": [], "hold": []}
            for side in ("setup", "hold"):
                worst = (0.0, "")
                constrained = 0
                for port in ports:
                    in_model, in_flat = model[side].get(port), flat[side].get(port)
                    model_timed = in_model is not None and not math.isinf(in_model)
                    flat_timed = in_flat is not None and not math.isinf(in_flat)
                    if port not in model[side] or port not in flat[side]:
                        if side == "hold":
                            continue
                        where = "model" if port not in model[side] else "flat design"
                        differences[side].append((math.inf, f"{case}: {port} is absent from the {where}"))
                    elif model_timed != flat_timed:
                        differences[side].append((math.inf, f"{case}: {side} slack at {port} {text(in_model)} "
                                            f"with the model, {text(in_flat)} flat"))
                    elif model_timed:
                        constrained += 1
                        difference = in_model - in_flat
                        if abs(difference) > abs(worst[0]):
                            worst = (difference, port)
                        if abs(difference) > TOLERANCE:
                            differences[side].append((abs(difference), f"{case}: {side} slack at {port} "
                                                f"{in_model:.6f} ns with the model, {in_flat:.6f} ns flat, "
                                                f"{difference:+.6f} ns"))
                rows.append((mode, corner, side, constrained, len(ports) - constrained, worst))
                if not constrained:
                    fail(f"{case}: no port has a {side} slack")
            for side, found in differences.items():
                found.sort(key=lambda item: item[0], reverse=True)
                for _, message in found[:SHOWN_FAILURES]:
                    fail(message)
                if len(found) > SHOWN_FAILURES:
                    fail(f"{case}: {len(found) - SHOWN_FAILURES} more {side} slacks differ")
                if not found:
                    print(f"ok: {case}: {side} slack at each of {len(ports)} ports within {TOLERANCE} ns", flush=True)

    print()
    print(f"{'mode':6} {'corner':13} {'check':6} {'compared':>8} {'unconstrained':>13} {'worst difference':>17}  port")
    for mode, corner, side, constrained, untimed, (difference, port) in rows:
        print(f"{mode:6} {corner:13} {side:6} {constrained:8d} {untimed:13d} {difference:+17.6f}  {port}")
    if failures:
        print(f"model-check: {failures} failures")
        return 1
    print(f"model-check: the models time every port as the flat database does, within {TOLERANCE} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
