import argparse
import sys
import time
from pathlib import Path

from gate_netlist import SIMULATION_FAILED, Netlist, cannot_run, icarus, netlist_for, quiet_macros

ROOT = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="database (.odb) or netlist (.v)")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(netlist_for(args.design, work))
    print(f"netlist {netlist.path}: {len(netlist.cells)} cells")

    quiet_macros(netlist, work / "macros.svh")
    status, lines = icarus(ROOT / "tb" / "reset_x_tb.sv", "reset_x_tb", netlist, work, includes=[work],
                           log_name="reset_x")
    for line in lines:
        if " ns " in line or line.startswith(("in_ready", "not checked", "RESET")):
            print(line)
    print(f"total {time.time() - start:.1f} s")
    failed = any(line.startswith("RESET FAIL") for line in lines)
    if status == 0 and "RESET PASS" in lines and not failed:
        return 0
    if failed:
        print(f"RESET FAIL (see {work / 'reset_x.log'})")
        return SIMULATION_FAILED
    cannot_run(f"the simulation ended without a verdict (vvp exit {status}, see {work / 'reset_x.log'})")


if __name__ == "__main__":
    sys.exit(main())
