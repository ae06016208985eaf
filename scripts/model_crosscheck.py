#!/usr/bin/env python3
# ============================================================================
# model_crosscheck.py : random pixels through both lane models
# ============================================================================

import argparse
import collections
import os
import random
import struct
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ============================================================================
# Lane arithmetic
# ============================================================================

ONE = 1 << 24

# Face table: (component, negated) for sc and tc, components x = 0, y = 1, z = 2
FACE_AXES = {
    0: ((2, True), (1, True)),
    1: ((2, False), (1, True)),
    2: ((0, False), (2, False)),
    3: ((0, False), (2, True)),
    4: ((0, False), (1, True)),
    5: ((0, True), (1, True)),
}

# Seam table as printed: face, edge, new face, u', v'
SEAM_ROWS = """
+X u<0  +Z w-1   k
+X u>=w -Z 0     k
+X v<0  +Y w-1   w-1-k
+X v>=w -Y w-1   k
-X u<0  -Z w-1   k
-X u>=w +Z 0     k
-X v<0  +Y 0     k
-X v>=w -Y 0     w-1-k
+Y u<0  -X k     0
+Y u>=w +X w-1-k 0
+Y v<0  -Z w-1-k 0
+Y v>=w +Z k     0
-Y u<0  -X w-1-k w-1
-Y u>=w +X k     w-1
-Y v<0  +Z k     w-1
-Y v>=w -Z w-1-k w-1
+Z u<0  -X w-1   k
+Z u>=w +X 0     k
+Z v<0  +Y k     w-1
+Z v>=w -Y k     0
-Z u<0  +X w-1   k
-Z u>=w -X 0     k
-Z v<0  +Y w-1-k 0
-Z v>=w -Y w-1-k w-1
"""

FACE_NAMES = ["+X", "-X", "+Y", "-Y", "+Z", "-Z"]


def seam_expression(text, w, k):
    return {"0": 0, "k": k, "w-1": w - 1, "w-1-k": w - 1 - k}[text]


SEAMS = {}
for row in SEAM_ROWS.split("\n"):
    if row.strip():
        face, edge, new_face, u_text, v_text = row.split()
        SEAMS[(FACE_NAMES.index(face), edge)] = (FACE_NAMES.index(new_face), u_text, v_text)


def float_fields(bits):
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def descriptor_fields(descriptor):
    return {
        "base": descriptor & (2**30 - 1),
        "face_stride": (descriptor >> 30) & (2**24 - 1),
        "size_log2": (descriptor >> 54) & 15,
        "last_mip": (descriptor >> 58) & 15,
        "bpp_log2": (descriptor >> 62) & 7,
        "last_layer": (descriptor >> 65) & (2**11 - 1),
        "mip_offset": [(descriptor >> (76 + 20 * k)) & (2**20 - 1) for k in range(16)],
        "edge_clamp": (descriptor >> 396) & 1,
    }


def reciprocal(exponent_fraction):
    fraction = exponent_fraction & 0x7FFFFF
    significand = fraction | (1 << 23)
    seed = 4194304 // (1025 + 2 * (fraction >> 14))
    p = significand * seed // 2**12
    d = 2**24 - p
    return seed * d // 2**11


def face_coordinate(component, major_exponent, r1, notes):
    sign, exponent, fraction = component
    if exponent == 0:
        q = 0
    else:
        shift = 23 + major_exponent - exponent
        if shift >= 48:
            notes.add("long_shift")
        q = ((fraction | (1 << 23)) * r1) >> shift
        if q > ONE:
            notes.add("quotient_limit")
            q = ONE
    return (ONE - q) >> 1 if sign else (ONE + q) >> 1


def array_layer(index, last_layer):
    sign, exponent, fraction = float_fields(index)
    if exponent == 0 or sign:
        return 0
    if exponent == 255:
        return last_layer if fraction == 0 else 0
    twice = (fraction | (1 << 23)) * 2**exponent // 2**149
    return min((twice + 1) >> 1, last_layer)


def tap_address(fields, face, layer, level, wm, u, v):
    b = min(fields["bpp_log2"], 4)
    tw = (12 - b + 1) // 2
    th = (12 - b) // 2
    tile_index = ((v >> th) << max(wm - tw, 0)) + (u >> tw)
    u_bits = format(u & ((1 << tw) - 1), "016b")[::-1]
    v_bits = format(v & ((1 << th) - 1), "016b")[::-1]
    order = []
    for j in range(th):
        order += [u_bits[j], v_bits[j]]
    if tw > th:
        order.append(u_bits[th])
    morton = int("".join(reversed(order)) or "0", 2)
    tile = (fields["base"] + (6 * layer + face) * fields["face_stride"]
            + fields["mip_offset"][level] + tile_index) % 2**30
    return tile * 4096 + (morton << b)


