#!/usr/bin/env python3
import re
import sys

CHAINS = 8
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_dlyhold")
INVERTERS = ("sg13g2_inv_",)
SCAN_FLOPS = ("sg13g2_sdf",)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def statements(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def output_pins(paths):
    outputs = {}
    module = None
    for path in paths:
        for statement in statements(path):
            header = re.search(r"\bmodule\s+(\w+)", statement)
            if header:
                module = header.group(1)
                outputs[module] = set()
            for line in statement.splitlines():
                declaration = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", line)
                if declaration and module:
                    outputs[module].add(declaration.group(1))
    return outputs


def main():
    netlist = sys.argv[1]
    outputs = output_pins(sys.argv[2:])

    driver = {}
    inputs = set()
    instance = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for statement in statements(netlist):
        if statement.startswith("input"):
            match = re.match(r"input\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)", statement)
            high, low, name = match.groups()
            if high is None:
                inputs.add(net_name(name))
            else:
                for bit in range(int(low), int(high) + 1):
                    inputs.add(f"{net_name(name)}[{bit}]")
            continue
        if statement.startswith("assign"):
            target, source = statement[len("assign"):].split("=", 1)
            driver[net_name(target)] = ("assign", None, {"A": net_name(source)}, "X")
            continue
        if re.match(r"(module|output|wire|endmodule)\b", statement):
            continue
        match = instance.match(statement)
        if not match:
            continue
        cell, name, body = match.groups()
        if cell not in outputs:
            sys.exit(f"error: no model for cell {cell}")
        pins = {pin_name: net_name(net) for pin_name, net in pin.findall(body)}
        for pin_name, net in pins.items():
            if pin_name in outputs[cell]:
                for bit in net.strip("{}").split(","):
                    driver[net_name(bit)] = (cell, net_name(name), pins, pin_name)

    # Each chain is followed back from its output, since every net has one
    # driver while a flop output can also feed functional logic.
    for index in range(CHAINS):
        net = f"scan_out[{index}]"
        length = 0
        inverted = 0
        status = "ok"
        seen = set()
        while net != f"scan_in[{index}]":
            if net in seen:
                status = f"broken loop at {net}"
                break
            seen.add(net)
            if net in inputs:
                status = f"broken reaches input {net}"
                break
            if net not in driver:
                status = f"broken undriven net {net}"
                break
            cell, name, pins, output = driver[net]
            if cell == "assign" or cell.startswith(BUFFERS):
                net = pins["A"]
            elif cell.startswith(INVERTERS):
                net = pins["A"]
                inverted ^= 1
            elif cell.startswith(SCAN_FLOPS) and output in ("Q", "Q_N"):
                length += 1
                inverted ^= output == "Q_N"
                net = pins.get("SCD", "")
            else:
                status = f"broken driven by {cell} {name}"
                break
        print(f"chain {index} length {length} inverted {inverted} status {status}")


if __name__ == "__main__":
    main()
