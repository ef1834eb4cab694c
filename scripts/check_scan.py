#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlists  # noqa: E402

CHAINS = 16
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class ChainError(Exception):
    pass


def is_scan_flop(directions, master):
    pins = directions.get(master, {})
    return "SI" in pins and "SE" in pins


# UNUSED SPARES
def unused_spares(design, directions):
    """Spare flops whose clock pin is on the output of a spare TIELOx1."""
    tied = set()
    for instance in design.instances:
        if instance.name.startswith("spare_") and instance.master.startswith("TIELOx1"):
            net = instance.pins.get("L")
            if net is not None:
                tied.add(net)
    return set(instance.name for instance in design.instances
               if instance.name.startswith("spare_") and is_scan_flop(directions, instance.master)
               and instance.pins.get("CLK") in tied)


# CONNECTIVITY
def connectivity(design, directions):
    loads = {}
    for instance in design.instances:
        if instance.master not in directions:
            raise ChainError("line %d: no LEF view of %s (%s)" % (instance.line, instance.master, instance.name))
        pins = directions[instance.master]
        for pin, net in instance.pins.items():
            if pin not in pins:
                raise ChainError("line %d: %s has no pin %s" % (instance.line, instance.master, pin))
            if net is not None and pins[pin] == "INPUT":
                loads.setdefault(net, []).append((instance, pin))
    for target, source, _ in design.assigns:
        loads.setdefault(source, []).append((("assign", target), "A"))
    for port in netlists.port_bits(design, "output"):
        loads.setdefault(port, []).append((("port", port), "A"))
    return loads


def output_net(instance, directions):
    outputs = [pin for pin, kind in directions[instance.master].items() if kind == "OUTPUT"]
    if len(outputs) != 1:
        raise ChainError("%s (%s) has %d outputs" % (instance.name, instance.master, len(outputs)))
    return instance.pins.get(outputs[0]), outputs[0]


