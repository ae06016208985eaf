#!/usr/bin/env python3
# ============================================================================
# lane_stages.py : lane repeater stage delay and energy
# ============================================================================

import argparse
import gzip
import math
import os
import re
import sys

CELLS = ["BUFx4f", "BUFx6f", "BUFx8", "BUFx10", "BUFx12", "BUFx12f", "BUFx16f"]
FLAVOURS = {"LVT": "_ASAP7_75t_L", "SLVT": "_ASAP7_75t_SL"}
PITCH = 42.768        # um, tile pitch
SPACINGS = [PITCH * k for k in (1, 2, 3, 4)]
FIT_SLEW = 20.0       # ps, input slew of the fit
FIT_LOADS = [23.0 + 69.0 * k / 12 for k in range(13)]
TABLE_LENGTH = 690.0  # um
BRACES = re.compile(r"[{}]")


class LibertyError(Exception):
    pass


# ============================================================================
# Liberty reading
# ============================================================================

def groups(text, kind, first=False):
    found = []
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, text):
        depth = 1
        for brace in BRACES.finditer(text, match.end()):
            depth += 1 if brace.group() == "{" else -1
            if not depth:
                break
        if depth:
            raise LibertyError("unbalanced group %s (%s)" % (kind, match.group(1)))
        found.append((match.group(1).strip().strip('"'), text[match.end():brace.start()]))
        if first:
            break
    return found


def attribute(text, key):
    match = re.search(r"\b%s\s*:\s*\"?([^;\"\n]+)" % key, text)
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def table(text, kind, where):
    found = groups(text, kind)
    if not found:
        raise LibertyError("%s: no %s table" % (where, kind))
    body = found[0][1]
    try:
        slews = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body).group(1))
        loads = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body).group(1))
        rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", body[body.index("values"):])]
    except (AttributeError, ValueError):
        raise LibertyError("%s: %s table cannot be read" % (where, kind))
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        raise LibertyError("%s: %s table has the wrong shape" % (where, kind))
    return slews, loads, rows


def lookup(lut, slew, load):
    slews, loads, rows = lut

    def bracket(axis, value):
        i = max(0, min(len(axis) - 2, sum(1 for x in axis if x <= value) - 1))
        return i, (value - axis[i]) / (axis[i + 1] - axis[i])

    i, u = bracket(slews, slew)
    j, v = bracket(loads, load)
    low = rows[i][j] + v * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + v * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + u * (high - low)


def read_library(path):
    if not os.path.isfile(path):
        raise LibertyError("%s: library not found" % path)
    try:
        with gzip.open(path, "rt") as handle:
            text = handle.read()
    except (OSError, EOFError) as error:
        raise LibertyError("%s: %s" % (path, error))
    supply = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)", text)
    if not supply:
        raise LibertyError("%s: no VDD voltage_map" % path)
    return {"text": text, "path": path, "vdd": float(supply.group(1))}


