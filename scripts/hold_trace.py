#!/usr/bin/env python3
# Hold buffers on scan and data inputs by clock leaf

import argparse
import collections
import sys

sys.dont_write_bytecode = True
from layout_cells import Layout, LayoutError

OUTPUTS = {"Y", "QN", "Q", "GCLK"}


def main():
    parser = argparse.ArgumentParser(description="Count hold buffers ahead of scan and data inputs, by whether the launching flop shares the capturing flop's clock leaf.")
    parser.add_argument("layouts", nargs="+", help="routed DEF files")
    args = parser.parse_args()

    for path in args.layouts:
        print(f"hold trace: reading {path}", file=sys.stderr)
        try:
            layout = Layout(path, sections=("COMPONENTS", "NETS"))
        except (OSError, LayoutError) as error:
            print(f"hold trace: FAIL, cannot run: {error}")
            return 2
        masters = {component.name: component.master for component in layout.components}
        driver = {}
        net_of = {}
        for net, pins in layout.nets.items():
            for inst, pin in pins:
                net_of[(inst, pin)] = net
                if pin in OUTPUTS and inst != "PIN":
                    driver[net] = (inst, pin)
        leaf = {inst: net_of.get((inst, "CLK")) for inst, master in masters.items() if master.startswith("SDFH")}
        if not leaf:
            print(f"hold trace: FAIL, cannot run: {path} has no scan flops")
            return 2

        # Walk back from each flop's scan and data input through the hold buffers
        links = collections.Counter()
        buffers = collections.Counter()
        data_buffers = collections.Counter()
        for inst in leaf:
            for pin in ("SI", "D"):
                net = net_of.get((inst, pin))
                count = 0
                while net in driver and driver[net][0].startswith("hold"):
                    count += 1
                    net = net_of.get((driver[net][0], "A"))
                source = driver.get(net, ("PIN", ""))[0]
                if pin == "SI":
                    kind = "port" if source not in leaf else ("same leaf" if leaf[source] == leaf[inst] else "other leaf")
                    links[kind] += 1
                    buffers[kind] += count
                elif count:
                    kind = "from a flop" if source in leaf else "through logic"
                    data_buffers[kind] += count
        leaves = len(set(leaf.values()))
        print(f"{path}: {len(leaf)} scan flops on {leaves} clock leaves")
        for kind in ("same leaf", "other leaf", "port"):
            print(f"  scan links within {kind:10s} {links[kind]:6d}, hold buffers on them {buffers[kind]:6d}")
        for kind in sorted(data_buffers):
            print(f"  hold buffers on data inputs, next to the input, fed {kind}: {data_buffers[kind]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