def next_stops(net, loads, directions):
    """Scan inputs and output ports that a net reaches through buffers and inverters, with the inversions."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, pin in loads.get(net, []):
            if isinstance(load, tuple):
                kind, name = load
                if kind == "port":
                    found.append(("port", name, inversions))
                else:
                    pending.append((name, inversions))
                continue
            if is_scan_flop(directions, load.master):
                if pin == "SI":
                    found.append(("flop", load, inversions))
            elif BUFFER.match(load.master):
                pending.append((output_net(load, directions)[0], inversions))
            elif INVERTER.match(load.master):
                pending.append((output_net(load, directions)[0], inversions + 1))
    return found


def trace(index, loads, directions, visited):
    net = "scan_in[%d]" % index
    flops = []
    inversions = 0
    while True:
        stops = next_stops(net, loads, directions)
        flops_next = [stop for stop in stops if stop[0] == "flop"]
        ports = [stop for stop in stops if stop[0] == "port" and stop[1].startswith("scan_out[")]
        where = flops[-1].name if flops else "scan_in[%d]" % index
        if len(flops_next) + len(ports) > 1:
            raise ChainError("chain %d forks after %s" % (index, where))
        if ports:
            if ports[0][1] != "scan_out[%d]" % index:
                raise ChainError("chain %d ends at %s" % (index, ports[0][1]))
            inversions += ports[0][2]
            return flops, inversions
        if not flops_next:
            raise ChainError("chain %d stops after %s" % (index, where))
        _, flop, path_inversions = flops_next[0]
        if flop.name in visited:
            raise ChainError("chain %d reaches %s, which is already on chain %d" % (index, flop.name, visited[flop.name]))
        visited[flop.name] = index
        flops.append(flop)
        net, pin = output_net(flop, directions)
        inversions += path_inversions + (1 if pin.endswith("N") else 0)


# SIMULATION
def simulate(arguments, chains_file):
    # The kit's sequential models are tables that update at once, which the
    # two-state simulator orders badly along a chain, so the shift runs in a
    # four-state event simulator.
    compiled = os.path.join(arguments.out, "shift.vvp")
    if os.path.exists(compiled):
        os.remove(compiled)
    command = ["iverilog", "-g2012", "-o", compiled] + ["-D%s" % define for define in arguments.define] \
        + [arguments.bench, arguments.netlist] + arguments.models
    log_path = os.path.join(arguments.out, "build.log")
    with open(log_path, "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(compiled):
        with open(log_path) as log:
            print("".join([line for line in log.readlines() if "sorry: ifnone" not in line][-20:]))
        raise ChainError("the scan bench did not build (%s)" % log_path)

    log_path = os.path.join(arguments.out, "shift.log")
    with open(log_path, "w") as log:
        status = subprocess.call(["vvp", "-n", compiled, "+chains=%s" % chains_file, "+period_ns=%g" % arguments.period],
                                 stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        lines = [line.rstrip("\n") for line in log if "$finish called" not in line]
    for line in lines:
        if line.startswith("chain") or line.startswith("SHIFT") or "MISMATCH" in line:
            print(line)
    if status != 0 or not lines or lines[-1] != "SHIFT PASS":
        raise ChainError("the shift simulation failed (%s)" % log_path)


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of the stitched netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--bench", default="tests/scan/str_scan_tb.sv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the bench")
    parser.add_argument("--chains-only", action="store_true", help="write the chain table and stop")
    arguments = parser.parse_args()

    try:
        for path in [arguments.netlist] + arguments.lef + arguments.models + ([] if arguments.chains_only else [arguments.bench]):
            if not os.path.isfile(path):
                raise ChainError("missing %s" % path)
        os.makedirs(arguments.out, exist_ok=True)

        # CHAINS FROM THE NETLIST
        directions = netlists.read_lef_pins(arguments.lef)
        design = netlists.read(arguments.netlist)
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in design.ports:
                raise ChainError("the netlist has no port %s" % port)
        loads = connectivity(design, directions)
        visited = {}
        table = []
        for index in range(CHAINS):
            flops, inversions = trace(index, loads, directions, visited)
            if not flops:
                raise ChainError("chain %d holds no flop" % index)
            table.append((len(flops), inversions % 2))
            print("chain %2d: %5d flops, %s" % (index, len(flops), "inverting" if inversions % 2 else "not inverting"))
        # An unused spare flop has no clock and no chain. A spare whose clock a
        # fix has connected counts as an ordinary scan flop.
        unused = unused_spares(design, directions)
        for name in sorted(unused):
            if name in visited:
                raise ChainError("chain %d holds the unused spare flop %s" % (visited[name], name))
        scan_flops = [i for i in design.instances if is_scan_flop(directions, i.master) and i.name not in unused]
        print("%d unused spare flops left out" % len(unused))
        off_chain = [i.name for i in scan_flops if i.name not in visited]
        if off_chain:
            raise ChainError("%d of %d scan flops are on no chain, such as %s"
                             % (len(off_chain), len(scan_flops), off_chain[0]))

        chains_file = os.path.join(arguments.out, "chains.hex")
        with open(chains_file, "w") as handle:
            handle.write("// chain lengths, bit 31 set where the chain inverts\n")
            for length, invert in table:
                handle.write("%08x\n" % (invert << 31 | length))

        if arguments.chains_only:
            print("scan chains: %s" % chains_file)
            return 0

        # SHIFT
        if not arguments.models:
            raise ChainError("no cell models given")
        simulate(arguments, chains_file)
    except (ChainError, netlists.NetlistError, OSError) as error:
        print("FAIL %s" % error)
        print("scan check: FAIL")
        return 1

    print("FIGURE scan_flops %d" % len(visited))
    print("scan check: PASS, %d chains of %d to %d flops" % (CHAINS, min(t[0] for t in table), max(t[0] for t in table)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
