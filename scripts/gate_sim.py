"""Gate-level simulation with the kit's cell and SRAM models."""
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

KIT_MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


class SimError(Exception):
    pass


def kit_models():
    if "PDK_ROOT" not in os.environ:
        raise SimError("PDK_ROOT is not set")
    library = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    paths = [library / name for name in KIT_MODELS]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise SimError("missing kit model " + ", ".join(missing))
    return paths


def simulator_command():
    """The simulator command from SIM_CMD, or from the make include."""
    command = os.environ.get("SIM_CMD", "").strip()
    if not command:
        result = subprocess.run(
            ["make", "--no-print-directory", "-s", "-f", str(ROOT / "tools" / "tools.mk"),
             "--eval", "print-sim-command: ; @echo $(SIM_CMD)", "print-sim-command"],
            cwd=ROOT, capture_output=True, text=True)
        command = result.stdout.strip()
    if not command:
        raise SimError("no simulator command (SIM_CMD is empty)")
    return shlex.split(command)


def harness(netlist, values):
    """Port declarations, the design instance and the start values of its inputs."""
    declarations = []
    start = []
    for port in netlist.ports:
        size = ""
        if port in netlist.ranges:
            msb, lsb = netlist.ranges[port]
            size = f"[{msb}:{lsb}] "
        if netlist.directions[port] == "input":
            declarations.append(f"  reg {size}{port};")
            start.append(f"    {port} = {values.get(port, 0)};")
        else:
            declarations.append(f"  wire {size}{port};")
    connections = ",\n".join(f"    .{port}({port})" for port in netlist.ports)
    instance = f"  {netlist.name} dut (\n{connections}\n  );"
    return "\n".join(declarations), instance, "\n".join(start)


def write_file_list(work, netlist, testbench):
    """File list: the models are libraries, so the testbench is the only top."""
    # The netlist carries no timescale, so it is included under the testbench's
    design = Path(work) / "netlist_1ns.v"
    design.write_text(f'`timescale 1ns/1ps\n`include "{Path(netlist).resolve()}"\n')
    lines = ["+define+FUNCTIONAL", "+nospecify"]
    lines += [f"-v {path}" for path in kit_models()]
    lines += [str(design), str(Path(testbench).resolve())]
    file_list = Path(work) / "files.f"
    file_list.write_text("\n".join(lines) + "\n")
    return file_list


def simulate(work, netlist, testbench, timeout, threads):
    """Compiles and runs the testbench in WORK and returns the log text."""
    work = Path(work).resolve()
    file_list = write_file_list(work, netlist, testbench)
    command = simulator_command() + ["-f", str(file_list)]
    (work / "command.txt").write_text(shlex.join(command) + "\n")
    log = work / "sim.log"

    # The simulator sizes its thread pool by the CPUs it may run on
    cpus = sorted(os.sched_getaffinity(0))[:max(1, threads)]
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, cwd=work, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout,
                                    preexec_fn=lambda: os.sched_setaffinity(0, cpus))
    except FileNotFoundError as error:
        raise SimError(f"simulator not found: {error}") from None
    except subprocess.TimeoutExpired:
        raise SimError(f"simulation ran over {timeout} s, see {log}") from None
    text = log.read_text(errors="replace")
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise SimError(f"simulator exited with {result.returncode}, see {log}\n{tail}")
    return text


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)
