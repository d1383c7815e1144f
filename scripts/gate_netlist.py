import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# Exit codes of the checks: 1 when the simulation reports a fault, 2 when a check cannot
# run, 3 when the chain list does not describe the netlist.
SIMULATION_FAILED = 1
CANNOT_RUN = 2
LIST_MISMATCH = 3

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
CELL_MODELS = [
    KIT / "sky130_fd_sc_hd" / "verilog" / "primitives.v",
    KIT / "sky130_fd_sc_hd" / "verilog" / "sky130_fd_sc_hd.v",
]
SRAM_MODELS = KIT / "sky130_sram_macros" / "verilog"

BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", re.M)


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        body = self.text[self.text.index(");") + 2:]
        self.cells = {}
        self.pins = {}
        for match in INSTANCE.finditer(body):
            cell, name, connections = match.groups()
            if cell in ("wire", "input", "output", "assign", "module", "endmodule"):
                continue
            name = plain(name)
            self.cells[name] = cell
            self.pins[name] = {pin: plain(net) for pin, net in PIN.findall(connections) if net}
        self.aliases = {plain(left): plain(right) for left, right in ASSIGN.findall(body)}
        self._loads = None

    def port_net(self, port):
        return self.aliases.get(port, port)

    def loads(self):
        if self._loads is None:
            self._loads = {}
            for name, pins in self.pins.items():
                for pin, net in pins.items():
                    if pin in ("SCD", "A", "RESET_B", "SET_B"):
                        self._loads.setdefault(net, []).append((name, pin))
        return self._loads

    def scan_flops(self):
        return [name for name, pins in self.pins.items() if "SCD" in pins and "CLK" in pins]

    def macros(self):
        return sorted({cell for cell in self.cells.values() if cell.startswith("sky130_sram_")})

    def macro_instances(self):
        return sorted(name for name, cell in self.cells.items() if cell.startswith("sky130_sram_"))

    def driver(self, net):
        for name, pins in self.pins.items():
            for pin, connected in pins.items():
                if connected == net and pin in ("Q", "X", "Y"):
                    return name, pin
        return None


def cannot_run(message):
    print(f"cannot run: {message}")
    sys.exit(CANNOT_RUN)


def plain(identifier):
    if identifier.startswith("\\"):
        return identifier[1:].strip()
    return identifier.strip()


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def write_netlist(database, netlist):
    netlist = Path(netlist)
    netlist.parent.mkdir(parents=True, exist_ok=True)
    script = netlist.with_suffix(".tcl")
    # Tap, fill and decap cells have only supply pins and are left out.
    script.write_text(
        f"read_db {database}\n"
        "set physical {}\n"
        "foreach lib [[ord::get_db] getLibs] {\n"
        "  foreach master [$lib getMasters] {\n"
        "    set signal 0\n"
        "    foreach mterm [$master getMTerms] {\n"
        "      if { [$mterm getSigType] ni {POWER GROUND} } { set signal 1 }\n"
        "    }\n"
        "    if { !$signal } { lappend physical [$master getName] }\n"
        "  }\n"
        "}\n"
        f"write_verilog -remove_cells $physical {netlist}\n"
    )
    start = time.time()
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        cannot_run(f"openroad could not write {netlist}:\n{result.stdout}\n{result.stderr}")
    print(f"netlist {netlist} written from {database} in {time.time() - start:.1f} s")


def netlist_for(design, work):
    design = Path(design)
    netlist = Path(work) / "netlist.v"
    if not design.exists():
        cannot_run(f"{design} does not exist")
    if design.suffix == ".odb":
        write_netlist(design.resolve(), netlist)
    elif design.resolve() != netlist.resolve():
        shutil.copyfile(design, netlist)
    return netlist


# The OpenRAM models read mem in a $display before they declare it, which Icarus
# rejects. A copy with the declaration moved up goes to the build folder.
def sram_models(netlist, work):
    models = []
    for macro in netlist.macros():
        source = SRAM_MODELS / f"{macro}.v"
        text = source.read_text()
        declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
        if declaration:
            text = text.replace(declaration.group(0), "")
            first = text.index("  reg  csb0_reg;")
            text = text[:first] + declaration.group(0) + text[first:]
        model = Path(work) / "models" / source.name
        model.parent.mkdir(parents=True, exist_ok=True)
        model.write_text(text)
        models.append(model)
    return models


def quiet_macros(netlist, path):
    lines = [f"defparam dut.{escaped(name)}.VERBOSE = 0;" for name in netlist.macro_instances()]
    Path(path).write_text("\n".join(lines) + "\n")


# The SRAM models have no timescale and take the 1 ns of the cell models before them.
def icarus(bench, top, netlist, work, includes=(), log_name="sim"):
    work = Path(work)
    models = sram_models(netlist, work)
    image = work / f"{log_name}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", top, "-o", str(image)]
    command += [f"-I{path}" for path in includes]
    command += [str(bench), str(netlist.path)] + [str(path) for path in CELL_MODELS + models]
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    (work / f"{log_name}.compile.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    compile_seconds = time.time() - start
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        cannot_run(f"iverilog failed after {compile_seconds:.1f} s")
    print(f"iverilog: {compile_seconds:.1f} s")

    start = time.time()
    log = work / f"{log_name}.log"
    with open(log, "w") as output:
        result = subprocess.run(["vvp", "-n", str(image)], stdout=output,
                                stderr=subprocess.STDOUT, text=True)
    run_seconds = time.time() - start
    lines = log.read_text().splitlines()
    print(f"vvp: {run_seconds:.1f} s, log {log}")
    return result.returncode, lines
