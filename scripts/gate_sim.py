"""Gate-level simulation of the project's netlists in Icarus: kit cell models,
models for the cells that the kit has no model for, netlist ports, and the
compile and run steps shared by the simulation checks."""

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<vt>R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_GATE = re.compile(r"^ICG")

# Every flip-flop output gets this delay (ns). The clock reaches the flops
# through a different number of zero-delay gates, so without it a flop could
# take its neighbour's new value at the same edge.
CLOCK_TO_OUTPUT_NS = 0.05


class SimError(Exception):
    pass


def fail(tool, message):
    print(f"{tool}: ERROR {message}")
    sys.exit(2)


# NETLISTS
MODULE = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\);", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise SimError(f"cannot read {path}: {error}")


def module_ports(text, name):
    """Ports of one module as {name: (direction, msb, lsb)}, in header order."""
    for match in MODULE.finditer(text):
        if match.group(1) != name:
            continue
        end = text.find("endmodule", match.end())
        body = text[match.end():end]
        ports = {}
        for declaration in DECLARATION.finditer(body):
            direction, bus, msb, lsb, names = declaration.groups()
            for port in names.split(","):
                port = port.strip()
                if port:
                    ports[port] = (direction, int(msb) if bus else None, int(lsb) if bus else None)
        if not ports:
            raise SimError(f"module {name} declares no ports")
        return ports
    raise SimError(f"module {name} is not in the netlist")


def defined_modules(text):
    return {match.group(1) for match in MODULE.finditer(text)}


def cell_types(text):
    return {match.group(1) for match in INSTANCE.finditer(text)} - KEYWORDS


# CELL MODELS
def kit_modules():
    found = {}
    for name in KIT_FILES:
        path = KIT_MODELS / name
        if not path.is_file():
            raise SimError(f"the kit model {path} is missing")
        text = path.read_text()
        for match in MODULE.finditer(text):
            found.setdefault(match.group(1), (path, match))
        for match in re.finditer(r"^module\s+(\w+)\s*;", text, re.M):
            found.setdefault(match.group(1), (path, None))
    return found


def kit_ports(path, name):
    return module_ports(path.read_text(), name)


def is_sequential(ports):
    return "CLK" in ports and any(port in ports for port in ("Q", "QN"))


def port_list(ports):
    lines = []
    for port, (direction, msb, lsb) in ports.items():
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  {direction}{width} {port};")
    return "\n".join(lines)


FLOP = re.compile(r"^(?P<scan>S)?DF(F)?(?P<edge>[HL])(?P<output>QN|Q)?x\d+$")


def flop_model(cell, base):
    """A flip-flop model from the cell's name: edge, scan mux and output polarity.

    A clock edge from or to an unknown value leaves the state unknown unless
    the next state equals it, as in the kit's own flop primitive.
    """
    match = FLOP.match(base)
    if not match:
        return None
    scan = bool(match.group("scan"))
    inverted = scan or match.group("output") == "QN"
    rise = "1'b0" if match.group("edge") == "H" else "1'b1"
    fall = "1'b1" if match.group("edge") == "H" else "1'b0"
    output = "QN" if inverted else "Q"
    inputs = ["D", "SE", "SI", "CLK"] if scan else ["D", "CLK"]
    next_state = "SE ? SI : D" if scan else "D"
    return "\n".join([
        f"module {cell} ({output}, {', '.join(inputs)});",
        f"  output {output};",
        f"  input {', '.join(inputs)};",
        "  reg state, clock;",
        f"  wire next = {next_state};",
        "  always @(CLK) begin",
        f"    if (clock === {rise} && CLK === {fall}) state <= next;",
        f"    else if (((clock === {rise} && CLK === 1'bx) || (clock === 1'bx && CLK === {fall})) && state !== next)",
        "      state <= 1'bx;",
        "    clock = CLK;",
        "  end",
        f"  assign #{CLOCK_TO_OUTPUT_NS} {output} = {'~' if inverted else ''}state;",
        "endmodule",
        "",
    ])


