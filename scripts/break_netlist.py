#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_netlist.py
# Netlist copies with one known fault
# ----------------------------------------------------------------------------

"""Write a copy of a netlist with one fault that the own checks must find.

  swap     the scan data inputs of the middle flops of two chains swapped
  bypass   the reset synchronizers' test-mode bypass taken out, so that
           each synchronizer output follows its last stage in test mode
  reset    the reset pin of the flop behind one output port left open
  open     one pin of one instance left open
  delay    one pin of one instance behind a chain of delay cells, so that
           the paths through it miss setup

Objects are found through the netlist and Liberty, as the checks find them.
"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402
import scan_shift  # noqa: E402


def text_name(bit):
    return bit + " " if bit.startswith("\\") else bit


def reconnect(text, instance, pin, net):
    """Moves one pin of one instance onto another net, in the netlist text."""
    start = text.find(f" {text_name(instance)} (")
    if start < 0:
        start = text.find(f" {text_name(instance)}(")
    if start < 0:
        raise ValueError(f"break_netlist: {instance} not found")
    end = text.find(";", start)
    statement = text[start:end]
    replacement = f".{pin}({text_name(net)})"
    changed, count = re.subn(r"\." + re.escape(pin) + r"\([^()]*\)", lambda _: replacement, statement, count=1)
    if count != 1:
        raise ValueError(f"break_netlist: {instance} has no pin {pin}")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("fault", choices=["swap", "bypass", "reset", "open", "delay"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--port", default="result_valid", help="output port whose flop loses its reset")
    parser.add_argument("--pin", default="u_tile3/hold", help="INSTANCE/PIN to leave open or delay")
    parser.add_argument("--stages", type=int, default=12, help="delay cells in front of the pin")
    parser.add_argument("--delay-cell", default="sg13g2_dlygate4sd3_1", help="delay cell of the chain")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cells = netlist.read_liberty(arguments.liberty)
    modules = netlist.read_verilog(arguments.netlist)
    module = modules[arguments.top]
    text = pathlib.Path(arguments.netlist).read_text()
    level = scan_shift.Level(module, cells, {}, "scan_in", "scan_out")

    if arguments.fault == "swap":
        level.trace()
        chains = [chain for chain in level.chains if len(chain["members"]) > 2]
        first = chains[1]["members"][len(chains[1]["members"]) // 2]
        second = chains[2]["members"][len(chains[2]["members"]) // 2]
        scan_pin = cells[module.instances[first].master].scan_pins()["in"]
        first_net = module.instances[first].pins[scan_pin][0]
        second_net = module.instances[second].pins[scan_pin][0]
        text = reconnect(text, first, scan_pin, second_net)
        text = reconnect(text, second, scan_pin, first_net)
        print(f"break_netlist: swapped {scan_pin} of {first} ({chains[1]['scan_in']}) "
              f"and {second} ({chains[2]['scan_in']})")

    elif arguments.fault == "bypass":
        _, roots, _ = level.reset_monitors()
        changed = 0
        for root in roots:
            if root["root"][0] != "cell":
                continue
            instance = module.instances[root["root"][1]]
            cell = cells[instance.master]
            tree = level.net.net_of(instance.name, root["root"][2])
            for pin in cell.inputs():
                source, _ = level.driver_root(level.net.net_of(instance.name, pin))
                if source[0] != "cell" or not cells[module.instances[source[1]].master].sequential:
                    continue
                last_stage = level.net.net_of(source[1], source[2])
                for load, load_pin in level.net.loads.get(tree, []):
                    if load is not None:
                        text = reconnect(text, load, load_pin, last_stage)
                print(f"break_netlist: the reset tree of {instance.name} hangs on {source[1]} directly")
                changed += 1
                break
        if not changed:
            raise ValueError("break_netlist: no reset synchronizer output found")

    elif arguments.fault == "open":
        instance, pin = arguments.pin.rsplit("/", 1)
        text = reconnect(text, instance, pin, f"{pin}_left_open")
        print(f"break_netlist: {pin} of {instance} left open")

    elif arguments.fault == "delay":
        instance, pin = arguments.pin.rsplit("/", 1)
        if instance not in module.instances or pin not in module.instances[instance].pins:
            raise ValueError(f"break_netlist: no pin {arguments.pin}")
        if arguments.delay_cell not in cells:
            raise ValueError(f"break_netlist: no cell {arguments.delay_cell} in the Liberty files")
        source = module.instances[instance].pins[pin][0]
        nets = [f"break_delay_net_{index}" for index in range(arguments.stages)]
        lines = [f"  wire {net};" for net in nets]
        for index, net in enumerate(nets):
            before = text_name(source) if index == 0 else nets[index - 1]
            lines.append(f"  {arguments.delay_cell} break_delay_{index} (.A({before}), .X({net}));")
        text = reconnect(text, instance, pin, nets[-1])
        start = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\b", text)
        end = text.find("endmodule", start.end()) if start else -1
        if end < 0:
            raise ValueError(f"break_netlist: no module {arguments.top}")
        text = text[:end] + "\n".join(lines) + "\n" + text[end:]
        print(f"break_netlist: {pin} of {instance} behind {arguments.stages} cells of {arguments.delay_cell}")

    else:
        net = level.net.resolve(arguments.port)
        root, _ = level.driver_root(net)
        if root[0] != "cell" or not cells[module.instances[root[1]].master].sequential:
            raise ValueError(f"break_netlist: {arguments.port} is not driven by a flop through buffers")
        pin, _ = cells[module.instances[root[1]].master].reset_pin()
        text = reconnect(text, root[1], pin, "reset_left_open")
        print(f"break_netlist: {pin} of {root[1]}, behind {arguments.port}, left open")

    pathlib.Path(arguments.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
