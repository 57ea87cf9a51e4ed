#!/usr/bin/env python3
"""Write the feed points of a sign-off configuration's [power] table as sources for the flow's
own power-grid analysis: one line each, x, y and size in um, and the net's voltage.

Usage: ir_sources.py CONFIG NET VOLTS

Sign-off feeds a strap-wide square at each point, so the size is the width of the M9 straps.
"""

import sys
import tomllib

STRAP_UM = 2.0


# feed points of a configuration and of the files that it includes
def sources(path, net):
    config = tomllib.load(open(path, "rb"))
    found = list(config.get("power", {}).get("sources", {}).get(net, []))
    included = config.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        found += sources(other, net)
    return found


def main():
    path, net, volts = sys.argv[1], sys.argv[2], float(sys.argv[3])
    points = sources(path, net)
    if not points:
        sys.exit(f"ir_sources: {path} gives no feed point for {net}")
    for layer, x, y in points:
        if layer != "M9":
            sys.exit(f"ir_sources: feed point ({x}, {y}) of {net} is on {layer}, not M9")
        print(f"{x}, {y}, {STRAP_UM}, {volts}")


if __name__ == "__main__":
    main()
