#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py
# Scan chain trace and shift simulation of one level
# ----------------------------------------------------------------------------

"""Scan chains of one level, traced from its netlist and flushed in Verilator.

Chains are followed from each scan input port through buffers, the scan
pins that Liberty's test_cell names, and the chains of hardened blocks. The
cell models come from Liberty through Yosys, which leaves out the clock
gate, so tb/sg13g2_slgcp_1.sv stands in for it. Each scan output is compared
with the scan input of the same bit, so a chain that comes out at another
port fails even though it shifts.
"""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

class Level:
    """Chains, clock, scan enable and reset facts of one module."""

    def __init__(self, module, cells, blocks, scan_in, scan_out):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        directions = {name: block.directions for name, block in blocks.items()}
        self.net = netlist.Connectivity(module, cells, directions)
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.problems = []
        self.chains = []
        self.flop_chain = {}

    def master(self, instance):
        return self.module.instances[instance].master

    def cell(self, instance):
        return self.cells.get(self.master(instance))

    def scan_flops(self):
        return [name for name, instance in self.module.instances.items()
                if instance.master in self.cells and self.cells[instance.master].scan_pins()]

    def port_bits(self, prefix):
        return [bit for bit, _ in self.module.port_bits() if netlist.pin_base(bit) == prefix]

    def follow(self, net, polarity):
        """Scan data pins, block scan inputs and output ports that a net reaches through buffers."""
        found = []
        pending = [(net, polarity)]
        seen = set()
        while pending:
            net, polarity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.net.loads.get(net, []):
                if instance is None:
                    if netlist.pin_base(pin) == self.scan_out:
                        found.append(("port", pin, polarity))
                    continue
                master = self.master(instance)
                if master in self.blocks:
                    if pin in self.blocks[master].chain_by_input:
                        found.append(("block", (instance, pin), polarity))
                    continue
                cell = self.cells.get(master)
                if cell is None:
                    continue
                scan = cell.scan_pins()
                if scan and pin == scan["in"]:
                    found.append(("flop", instance, polarity))
                    continue
                inversion = cell.buffer_polarity()
                if inversion is not None:
                    output = self.net.net_of(instance, cell.outputs()[0])
                    if output is not None:
                        pending.append((output, polarity ^ inversion))
        return found

    def driver_root(self, net, through_gates=False):
        """Follows a net back through buffers (and clock gates) to its source and polarity."""
        polarity = 0
        for _ in range(256):
            drivers = self.net.drivers.get(net, [])
            if len(drivers) != 1:
                return ("undriven" if not drivers else "multiple", net), polarity
            instance, pin = drivers[0]
            if instance is None:
                return ("port", pin), polarity
            cell = self.cell(instance)
            if cell is None:
                return ("block", instance, pin), polarity
            inversion = cell.buffer_polarity()
            if inversion is not None:
                net = self.net.net_of(instance, cell.inputs()[0])
                polarity ^= inversion
            elif through_gates and cell.clock_gate and cell.clock_gate_clock:
                net = self.net.net_of(instance, cell.clock_gate_clock)
            else:
                return ("cell", instance, pin), polarity
            if net is None:
                return ("undriven", instance), polarity
        return ("loop", net), polarity

    def trace(self):
        ports = self.port_bits(self.scan_in)
        if not ports:
            raise TraceError(f"no port bits named {self.scan_in}")
        for port in ports:
            self.chains.append(self.trace_chain(port))
        flops = self.scan_flops()
        left = [name for name in flops if name not in self.flop_chain]
        if left:
            self.problems.append(f"{len(left)} scan flops are on no chain, first {left[0]}")

    def trace_chain(self, port):
        chain = {"scan_in": port, "scan_out": None, "members": [], "inverted": 0, "clocks": set()}
        sources = [(self.net.resolve(port), 0)]
        while True:
            found = []
            for net, polarity in sources:
                found.extend(self.follow(net, polarity))
            if not found:
                self.problems.append(f"chain from {port} ends after {len(chain['members'])} flops without reaching {self.scan_out}")
                return chain
            if len(found) > 1:
                places = ", ".join(str(item[1]) for item in found[:4])
                self.problems.append(f"chain from {port} forks after {len(chain['members'])} flops into {places}")
                return chain
            kind, item, polarity = found[0]
            if kind == "port":
                chain["scan_out"] = item
                chain["inverted"] = polarity
                expected = item.replace(self.scan_out, self.scan_in, 1)
                if expected != port:
                    self.problems.append(f"chain from {port} comes out at {item}")
                return chain
            if kind == "flop":
                if item in self.flop_chain:
                    self.problems.append(f"chain from {port} runs into {item} a second time")
                    return chain
                self.flop_chain[item] = port
                chain["members"].append(item)
                chain["clocks"].add(self.clock_of(item, self.cell(item).clocked_on))
                sources = [(self.net.net_of(item, pin), polarity ^ inversion)
                           for pin, inversion in self.cell(item).scan_pins()["out"]]
                sources = [(net, value) for net, value in sources if net is not None]
                continue
            instance, pin = item
            inner = self.blocks[self.master(instance)].chain_by_input[pin]
            for member in inner["members"]:
                self.flop_chain[f"{instance}.{member}"] = port
                chain["members"].append(f"{instance}.{member}")
            for clock in inner["clocks"]:
                chain["clocks"].add(self.clock_of(instance, clock))
            output = self.net.net_of(instance, inner["scan_out"])
            if output is None:
                self.problems.append(f"chain from {port} leaves {instance} at an open {inner['scan_out']}")
                return chain
            sources = [(output, polarity ^ inner["inverted"])]

    def clock_of(self, instance, pin):
        net = self.net.net_of(instance, pin)
        if net is None:
            return "open"
        root, polarity = self.driver_root(net, through_gates=True)
        if root[0] != "port":
            return f"{root[0]} {root[1]}"
        return root[1] if not polarity else f"!{root[1]}"

    def check_scan_enable(self, enable_port):
        """Every scan enable pin, and each block's, is driven from the scan enable port."""
        wrong = []
        for name in self.scan_flops():
            pin = self.cell(name).scan_pins()["enable"]
            net = self.net.net_of(name, pin)
            root, polarity = self.driver_root(net) if net else (("open",), 0)
            if root != ("port", enable_port) or polarity:
                wrong.append(name)
        for name, instance in self.module.instances.items():
            block = self.blocks.get(instance.master)
            if block:
                root, polarity = self.driver_root(self.net.net_of(name, block.enable_port))
                if root != ("port", enable_port) or polarity:
                    wrong.append(name)
        if wrong:
            self.problems.append(f"{len(wrong)} scan enable pins are not driven from {enable_port}, first {wrong[0]}")

    def reset_monitors(self):
        """One watched pin for every reset net, and every tree root, with the level that asserts it."""
        monitors = {}
        roots = {}
        tied = 0
        for name, instance in self.module.instances.items():
            cell = self.cells.get(instance.master)
            if cell is None or not cell.sequential or not cell.reset_pin():
                continue
            pin, active = cell.reset_pin()
            net = self.net.net_of(name, pin)
            if net is None:
                self.problems.append(f"reset pin {name}/{pin} is open")
                continue
            root, polarity = self.driver_root(net)
            if root[0] == "cell" and self.cell(root[1]).is_tie():
                tied += 1
                continue
            monitors.setdefault(net, ((name,), pin, active))
            if root not in roots:
                roots[root] = {"root": root, "active": active ^ polarity, "pins": 0}
            roots[root]["pins"] += 1

        # The roots that cells drive are the reset synchronizer outputs, and
        # each is watched at its own pin too.
        watched = list(monitors.values())
        for root in roots.values():
            if root["root"][0] == "cell":
                watched.append(((root["root"][1],), root["root"][2], root["active"]))
        return watched, list(roots.values()), tied


    def last_stage(self, instance):
        """The flop that feeds a reset root cell, which makes it a synchronizer output."""
        cell = self.cell(instance)
        for pin in cell.inputs():
            net = self.net.net_of(instance, pin)
            source, _ = self.driver_root(net) if net else (("open",), 0)
            if source[0] == "cell" and self.cell(source[1]).sequential:
                return source[1]
        return None


