#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SCAN_INSTANCE = re.compile(r"^\s*(SDFHx\d+_ASAP7_75t_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
BUFFER_INSTANCE = re.compile(r"^\s*(BUFx\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def pins(body):
    return {pin: net.strip() for pin, net in PIN.findall(body)}


def flops(text):
    found = []
    for match in SCAN_INSTANCE.finditer(text):
        found.append({"name": match.group(2), "pins": pins(match.group(3)),
                      "start": match.start(3), "end": match.end(3)})
    if not found:
        sys.exit("scan_mutate: no SDFH flop in the netlist")
    return found


def with_scan_input(text, flop, net):
    if net.startswith("\\"):
        net += " "
    body = text[flop["start"]:flop["end"]]
    if ".SI(" in body:
        body = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({net})", body)
    else:
        body += f",\n    .SI({net})"
    return text[:flop["start"]] + body + text[flop["end"]:]


# First flop of a chain, through the port buffers
def chain_head(text, scan_flops, chain):
    by_input = {flop["pins"].get("SI"): flop for flop in scan_flops}
    buffers = {}
    for match in BUFFER_INSTANCE.finditer(text):
        connections = pins(match.group(3))
        buffers[connections.get("A")] = connections.get("Y")
    net = f"scan_in[{chain}]"
    for _ in range(8):
        if net in by_input:
            return by_input[net]
        if net not in buffers:
            break
        net = buffers[net]
    sys.exit(f"scan_mutate: no flop found at the head of chain {chain}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["tie", "open", "swap", "skip"])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    scan_flops = flops(text)
    middle = scan_flops[len(scan_flops) // 2]

    # SI of one flop tied low
    if args.fault == "tie":
        text = with_scan_input(text, middle, "1'b0")
        print(f"scan_mutate: {middle['name']}/SI tied low")

    # SI of one flop left open
    elif args.fault == "open":
        text = with_scan_input(text, middle, "")
        print(f"scan_mutate: {middle['name']}/SI left open")

    # Chains 0 and 1 exchange their first flops' inputs
    elif args.fault == "swap":
        first, second = chain_head(text, scan_flops, 0), chain_head(text, scan_flops, 1)
        first_net, second_net = first["pins"]["SI"], second["pins"]["SI"]
        for flop, net in sorted([(first, second_net), (second, first_net)], key=lambda item: -item[0]["start"]):
            text = with_scan_input(text, flop, net)
        print(f"scan_mutate: {first['name']}/SI and {second['name']}/SI exchanged")

    # One flop taken out of its chain: its successor reads the flop's own SI net
    else:
        by_input = {}
        for flop in scan_flops:
            by_input.setdefault(flop["pins"].get("SI"), []).append(flop)
        for flop in scan_flops[len(scan_flops) // 2:]:
            successors = by_input.get(flop["pins"].get("QN"), [])
            if len(successors) == 1:
                text = with_scan_input(text, successors[0], flop["pins"]["SI"])
                print(f"scan_mutate: {flop['name']} left out, {successors[0]['name']}/SI reads {flop['pins']['SI']}")
                break
        else:
            sys.exit("scan_mutate: no flop drives the SI of exactly one other flop")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)


if __name__ == "__main__":
    main()
