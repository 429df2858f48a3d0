#!/usr/bin/env python3
"""Check that the control outputs of a netlist are known after reset, in four-state simulation."""
import argparse
import os
import re
import sys
from pathlib import Path

from gate_netlist import Netlist, NetlistError, read_cells
from gate_sim import ROOT, SimError, fail, harness, kit_models, simulate

CLOCKS = {"clk": 8.695, "ring_clk": 40.0}
RESETS = {"rst_n": "clk", "ring_rst_n": "ring_clk"}
CONTROLS = ["img_tready", "ref_tready", "ref_room", "defect_tvalid", "defect_tlast",
            "ring_out_valid"]
HELD_HIGH = {"defect_tready"}

RESET_CYCLES = 4
# Cycles of the slower clock after both releases, well past the two synchronizer stages
SETTLE_CYCLES = 8
CHECK_CYCLES = 64


XCHECK_TESTBENCH = """\
`timescale 1ns/100fs
module tb;
{declarations}
  integer unknown [0:{last}];
  realtime first [0:{last}];
  integer cycle, index;

{instance}

{clocks}

  initial begin
    // Known inputs from the start, but no reset yet
{start}
    for (index = 0; index <= {last}; index = index + 1) begin
      unknown[index] = 0;
      first[index] = 0;
    end
    #{early};
    $display("start: %0d unknown", 0{unknown_at_start});

    repeat ({reset_cycles}) @(negedge {slow});
{assert_resets}
    fork
{release_resets}
    join
    repeat ({settle_cycles}) @(negedge {slow});

    for (cycle = 0; cycle < {check_cycles}; cycle = cycle + 1) begin
      @(negedge {fast});
{samples}
    end
{reports}
    $finish;
  end
endmodule
"""

SAMPLE = """\
      if (^{bit} === 1'bx) begin
        if (unknown[{index}] == 0) first[{index}] = $realtime;
        unknown[{index}] = unknown[{index}] + 1;
      end"""


def xcheck_testbench(netlist, path):
    missing = [name for name in list(CLOCKS) + list(RESETS) + CONTROLS
               if name not in netlist.directions]
    if missing:
        raise NetlistError("netlist has no port " + ", ".join(missing))
    checks = [bit for name in CONTROLS for bit in netlist.bits_of(name)]
    values = {name: 1 for name in list(RESETS) + sorted(HELD_HIGH)}
    declarations, instance, start = harness(netlist, values)
    slow = max(CLOCKS, key=CLOCKS.get)
    fast = min(CLOCKS, key=CLOCKS.get)
    text = XCHECK_TESTBENCH.format(
        declarations=declarations, instance=instance, start=start, last=len(checks) - 1,
        clocks="\n".join(f"  always #{period / 2} {clock} = ~{clock};"
                         for clock, period in CLOCKS.items()),
        early=CLOCKS[fast] / 4,
        unknown_at_start="".join(f" + (^{bit} === 1'bx)" for bit in checks),
        reset_cycles=RESET_CYCLES, settle_cycles=SETTLE_CYCLES, check_cycles=CHECK_CYCLES,
        slow=slow, fast=fast,
        assert_resets="\n".join(f"    {reset} = 0;" for reset in RESETS),
        release_resets="\n".join(
            f"      begin repeat ({RESET_CYCLES}) @(negedge {clock}); {reset} = 1; end"
            for reset, clock in RESETS.items()),
        samples="\n".join(SAMPLE.format(bit=bit, index=index) for index, bit in enumerate(checks)),
        reports="\n".join(
            f'    $display("output {bit}: %0d of {CHECK_CYCLES} samples unknown, '
            f'first at %0.3f ns, last %b", unknown[{index}], first[{index}], {bit});'
            for index, bit in enumerate(checks)))
    Path(path).write_text(text)
    return checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=str(ROOT / "build/nootka_gtc/synth/nootka_gtc.v"))
    parser.add_argument("--work", default=str(ROOT / "build/nootka_gtc/xcheck"))
    parser.add_argument("--top", default="nootka_gtc")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", 2)))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        fail(f"missing {args.netlist}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    testbench = work / "xcheck_tb.v"
    try:
        netlist = Netlist(args.netlist, read_cells(kit_models()), args.top)
        checks = xcheck_testbench(netlist, testbench)
        log = simulate(work, args.netlist, testbench, args.timeout, args.threads)
    except (NetlistError, SimError) as error:
        fail(str(error))

    results = {}
    pattern = r"^output (\S+): (\d+) of \d+ samples unknown, first at ([\d.]+) ns, last (\S+)"
    for match in re.finditer(pattern, log, re.M):
        results[match.group(1)] = (int(match.group(2)), match.group(3), match.group(4))

    # Outputs known before any clock edge would mean the run was not four-state
    start = re.search(r"^start: (\d+) unknown", log, re.M)
    if not start or int(start.group(1)) == 0:
        fail("no control output was unknown before the first clock edge")
    print(f"before reset: {start.group(1)} of {len(checks)} control outputs unknown")

    passed = failed = 0
    for bit in checks:
        if bit not in results:
            print(f"{bit}: FAIL  no result from the simulation")
            failed += 1
        elif results[bit][0]:
            count, first, last = results[bit]
            print(f"{bit}: FAIL  unknown in {count} of {CHECK_CYCLES} samples, "
                  f"first at {first} ns, last value {last}")
            failed += 1
        else:
            print(f"{bit}: PASS")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