def write_models(netlists, output, provided=()):
    """Write models for every cell of the netlists that the kit does not model.

    A flip-flop gets a model from its name, another Vt flavour of a gate a
    wrapper around the kit's RVT model, and a physical-only cell an empty
    module. Returns the kit files and the new file.
    """
    kit = kit_modules()
    defined = set()
    used = set()
    for netlist in netlists:
        text = read_text(netlist)
        defined |= defined_modules(text)
        used |= cell_types(text)
    models = ["`timescale 1ns/1ps", ""]
    for cell in sorted(used - defined - set(provided)):
        if cell in kit:
            path, _ = kit[cell]
            if PHYSICAL.match(cell) or CLOCK_GATE.match(cell):
                continue
            if is_sequential(kit_ports(path, cell)):
                raise SimError(f"{cell} has a kit model without output delay, so its flops would race")
            continue
        match = CELL.match(cell)
        if not match:
            raise SimError(f"no model for the cell {cell}")
        if PHYSICAL.match(cell):
            models += [f"module {cell};", "endmodule", ""]
            continue
        flop = flop_model(cell, match.group("base"))
        if flop:
            models.append(flop)
            continue
        reference = f"{match.group('base')}_ASAP7_75t_R"
        if reference not in kit:
            raise SimError(f"no model for {cell}, and none for {reference} in the kit")
        ports = kit_ports(kit[reference][0], reference)
        if is_sequential(ports) and not CLOCK_GATE.match(cell):
            raise SimError(f"no flip-flop model is written for {cell}")
        connections = ", ".join(f".{port}({port})" for port in ports)
        models.append(f"module {cell} ({', '.join(ports)});")
        models.append(port_list(ports))
        models.append(f"  {reference} model ({connections});")
        models += ["endmodule", ""]
    output = Path(output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(models))
    return [KIT_MODELS / name for name in KIT_FILES] + [output]


# ICARUS
def compile_and_run(sources, top, work, plusargs=(), defines=(), includes=(), timeout=3600, log_name="sim"):
    """Compile with iverilog and run with vvp. Returns the run's output."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    binary = work / f"{log_name}.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", top]
    command += [f"-D{define}" for define in defines]
    command += [f"-I{include}" for include in includes]
    command += [str(source) for source in sources]
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    (work / f"{log_name}.compile.log").write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if re.search(r": (error|syntax error)\b", line, re.I)]
    if result.returncode != 0 or errors:
        raise SimError(f"iverilog failed, see {work / (log_name + '.compile.log')}: "
                       f"{(errors or ['exit ' + str(result.returncode)])[0]}")
    try:
        result = subprocess.run(["vvp", "-n", str(binary), *plusargs], capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimError(f"the simulation ran past {timeout} s")
    (work / f"{log_name}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SimError(f"vvp exited with {result.returncode}, see {work / (log_name + '.log')}")
    return result.stdout


def write_forces(path, force_file, scope="dut"):
    """An include file that forces the nets listed in force_file, one "net value" a line."""
    lines = []
    if force_file:
        for number, line in enumerate(read_text(force_file).splitlines(), 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2:
                raise SimError(f"{force_file}:{number}: expected a net and a value")
            net = ".".join(part if re.match(r"^[A-Za-z_]\w*$", part) else f"\\{part} " for part in fields[0].split("/"))
            lines.append(f"    force {scope}.{net} = {fields[1]};")
    Path(path).write_text("initial begin\n" + "\n".join(lines) + "\n  end\n" if lines else "")


def default_netlist(level, stage="6_final"):
    return ROOT / "build" / level / f"{stage}.v"


def work_dir(name):
    return ROOT / "build" / "checks" / name


# TESTBENCH HELPERS
def declare(ports, inputs_as="reg"):
    """Testbench signals named after the ports: registers for inputs, wires for outputs."""
    lines = []
    for port, (direction, msb, lsb) in ports.items():
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        kind = inputs_as if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{port};")
    return "\n".join(lines)


def connect(ports):
    return ",\n".join(f"    .{port}({port})" for port in ports)


def width(ports, port):
    _, msb, lsb = ports[port]
    return 1 if msb is None else abs(msb - lsb) + 1