def read_cell(library, name):
    where = "%s: %s" % (os.path.basename(library["path"]), name)
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(name), library["text"])
    if not start:
        raise LibertyError("%s: cell not found" % where)
    cell = groups(library["text"][start.start():], "cell", first=True)[0][1]
    pins = dict(groups(cell, "pin"))
    if "A" not in pins or "Y" not in pins:
        raise LibertyError("%s: pin A or Y missing" % where)
    arcs = [body for _, body in groups(pins["Y"], "timing") if attribute(body, "related_pin") == "A"]
    energy = {attribute(body, "related_pg_pin"): body for _, body in groups(pins["Y"], "internal_power")
              if attribute(body, "related_pin") == "A"}
    capacitance = attribute(pins["A"], "capacitance")
    leakage = [attribute(body, "value") for _, body in groups(cell, "leakage_power")
               if "when" not in body and attribute(body, "related_pg_pin") == "VDD"]
    if not arcs or set(energy) != {"VDD", "VSS"} or capacitance is None or not leakage:
        raise LibertyError("%s: A to Y arc, internal power, capacitance or leakage missing" % where)
    model = {kind: table(arcs[0], kind, where) for kind in
             ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
    model["power"] = {rail: [table(body, kind, where) for kind in ("rise_power", "fall_power")]
                      for rail, body in energy.items()}
    return dict(model, cin=float(capacitance), leakage=float(leakage[0]))


# ============================================================================
# Stage model
# ============================================================================

def fit(model, edge):
    def delay(load):
        rise = lookup(model["cell_rise"], FIT_SLEW, load)
        fall = lookup(model["cell_fall"], FIT_SLEW, load)
        return {"rise": rise, "fall": fall, "mean": (rise + fall) / 2}[edge]

    delays = [delay(load) for load in FIT_LOADS]
    mean_load = sum(FIT_LOADS) / len(FIT_LOADS)
    mean_delay = sum(delays) / len(delays)
    drive = (sum((x - mean_load) * (y - mean_delay) for x, y in zip(FIT_LOADS, delays))
             / sum((x - mean_load) ** 2 for x in FIT_LOADS))
    return drive, mean_delay - drive * mean_load


# A buffer chain carries one edge through every stage, so the worst case
# takes the slower of the rise and fall chains, not the slower of each stage.
def chain_delay(stage, pieces, r, c):
    totals = []
    for drive, intrinsic in stage["fits"]:
        total = 0.0
        for length in pieces:
            rl = r * length / 1000.0
            total += (intrinsic + drive * (c * length + stage["cin"])
                      + 0.38 * rl * c * length + 0.69 * rl * stage["cin"])
        totals.append(total)
    return max(totals)


# The repeater's input edge is taken as its own output edge at TT, found by
# a few passes from the fit slew, because each stage is driven by its twin.
# The kit gives internal power on both VDD and VSS. Both are summed by
# default, as the power report does.
def stage_energy(stage, length, c):
    model, vdd = stage["tt"], stage["vdd"]
    load = c * length + model["cin"]
    slew = FIT_SLEW
    for _ in range(4):
        slew = (lookup(model["rise_transition"], slew, load) + lookup(model["fall_transition"], slew, load)) / 2
    internal = sum(lookup(lut, slew, load) / 2 for rail in stage["rails"] for lut in model["power"][rail])
    return internal + 0.5 * model["cin"] * vdd ** 2, 0.5 * c * length * vdd ** 2


def chain(stage, length, spacing, r, c):
    full = int(length // spacing)
    pieces = [spacing] * full + ([length - full * spacing] if length - full * spacing > 1e-6 else [])
    energy = sum(sum(stage_energy(stage, piece, c)) for piece in pieces)
    return chain_delay(stage, pieces, r, c), energy, len(pieces)


# A stage driven by its twin at SS: the input edge is the far end of the
# stage before, found by a few passes. The driver's delay and edge come from
# the tables at that edge and the stage's whole load, and the wire adds its
# Elmore terms and, by the sum of squares, ln 9 times its Elmore delay to
# the edge.
def steady_stage(stage, length, r, c):
    model = stage["ss"]
    load = c * length + stage["cin"]
    rl = r * length / 1000.0
    wire_delay = 0.38 * rl * c * length + 0.69 * rl * stage["cin"]
    wire_edge = math.log(9) * rl * (c * length / 2 + stage["cin"])
    slew = FIT_SLEW
    for _ in range(8):
        near = max(lookup(model[kind], slew, load) for kind in ("rise_transition", "fall_transition"))
        slew = math.hypot(near, wire_edge)
    delay = max(lookup(model[kind], slew, load) for kind in ("cell_rise", "cell_fall")) + wire_delay
    return {"delay": delay, "near": near, "far": slew}


def steady_chain(stage, length, spacing, r, c):
    full = int(length // spacing)
    pieces = [spacing] * full + ([length - full * spacing] if length - full * spacing > 1e-6 else [])
    delay = sum(steady_stage(stage, piece, r, c)["delay"] for piece in pieces)
    energy = sum(sum(stage_energy(stage, piece, c)) for piece in pieces)
    return delay, energy, len(pieces)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Lane repeater stage delay at SS and energy at TT.")
    parser.add_argument("--r", type=float, default=11.86, help="wire resistance, ohm/um (M6)")
    parser.add_argument("--c", type=float, default=0.176, help="wire capacitance, fF/um (M6)")
    parser.add_argument("--edge", choices=["rise", "fall", "mean", "worst"], default="worst",
                        help="delay fit (worst takes the slower of the rise and fall chains)")
    parser.add_argument("--budget", type=float, help="chain budget in ps, for the ranking")
    parser.add_argument("--lengths", type=float, nargs="+", default=[], help="chain lengths in um")
    parser.add_argument("--rails", choices=["VDD", "VSS"], nargs="+", default=["VDD", "VSS"],
                        help="internal power groups to sum")
    parser.add_argument("--vt", choices=list(FLAVOURS), nargs="+", default=list(FLAVOURS),
                        help="flavours allowed in the ranking")
    parser.add_argument("--compare", nargs="+", default=[],
                        help="cells (as BUFx6f/LVT) to set side by side at --spacings, with real edges")
    parser.add_argument("--spacings", type=float, nargs="+", default=[SPACINGS[2], SPACINGS[3]],
                        help="repeater spacings of the comparison, um")
    arguments = parser.parse_args()
    r, c = arguments.r, arguments.c

    if not os.environ.get("PLATFORM_DIR"):
        raise LibertyError("PLATFORM_DIR is not set")
    folder = os.path.join(os.environ["PLATFORM_DIR"], "lib", "NLDM")
    libraries = {(flavour, corner): read_library(os.path.join(
                     folder, "asap7sc7p5t_INVBUF_%s_%s_nldm_220122.lib.gz" % (flavour, corner)))
                 for flavour in FLAVOURS for corner in ("SS", "TT")}
    edges = ["rise", "fall"] if arguments.edge == "worst" else [arguments.edge]
    stages = []
    for flavour, suffix in FLAVOURS.items():
        for base in CELLS:
            slow = read_cell(libraries[flavour, "SS"], base + suffix)
            typical = read_cell(libraries[flavour, "TT"], base + suffix)
            stages.append({"cell": base, "vt": flavour, "fits": [fit(slow, edge) for edge in edges],
                           "cin": slow["cin"], "ss": slow, "tt": typical, "rails": arguments.rails,
                           "vdd": libraries[flavour, "TT"]["vdd"]})

    # Stage table
    # The header declares no unit for internal power, so it is read as
    # capacitive_load_unit times voltage_unit squared (fJ per transition).
    print("R and d0 from the %s fit at SS, leakage and energy at TT (%.2f V, internal power of %s in fJ)"
          % ("/".join(edges), stages[0]["vdd"], " and ".join(arguments.rails)))
    header = "%-8s %-4s %11s %5s %9s %7s" % ("cell", "Vt", "R kohm", "Cin fF", "d0 ps", "leak nW")
    for spacing in SPACINGS:
        header += " | %5.1f um %5s %5s" % (spacing, "690um", "fJ/mm")
    print(header)
    for stage in stages:
        line = "%-8s %-4s %11s %6.2f %9s %7.1f" % (
            stage["cell"], stage["vt"], "/".join("%.3f" % drive for drive, _ in stage["fits"]), stage["cin"],
            "/".join("%.1f" % intrinsic for _, intrinsic in stage["fits"]), stage["tt"]["leakage"] / 1000.0)
        for spacing in SPACINGS:
            delay = chain_delay(stage, [spacing], r, c)
            energy = sum(stage_energy(stage, spacing, c)) * 1000.0 / spacing
            line += " | %5.1f ps %5.0f %5.1f" % (delay, delay * TABLE_LENGTH / spacing, energy)
        print(line)
    print("wire share of every energy figure: %.1f fJ/mm per transition"
          % (0.5 * c * 1000.0 * stages[0]["vdd"] ** 2))

    # Far end by the sum of squares, with the wire's own edge taken as ln 9
    # times its Elmore delay into the next input
    spacing = SPACINGS[2]
    print("\noutput slew at SS, %.0f ps input, %.1f um stage" % (FIT_SLEW, spacing))
    for stage in stages:
        load = c * spacing + stage["cin"]
        near = max(lookup(stage["ss"][kind], FIT_SLEW, load) for kind in ("rise_transition", "fall_transition"))
        wire = math.log(9) * r * spacing / 1000.0 * (c * spacing / 2 + stage["cin"])
        print("  %-8s %-4s %5.1f ps at the driver (%.1f fF), %5.1f ps at the far end"
              % (stage["cell"], stage["vt"], near, load, math.hypot(near, wire)))

    # Side by side with real edges, against the budget on the longest chain
    for name in arguments.compare:
        base, _, flavour = name.partition("/")
        chosen = [stage for stage in stages if stage["cell"] == base and stage["vt"] == (flavour or "LVT")]
        if not chosen:
            raise LibertyError("no stage %s" % name)
        stage = chosen[0]
        print("\n%s %s with real edges at SS, r %.2f ohm/um, c %.3f fF/um" % (stage["cell"], stage["vt"], r, c))
        for spacing in arguments.spacings:
            result = steady_stage(stage, spacing, r, c)
            line = ("  %5.1f um: stage %5.1f ps, %.3f ps/um, edge %5.1f ps at the driver, %5.1f ps at the far end"
                    % (spacing, result["delay"], result["delay"] / spacing, result["near"], result["far"]))
            for length in arguments.lengths:
                delay, energy, count = steady_chain(stage, length, spacing, r, c)
                line += "\n           %4.0f um chain: %2d stages, %5.1f ps, %6.1f fJ" % (length, count, delay, energy)
                if arguments.budget is not None:
                    line += ", %+5.1f ps to the budget" % (arguments.budget - delay)
            print(line)

    # Cheapest chain within the budget
    if arguments.budget is None:
        return 0
    print("\ncheapest chain within %.1f ps, and the cheapest at up to three pitches" % arguments.budget)
    for length in arguments.lengths:
        options = [(chain(stage, length, spacing, r, c), spacing, index)
                   for index, stage in enumerate(stages) for spacing in SPACINGS if stage["vt"] in arguments.vt]
        options = sorted((option for option in options if option[0][0] <= arguments.budget),
                         key=lambda option: (option[0][1], option[1]))
        short = [option for option in options if option[1] <= SPACINGS[2] + 1e-6]
        for (delay, energy, count), spacing, index in options[:1] + short[:1] * (short[:1] != options[:1]):
            print("  %6.0f um: %-8s %-4s at %5.1f um, %2d stages, %5.1f ps, %5.1f fJ, %5.1f fJ/mm"
                  % (length, stages[index]["cell"], stages[index]["vt"], spacing, count, delay,
                     energy, energy * 1000.0 / length))
        if not options:
            print("  %6.0f um: none" % length)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LibertyError as error:
        sys.exit("lane_stages: %s" % error)
