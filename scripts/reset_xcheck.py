#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py : control outputs known after reset, four-state
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

NAME = "reset_xcheck"

# Edges simulated after the last edge with rst_n sampled low
AFTER = 40

BENCH = """\
// Generated for one run of the four-state reset check
module reset_xcheck_bench;

  localparam int PULSE = {pulse};
  localparam int AFTER = {after};

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = 'x;
  logic          issue_valid = 'x;
  logic          issue_kind = 'x;
  logic          issue_slot = 'x;
  logic [2239:0] issue_data = 'x;
  logic [3:0]    req_ready = 'x;
  wire  [15:0]   scan_out;
  wire           issue_ready;
  wire  [3:0]    req_valid;
  wire  [1279:0] req_data;

  maracaibo_ta dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .issue_valid (issue_valid),
    .issue_ready (issue_ready),
    .issue_kind  (issue_kind),
    .issue_slot  (issue_slot),
    .issue_data  (issue_data),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data)
  );

  int low_misses [3];
  int low_first [3];
  int known_misses [3];
  int known_first [3];
  int rise = -1;
  string names [3] = '{{"issue_ready", "req_valid", "scan_out"}};

  function automatic logic [15:0] value(int signal);
    case (signal)
      0: return {{15'd0, issue_ready}};
      1: return {{12'd0, req_valid}};
      default: return scan_out;
    endcase
  endfunction

  // Outputs are sampled in the middle of each cycle, after edge number.
  // The scan outputs are judged once rst_n has risen, the handshake outputs
  // from the first edge with rst_n sampled low.
  task automatic judge(int number);
    for (int signal = 0; signal < 3; signal++) begin
      logic [15:0] now;
      now = value(signal);
      if (number <= PULSE && signal < 2 && now !== '0) begin
        low_misses[signal]++;
        if (low_first[signal] < 0)
          low_first[signal] = number;
      end
      if ((signal < 2 || number > PULSE) && $isunknown(now)) begin
        known_misses[signal]++;
        if (known_first[signal] < 0)
          known_first[signal] = number;
      end
    end
  endtask

  initial begin
    for (int signal = 0; signal < 3; signal++) begin
      low_misses[signal] = 0;
      low_first[signal] = -1;
      known_misses[signal] = 0;
      known_first[signal] = -1;
    end
    for (int number = 1; number <= PULSE + AFTER; number++) begin
      #5 clk = 1'b1;
      #1;
      // The neighbours go idle once the reset ends, with the data unknown
      if (number == PULSE) begin
        rst_n = 1'b1;
        issue_valid = 1'b0;
        req_ready = '1;
      end
      #4 clk = 1'b0;
      judge(number);
      if (number > PULSE && rise < 0 && issue_ready === 1'b1)
        rise = number;
    end
    for (int signal = 0; signal < 3; signal++)
      $display("XCHECK %s low %0d %0d known %0d %0d", names[signal], low_misses[signal],
               low_first[signal], known_misses[signal], known_first[signal]);
    $display("XCHECK rise %0d", rise);
    $display("XCHECK last %b %b %b", issue_ready, req_valid, scan_out);
    $display("XCHECK DONE");
    $finish;
  end

endmodule
"""


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, label, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {label:<34} {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def close(self):
        print(f"{NAME}: {self.passed} passed, {self.failed} failed")
        return 0 if self.failed == 0 and self.passed > 0 else 1


def cycles(count):
    return f"{count} cycle" + ("" if count == 1 else "s")


def design_files(path):
    try:
        with open(path) as channel:
            return json.load(channel).get("files")
    except (OSError, ValueError):
        return None


def run_stage(report, label, files, work, pulse):
    simulator = os.environ.get("CHECK_SIM")
    if not simulator:
        report.item(False, f"{label} simulation", "CHECK_SIM is not set, no simulator to run")
        return
    folder = os.path.join(work, f"{label}_pulse{pulse}")
    os.makedirs(folder, exist_ok=True)
    bench = os.path.join(folder, "reset_xcheck_bench.sv")
    with open(bench, "w") as channel:
        channel.write(BENCH.format(pulse=pulse, after=AFTER))
    try:
        run = subprocess.run([simulator, "run", folder, "reset_xcheck_bench", *files, bench],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=float(os.environ.get("RESET_TIMEOUT", "3600")))
    except subprocess.TimeoutExpired:
        report.item(False, f"{label} simulation", f"reset of {cycles(pulse)} timed out")
        return
    results = {}
    rise = None
    last = {}
    for line in run.stdout.splitlines():
        if line.startswith("XCHECK rise "):
            rise = int(line.split()[2])
        if line.startswith("XCHECK last "):
            last = dict(zip(("issue_ready", "req_valid", "scan_out"), line.split()[2:]))
        found = re.match(r"XCHECK (\w+) low (\d+) (-?\d+) known (\d+) (-?\d+)", line)
        if found:
            results[found.group(1)] = [int(value) for value in found.groups()[1:]]
    if run.returncode != 0 or "XCHECK DONE" not in run.stdout or len(results) != 3 \
            or rise is None:
        tail = run.stdout.strip().splitlines()[-1:] or ["no output"]
        report.item(False, f"{label} simulation",
                    f"reset of {cycles(pulse)}, exit {run.returncode}: {tail[0]}")
        return

    for signal in ("issue_ready", "req_valid", "scan_out"):
        low_misses, low_first, known_misses, known_first = results[signal]
        faults = []
        if low_misses:
            faults.append(f"not low at {low_misses} edges in reset, first at edge {low_first}")
        if known_misses:
            faults.append(f"unknown at {known_misses} edges, first at edge {known_first}, "
                          f"{last.get(signal, '?')} at the end")
        if signal == "scan_out":
            span = f"known from edge {pulse + 1} to {pulse + AFTER}"
        else:
            span = f"low through edge {pulse}, known to edge {pulse + AFTER}"
        if signal == "issue_ready":
            # rst_n is first sampled high at edge r = pulse + 1
            if rise != pulse + 5:
                faults.append(f"rises at edge {rise}, r + 4 is {pulse + 5}")
            span += f", rises at edge {rise} (r + 4)"
        report.item(not faults, f"{label} pulse {pulse} {signal}",
                    "; ".join(faults) if faults else span)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset of the block.")
    parser.add_argument("--design", required=True, help="design description with the RTL files")
    parser.add_argument("--netlist", nargs="*", default=[],
                        help="final netlists, top first; the netlist stage is left out if none")
    parser.add_argument("--models", nargs="*", default=[], help="cell model files")
    parser.add_argument("--cells", nargs="*", default=[], help="models of cells in the RTL")
    parser.add_argument("--pulses", nargs="+", type=int, default=[1, 8],
                        help="reset lengths in cycles")
    parser.add_argument("--work", required=True, help="scratch folder")
    options = parser.parse_args()
    report = Report()

    # RTL
    if not os.path.isfile(options.design):
        report.item(False, "rtl inputs", f"missing {options.design}")
    else:
        rtl = design_files(options.design)
        missing = [path for path in (rtl or []) + options.cells if not os.path.isfile(path)]
        if not rtl or missing:
            report.item(False, "rtl inputs", "no file list" if not rtl else "missing " + " ".join(missing))
        else:
            for pulse in options.pulses:
                run_stage(report, "rtl", options.cells + rtl, options.work, pulse)

    # Final netlist
    if options.netlist:
        missing = [path for path in options.netlist + options.models if not os.path.isfile(path)]
        if missing:
            report.item(False, "netlist inputs", "missing " + " ".join(missing))
        else:
            for pulse in options.pulses:
                run_stage(report, "netlist", options.models + options.netlist, options.work, pulse)
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
