#!/usr/bin/env python3
#==============================================================
# scan_shift.py  Scan shift simulation through every chain
#==============================================================
import argparse
import os
import re
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MODELS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_io/verilog/sg13g2_io.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
BENCH = Path("tests/scan/scan_shift_tb.v")
CHAINS = 4
CHECKED_BITS = 600
CLOCK_TO_Q_NS = 0.1

SUPPLY_PINS = {"iovdd", "iovss", "vdd", "vss", "VDD", "VSS"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO", "Z"}
PASS_THROUGH = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
FLOP = re.compile(r"sg13g2_s?df\w+$")


class Failure(Exception):
    pass


#--------------------------------------------------------------
# Netlist
#--------------------------------------------------------------
def write_netlist(database, netlist):
    if not database.exists():
        raise Failure(f"database {database} not found")
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", str(script)],
                         capture_output=True, text=True, timeout=600)
    if run.returncode or not netlist.exists():
        raise Failure(f"openroad could not write the netlist: {run.stderr.strip()[-400:]}")


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    modules = re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)
    if len(modules) != 1:
        raise Failure(f"{path} holds {len(modules)} modules; a flat netlist of one is expected")
    if re.search(r"^\s*assign\b", text, flags=re.M):
        raise Failure(f"{path} has assign statements, which this reader does not follow")
    instances = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", text, flags=re.M | re.S):
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)", body):
            if net:
                pins[pin] = plain(net)
        instances[plain(name)] = (cell, pins)
    if not instances:
        raise Failure(f"{path} has no instances")
    ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^]]*\]\s*)?(\w+)", text, flags=re.M))
    return modules[0], ports, instances


