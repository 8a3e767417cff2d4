# ============================================================================
# gate_sim.py  Netlist reader and Icarus runs for gate simulations
# ============================================================================

import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
PROJECT_MODELS = sorted(glob.glob(os.path.join(ROOT, "tb/models/*.sv")))
THREADS = "2"

FILLER_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL)")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran over {timeout} s (log {log})")
    return result.returncode


# ============================================================================
# Netlist
# ============================================================================

def netlist_file(path, work):
    """A Verilog netlist, written from the database first when given an .odb"""
    if not os.path.isfile(path):
        fail(f"no file {path}")
    if not path.endswith(".odb"):
        return path
    netlist = os.path.join(work, os.path.basename(path)[:-4] + ".v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {{{os.path.abspath(path)}}}\n")
        stream.write(f"write_verilog {{{netlist}}}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    log = os.path.join(work, "write_netlist.log")
    status = run(["openroad", "-no_init", "-threads", THREADS, "-exit", script], log, 600)
    if status != 0 or not os.path.isfile(netlist):
        fail(f"openroad could not write the netlist of {path} (log {log})")
    return netlist


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+"
                   r"|//[^\n]*|/\*.*?\*/|\S", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        with open(path, errors="replace") as stream:
            text = stream.read()
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.tokens = tokens
        self.position = 0
        self.parse()
        del self.tokens

    def error(self, message):
        fail(f"{self.path}: cannot parse ({message} near token {self.position})")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.error("unexpected end of file")
        if expected is not None and token != expected:
            self.error(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        while self.peek() is not None and self.peek() != "module":
            self.take()
        if self.peek() is None:
            self.error("no module")
        self.take("module")
        self.module = self.name(self.take())
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                self.error("assign statements are not expected in a placed netlist")
            else:
                self.instance(token)
        if not self.instances:
            self.error("no cell instances")

    def declaration(self, kind):
        msb = lsb = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
        while True:
            name = self.name(self.take())
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if kind != "wire":
                self.ports[name] = kind
            if self.take() == ";":
                break

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if token == ")":
            self.position -= 1
            return []
        if "'" in token:
            return [None] * max(1, int(token.split("'")[0] or 1))
        name = self.name(token)
        if self.peek() == "[" and not token.startswith("\\"):
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                self.error("part selects are not expected")
            self.take("]")
            return [f"{name}[{index}]"]
        return self.bits(name)

    def instance(self, cell):
        name = self.name(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.error(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)

    def port_bits(self, direction):
        return [bit for name, kind in self.ports.items() if kind == direction for bit in self.bits(name)]


def reference(name):
    """A Verilog reference to a netlist object, escaped where it needs it"""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# ============================================================================
# Cell models
# ============================================================================

def kit_modules():
    """Text of every kit module by name, with the UDP tables kept apart"""
    files = sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        fail(f"no cell models in {KIT_MODELS}")
    modules = {}
    primitives = {}
    for path in files:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    with open(os.path.join(KIT_MODELS, "empty.v")) as stream:
        for match in re.finditer(r"^module\s+(\w+)\s*;.*?^endmodule", stream.read(), re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


def project_modules():
    names = {}
    for path in PROJECT_MODELS:
        with open(path) as stream:
            for name in re.findall(r"^module\s+(\w+)", stream.read(), re.M):
                names[name] = path
    return names


def kit_cell(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


def cell_library(netlist, work, clock_to_q_ps):
    """A run-time copy of the kit models used by the netlist, renamed to its flavours.

    Returns the model files to compile and the pin directions of every cell."""
    modules, primitives = kit_modules()
    project = project_modules()
    used = sorted({cell for cell, _ in netlist.instances.values()})
    directions = {}
    missing = []
    texts = []
    for cell in used:
        if cell in project:
            continue
        kit_name = kit_cell(cell)
        if kit_name not in modules:
            missing.append(cell)
            continue
        text = modules[kit_name].replace(kit_name, cell)

        # Flip-flops get a clock-to-Q delay because in a zero-delay run a
        # flip-flop behind a clock gate could sample its neighbour's new value.
        if SEQUENTIAL_CELLS.match(cell) and clock_to_q_ps:
            text = re.sub(r"^(\s*)buf \((Q|QN), ", rf"\1buf #({clock_to_q_ps / 1000.0}) (\2, ", text, flags=re.M)
        texts.append("`timescale 1ns/1ps\n`celldefine\n" + text + "\n`endcelldefine\n")
    if missing:
        fail(f"no cell model for {', '.join(missing)}")

    library = os.path.join(work, "cells.v")
    with open(library, "w") as stream:
        for text in primitives.values():
            stream.write(text + "\n\n")
        stream.write("\n".join(texts))

    for cell in used:
        if cell in project:
            with open(project[cell]) as source:
                text = source.read()
            header = re.search(rf"module\s+{cell}\b.*?\);", text, re.S).group(0)
            directions[cell] = pin_directions(header)
        elif not FILLER_CELLS.match(cell):
            directions[cell] = pin_directions(modules[kit_cell(cell)])
    files = [library] + sorted({project[cell] for cell in used if cell in project})
    return files, directions


def pin_directions(text):
    directions = {}
    for kind, names in re.findall(r"\b(input|output|inout)\b([^;()]*?)(?=[;)]|\b(?:input|output|inout)\b)", text):
        names = re.sub(r"\[[^\]]*\]|\blogic\b|\bwire\b|\breg\b", " ", names)
        for name in re.findall(r"[A-Za-z_]\w*", names):
            directions[name] = kind
    return directions


# ============================================================================
# Icarus
# ============================================================================

def simulate(sources, top, work, timeout):
    """Compile and run one bench; returns the simulator's output"""
    image = os.path.join(work, top + ".vvp")
    compile_log = os.path.join(work, "iverilog.log")
    if os.path.exists(image):
        os.remove(image)
    status = run(["iverilog", "-g2012", "-s", top, "-o", image] + sources, compile_log, timeout)
    with open(compile_log) as stream:
        text = stream.read()
    errors = [line for line in text.splitlines() if "error" in line.lower() or "unknown module" in line.lower()]
    if status != 0 or errors or not os.path.isfile(image):
        fail(f"iverilog failed (log {compile_log}): " + "; ".join(errors[:3]))
    run_log = os.path.join(work, "vvp.log")
    status = run(["vvp", "-n", image], run_log, timeout)
    with open(run_log) as stream:
        text = stream.read()
    if status != 0:
        fail(f"vvp exited with {status} (log {run_log})")
    return text


def main(check, arguments):
    try:
        return check(arguments)
    except CheckError as error:
        print(f"FAIL  {error}")
        return 1
