#!/usr/bin/env python3
# ============================================================================
# lane_rc.py : routed resistance and capacitance of lane stages
# ============================================================================

import argparse
import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\S+)\s+(\S+)[^)]*\)")


class ReadError(Exception):
    pass


# ============================================================================
# Layout
# ============================================================================
# Wire length of every net between two lane repeaters, by layer, from the
# DEF's routed segments (a segment's two points, the second with '*' for an
# unchanged coordinate)

def stage_lengths(path, prefix, repeater):
    lengths = {}
    unit = None
    name = None
    with open(path) as handle:
        for line in handle:
            if unit is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    unit = float(found.group(1))
                continue
            if line.startswith("    - "):
                fields = line.split()
                name = None
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
                if (fields[1].startswith(prefix) and len(pins) == 2
                        and all(re.match(repeater, instance) for instance, _ in pins)):
                    name = fields[1]
                    lengths[name] = {}
                continue
            if name is None:
                continue
            for layer, x1, y1, x2, y2 in SEGMENT.findall(line):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                span = (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / unit
                lengths[name][layer] = lengths[name].get(layer, 0.0) + span
            if line.rstrip().endswith(";"):
                name = None
    if unit is None:
        raise ReadError("%s: no UNITS DISTANCE line" % path)
    if not lengths:
        raise ReadError("%s: no net between two lane repeaters" % path)
    return lengths


# ============================================================================
# Parasitics
# ============================================================================
# Total capacitance (coupling counted to ground) and the sum of the
# resistors of each named net, which for a two-pin net is its path

def parasitics(path, names):
    index = {}
    values = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                raise ReadError("%s: capacitance unit is not 1 PF" % path)
            if line.startswith("*R_UNIT") and line.split()[1:] != ["1", "OHM"]:
                raise ReadError("%s: resistance unit is not 1 OHM" % path)
            found = re.match(r"\*(\d+)\s+(\S+)$", line)
            if found and current is None and found.group(2) in names:
                index[found.group(1)] = found.group(2)
                continue
            if line.startswith("*D_NET"):
                key, cap = line.split()[1:3]
                current = index.get(key.lstrip("*"))
                if current:
                    values[current] = [float(cap) * 1000.0, 0.0]
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
            elif line.startswith("*"):
                section = None
            elif section == "res" and line.strip():
                values[current][1] += float(line.split()[-1])
    missing = [name for name in names if name not in values]
    if missing:
        raise ReadError("%s: %d stage nets without parasitics, %s first" % (path, len(missing), missing[0]))
    return values


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Routed r and c per um of the lane stages.")
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--prefix", default="lane_")
    parser.add_argument("--repeater", default=r"lane_\d+_\d+$")
    parser.add_argument("--least", type=float, default=100.0, help="shortest stage counted, um")
    arguments = parser.parse_args()

    lengths = stage_lengths(arguments.def_file, arguments.prefix, arguments.repeater)
    long_stages = {name: layers for name, layers in lengths.items()
                   if sum(layers.values()) >= arguments.least}
    if not long_stages:
        raise ReadError("no stage of %.0f um or more" % arguments.least)
    values = parasitics(arguments.spef_file, set(long_stages))

    total_length = sum(sum(layers.values()) for layers in long_stages.values())
    total_cap = sum(values[name][0] for name in long_stages)
    total_res = sum(values[name][1] for name in long_stages)
    layers = {}
    for stage in long_stages.values():
        for layer, span in stage.items():
            layers[layer] = layers.get(layer, 0.0) + span
    print("%d stages of %.0f um or more, %.1f um on average" % (
        len(long_stages), arguments.least, total_length / len(long_stages)))
    print("wire by layer: " + ", ".join("%s %.1f%%" % (layer, 100.0 * span / total_length)
                                       for layer, span in sorted(layers.items())))
    print("r %.2f ohm/um, c %.3f fF/um (resistor sum and total capacitance over routed length)"
          % (total_res / total_length, total_cap / total_length))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReadError, OSError, ValueError) as error:
        sys.exit("lane_rc: %s" % error)
