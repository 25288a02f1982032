import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODEL_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
FLOP_MODELS = os.path.join(ROOT, "tb", "gate", "flop_delay.v")
MACRO_MODELS = {
    "fakeram_256x64": os.path.join(ROOT, "tb", "gate", "fakeram_256x64.sv"),
    "fakeram7_64x256": os.path.join(ROOT, "tb", "models", "fakeram7_64x256.sv"),
}
PHYSICAL_ONLY = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", re.M)
CELL_TYPE = re.compile(r"^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(?:R|L|SL)(?=\s)", re.M)


class Failure(Exception):
    pass


# CELL MODELS
def cell_model_files():
    files = sorted(glob.glob(os.path.join(CELL_MODEL_DIR, "asap7sc7p5t_*_RVT_*.v")))
    if len(files) < 5:
        raise Failure(f"ASAP7 cell models not found under {CELL_MODEL_DIR}")
    return files


def port_directions(paths):
    directions = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;)]*)", match.group(2)):
                names = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", " ", declaration.group(2))
                for name in re.findall(r"\\\S+|[A-Za-z_]\w*", names):
                    pins[name] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


def rvt(kind):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", kind)


def delayed_flops():
    return set(re.findall(r"^module\s+(\w+)_delayed\b", open(FLOP_MODELS).read(), re.M))