class Block:
    """A hardened block's chains, seen from its pins."""

    def __init__(self, level):
        self.directions = netlist.block_directions(level.module)
        self.chain_by_input = {chain["scan_in"]: chain for chain in level.chains if chain["scan_out"]}
        self.enable_port = None
        self.level = level


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def escape(name):
    if name.startswith("\\"):
        return name + " "
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def path_of(parts, pin):
    """Hierarchical reference to a cell pin, with each level escaped as needed."""
    return "dut." + ".".join(escape(part) for part in parts) + "." + pin


def write_bench(work, level, chains, monitors, holds, clocks):
    module = level.module
    width = len(level.port_bits(level.scan_in))
    lines = [
        "// Generated by scripts/scan_shift.py from the netlist of "
        f"{module.name}. Do not edit.",
        f"localparam int PORT_WIDTH = {width};",
        f"localparam int CHAINS     = {len(chains)};",
        f"localparam int MONITORS   = {len(monitors)};",
        "localparam int IN_BIT   [CHAINS] = '{" + ", ".join(str(c["in_bit"]) for c in chains) + "};",
        "localparam int LENGTH   [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
        "localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(c["inverted"]) for c in chains) + "};",
    ]
    (work / "scan_shift_chains.svh").write_text("\n".join(lines) + "\n")

    connections = []
    for port in module.ports:
        if port in clocks:
            value = "clock"
        elif port == level.scan_in:
            value = "scan_in"
        elif port == level.scan_out:
            value = "scan_out"
        elif module.directions[port] == "output":
            value = ""
        elif port in holds:
            value = "'1" if holds[port] else "'0"
        else:
            value = "'0"
        connections.append(f"  .{port} ({value})")
    lines = [
        "// Generated by scripts/scan_shift.py from the netlist of "
        f"{module.name}. Do not edit.",
        f"{module.name} dut (",
        ",\n".join(connections),
        ");",
        "",
    ]
    for index, (instance, pin, active) in enumerate(monitors):
        lines.append(f"assign reset_asserted[{index}] = {path_of(instance, pin)} == 1'b{active};")
    (work / "scan_shift_dut.svh").write_text("\n".join(lines) + "\n")

    names = ["/".join(parts) + "/" + pin for parts, pin, _ in monitors]
    (work / "monitors.txt").write_text("\n".join(names) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def load_level(path, top, cells, blocks, arguments):
    modules = netlist.read_verilog(path)
    if top not in modules:
        raise TraceError(f"{path} holds no module {top}")
    level = Level(modules[top], cells, blocks, arguments.scan_in, arguments.scan_out)
    level.trace()
    level.check_scan_enable(arguments.scan_enable)
    return level, modules


def compare_record(level, record_path, prefix=""):
    """Differences between the traced chains and the stitch record."""
    with open(record_path) as handle:
        record = json.load(handle)
    traced = {chain["scan_in"]: chain for chain in level.chains}
    differences = []
    for entry in record:
        chain = traced.get(entry["scan_in"])
        if chain is None:
            differences.append(f"{entry['scan_in']} of the record was not traced")
            continue
        members = [name.replace("\\", "") for name in chain["members"]]
        if not entry["flops"]:
            continue
        if members != [name.replace("\\", "") for name in entry["flops"]]:
            differences.append(f"{entry['scan_in']}: traced {len(members)} flops, record {len(entry['flops'])}"
                               + ("" if len(members) != len(entry["flops"]) else ", order differs"))
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened block")
    parser.add_argument("--record", action="append", default=[], help="stitch record of the level or LEVEL=FILE")
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--margin", type=int, default=128)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", default=os.environ.get("THREADS", "4"))
    arguments = parser.parse_args()

    start = time.time()
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for old in ("result.txt", "simulation.log"):
        (work / old).unlink(missing_ok=True)
    failures = []
    cells = netlist.read_liberty(arguments.liberty)

    # Hardened blocks
    blocks = {}
    records = {}
    for item in arguments.record:
        name, _, path = item.rpartition("=")
        records[name or arguments.top] = path
    for item in arguments.block:
        name, path = item.split("=", 1)
        block_level, _ = load_level(path, name, cells, {}, arguments)
        blocks[name] = Block(block_level)
        blocks[name].enable_port = arguments.scan_enable
        for problem in block_level.problems:
            failures.append(f"{name}: {problem}")
        if name in records:
            failures.extend(f"{name}: record {line}" for line in compare_record(block_level, records[name]))
        print(f"block {name}: {len(block_level.chains)} chains traced in {path}")

    # Level
    level, modules = load_level(arguments.netlist, arguments.top, cells, blocks, arguments)
    for problem in level.problems:
        failures.append(f"{arguments.top}: {problem}")
    if arguments.top in records:
        failures.extend(f"{arguments.top}: record {line}" for line in compare_record(level, records[arguments.top]))
    if level.net.unknown_masters:
        failures.append(f"masters without a Liberty cell or netlist: {sorted(level.net.unknown_masters)}")

    chains = []
    for chain in level.chains:
        in_bit = int(chain["scan_in"].split("[")[1].rstrip("]"))
        out_bit = int(chain["scan_out"].split("[")[1].rstrip("]")) if chain["scan_out"] else in_bit
        if len(chain["clocks"]) != 1:
            failures.append(f"chain {chain['scan_in']} has clocks {sorted(chain['clocks'])}")
        chains.append({"in_bit": in_bit, "out_bit": out_bit, "length": len(chain["members"]),
                       "inverted": chain["inverted"], "scan_in": chain["scan_in"],
                       "scan_out": chain["scan_out"], "clocks": sorted(chain["clocks"])})

    monitors, roots, tied = level.reset_monitors()
    for name, block in blocks.items():
        block_monitors, _, block_tied = block.level.reset_monitors()
        for instance, inner in level.module.instances.items():
            if inner.master == name:
                monitors.extend(((instance, *parts), pin, active) for parts, pin, active in block_monitors)
                tied += block_tied

    report = {"level": arguments.top, "netlist": arguments.netlist, "chains": chains,
              "reset_roots": [{"root": " ".join(root["root"]), "asserted_at": root["active"],
                               "pins": root["pins"]} for root in roots],
              "reset_nets_watched": len(monitors), "reset_pins_tied": tied}
    (work / "chains.json").write_text(json.dumps(report, indent=1) + "\n")

    print(f"netlist {arguments.netlist}, level {arguments.top}")
    for chain in chains:
        print(f"chain {chain['scan_in']:<12} -> {str(chain['scan_out']):<13} {chain['length']:5d} flops  "
              f"clock {','.join(chain['clocks'])}{'  inverted' if chain['inverted'] else ''}")
    for root in roots:
        kind, *where = root["root"]
        stage = level.last_stage(where[0]) if kind == "cell" else None
        what = f"synchronizer output {where[0]}/{where[1]} after {stage}" if stage else f"{kind} {' '.join(where)}"
        print(f"reset root {what}, {root['pins']} reset pins, asserted at {root['active']}, watched")
    print(f"reset nets watched {len(monitors)}, reset pins tied inactive {tied}")

    # Simulation
    holds = {}
    for item in arguments.hold:
        port, value = item.split("=")
        holds[port] = int(value)
    clocks = set(arguments.clock)
    write_bench(work, level, chains, monitors, holds, clocks)

    cell_models = work / "cells.v"
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {arguments.liberty[0]}; "
                    f"write_verilog -noattr {cell_models}"], check=True)

    root = pathlib.Path(__file__).resolve().parent.parent
    sources = [root / "tb" / "scan_shift_tb.sv", arguments.netlist]
    sources += [path.split("=", 1)[1] for path in arguments.block]
    sources += [cell_models, root / "tb" / "sg13g2_slgcp_1.sv"] + arguments.model
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", arguments.threads, "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         f"-I{work}", "-Mdir", str(work / "obj"), "-MAKEFLAGS", "OPT_FAST=-O1",
         *[f"-D{define}" for define in arguments.define], *map(str, sources)],
        capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        failures.append(f"verilator failed, see {work / 'build.log'}")
    else:
        margin = arguments.margin
        run = subprocess.run([str(work / "obj" / "Vscan_shift_tb"), f"+margin={margin}"],
                             capture_output=True, text=True, timeout=600)
        (work / "simulation.log").write_text(run.stdout + run.stderr)
        lines = run.stdout.splitlines()
        verdict = [line for line in lines if line.startswith("SCAN SHIFT ")]
        names = (work / "monitors.txt").read_text().split()
        for line in lines:
            if line.startswith(("CHAIN", "RESET", "SHIFT")):
                print(line)
            first = re.search(r"first watch (\d+)", line)
            if first:
                print(f"RESET first asserted at {names[int(first.group(1))]}")
        if run.returncode != 0 or not verdict:
            failures.append(f"simulation ended without a verdict, see {work / 'simulation.log'}")
        elif verdict[-1] != "SCAN SHIFT PASS":
            failures.append(f"simulation: {verdict[-1]}")

    seconds = time.time() - start
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "PASS" if not failures else "FAIL"
    summary = f"scan_shift {arguments.top}: {verdict}, {len(chains)} chains, {seconds:.0f} s"
    print(summary)
    (work / "result.txt").write_text(summary + "\n")
    return 0 if not failures else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TraceError, ValueError, OSError, subprocess.SubprocessError) as error:
        print(f"FAIL scan_shift: {error}")
        sys.exit(1)
