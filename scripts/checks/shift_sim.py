#!/usr/bin/env python3
"""Scan shift through every chain"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CHAINS = 8
MEMORIES = ["u_mem_frame_i.u_ram", "u_mem_frame_q.u_ram", "u_mem_baseline.u_ram", "u_mem_image.u_ram"]


def kit_models():
    root = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    return [os.path.join(root, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
            os.path.join(root, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
            os.path.join(root, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
            os.path.join(root, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v")]


def trace_chain(design, chain, ports):
    """Scan flops from scan_in[chain] to scan_out[chain], and the chain's inversion."""
    flops = []
    net = design.net(f"scan_in[{chain}]")
    inverted = False
    while True:
        reached, nets = netlist.fanout(design, net, inverted)
        following = [(instance, parity) for instance, pin, parity in reached
                     if pin == "SCD" and netlist.SCAN_FLOP.match(design.cells[instance])]
        ends = [port for port, port_net in ports.items() if port_net in nets]
        if following and ends:
            raise netlist.NetlistError(f"chain {chain}: {ends[0]} taps the chain after {len(flops)} flops")
        if len(following) > 1:
            names = ", ".join(instance for instance, _ in following[:3])
            raise netlist.NetlistError(f"chain {chain}: forks after {len(flops)} flops into {names}")
        if ends:
            if ends != [f"scan_out[{chain}]"]:
                raise netlist.NetlistError(f"chain {chain}: ends on {', '.join(ends)}")
            return flops, inverted
        if not following:
            raise netlist.NetlistError(f"chain {chain}: breaks after {len(flops)} flops, at net {net}")
        flop, inverted = following[0]
        if flop in flops:
            raise netlist.NetlistError(f"chain {chain}: loops back to {flop}")
        flops.append(flop)
        outputs = [(design.pin_net(flop, pin), inverted ^ (pin == "Q_N"))
                   for pin in ("Q", "Q_N") if design.pin_net(flop, pin)]
        if len(outputs) != 1:
            raise netlist.NetlistError(f"chain {chain}: flop {flop} drives {len(outputs)} outputs")
        net, inverted = outputs[0]


def trace(design):
    ports = {f"scan_out[{chain}]": design.net(f"scan_out[{chain}]") for chain in range(CHAINS)}
    chains = []
    for chain in range(CHAINS):
        flops, inverted = trace_chain(design, chain, ports)
        chains.append((flops, inverted))
        print(f"shift: chain {chain} has {len(flops)} flops{', inverted' if inverted else ''}", flush=True)

    # Every flop must sit on exactly one chain
    stitched = [flop for flops, _ in chains for flop in flops]
    if len(set(stitched)) != len(stitched):
        raise netlist.NetlistError("a flop sits on two chains")
    all_flops = set(design.instances(netlist.FLOP))
    left_out = sorted(all_flops - set(stitched))
    if left_out:
        raise netlist.NetlistError(f"{len(left_out)} flops are on no chain, such as {left_out[0]}")
    print(f"shift: {len(stitched)} flops, every one on a chain", flush=True)

    memories = sorted(design.instances(re.compile(netlist.SRAM + "$")))
    if memories != sorted(MEMORIES):
        raise netlist.NetlistError(f"memories {', '.join(memories)} are not the four of the testbench")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True, help="scratch folder of the run")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {top}, {files} and {args} in it")
    args = parser.parse_args()

    print(f"shift: reading {args.netlist}", flush=True)
    try:
        design = netlist.Netlist(args.netlist)
        chains = trace(design)
    except (OSError, netlist.NetlistError) as error:
        print(f"shift: FAIL, {error}")
        return 1

    os.makedirs(args.folder, exist_ok=True)
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "shift_bench.sv")
    files = kit_models() + [args.netlist, bench]
    plusargs = [f"+length{chain}={len(flops)}" for chain, (flops, _) in enumerate(chains)]
    plusargs += [f"+invert{chain}" for chain, (_, inverted) in enumerate(chains) if inverted]
    command = args.simulator.format(top="shift_bench", files=" ".join(files), args=" ".join(plusargs))
    log_path = os.path.join(args.folder, "shift.log")
    print(f"shift: simulating, log in {log_path}", flush=True)
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            print("shift: FAIL, the simulation timed out")
            return 1
    lines = open(log_path).read().splitlines()
    for line in lines:
        if line.startswith("shift:"):
            print(line)
    passed = result.returncode == 0 and "SHIFT PASS" in lines and not any("SHIFT FAIL" in line for line in lines)
    print(f"shift: simulation took {time.time() - started:.0f} s, exit {result.returncode}")
    if not passed:
        print(f"shift: FAIL, see {log_path}")
        return 1
    print("shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
