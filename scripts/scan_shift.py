import argparse
import re
import sys
import time
from pathlib import Path

from gate_netlist import (BUFFER, INVERTER, LIST_MISMATCH, SIMULATION_FAILED, Netlist, cannot_run, escaped, icarus,
                          netlist_for, quiet_macros)

ROOT = Path(__file__).resolve().parent.parent


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        chain, name = line.split(maxsplit=1)
        chains.setdefault(int(chain), []).append(name.replace("\\", ""))
    return [chains[index] for index in sorted(chains)]


def write_chains(chains, path):
    with open(path, "w") as output:
        for index, flops in enumerate(chains):
            for name in flops:
                escaped_name = re.sub(r"([][])", r"\\\1", name)
                output.write(f"{index} {escaped_name}\n")


# Next flops on a scan path: the SCD pins that a net reaches through buffers and
# inverters, and whether it reaches the chain's scan_out
def successors(netlist, net, scan_out):
    loads = netlist.loads()
    flops = []
    reaches_out = False
    pending = [(net, False)]
    while pending:
        net, inverted = pending.pop()
        if net == scan_out:
            reaches_out = True
            if inverted:
                cannot_run(f"scan_out net {net} is inverted: the bench expects no inversion")
        for name, pin in loads.get(net, []):
            cell = netlist.cells[name]
            if pin == "SCD":
                if inverted:
                    cannot_run(f"SCD of {name} is inverted: the bench expects no inversion")
                flops.append(name)
            elif pin == "A" and BUFFER.match(cell):
                pending.append((netlist.pins[name].get("X"), inverted))
            elif pin == "A" and INVERTER.match(cell):
                pending.append((netlist.pins[name].get("Y"), not inverted))
    return flops, reaches_out


def trace_chains(netlist, count):
    chains = []
    for index in range(count):
        net = netlist.port_net(f"scan_in[{index}]")
        scan_out = netlist.port_net(f"scan_out[{index}]")
        order = []
        seen = set()
        while True:
            flops, reaches_out = successors(netlist, net, scan_out)
            if reaches_out and not flops:
                break
            if len(flops) != 1 or reaches_out:
                cannot_run(f"chain {index} cannot be traced after {len(order)} flops: net {net} reaches "
                                 f"{len(flops)} SCD pins{' and scan_out' if reaches_out else ''}")
            flop = flops[0]
            if flop in seen:
                cannot_run(f"chain {index} closes a loop at {flop}")
            seen.add(flop)
            order.append(flop)
            net = netlist.pins[flop]["Q"]
        chains.append(order)
    return chains


def check_list(netlist, chains, count):
    problems = []
    if len(chains) != count:
        problems.append(f"the chain list has {len(chains)} chains, the block {count}")
    listed = [name for flops in chains for name in flops]
    scan_flops = set(netlist.scan_flops())
    missing = [name for name in listed if name not in scan_flops]
    if missing:
        problems.append(f"{len(missing)} listed flops are no scan flops of the netlist, for example {missing[0]}")
    if len(set(listed)) != len(listed):
        problems.append(f"{len(listed) - len(set(listed))} flops are listed twice")
    unlisted = scan_flops - set(listed)
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops are in no chain, for example {sorted(unlisted)[0]}")
    return problems


def write_bench_include(chains, core_chains, path):
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int MAX_LENGTH = {max(len(flops) for flops in chains)};",
        "",
        "function automatic int chain_length(input int chain);",
        "  case (chain)",
    ]
    lines += [f"    {index}: return {len(flops)};" for index, flops in enumerate(chains)]
    lines += [
        "    default: return 0;",
        "  endcase",
        "endfunction",
        "",
        "function automatic bit chain_on_cfg(input int chain);",
        f"  return chain >= {core_chains};",
        "endfunction",
        "",
        "function automatic logic flop_state(input int chain, input int position);",
        "  case (chain)",
    ]
    for index, flops in enumerate(chains):
        lines.append(f"    {index}:")
        lines.append("      case (position)")
        lines += [f"        {position}: return dut.{escaped(name)}.Q;" for position, name in enumerate(flops)]
        lines.append("      endcase")
    lines += ["  endcase", "  return 1'bz;", "endfunction", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="database (.odb) or netlist (.v)")
    parser.add_argument("--chains", default="", help="chain list; empty to trace the chains in the netlist")
    parser.add_argument("--core-chains", type=int, default=8)
    parser.add_argument("--work", required=True)
    parser.add_argument("--prepare", action="store_true", help="write the netlist and the chain list only")
    args = parser.parse_args()

    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(netlist_for(args.design, work))
    count = args.core_chains + 1
    print(f"netlist {netlist.path}: {len(netlist.cells)} cells, {len(netlist.scan_flops())} scan flops")

    # CHAIN LIST
    if args.chains:
        if not Path(args.chains).exists():
            cannot_run(f"chain list {args.chains} does not exist")
        chains = read_chains(args.chains)
        print(f"chain list {args.chains}")
    else:
        chains = trace_chains(netlist, count)
        print("chain list traced from the netlist itself")
    write_chains(chains, work / "chains.txt")
    print("chain lengths: " + " ".join(str(len(flops)) for flops in chains))
    problems = check_list(netlist, chains, count)
    for problem in problems:
        print(f"chain list: {problem}")
    if problems:
        print("SCAN FAIL: the chain list does not match the netlist")
        return LIST_MISMATCH
    if args.prepare:
        return 0

    # SIMULATION
    write_bench_include(chains, args.core_chains, work / "scan_chains.svh")
    quiet_macros(netlist, work / "macros.svh")
    status, lines = icarus(ROOT / "tb" / "scan_shift_tb.sv", "scan_shift_tb", netlist, work,
                           includes=[work], log_name="scan_shift")
    for line in lines:
        if line.startswith(("chain ", "SCAN")):
            print(line)
    print(f"total {time.time() - start:.1f} s")
    failed = "SCAN FAIL" in lines
    if status == 0 and "SCAN PASS" in lines and not failed:
        return 0
    if failed:
        print(f"SCAN FAIL (see {work / 'scan_shift.log'})")
        return SIMULATION_FAILED
    cannot_run(f"the simulation ended without a verdict (vvp exit {status}, see {work / 'scan_shift.log'})")


if __name__ == "__main__":
    sys.exit(main())