def lane_model(descriptor, lane, tag):
    fields = descriptor_fields(descriptor)
    words = [(lane >> (32 * k)) & 0xFFFFFFFF for k in range(4)]
    lod = lane >> 128
    notes = set()

    # Special values
    components = []
    replace = False
    for bits in words[:3]:
        sign, exponent, fraction = float_fields(bits)
        if exponent == 255:
            replace = True
        if exponent == 0:
            fraction = 0
        components.append((sign, exponent, fraction))
    if all(c[1] == 0 for c in components):
        replace = True
    if replace:
        notes.add("replaced")
        components = [(0, 0, 0), (0, 0, 0), (0, 127, 0)]

    # Major axis
    magnitudes = [(c[1] << 23) | c[2] for c in components]
    if magnitudes[2] >= magnitudes[0] and magnitudes[2] >= magnitudes[1]:
        axis = 2
    elif magnitudes[1] >= magnitudes[0]:
        axis = 1
    else:
        axis = 0
    if magnitudes.count(magnitudes[axis]) > 1:
        notes.add("tie")
    major = components[axis]
    face = 2 * axis + major[0]

    # Projection
    r1 = reciprocal(major[2])
    coordinates = []
    for which, negate in FACE_AXES[face]:
        sign, exponent, fraction = components[which]
        coordinates.append(face_coordinate((sign ^ negate, exponent, fraction), major[1], r1, notes))
    s, t = coordinates

    layer = array_layer(words[3], fields["last_layer"])
    if layer == fields["last_layer"]:
        notes.add("last_layer")

    # Levels
    n = lod >> 8
    if n < fields["last_mip"]:
        levels = [n, n + 1]
        lod_fraction = lod & 0xFF
    else:
        levels = [fields["last_mip"]] * 2
        lod_fraction = 0
        notes.add("past_last_mip")

    # Taps
    fractions = []
    taps = []
    for mip in range(2):
        wm = max(fields["size_log2"] - levels[mip], 0)
        w = 1 << wm
        texel_u = ((s << wm) >> 16) - 128
        texel_v = ((t << wm) >> 16) - 128
        fractions.append((texel_u & 0xFF, texel_v & 0xFF))
        for dy in range(2):
            for dx in range(2):
                u = (texel_u >> 8) + dx
                v = (texel_v >> 8) + dy
                u_out = u < 0 or u >= w
                v_out = v < 0 or v >= w
                if fields["edge_clamp"] and (u_out or v_out):
                    notes.add("clamp")
                    tap = (face, min(max(u, 0), w - 1), min(max(v, 0), w - 1))
                elif u_out and v_out:
                    notes.add("vertex")
                    tap = (face, min(max(u, 0), w - 1), min(max(v, 0), w - 1))
                elif u_out or v_out:
                    notes.add("seam")
                    edge = ("u<0" if u < 0 else "u>=w") if u_out else ("v<0" if v < 0 else "v>=w")
                    k = v if u_out else u
                    new_face, u_text, v_text = SEAMS[(face, edge)]
                    tap = (new_face, seam_expression(u_text, w, k), seam_expression(v_text, w, k))
                else:
                    tap = (face, u, v)
                taps.append(tap_address(fields, tap[0], layer, levels[mip], wm, tap[1], tap[2]))

    # Line merge
    requests = []
    remaining = list(range(8))
    while remaining:
        first = remaining[0]
        line = taps[first] >> 7
        members = [i for i in remaining if taps[i] >> 7 == line]
        remaining = [i for i in remaining if i not in members]
        tap_map = sum(1 << i for i in members)
        mip = 1 if first >= 4 else 0
        word = line
        for value, width in ((tap_map, 8), (fractions[mip][0], 8), (fractions[mip][1], 8),
                             (lod_fraction, 8), (taps[first] & 0x7F, 7), (tag, 4), (mip, 1),
                             (0 if remaining else 1, 1)):
            word = (word << width) | value
        requests.append(word)
    notes.add("requests_%d" % len(requests))
    notes.add("face_%d" % face)
    return requests, notes


def decode_request(word):
    return "line %09x map %02x u %02x v %02x lod %02x offset %02x tag %x mip %d last %d" % (
        word >> 45, (word >> 37) & 0xFF, (word >> 29) & 0xFF, (word >> 21) & 0xFF,
        (word >> 13) & 0xFF, (word >> 6) & 0x7F, (word >> 2) & 15, (word >> 1) & 1, word & 1)

# ============================================================================
# Random pixels
# ============================================================================


