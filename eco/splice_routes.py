#!/usr/bin/env python3
# Splice routed nets into a DEF

import argparse
import re
import sys


def nets_section(lines):
    """Index of the NETS header and of its END line."""
    start = end = None
    for number, line in enumerate(lines):
        if start is None and re.match(r"^NETS \d+ ;", line):
            start = number
        elif start is not None and line.startswith("END NETS"):
            end = number
            break
    if start is None or end is None:
        raise SystemExit("no NETS section")
    return start, end


def net_entries(lines, start, end):
    """Each net's name and its lines, in order."""
    entries = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if current is None:
            if not match:
                raise SystemExit("unparsed line in NETS: %s" % line.rstrip())
            current = [match.group(1).replace("\\", ""), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            entries.append(current)
            current = None
    if current is not None:
        raise SystemExit("net %s has no end" % current[0])
    return entries


def main():
    parser = argparse.ArgumentParser(description="Take the routes of the listed nets from one DEF into another")
    parser.add_argument("--into", required=True, help="DEF whose listed nets have no routes")
    parser.add_argument("--routes", required=True, help="DEF in which the listed nets are routed")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    with open(args.into) as handle:
        target = handle.readlines()
    with open(args.routes) as handle:
        source = handle.readlines()

    target_start, target_end = nets_section(target)
    source_start, source_end = nets_section(source)
    target_entries = net_entries(target, target_start, target_end)
    routed = dict((name, body) for name, body in net_entries(source, source_start, source_end))
    print("splice: %d nets in the target, %d regular nets in the routed DEF" % (len(target_entries), len(routed)))

    # the listed nets must be unrouted in the target and routed in the source, on the same pins
    wanted = set(names)
    pins = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for name in names:
        if name not in routed:
            raise SystemExit("net %s is not in the routed DEF" % name)
        if not any("ROUTED" in line for line in routed[name]):
            raise SystemExit("net %s has no route in the routed DEF" % name)
    spliced = 0
    output = target[:target_start + 1]
    for name, body in target_entries:
        if name in wanted:
            if any("ROUTED" in line for line in body):
                raise SystemExit("net %s still has a route in the target" % name)
            header = lambda lines: sorted(pins.findall("".join(lines).split("+")[0]))
            if header(body) != header(routed[name]):
                raise SystemExit("net %s joins other pins in the routed DEF" % name)
            output.extend(routed[name])
            spliced += 1
        else:
            output.extend(body)
    output.extend(target[target_end:])
    if spliced != len(wanted):
        raise SystemExit("spliced %d of %d nets" % (spliced, len(wanted)))
    with open(args.out, "w") as handle:
        handle.writelines(output)
    print("splice: %d routed nets taken into %s" % (spliced, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