class Netlist:
    def __init__(self, instances):
        self.instances = instances
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (pin == "pad" and cell.startswith("sg13g2_IOPadOut")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.polarity = {}

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def pad_of_port(self, port):
        for name, pin in self.loads.get(port, []) + [self.driver.get(port, (None, None))]:
            if name and pin == "pad" and self.cell(name).startswith("sg13g2_IOPad"):
                return name
        raise Failure(f"port {port} reaches no pad")

    # Next chain element from a net: a scan input, or the scan output pad
    def next_element(self, net, out_pad):
        found, queue, seen = [], [(net, 0)], set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                cell = self.cell(name)
                if pin == "SCD":
                    found.append((name, inverted))
                elif name == out_pad and pin == "c2p":
                    found.append((name, inverted))
                elif pin == "A" and PASS_THROUGH.match(cell):
                    queue.append((self.pin(name, "X"), inverted))
                elif pin == "A" and INVERTER.match(cell):
                    queue.append((self.pin(name, "Y"), inverted ^ 1))
        if len(found) != 1:
            raise Failure(f"net {net} leads to {len(found)} scan elements")
        return found[0]

    # Clock polarity of a net in shift mode, traced to the clk pad
    def clock_inverted(self, net):
        start = net
        inverted = 0
        for _ in range(200):
            if net in self.polarity:
                inverted ^= self.polarity[net]
                break
            if net not in self.driver:
                raise Failure(f"clock net {net} has no driver")
            name, pin = self.driver[net]
            cell = self.cell(name)
            if cell.startswith("sg13g2_IOPadIn"):
                port = self.pin(name, "pad")
                if port != "clk":
                    raise Failure(f"a scan clock comes from port {port}, not clk")
                break
            if PASS_THROUGH.match(cell):
                net = self.pin(name, "A")
            elif INVERTER.match(cell):
                net = self.pin(name, "A")
                inverted ^= 1
            elif re.match(r"sg13g2_mux2_\d+$", cell):
                # Test clock muxes select A1 (clk) while test_mode is 1
                net = self.pin(name, "A1")
            elif re.match(r"sg13g2_s?lgcp_\d+$", cell):
                net = self.pin(name, "CLK")
            else:
                raise Failure(f"clock net {net} is driven by {cell} {name}, which the trace does not cross")
        else:
            raise Failure(f"clock of net {start} not traced to clk")
        self.polarity[start] = inverted
        return inverted


#--------------------------------------------------------------
# Chains and their shift latency
#--------------------------------------------------------------
def trace_chains(netlist):
    chains = []
    for k in range(CHAINS):
        in_pad = netlist.pad_of_port(f"scan_in[{k}]")
        out_pad = netlist.pad_of_port(f"scan_out[{k}]")
        element, inverted = netlist.next_element(netlist.pin(in_pad, "p2c"), out_pad)
        flops = []
        parity = inverted
        while element != out_pad:
            if element in flops or len(flops) > len(netlist.instances):
                raise Failure(f"scan chain {k} loops at {element}")
            flops.append(element)
            element, inverted = netlist.next_element(netlist.pin(element, "Q"), out_pad)
            parity ^= inverted
        chains.append((flops, parity))
    return chains


# Cycles from driving scan_in (10 ns after a rising clk edge) to the
# strobe of scan_out (5 ns before a rising edge) that shows the same bit.
def shift_latency(netlist, flops):
    time = Fraction(1, 4)
    for flop in flops:
        falling = netlist.clock_inverted(netlist.pin(flop, "CLK"))
        edge = Fraction(1, 2) if falling else Fraction(0)
        time = (time - edge) // 1 + 1 + edge
    strobe = Fraction(7, 8)
    return int((time - strobe) // 1 + 1)


def write_sdf(path, top, instances):
    lines = ["(DELAYFILE", '(SDFVERSION "3.0")', f'(DESIGN "{top}")', "(TIMESCALE 1ns)"]
    for name, (cell, pins) in sorted(instances.items()):
        if not FLOP.match(cell):
            continue
        escaped = re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)
        paths = " ".join(f"(IOPATH (posedge CLK) {q} ({CLOCK_TO_Q_NS}) ({CLOCK_TO_Q_NS}))" for q in ("Q", "Q_N") if q in pins)
        lines.append(f'(CELL (CELLTYPE "{cell}") (INSTANCE {escaped}) (DELAY (ABSOLUTE {paths})))')
    lines.append(")")
    path.write_text("\n".join(lines) + "\n")


# Icarus's SDF reader does not take an escaped dot inside a name, which
# generate blocks leave in flop names (gen_booth[0].one). The simulation
# copy of the netlist replaces it in every escaped name.
def plain_names(source, target):
    text = source.read_text()
    target.write_text(re.sub(r"\\\S+", lambda match: match.group(0).replace(".", "_"), text))


# Cells with no model (bond pads) get empty modules when they touch
# nothing but the chip's ports and supplies
def write_stubs(path, ports, instances):
    defined = set()
    for model in MODELS:
        defined.update(re.findall(r"^\s*module\s+(\w+)", model.read_text(), flags=re.M))
    missing = {cell for cell, _ in instances.values()} - defined
    signal_nets = {net for cell, pins in instances.values() if cell not in missing
                   for pin, net in pins.items() if pin not in SUPPLY_PINS}
    stubs = []
    for cell in sorted(missing):
        pin_names = set()
        for name, (other, pins) in instances.items():
            if other != cell:
                continue
            inside = [net for net in pins.values() if net.split("[")[0] not in ports and net in signal_nets]
            if inside:
                raise Failure(f"cell {cell} has no model and drives or loads net {inside[0]} at {name}")
            pin_names.update(pins)
        names = sorted(pin_names)
        stubs.append(f"module {cell} ({', '.join(names)});\n" + "".join(f"  inout {pin};\n" for pin in names) + "endmodule\n")
    path.write_text("".join(stubs))


#--------------------------------------------------------------
# Main
#--------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of sdu_chip")
    parser.add_argument("--database", help="database to write the netlist from")
    parser.add_argument("--netlist", help="flat netlist to simulate as it is")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.netlist:
        netlist_path = Path(args.netlist)
        if not netlist_path.exists():
            raise Failure(f"netlist {netlist_path} not found")
    else:
        final = Path("build/sdu_chip/6_final.odb")
        database = Path(args.database) if args.database else final if final.exists() else Path("build/sdu_chip/3_place.odb")
        netlist_path = out / (database.stem + ".v")
        write_netlist(database, netlist_path)
    for model in MODELS + [BENCH]:
        if not model.exists():
            raise Failure(f"{model} not found")
    print(f"netlist {netlist_path}")
    simulated = out / "simulated.v"
    plain_names(netlist_path, simulated)
    netlist_path = simulated

    top, ports, instances = read_netlist(netlist_path)
    netlist = Netlist(instances)
    chains = trace_chains(netlist)
    scan_flops = sum(1 for cell, pins in instances.values() if "SCD" in pins)
    stitched = sum(len(flops) for flops, _ in chains)
    if stitched != scan_flops or len({f for flops, _ in chains for f in flops}) != stitched:
        raise Failure(f"the chains hold {stitched} flops, the netlist has {scan_flops} scan flops")
    latencies = [shift_latency(netlist, flops) for flops, _ in chains]

    sdf = out / "clock_to_q.sdf"
    stubs = out / "stubs.v"
    write_sdf(sdf, top, instances)
    write_stubs(stubs, ports, instances)

    # Icarus with specify paths, so that the SDF's clock-to-Q delay keeps
    # flops behind a zero-delay clock tree from taking the new value.
    image = out / "scan_shift.vvp"
    compile_log = out / "compile.log"
    command = ["iverilog", "-g2005", "-gspecify", "-DFUNCTIONAL", "-o", str(image), "-s", "scan_shift_tb",
               str(BENCH), str(netlist_path), str(stubs)] + [str(model) for model in MODELS]
    run = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    compile_log.write_text(run.stdout + run.stderr)
    if run.returncode:
        raise Failure(f"iverilog failed, see {compile_log}")

    plusargs = [f"+sdf={sdf}", f"+seed={args.seed}", f"+bits={CHECKED_BITS}"]
    for k, (latency, (_, parity)) in enumerate(zip(latencies, chains)):
        plusargs += [f"+latency{k}={latency}", f"+invert{k}={parity}"]
    sim_log = out / "simulation.log"
    run = subprocess.run(["vvp", "-n", str(image)] + plusargs, capture_output=True, text=True, timeout=3600)
    sim_log.write_text(run.stdout + run.stderr)
    print(run.stdout, end="")
    if run.returncode or re.search(r"SDF ERROR|SDF WARNING", run.stdout + run.stderr):
        raise Failure(f"the simulation did not run cleanly, see {sim_log}")

    results = {int(k): (int(bits), int(wrong)) for k, bits, wrong in
               re.findall(r"^chain (\d+): \d+ cycles, (\d+) bits checked, (\d+) mismatches", run.stdout, flags=re.M)}
    if sorted(results) != list(range(CHAINS)):
        raise Failure(f"the simulation reported {len(results)} of {CHAINS} chains, see {sim_log}")
    lengths = " ".join(str(len(flops)) for flops, _ in chains)
    failed = [k for k, (bits, wrong) in results.items() if wrong or bits < CHECKED_BITS]
    if failed or "SCAN SHIFT PASS" not in run.stdout:
        wrong = ", ".join(f"chain {k} {results[k][1]} of {results[k][0]} bits wrong" for k in failed)
        print(f"FAIL scan_shift: {wrong or 'no pass from the bench'} (lengths {lengths} flops)")
        return 1
    print(f"PASS scan_shift: {CHAINS} chains of {lengths} flops, latency {' '.join(map(str, latencies))} cycles, "
          f"{CHECKED_BITS} bits each at 25 MHz")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL scan_shift: {error}")
        sys.exit(1)
