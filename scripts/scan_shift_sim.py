#!/usr/bin/env python3
"""Trace and shift the scan chains of a netlist in gate-level simulation."""
import argparse
import json
import os
import random
import re
import sys
from pathlib import Path

from gate_netlist import Netlist, NetlistError, flat_name, read_cells
from gate_sim import ROOT, SimError, fail, harness, kit_models, simulate

CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["ring_clk"]
SHIFT_PERIOD_NS = 40
PATTERN_BITS = 256

# First flop of each synchronizer module, which must never end a chain
SYNCHRONIZERS = {"sync_cell": "stage1", "reset_sync": "stage1"}


def rtl_synchronizers(files, top):
    """Hierarchical paths of the synchronizer instances under TOP."""
    modules = {}
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
    if top not in modules:
        raise NetlistError(f"no module {top} in the RTL")

    found = {}

    def walk(module, prefix):
        body = modules[module]
        pattern = r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\("
        for match in re.finditer(pattern, body, re.M):
            child, name = match.groups()
            if child in SYNCHRONIZERS:
                found[prefix + name] = child
            elif child in modules:
                walk(child, prefix + name + ".")

    walk(top, "")
    return found


def first_stages(netlist, synchronizers):
    """Netlist flops that are a synchronizer's first stage, by RTL path."""
    stages = {}
    flops = [name for name, instance in netlist.instances.items() if instance.cell.is_flop]
    for path, module in synchronizers.items():
        stem = re.escape(f"{path}.{SYNCHRONIZERS[module]}")
        matches = [name for name in flops if re.fullmatch(stem + r"([$_\[].*)?", flat_name(name))]
        if len(matches) != 1:
            raise NetlistError(f"synchronizer {path} has {len(matches)} first-stage flops "
                               "in the netlist")
        stages[matches[0]] = path
    return stages


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.clock_of = {}

    def clock(self, net, depth=0):
        """Port that clocks NET, through buffers, inverters and clock gates ('~' if inverted)."""
        if net in self.clock_of:
            return self.clock_of[net]
        driver = self.netlist.driver.get(net)
        result = None
        if driver is None or depth > 200:
            result = None
        elif driver[0] == "port":
            result = net
        elif driver[0] == "assign":
            result = self.clock(driver[1], depth + 1)
        else:
            instance, _ = driver
            cell = instance.cell
            if cell.is_buffer or cell.is_clock_gate:
                pin = "CLK" if cell.is_clock_gate else cell.inputs()[0]
                result = self.clock(instance.net(pin), depth + 1)
            elif cell.is_inverter:
                source = self.clock(instance.net(cell.inputs()[0]), depth + 1)
                if source:
                    result = source[1:] if source.startswith("~") else "~" + source
        self.clock_of[net] = result
        return result

    def chain(self, index):
        """Flops from scan_in to scan_out, or the reason the chain is broken."""
        net = f"scan_out[{index}]"
        flops = []
        seen = set()
        inverted = False
        while True:
            if net in ("0", "1", "x", "z"):
                return flops[::-1], f"tied to constant {net} after {len(flops)} flops from scan_out"
            driver = self.netlist.driver.get(net)
            if driver is None:
                return flops[::-1], f"net {net} is undriven, {len(flops)} flops from scan_out"
            if driver[0] == "port":
                if net != f"scan_in[{index}]":
                    return flops[::-1], f"reaches port {net}"
                if inverted:
                    return flops[::-1], f"inverted between {net} and the first flop"
                return flops[::-1], None
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver
            cell = instance.cell
            if cell.is_scan_flop and pin == "Q":
                if inverted:
                    after = flops[-1].name if flops else f"scan_out[{index}]"
                    return flops[::-1], f"inverted between {instance.name} and {after}"
                if instance.name in seen:
                    return flops[::-1], f"loops at {instance.name}"
                seen.add(instance.name)
                flops.append(instance)
                net = instance.net("SCD")
                if net is None:
                    return flops[::-1], f"SCD of {instance.name} is open"
            elif cell.is_buffer or cell.is_inverter:
                inverted ^= cell.is_inverter
                net = instance.net(cell.inputs()[0])
            else:
                return flops[::-1], (f"net {net} is driven by {cell.name} {instance.name} pin "
                                     f"{pin}, {len(flops)} flops from scan_out")


SHIFT_TESTBENCH = """\
`timescale 1ns/1ps
module tb;
{declarations}
  reg [{top_bit}:0] pattern [0:{last_bit}];
  integer length [0:{top_bit}];
  integer checked [0:{top_bit}];
  integer mismatches [0:{top_bit}];
  integer first [0:{top_bit}];
  integer cycle, chain, bit_index;

{instance}

  // Both clocks in phase at the shift rate
  always #{half} clk = ~clk;
  always #{half} ring_clk = ~ring_clk;

  initial begin
{start}
{patterns}
{lengths}
    for (chain = 0; chain < {chains}; chain = chain + 1) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      first[chain] = -1;
    end

    // Bit k leaves a chain of n flops after edge k + n
    scan_in = pattern[0];
    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin
      @(posedge clk);
      #{quarter};
      for (chain = 0; chain < {chains}; chain = chain + 1) begin
        bit_index = cycle - length[chain];
        if (length[chain] > 0 && bit_index >= 0 && bit_index < {bits}) begin
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== pattern[bit_index][chain]) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first[chain] < 0) first[chain] = bit_index;
          end
        end
      end
      scan_in = cycle < {bits} ? pattern[cycle] : {chains}'h00;
    end

    for (chain = 0; chain < {chains}; chain = chain + 1)
      $display("chain %0d: %0d bits checked, %0d mismatches, first at bit %0d",
               chain, checked[chain], mismatches[chain], first[chain]);
    $finish;
  end
endmodule
"""


def shift_testbench(netlist, lengths, pattern, path):
    held = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "ring_rst_n": 1}
    declarations, instance, start = harness(netlist, held)
    cycles = max(lengths) + len(pattern)
    text = SHIFT_TESTBENCH.format(
        declarations=declarations, instance=instance, start=start,
        patterns="\n".join(f"    pattern[{index}] = {CHAINS}'h{value:02x};"
                           for index, value in enumerate(pattern)),
        lengths="\n".join(f"    length[{index}] = {length};"
                          for index, length in enumerate(lengths)),
        top_bit=CHAINS - 1, last_bit=len(pattern) - 1, chains=CHAINS, bits=len(pattern),
        cycles=cycles, half=SHIFT_PERIOD_NS / 2, quarter=SHIFT_PERIOD_NS / 4)
    Path(path).write_text(text)
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=str(ROOT / "build/nootka_gtc/place.v"))
    parser.add_argument("--work", default=str(ROOT / "build/nootka_gtc/scan_sim"))
    parser.add_argument("--rtl", nargs="*", help="RTL files for the synchronizer paths "
                        "(default: design.json)")
    parser.add_argument("--top", default="nootka_gtc")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", 2)))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    if args.rtl:
        rtl = args.rtl
    else:
        design = json.loads((ROOT / "design.json").read_text())
        rtl = [str(ROOT / name) for name in design["files"]]
    missing = [path for path in rtl + [args.netlist] if not Path(path).is_file()]
    if missing:
        fail("missing " + ", ".join(missing))
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Chains from the netlist
    try:
        netlist = Netlist(args.netlist, read_cells(kit_models()), args.top)
        stages = first_stages(netlist, rtl_synchronizers(rtl, args.top))
    except (NetlistError, SimError) as error:
        fail(str(error))
    tracer = Tracer(netlist)
    results = []
    in_chains = {}
    for index in range(CHAINS):
        flops, problem = tracer.chain(index)
        problems = [problem] if problem else []
        domains = sorted({str(tracer.clock(flop.net("CLK"))) for flop in flops})
        if flops and domains != [CHAIN_CLOCKS[index]]:
            strays = [flop.name for flop in flops
                      if tracer.clock(flop.net("CLK")) != CHAIN_CLOCKS[index]]
            problems.append(f"{len(strays)} flops not on {CHAIN_CLOCKS[index]}, "
                            f"such as {strays[0]}")
        if not problem and not flops:
            problems.append("no flops")
        if not problem and flops and flops[-1].name in stages:
            problems.append(f"ends on the first stage of synchronizer {stages[flops[-1].name]}")
        for flop in flops:
            in_chains.setdefault(flop.name, []).append(index)
        results.append({"flops": flops, "domains": domains, "problems": problems})

    # Every flop in exactly one chain. Spare flops stay out of the chains
    # until an ECO takes them, and are set apart by name.
    flops = [instance for instance in netlist.instances.values() if instance.cell.is_flop]
    spares = {flop.name for flop in flops if flop.name.startswith("spare_") and flop.name not in in_chains}
    outside = [flop.name for flop in flops if flop.name not in in_chains and flop.name not in spares]
    shared = [name for name, chains in in_chains.items() if len(chains) > 1]
    coverage = []
    if outside:
        coverage.append(f"{len(outside)} flops in no chain, such as {outside[0]}")
    if shared:
        coverage.append(f"{len(shared)} flops in two chains, such as {shared[0]}")

    # Shift a pattern through the intact chains
    lengths = [len(result["flops"]) if not result["problems"] else 0 for result in results]
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(PATTERN_BITS)]
    shifted = {}
    if any(lengths):
        testbench = work / "scan_shift_tb.v"
        cycles = shift_testbench(netlist, lengths, pattern, testbench)
        print(f"shifting {PATTERN_BITS} bits, {cycles} cycles of {SHIFT_PERIOD_NS} ns, in {work}")
        try:
            log = simulate(work, args.netlist, testbench, args.timeout, args.threads)
        except SimError as error:
            log = ""
            print(f"simulation failed: {error}")
        for match in re.finditer(r"chain (\d+): (\d+) bits checked, (\d+) mismatches, "
                                 r"first at bit (-?\d+)", log):
            shifted[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])

    passed = failed = 0
    for index, result in enumerate(results):
        problems = list(result["problems"])
        if lengths[index]:
            if index not in shifted:
                problems.append("no result from the simulation")
            else:
                checked, mismatches, first = shifted[index]
                if checked != PATTERN_BITS:
                    problems.append(f"{checked} of {PATTERN_BITS} bits checked")
                if mismatches:
                    problems.append(f"{mismatches} of {checked} bits wrong, first at bit {first}")
        domain = ",".join(result["domains"]) or "-"
        verdict = "FAIL" if problems else "PASS"
        detail = ("  " + "; ".join(problems)) if problems else ""
        print(f"chain {index}: {len(result['flops'])} flops, {domain}, {verdict}{detail}")
        passed, failed = (passed, failed + 1) if problems else (passed + 1, failed)
    verdict = "FAIL" if coverage else "PASS"
    detail = ("  " + "; ".join(coverage)) if coverage else ""
    print(f"flops: {len(flops) - len(outside) - len(spares)} of {len(flops) - len(spares)} in chains "
          f"({len(spares)} spare flops set apart), {verdict}{detail}")
    passed, failed = (passed, failed + 1) if coverage else (passed + 1, failed)

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
