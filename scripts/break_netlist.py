import argparse
import re
import sys
from pathlib import Path

from gate_netlist import BUFFER, Netlist, escaped
from scan_shift import read_chains


def statement(text, name):
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped(name)) + r"\s*\(.*?\);", text, re.M | re.S)
    if not match:
        raise SystemExit(f"instance {name} not found")
    return match


def reconnect(text, name, pin, net):
    match = statement(text, name)
    old = match.group(0)
    new, count = re.subn(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".{pin}({net})", old)
    if count != 1:
        raise SystemExit(f"{name} has no pin {pin}")
    print(f"{name}: {pin} now on {net}")
    return text[:match.start()] + new + text[match.end():]


# Two flops at the same place in two chains trade their scan inputs, so both chains keep
# their lengths and only the data shows the fault.
def swap_scan_inputs(text, netlist, chains, first, second):
    position = min(len(chains[first]), len(chains[second])) // 2
    one = chains[first][position]
    other = chains[second][position]
    one_net = netlist.pins[one]["SCD"]
    other_net = netlist.pins[other]["SCD"]
    print(f"chain {first} and chain {second} swap the scan inputs of their flop {position}")
    text = reconnect(text, one, "SCD", escaped(other_net))
    return reconnect(text, other, "SCD", escaped(one_net))


def tie_scan_input(text, chains, chain):
    position = len(chains[chain]) // 2
    print(f"chain {chain}: scan input of flop {position} tied low")
    return reconnect(text, chains[chain][position], "SCD", "1'b0")


# The register behind an output port, through buffers, loses its reset.
def open_reset(text, netlist, port):
    net = netlist.port_net(port)
    for _ in range(20):
        driver = netlist.driver(net)
        if driver is None:
            raise SystemExit(f"nothing drives {port}")
        name, pin = driver
        cell = netlist.cells[name]
        pins = netlist.pins[name]
        if "RESET_B" in pins or "SET_B" in pins:
            reset_pin = "RESET_B" if "RESET_B" in pins else "SET_B"
            print(f"{port} comes from {name} ({cell})")
            return reconnect(text, name, reset_pin, "1'b1")
        if not BUFFER.match(cell):
            raise SystemExit(f"{port} comes from {name} ({cell}), which has no reset")
        net = pins["A"]
    raise SystemExit(f"no register found behind {port}")


# Every bit of a register (instance names matching a pattern) loses its reset.
def open_register_reset(text, netlist, pattern):
    names = [name for name, pins in netlist.pins.items()
             if re.search(pattern, name) and ("RESET_B" in pins or "SET_B" in pins)]
    if not names:
        raise SystemExit(f"no register with a reset matches {pattern}")
    for name in names:
        text = reconnect(text, name, "RESET_B" if "RESET_B" in netlist.pins[name] else "SET_B", "1'b1")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["scan-swap", "scan-tie", "reset-open"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", help="chain list, for the scan faults")
    parser.add_argument("--chain", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--port", default="cfg_ack")
    parser.add_argument("--register", help="pattern of register instance names, instead of the port's register")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    text = netlist.text
    if args.fault == "scan-swap":
        text = swap_scan_inputs(text, netlist, read_chains(args.chains), args.chain[0], args.chain[1])
    elif args.fault == "scan-tie":
        text = tie_scan_input(text, read_chains(args.chains), args.chain[0])
    elif args.register:
        text = open_register_reset(text, netlist, args.register)
    else:
        text = open_reset(text, netlist, args.port)

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
