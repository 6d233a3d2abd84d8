#!/usr/bin/env python3
"""Total capacitance and resistance of chosen nets in a SPEF file."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("--net", action="append", default=[], help="net name, repeatable")
    parser.add_argument("--driver", action="append", default=[],
                        help="instance:pin that drives the net, repeatable")
    args = parser.parse_args()
    if not args.net and not args.driver:
        sys.exit("spef_nets: give at least one --net or --driver")

    # NAME MAP
    names = {}
    wanted_nets = set(args.net)
    wanted_drivers = set(args.driver)
    found = {}
    current = None
    section = None
    try:
        handle = open(args.spef)
    except OSError as error:
        sys.exit(f"spef_nets: {error}")
    with handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and key.startswith("*") and key[1:].isdigit():
                names[key] = fields[1].replace("\\", "")
                continue

            # NETS
            if key == "*D_NET":
                section = "net"
                name = names.get(fields[1], fields[1]).replace("\\", "")
                current = {"name": name, "cap": float(fields[2]), "res": 0.0,
                           "segments": 0, "drivers": []}
                continue
            if current is None:
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                section = key
                continue
            if key == "*END":
                wanted = current["name"] in wanted_nets or \
                    any(driver in wanted_drivers for driver in current["drivers"])
                if wanted:
                    found[current["name"]] = current
                current = None
                continue
            if section == "*CONN" and key == "*I" and len(fields) >= 3 and fields[2] == "O":
                instance, _, pin = fields[1].rpartition(":")
                instance = names.get(instance, instance).replace("\\", "")
                current["drivers"].append(f"{instance}:{pin}")
            elif section == "*RES" and len(fields) == 4:
                try:
                    current["res"] += float(fields[3])
                except ValueError:
                    sys.exit(f"spef_nets: unreadable resistor line: {line.strip()}")
                current["segments"] += 1

    missing = [net for net in args.net if net not in found]
    found_drivers = {driver for item in found.values() for driver in item["drivers"]}
    missing += [driver for driver in args.driver if driver not in found_drivers]
    for item in found.values():
        print(f"{item['name']}  driver {','.join(item['drivers']) or '-'}  "
              f"{item['cap'] * 1000:.2f} fF  {item['res']:.1f} ohm  {item['segments']} resistors")
    if missing:
        sys.exit(f"spef_nets: not found in {args.spef}: {' '.join(missing)}")


if __name__ == "__main__":
    main()
