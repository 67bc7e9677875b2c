#!/usr/bin/env python3
"""Splice the routed wiring of the touched nets into the patched layout."""

import argparse
import re
import sys


def sections(text, name):
    """Return the start and end offsets of a DEF section's body."""
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        raise SystemExit(f"splice: FAIL, cannot run: no {name} section")
    return start.end(), end.start()


def entries(body):
    """Split a NETS body into (name, text) pairs, one for each net."""
    found = []
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
        found.append((match.group(1).replace("\\", ""), match.group(0)))
    return found


def connections(entry):
    """Return the connections that come before a net's first option."""
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def router_markers(report, touched):
    """Count the router's markers that name a touched net, and all markers."""
    try:
        text = open(report).read()
    except OSError as error:
        raise SystemExit(f"splice: FAIL, cannot run: {error}")
    markers = text.split("violation type:")[1:]
    named = []
    for marker in markers:
        sources = re.search(r"srcs:(.*)", marker)
        if not sources:
            raise SystemExit("splice: FAIL, cannot run: a router marker without sources")
        nets = {item.split(":", 1)[1] for item in sources.group(1).split() if item.startswith("net:")}
        if nets & touched:
            named.append(" ".join(marker.split()))
    return named, len(markers)


def via_names(text):
    start, end = sections(text, "VIAS")
    return set(re.findall(r"^\s*- (\S+)", text[start:end], re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="layout with the touched nets unrouted")
    parser.add_argument("routed", help="scratch layout with the touched nets routed")
    parser.add_argument("touched", help="names of the touched nets, one a line")
    parser.add_argument("--drc", required=True, help="the scratch session's router report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    routed = open(args.routed).read()
    touched = set(open(args.touched).read().split())
    print(f"splice: {len(touched)} touched nets")

    # The scratch session holds the other nets as special wiring, whose cut-up shapes the router's
    # last check marks for area, end of line and corners. Those were never the router's to mend,
    # and sign-off's rule check reads the spliced layout. A marker on a touched net stops the splice.
    named, markers = router_markers(args.drc, touched)
    if named:
        raise SystemExit(f"splice: FAIL, {len(named)} router markers on touched nets, the first: {named[0]}")
    print(f"splice: no router marker on a touched net ({markers} on held wiring alone)")

    # Take each touched net's routed entry from the scratch layout
    start, end = sections(routed, "NETS")
    routed_entries = {name: text for name, text in entries(routed[start:end]) if name in touched}
    missing = touched - set(routed_entries)
    if missing:
        raise SystemExit(f"splice: FAIL, no routed entry for {sorted(missing)}")
    for name, text in routed_entries.items():
        if "ROUTED" not in text:
            raise SystemExit(f"splice: FAIL, net {name} has no wiring in the scratch layout")

    # New vias would need their definitions carried over
    new_vias = via_names(routed) - via_names(patched)
    if new_vias:
        raise SystemExit(f"splice: FAIL, the scratch layout defines new vias {sorted(new_vias)}")

    # Replace the entries, with the same connections as the patched layout
    start, end = sections(patched, "NETS")
    body = patched[start:end]
    pieces = []
    cursor = 0
    replaced = 0
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
        name = match.group(1).replace("\\", "")
        if name not in touched:
            continue
        if connections(match.group(0)) != connections(routed_entries[name]):
            raise SystemExit(f"splice: FAIL, net {name} connects differently in the two layouts")
        pieces.append(body[cursor:match.start()])
        pieces.append(routed_entries[name])
        cursor = match.end()
        replaced += 1
    pieces.append(body[cursor:])
    if replaced != len(touched):
        raise SystemExit(f"splice: FAIL, {replaced} of {len(touched)} nets found in the patched layout")

    with open(args.out, "w") as out:
        out.write(patched[:start] + "".join(pieces) + patched[end:])
    print(f"splice: {replaced} nets spliced into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
