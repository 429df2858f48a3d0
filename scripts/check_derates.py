#!/usr/bin/env python3
"""Check that the long-life derates and transition limits are in force.

Each mode's SDC is read in its own sta session at every corner, with the
kit's Liberty for that corner and the synthesized netlist, as sign-off reads
it. The session records what the SDC leaves in force and the check compares
that with the specification's long-life grade.
"""
import argparse
import os
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
ROLES = {"slow": "slow", "typ": "typical", "fast": "fast"}

OCV = 0.05
END_OF_LIFE = 0.07
HOLD_CAPTURE = 0.04
DATA_SLEW_NS = 0.8
CLOCK_SLEW_NS = 0.4
TOLERANCE = 1e-6

# The session wraps the commands that every SDC derate and slew limit ends
# in, so that nested sources and Tcl logic in the SDC are followed as read.
SESSION = r"""
set derates [dict create]
set clock_slews [dict create]
set design_slews [dict create]
rename ::sta::set_timing_derate_cmd ::sta::recorded_derate_cmd
proc ::sta::set_timing_derate_cmd {type path rf min_max value} {
    set side [expr {$min_max eq "max" ? "late" : "early"}]
    foreach edge [expr {$rf eq "rise_fall" ? {rise fall} : [list $rf]}] {
        dict set ::derates "$type $path $edge $side" $value
    }
    ::sta::recorded_derate_cmd $type $path $rf $min_max $value
}
rename ::sta::unset_timing_derate_cmd ::sta::recorded_unset_derate_cmd
proc ::sta::unset_timing_derate_cmd {} {
    set ::derates [dict create]
    ::sta::recorded_unset_derate_cmd
}
rename ::sta::set_slew_limit_clk ::sta::recorded_slew_limit_clk
proc ::sta::set_slew_limit_clk {clock rf path side value} {
    foreach edge [expr {$rf eq "rise_fall" ? {rise fall} : [list $rf]}] {
        dict set ::clock_slews "[get_name $clock] $path $edge $side" [sta::time_sta_ui $value]
    }
    ::sta::recorded_slew_limit_clk $clock $rf $path $side $value
}
rename ::sta::set_slew_limit_cell ::sta::recorded_slew_limit_cell
proc ::sta::set_slew_limit_cell {cell side value} {
    dict set ::design_slews "[$cell name] $side" [sta::time_sta_ui $value]
    ::sta::recorded_slew_limit_cell $cell $side $value
}

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_sdc $::env(CHECK_SDC)

dict for {key value} $derates { puts "derate $key $value" }
dict for {key value} $clock_slews { puts "clock_slew $key $value" }
dict for {key value} $design_slews { puts "design_slew $key $value" }
foreach clock [all_clocks] { puts "clock [get_name $clock]" }
puts "top [current_design]"
"""


def corners(limits):
    found = []
    for corner in tomllib.loads(limits.read_text()).get("corner", []):
        role = ROLES.get(corner["name"].split("_")[0])
        if role is None:
            sys.exit(f"check_derates: no role for corner {corner['name']}")
        found.append((corner["name"], role))
    return found


def modes(config):
    found = []
    for mode in tomllib.loads(config.read_text()).get("mode", []):
        for sdc in mode["sdc"]:
            found.append((mode["name"], ROOT / sdc))
    return found


def libraries(corner):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    process, voltage = corner.split("_")[:2]
    files = [kit / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{corner}.lib"]
    for macro in MACROS:
        files += sorted((kit / "sg13g2_sram" / "lib").glob(f"{macro}_{process}_{voltage}_*.lib"))
    missing = [str(f) for f in files if not f.is_file()]
    if missing or len(files) != 1 + len(MACROS):
        sys.exit(f"check_derates: Liberty missing for {corner}: {missing or 'SRAM views'}")
    return files


def run_session(sdc, mode, corner, role, netlist, top, workdir):
    script = Path(workdir) / "session.tcl"
    script.write_text(SESSION)
    env = dict(os.environ,
               SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner, SIGNOFF_ROLE=role,
               CHECK_LIBS=" ".join(str(f) for f in libraries(corner)),
               CHECK_NETLIST=str(netlist), CHECK_TOP=top, CHECK_SDC=str(sdc))
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                            cwd=ROOT, env=env, capture_output=True, text=True, timeout=600)
    errors = [line for line in result.stdout.splitlines() + result.stderr.splitlines()
              if line.startswith("Error")]
    if result.returncode != 0 or errors:
        return None, (errors or result.stderr.strip().splitlines()[-3:] or ["sta failed"])
    record = {"derate": {}, "clock_slew": {}, "design_slew": {}, "clock": [], "top": None}
    for line in result.stdout.splitlines():
        words = line.split()
        if not words or words[0] not in record:
            continue
        if words[0] == "clock":
            record["clock"].append(words[1])
        elif words[0] == "top":
            record["top"] = words[1]
        else:
            record[words[0]][tuple(words[1:-1])] = float(words[-1])
    return record, []