def random_float(rng, exponent):
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def random_direction(rng):
    kind = rng.randrange(8)
    centre = rng.randrange(100, 155)
    components = [random_float(rng, centre + rng.randrange(-3, 4)) for _ in range(3)]
    if kind == 1:
        # Ties between two or three magnitudes
        source = rng.randrange(3)
        for other in rng.sample([0, 1, 2], rng.randrange(2, 4)):
            components[other] = (rng.getrandbits(1) << 31) | (components[source] & 0x7FFFFFFF)
    elif kind == 2:
        # Minor components a few units below the major one, for seams and vertices
        major = rng.randrange(3)
        for other in range(3):
            if other != major:
                magnitude = max((components[major] & 0x7FFFFFFF) - rng.randrange(0, 40000), 0x00800000)
                components[other] = (rng.getrandbits(1) << 31) | magnitude
    elif kind == 3:
        # Exponents far apart, for long shifts
        components = [random_float(rng, rng.randrange(1, 255)) for _ in range(3)]
    elif kind == 4:
        # Zeros, denormals, infinities and NaNs
        for which in range(3):
            pick = rng.randrange(6)
            if pick == 0:
                components[which] = rng.getrandbits(1) << 31
            elif pick == 1:
                components[which] = (rng.getrandbits(1) << 31) | rng.getrandbits(23)
            elif pick == 2:
                components[which] = (rng.getrandbits(1) << 31) | 0x7F800000
            elif pick == 3:
                components[which] = (rng.getrandbits(1) << 31) | 0x7F800000 | (rng.getrandbits(23) | 1)
    elif kind == 5:
        # Short fractions, so that coordinates land on texel edges
        for which in range(3):
            components[which] = (rng.getrandbits(1) << 31) | ((126 + rng.randrange(3)) << 23) | (rng.getrandbits(4) << 19)
    return components


def random_index(rng, last_layer):
    kind = rng.randrange(8)
    if kind == 0:
        return rng.getrandbits(32)
    if kind == 1:
        return rng.choice([0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
                           rng.getrandbits(23), 0x80000000 | rng.getrandbits(23)])
    if kind == 2:
        # Halves, which round up
        value = rng.randrange(0, 2 * last_layer + 4) + 0.5
        return struct.unpack(">I", struct.pack(">f", value))[0]
    if kind == 3:
        return random_float(rng, rng.randrange(100, 160)) & 0x7FFFFFFF
    return random_float(rng, rng.randrange(120, 139)) & 0x7FFFFFFF


# Bit 396 is edge_clamp and is set by the caller. Bits 397 to 511 stay random.
def random_descriptor(rng, edge_clamp):
    descriptor = rng.getrandbits(512)
    descriptor &= ~(1 << 396)
    descriptor |= edge_clamp << 396
    if rng.randrange(2):
        # Small textures and few layers
        descriptor &= ~(((1 << 4) - 1) << 54)
        descriptor |= rng.randrange(0, 5) << 54
        descriptor &= ~(((1 << 11) - 1) << 65)
        descriptor |= rng.randrange(0, 8) << 65
    return descriptor


def random_pixel(rng, edge_clamp):
    descriptor = random_descriptor(rng, edge_clamp)
    lod = rng.getrandbits(12)
    if rng.randrange(2):
        # Both levels below last_mip and wider than one texel
        size_log2 = rng.randrange(1, 16)
        last_mip = rng.randrange(1, 16)
        descriptor &= ~(0xFF << 54)
        descriptor |= (last_mip << 58) | (size_log2 << 54)
        lod = (rng.randrange(0, min(size_log2, last_mip)) << 8) | rng.getrandbits(8)
    last_layer = descriptor_fields(descriptor)["last_layer"]
    x, y, z = random_direction(rng)
    index = random_index(rng, last_layer)
    lane = (lod << 128) | (index << 96) | (z << 64) | (y << 32) | x
    return descriptor, lane, rng.getrandbits(4)

# ============================================================================
# Simulator driver
# ============================================================================


