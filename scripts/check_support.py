# ----------------------------------------------------------------------------
# check_support.py  Cell models and simulator runs for own checks
# ----------------------------------------------------------------------------

import os
import pathlib
import re
import signal
import subprocess
import time

FLAVOURS = ("L", "SL")

MODULE_HEADER = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*(?:\(([^)]*)\))?\s*;?")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);")
ANSI_PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def read_model_ports(paths):
    """Module name -> ordered {port: direction}, from plain or ANSI headers."""
    modules = {}
    for path in paths:
        try:
            lines = pathlib.Path(path).read_text().splitlines()
        except OSError as error:
            raise CheckError(f"cell models: {error}")
        current = None
        for line in lines:
            match = MODULE_HEADER.match(line)
            if match:
                current = match.group(1)
                modules[current] = {}
                for port in (match.group(2) or "").split(","):
                    port = port.strip()
                    if re.fullmatch(r"\w+", port):
                        modules[current][port] = None
                for direction, port in ANSI_PORT.findall(line):
                    modules[current][port] = direction
                continue
            if current is None:
                continue
            if re.match(r"^\s*endmodule", line):
                current = None
                continue
            match = PORT_DECLARATION.match(line)
            if match:
                for port in match.group(2).split(","):
                    modules[current][port.strip()] = match.group(1)
                continue
            for direction, port in ANSI_PORT.findall(line):
                modules[current][port] = direction
    return modules


def write_aliases(output, kit_files):
    """Modules of the L and SL flavours that wrap the kit's RVT models."""
    if not kit_files:
        raise CheckError("cell models: no kit models given")
    cells = {name: ports for name, ports in read_model_ports(kit_files).items()
             if name.endswith("_ASAP7_75t_R")}
    if not cells:
        raise CheckError("cell models: no RVT cell modules in the kit models")

    text = ["`timescale 1ns/10ps", ""]
    for name in sorted(cells):
        ports = cells[name]
        missing = [port for port, direction in ports.items() if direction is None]
        if missing:
            raise CheckError(f"cell models: {name} has no direction for {', '.join(missing)}")
        base = name[:-len("_R")]
        for flavour in FLAVOURS:
            text.append(f"module {base}_{flavour} ({', '.join(ports)});")
            for port, direction in ports.items():
                text.append(f"  {direction} {port};")
            connections = ", ".join(f".{port}({port})" for port in ports)
            text.append(f"  {name} base ({connections});")
            text.append("endmodule")
            text.append("")
    pathlib.Path(output).write_text("\n".join(text))

    aliases = {}
    for name, ports in cells.items():
        aliases[name] = ports
        for flavour in FLAVOURS:
            aliases[name[:-len("R")] + flavour] = ports
    return aliases


# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------

def simulate(hook, files, top, folder, seed, threads, timeout, plusargs, log):
    """Runs the simulator hook in folder; returns (status, seconds, text)."""
    if not os.access(hook, os.X_OK):
        raise CheckError(f"simulator hook {hook} is missing or not executable")
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")
    folder = pathlib.Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / "files.f"
    file_list.write_text("".join(str(pathlib.Path(path).resolve()) + "\n" for path in files))

    command = [str(pathlib.Path(hook).resolve()), str(file_list), top, str(seed), str(threads)] + plusargs
    start = time.monotonic()
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"simulation stopped after the time-out of {timeout} s, see {log}")
    seconds = time.monotonic() - start
    return status, seconds, pathlib.Path(log).read_text(errors="replace")