def judge(record, role):
    problems = []
    derates = record["derate"]

    def need(kind, path, side, bound, label):
        for edge in ("rise", "fall"):
            value = derates.get((kind, path, edge, side))
            if value is None:
                problems.append(f"no {side} {kind} derate on {path} paths ({edge}), {label}")
            elif side == "late" and value < bound - TOLERANCE:
                problems.append(f"{side} {kind} derate on {path} paths ({edge}) is {value}, below {bound:.4f} ({label})")
            elif side == "early" and value > bound + TOLERANCE:
                problems.append(f"{side} {kind} derate on {path} paths ({edge}) is {value}, above {bound:.4f} ({label})")

    for path in ("clk", "data"):
        for kind in ("cell_delay", "net_delay"):
            need(kind, path, "early", 1 - OCV, "OCV")
            need(kind, path, "late", 1 + OCV, "OCV")
    if role == "slow":
        for path in ("clk", "data"):
            need("cell_delay", path, "late", (1 + OCV) * (1 + END_OF_LIFE), "end of life")
    if role == "fast":
        for kind in ("cell_delay", "net_delay"):
            need(kind, "clk", "late", (1 + OCV) * (1 + HOLD_CAPTURE), "hold capture")

    design = record["design_slew"].get((record["top"], "max"))
    if design is None or design > DATA_SLEW_NS + TOLERANCE:
        problems.append(f"design max transition is {design}, not within {DATA_SLEW_NS} ns")
    for clock in record["clock"]:
        for edge in ("rise", "fall"):
            value = record["clock_slew"].get((clock, "clk", edge, "max"))
            if value is None or value > CLOCK_SLEW_NS + TOLERANCE:
                problems.append(f"clock path max transition of {clock} ({edge}) is {value}, not within {CLOCK_SLEW_NS} ns")
    if not record["clock"]:
        problems.append("the SDC creates no clock")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", default=ROOT / "signoff" / "nootka_gtc.toml", type=Path)
    parser.add_argument("--limits", default=ROOT / "signoff" / "nootka_gtc.limits.toml", type=Path)
    parser.add_argument("--netlist", default=ROOT / "build" / "nootka_gtc" / "synth" / "nootka_gtc.v", type=Path)
    parser.add_argument("--top", default="nootka_gtc")
    parser.add_argument("--sdc", type=Path, action="append",
                        help="check this SDC as its own mode in place of the configuration's modes")
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"check_derates: no netlist at {args.netlist}")
    sessions = [(path.stem.split(".")[-1], path.resolve()) for path in args.sdc] if args.sdc else modes(args.config)
    if not sessions:
        sys.exit("check_derates: no SDC to check")

    failed = 0
    for mode, sdc in sessions:
        for corner, role in corners(args.limits):
            with tempfile.TemporaryDirectory() as workdir:
                record, errors = run_session(sdc, mode, corner, role, args.netlist.resolve(), args.top, workdir)
            problems = errors if record is None else judge(record, role)
            verdict = "FAIL" if problems else "PASS"
            print(f"{verdict} {mode} {corner} ({sdc.relative_to(ROOT) if sdc.is_relative_to(ROOT) else sdc})")
            for problem in problems:
                print(f"    {problem}")
            failed += bool(problems)
    print(f"derates: {failed} of the sessions failed" if failed else "derates: all sessions in force")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