DRIVER = """\
module model_crosscheck_driver;
  import ta_model_pkg::*;

  logic             clk = 1'b0;
  logic             timing = 1'b0;
  int               pixels;
  int               done = 0;
  logic [511:0]     speed_descriptor = {{116{1'b0}}, {16{20'h01234}}, 11'd7, 3'd2, 4'd9, 4'd10, 24'h000123, 30'h0000_1000};
  logic [79:0]      checksum = '0;

  // One pixel a clock, the way a testbench calls the model
  always #1 clk = ~clk;

  always @(posedge clk) begin
    logic [139:0]     lane;
    ta_model_result_t result;
    if (timing) begin
      lane = {12'($urandom),
              1'b0, 8'(120 + $urandom % 12), 23'($urandom),
              1'($urandom), 8'(125 + $urandom % 3), 23'($urandom),
              1'($urandom), 8'(125 + $urandom % 3), 23'($urandom),
              1'($urandom), 8'(125 + $urandom % 3), 23'($urandom)};
      result    = ta_model_pixel(speed_descriptor, lane, 4'(done));
      checksum ^= result.req[0] ^ result.req[result.count - 1];
      done++;
      if (done >= pixels) begin
        $display("checksum %h", checksum);
        $finish;
      end
    end
  end

  initial begin
    string            input_path;
    string            output_path;
    int               input_file;
    int               output_file;
    logic [511:0]     descriptor;
    logic [139:0]     lane;
    logic [3:0]       tag;
    ta_model_result_t result;

    if ($value$plusargs("speed=%d", pixels)) begin
      timing = pixels > 0;
      if (!timing)
        $finish;
    end else begin
      void'($value$plusargs("in=%s", input_path));
      void'($value$plusargs("out=%s", output_path));
      input_file  = $fopen(input_path, "r");
      output_file = $fopen(output_path, "w");
      if (input_file == 0 || output_file == 0)
        $fatal(1, "cannot open the pixel files");
      while ($fscanf(input_file, "%h %h %h", descriptor, lane, tag) == 3) begin
        result = ta_model_pixel(descriptor, lane, tag);
        $fwrite(output_file, "%h", result.count);
        for (int i = 0; i < 8; i++)
          $fwrite(output_file, " %h", result.req[i]);
        $fwrite(output_file, "\\n");
      end
      $fclose(output_file);
      $finish;
    end
  end
endmodule
"""


def build_driver(build, model, threads):
    os.makedirs(build, exist_ok=True)
    driver = os.path.join(build, "model_crosscheck_driver.sv")
    with open(driver, "w") as handle:
        handle.write(DRIVER)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "model_crosscheck_driver",
               "-Mdir", os.path.join(build, "obj"), model, driver]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(build, "obj", "Vmodel_crosscheck_driver")


def main():
    parser = argparse.ArgumentParser(description="Cross-checks the lane model against a Python model.")
    parser.add_argument("--count", type=int, default=20000, help="random pixels")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "model"))
    parser.add_argument("--model", default=os.path.join(ROOT, "model", "ta_model_pkg.sv"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--speed", type=int, default=0, help="also time this many pixels in the simulator")
    parser.add_argument("--edge-clamp", action="store_true", help="set descriptor bit 396 in every second pixel")
    arguments = parser.parse_args()

    binary = build_driver(arguments.build, arguments.model, arguments.threads)

    # Pixels through the simulator
    rng = random.Random(arguments.seed)
    pixels = [random_pixel(rng, number % 2 if arguments.edge_clamp else 0) for number in range(arguments.count)]
    input_path = os.path.join(arguments.build, "pixels.txt")
    output_path = os.path.join(arguments.build, "requests.txt")
    with open(input_path, "w") as handle:
        for descriptor, lane, tag in pixels:
            handle.write("%0128x %035x %x\n" % (descriptor, lane, tag))
    subprocess.run([binary, "+in=" + input_path, "+out=" + output_path], check=True, stdout=subprocess.DEVNULL)
    with open(output_path) as handle:
        results = [line.split() for line in handle if line.strip()]
    if len(results) != len(pixels):
        print("CROSSCHECK FAIL: %d results for %d pixels" % (len(results), len(pixels)))
        return 1

    # Compare
    mismatches = 0
    seen = collections.Counter()
    for number, ((descriptor, lane, tag), fields) in enumerate(zip(pixels, results)):
        expected, notes = lane_model(descriptor, lane, tag)
        seen.update(notes)
        count = int(fields[0], 16)
        actual = [int(word, 16) for word in fields[1:1 + count]]
        if count != len(expected) or actual != expected:
            mismatches += 1
            if mismatches <= 5:
                print("pixel %d: descriptor %0128x lane %035x tag %x" % (number, descriptor, lane, tag))
                for word in expected:
                    print("  python     " + decode_request(word))
                for word in actual:
                    print("  simulator  " + decode_request(word))

    print("pixels %d, mismatches %d" % (len(pixels), mismatches))
    print("covered: " + ", ".join("%s %d" % (name, seen[name]) for name in sorted(seen)))

    if arguments.speed:
        start = time.perf_counter()
        subprocess.run([binary, "+speed=0"], check=True, stdout=subprocess.DEVNULL)
        idle = time.perf_counter() - start
        start = time.perf_counter()
        subprocess.run([binary, "+speed=%d" % arguments.speed], check=True, stdout=subprocess.DEVNULL)
        elapsed = time.perf_counter() - start - idle
        print("speed %.0f pixels per second (%d pixels in %.2f s)" % (arguments.speed / elapsed, arguments.speed, elapsed))

    print("CROSSCHECK %s" % ("PASS" if mismatches == 0 else "FAIL"))
    return 0 if mismatches == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