# NETLIST FILES
def netlist_from_odb(odb_path, out_dir):
    # Every level's database is final.odb in a folder of its own, so the
    # folder's name goes into the netlist's.
    folder = os.path.basename(os.path.dirname(os.path.abspath(odb_path)))
    name = f"{folder}_{os.path.basename(odb_path).split('.')[0]}"
    verilog = os.path.join(out_dir, f"{name}.v")
    script = os.path.join(out_dir, f"write_{name}.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {os.path.abspath(odb_path)}\nwrite_verilog {os.path.abspath(verilog)}\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                         capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(verilog):
        raise Failure(f"openroad could not write a netlist from {odb_path}:\n{run.stdout}{run.stderr}")
    return verilog


def netlist_paths(inputs, out_dir):
    paths = []
    for path in inputs:
        if not os.path.exists(path):
            raise Failure(f"{path} does not exist")
        netlist = netlist_from_odb(path, out_dir) if path.endswith(".odb") else path
        if netlist in paths:
            raise Failure(f"{path} gives the netlist {netlist} a second time")
        paths.append(netlist)
    return paths


# The kit models are RVT only, and the other Vt flavours have the same
# function, so every cell is simulated with its RVT model. Flops get a
# clock-to-output delay, or a flop behind a clock gate or clock buffer would
# see its neighbour's new value at the same edge.
def prepare(path, out_path, seq_cells, flop_names, edit=None):
    text = PHYSICAL_ONLY.sub("", open(path).read())

    def rename(match):
        base = match.group(2)
        if base in flop_names:
            return f"{match.group(1)}{base}_delayed"
        if f"{base}_ASAP7_75t_R" in seq_cells and not base.startswith("ICG"):
            raise Failure(f"{path}: sequential cell {base} has no model in {FLOP_MODELS}")
        return f"{match.group(1)}{base}_ASAP7_75t_R"

    text = CELL_TYPE.sub(rename, text)
    if edit:
        text = edit(text)
    with open(out_path, "w") as stream:
        stream.write("`timescale 1ns/10ps\n")
        stream.write(text)
    return out_path


def set_pin(text, instance, pin, net):
    pattern = re.compile(r"(\s" + re.escape(instance) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = pattern.search(text)
    if not match:
        raise Failure(f"instance {instance} not found")
    connections, count = re.subn(r"\.\s*" + pin + r"\s*\([^()]*\)", f".{pin}({net})", match.group(2))
    if count != 1:
        raise Failure(f"instance {instance} has no pin {pin}")
    return text[:match.start(2)] + connections + text[match.end(2):]


def escaped(name):
    return name + " " if name.startswith("\\") else name


# NETLIST STRUCTURE
def strip_comments(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.#=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction)
        self.ranges = {}
        self.instances = {}      # name: (type, {pin: [bits]})
        self.assigns = []        # (lhs bits, rhs bits)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def port_bits(self, direction=None):
        return [bit for name, kind in self.ports if direction in (None, kind) for bit in self.bits(name)]


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "d":
        digits = format(int(digits), "b")
        base = "b"
    per_digit = {"b": 1, "h": 4}[base]
    bits = ""
    for digit in digits:
        if digit in "xz":
            bits += digit * per_digit
        else:
            bits += format(int(digit, 16), f"0{per_digit}b")
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.index]
        if expected is not None and token != expected:
            raise Failure(f"netlist syntax: {expected} expected, {token} found near token {self.index}")
        self.index += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range(self):
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take()
            low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            high, low = self.range()
            step = -1 if high >= low else 1
            return [f"{token}[{i}]" for i in range(high, low + step, step)]
        return module.bits(token)

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.skip_to(")")
        self.take(";")
        order = []
        directions = {}
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                while self.peek() in ("wire", "reg", "logic", "signed"):
                    self.take()
                declared = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if declared:
                        module.ranges[name] = declared
                    if token in ("input", "output", "inout"):
                        directions[name] = token
                        order.append(name)
                    if self.take() == ";":
                        break
            elif token == "assign":
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                module.assigns.append((lhs, rhs))
            elif token in ("parameter", "localparam", "specify", "initial", "always"):
                raise Failure(f"module {module.name}: {token} is not expected in a netlist")
            else:
                if self.peek() == "#":
                    self.take()
                    self.take("(")
                    depth = 1
                    while depth:
                        depth += {"(": 1, ")": -1}.get(self.take(), 0)
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances[name] = (token, pins)
        module.ports = [(name, directions[name]) for name in dict.fromkeys(order)]
        return module


def read_netlists(paths):
    modules = {}
    for path in paths:
        parser = Parser(TOKEN.findall(strip_comments(open(path).read())))
        while parser.peek() is not None:
            if parser.take() == "module":
                module = parser.module()
                modules[module.name] = module
    return modules


def check_models(modules, cell_directions):
    for module in modules.values():
        kinds = {kind for kind, pins in module.instances.values() if pins}
        missing = sorted(kind for kind in kinds if kind not in modules and rvt(kind) not in cell_directions)
        if missing:
            raise Failure(f"{module.name}: no model for {', '.join(missing[:8])}")


def top_module(modules):
    used = {kind for module in modules.values() for kind, _ in module.instances.values()}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Failure(f"expected one top module, found {tops}")
    return tops[0]


class Connectivity:
    # Drivers and loads of every bit of one module. A hierarchical
    # instance's pins take their directions and widths from its module.
    def __init__(self, module, modules, cell_directions):
        self.driver = {}
        self.loads = {}
        for name, kind in module.ports:
            for bit in module.bits(name):
                if kind == "input":
                    self.driver[bit] = ("port", bit)
        for instance, (kind, pins) in module.instances.items():
            child = modules.get(kind)
            pin_kinds = dict(child.ports) if child else cell_directions.get(rvt(kind), {})
            for pin, bits in pins.items():
                names = child.bits(pin) if child else pin_bits(pin, len(bits))
                for name, bit in zip(names, bits):
                    if pin_kinds.get(pin) == "output":
                        self.driver[bit] = (instance, name)
                    else:
                        self.loads.setdefault(bit, []).append((instance, name))
        for lhs, rhs in module.assigns:
            for target, source in zip(lhs, rhs):
                self.driver[target] = ("assign", source)
                self.loads.setdefault(source, []).append(("assign", target))


def pin_bits(pin, width):
    return [pin] if width == 1 else [f"{pin}[{width - 1 - i}]" for i in range(width)]


def single_input(kind, directions):
    pins = directions.get(rvt(kind), {})
    inputs = [pin for pin, direction in pins.items() if direction == "input"]
    outputs = [pin for pin, direction in pins.items() if direction == "output"]
    if len(inputs) == 1 and len(outputs) == 1:
        return inputs[0], outputs[0]
    return None


# SIMULATION
def iverilog(sources, top, out_dir, parameters=(), includes=()):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not installed")
    image = os.path.join(out_dir, f"{top}.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", top]
    command += [f"-P{top}.{parameter}" for parameter in parameters]
    command += [f"-I{path}" for path in includes]
    command += list(sources)
    with open(os.path.join(out_dir, "iverilog.cmd"), "w") as stream:
        stream.write(" ".join(command) + "\n")
    run = subprocess.run(command, capture_output=True, text=True)
    messages = [line for line in (run.stdout + run.stderr).splitlines()
                if "ifnone with an edge-sensitive path" not in line]
    with open(os.path.join(out_dir, "iverilog.log"), "w") as stream:
        stream.write("\n".join(messages) + "\n")
    if run.returncode != 0:
        raise Failure("iverilog failed:\n" + "\n".join(messages[:40]))
    return image


def vvp(image, out_dir, plusargs=()):
    command = ["vvp", "-n", image] + list(plusargs)
    with open(os.path.join(out_dir, "vvp.cmd"), "w") as stream:
        stream.write(" ".join(command) + "\n")
    run = subprocess.run(command, capture_output=True, text=True, cwd=out_dir)
    with open(os.path.join(out_dir, "vvp.log"), "w") as stream:
        stream.write(run.stdout + run.stderr)
    if run.returncode != 0:
        raise Failure(f"vvp failed (exit {run.returncode}):\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    return run.stdout


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)
