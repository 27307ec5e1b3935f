#!/usr/bin/env python3
# ==============================================================================
# splice_routes.py : copy routed nets from a scratch DEF into a layout
# ==============================================================================

import argparse
import fnmatch
import re
import sys


def fail(message):
    sys.exit(f"splice routes: {message}")


def section(text, name):
    """Start and end offsets of a DEF section's body, and its entries."""
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    body = match.group(2)
    entries = re.findall(r"^\s*- .*?;\s*$", body, re.M | re.S)
    if len(entries) != int(match.group(1)):
        fail(f"{name} declares {match.group(1)} entries and holds {len(entries)}")
    return match, entries


def entry_name(entry):
    return entry.split()[1]


def connections(entry):
    head = entry.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", action="append", default=[], help="name pattern of the nets to copy")
    parser.add_argument("--net-list", help="file of net names to copy, a line each")
    parser.add_argument("--taps", help="tap net, host net, ...: each tap's wiring joins its host's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = open(args.layout).read()
    routed = open(args.routed).read()
    names = set()
    if args.net_list:
        names = {line.strip() for line in open(args.net_list) if line.strip()}
    hosts = {}
    if args.taps:
        for line in open(args.taps):
            fields = line.split()
            if len(fields) != 9:
                fail(f"unparsed tap: {line.strip()}")
            hosts[fields[0]] = fields[1]
    if not args.nets and not names:
        fail("no net named to copy")

    def wanted(name):
        return name in names or any(fnmatch.fnmatchcase(name, pattern) for pattern in args.nets)

    _, routed_nets = section(routed, "NETS")
    copies = {entry_name(entry): entry for entry in routed_nets if wanted(entry_name(entry))}
    if not copies:
        fail(f"{args.routed}: no net matches {' '.join(args.nets)}")

    # Wiring of each tap, to join its host net
    joined = {}
    for tap, host in hosts.items():
        if tap not in copies:
            fail(f"{args.routed} lacks tap net {tap}")
        body = re.search(r"\+ ROUTED (.*?)\s*(?:\+ USE \w+\s*)?;\s*$", copies[tap], re.S)
        if not body:
            fail(f"tap net {tap} is not routed in {args.routed}")
        joined.setdefault(host, []).append(body.group(1).strip())

    match, layout_nets = section(layout, "NETS")
    spliced = []
    found = set(hosts)
    for entry in layout_nets:
        name = entry_name(entry)
        if name in joined:
            head, routing, tail = re.match(r"(.*?)(\s*\+ ROUTED .*?)?(\s*\+ USE \w+)?\s*;\s*$", entry, re.S).groups()
            extra = "\n      NEW ".join(joined.pop(name))
            routing = (routing or "\n      + ROUTED ").rstrip() + ("\n      NEW " if routing else "") + extra
            spliced.append(f"{head}{routing}{tail or ''} ;")
            found.add(name)
        elif wanted(name):
            if name not in copies:
                fail(f"{args.routed} lacks net {name}")
            copy = copies[name]
            if connections(copy) != connections(entry):
                fail(f"net {name} has other pins in {args.routed}")
            if "+ ROUTED" not in copy and len(connections(copy)) > 1:
                fail(f"net {name} is not routed in {args.routed}")
            spliced.append(copy)
            found.add(name)
        else:
            spliced.append(entry)
    if joined:
        fail(f"{args.layout} lacks the tap hosts {' '.join(sorted(joined))}")
    missing = sorted(set(copies) - found)
    if missing:
        fail(f"{args.layout} lacks nets {' '.join(missing[:5])}")

    # Vias that the router defined for the copied wiring
    vias_needed = set()
    for name in found:
        if name in copies:
            vias_needed.update(re.findall(r"\)\s+(\S+)\s*$", copies[name], re.M))
    text = layout[:match.start(2)] + "\n".join(entry.rstrip("\n") for entry in spliced) + "\n" + layout[match.end(2):]
    routed_vias = {}
    if re.search(r"^VIAS \d+ ;", routed, re.M):
        _, entries = section(routed, "VIAS")
        routed_vias = {entry_name(entry): entry for entry in entries}
    layout_vias = set()
    if re.search(r"^VIAS \d+ ;", text, re.M):
        _, entries = section(text, "VIAS")
        layout_vias = {entry_name(entry) for entry in entries}
    added = sorted(name for name in vias_needed if name in routed_vias and name not in layout_vias)
    if added:
        if not layout_vias:
            fail("the layout has no VIAS section to extend")
        via_match, entries = section(text, "VIAS")
        body = via_match.group(2) + "".join(routed_vias[name].rstrip("\n") + "\n" for name in added)
        text = (text[:via_match.start(1)] + str(len(entries) + len(added)) + " ;\n" + body
                + text[via_match.end(2):])

    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"splice routes: {len(found - set(hosts))} nets copied from {args.routed}, {len(hosts)} taps joined, "
          f"{len(added)} vias added")


if __name__ == "__main__":
    main()
