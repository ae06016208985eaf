#!/usr/bin/env python3
# ============================================================================
# delay_cells.py : delay, area and energy of the kit's delay cells
# ============================================================================

import argparse
import os
import re
import sys

from lane_stages import LibertyError, lookup, read_cell, read_library

CELLS = ["HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67", "BUFx2"]
FLAVOURS = {"RVT": "_ASAP7_75t_R", "LVT": "_ASAP7_75t_L"}


def area(library, name):
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(name), library["text"])
    found = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", library["text"][start.end():]) if start else None
    if not found:
        raise LibertyError("%s: no area" % name)
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser(description="Delay cells at FF and SS, area and energy at TT.")
    parser.add_argument("--slew", type=float, default=15.0, help="input slew, ps")
    parser.add_argument("--load", type=float, default=1.0, help="load, fF")
    parser.add_argument("--derate", type=float, default=0.95, help="early derate on the FF delay")
    parser.add_argument("--vt", choices=list(FLAVOURS), default="RVT")
    arguments = parser.parse_args()

    if not os.environ.get("PLATFORM_DIR"):
        raise LibertyError("PLATFORM_DIR is not set")
    folder = os.path.join(os.environ["PLATFORM_DIR"], "lib", "NLDM")
    libraries = {corner: read_library(os.path.join(
                     folder, "asap7sc7p5t_INVBUF_%s_%s_nldm_220122.lib.gz" % (arguments.vt, corner)))
                 for corner in ("FF", "SS", "TT")}

    print("%s at %.0f ps input slew and %.1f fF; FF early is the faster edge times %.2f"
          % (arguments.vt, arguments.slew, arguments.load, arguments.derate))
    print("%-9s %9s %9s %9s %9s %7s %9s" % ("cell", "FF ps", "FF early", "SS ps", "SS late", "um2",
                                           "fJ at TT"))
    for base in CELLS:
        name = base + FLAVOURS[arguments.vt]
        models = {corner: read_cell(library, name) for corner, library in libraries.items()}
        delays = {corner: [lookup(models[corner][kind], arguments.slew, arguments.load)
                           for kind in ("cell_rise", "cell_fall")] for corner in ("FF", "SS")}
        typical = models["TT"]
        energy = sum(lookup(table, arguments.slew, arguments.load) / 2
                     for rail in ("VDD", "VSS") for table in typical["power"][rail])
        energy += 0.5 * typical["cin"] * libraries["TT"]["vdd"] ** 2
        print("%-9s %9.1f %9.1f %9.1f %9.1f %7.4f %9.2f" % (
            base, sum(delays["FF"]) / 2, min(delays["FF"]) * arguments.derate,
            sum(delays["SS"]) / 2, max(delays["SS"]) * (2 - arguments.derate),
            area(libraries["TT"], name), energy))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LibertyError as error:
        sys.exit("delay_cells: %s" % error)
