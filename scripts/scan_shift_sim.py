#!/usr/bin/env python3
# Scan shift simulation of a layout netlist

import argparse
import glob
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
STRIP_ROUNDING = 1
EXTRA_BITS = 32
FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MACRO_MODELS = ["model/fakeram7_256x256.sv", "model/fakeregfile_64x64.sv"]
BENCH = "tb/scan/scd_scan_tb.sv"
BENCH_TOP = "scd_scan_tb"

TOKEN = re.compile(
    r"(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\[\d+:\d+\])|(\d+)|([().,;{}=])"
)


def say(text):
    print(f"[scan] {text}", flush=True)


def finish(failures, summary):
    if failures:
        for failure in failures[:40]:
            say(f"error: {failure}")
        if len(failures) > 40:
            say(f"error: {len(failures) - 40} more")
        print(f"scan shift: FAIL {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""),
              flush=True)
        sys.exit(1)
    print(f"scan shift: PASS {summary}", flush=True)
    sys.exit(0)


def stop(text):
    finish([text], "")


def is_buffer(master):
    return re.match(r"(BUF|HB\d)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def is_flop(master):
    return re.match(r"(DFF|SDF)", master) is not None


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_lockup_latch(master):
    return master.startswith("DLL")


def is_clock_gate(master):
    return master.startswith("ICG")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.drivers = {}

    def net_bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_directions(paths):
    directions = {}
    module = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                    directions.setdefault(module, {})
                    continue
                match = re.match(r"\s*(input|output)\b\s*(?:wire|logic|reg)?\s*(?:\[\d+:\d+\])?\s*([\w\s,]+)", line)
                if module and match:
                    for name in re.findall(r"\w+", match.group(2)):
                        directions[module][name] = match.group(1)
    return directions


def parse_netlist(path):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        token = next(group for group in match.groups() if group)
        if token.startswith("\\") and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token[1:]):
            token = token[1:]
        tokens.append(token)
    statement = []

    # Collect one statement at a time, since escaped names may hold any character.
    for token in tokens:
        if token != ";" and token != "endmodule":
            statement.append(token)
            continue
        words = statement
        statement = []
        if token == "endmodule" or not words or words[0] in ("module", "wire"):
            continue
        if words[0] in ("input", "output", "inout"):
            names = words[1:]
            if names and names[0].startswith("["):
                high, low = (int(value) for value in names[0][1:-1].split(":"))
                names = names[1:]
            else:
                high = low = None
            for name in (name for name in names if name != ","):
                if high is not None:
                    netlist.buses[name] = (high, low)
                for bit in netlist.net_bits(name):
                    netlist.ports[bit] = words[0]
            continue
        if words[0] == "assign":
            netlist.instances[f"assign {words[1]}"] = ("assign", {"A": words[3], "Y": words[1]})
            continue

        # Read an instance: master name ( .pin(expression), ... )
        master, name = words[0], words[1]
        pins = {}
        position = 3
        while position < len(words) and words[position] == ".":
            pin = words[position + 1]
            depth = 0
            expression = []
            position += 2
            while True:
                word = words[position]
                position += 1
                if word == "(":
                    depth += 1
                    if depth == 1:
                        continue
                elif word == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(word)
            if position < len(words) and words[position] == ",":
                position += 1
            bits = []
            for word in expression:
                if word not in ("{", "}", ","):
                    bits.extend(netlist.net_bits(word))
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        netlist.instances[name] = (master, pins)
    return netlist


def connect_netlist(netlist, directions):
    missing = set()
    for bit, direction in netlist.ports.items():
        if direction == "input":
            netlist.drivers.setdefault(bit, []).append(("port", bit))
    for name, (master, pins) in netlist.instances.items():
        if master == "assign":
            netlist.drivers.setdefault(pins["Y"], []).append((name, "Y"))
            continue
        if master not in directions:
            missing.add(master)
            continue
        for pin, net in pins.items():
            if directions[master].get(pin.split("[")[0]) == "output":
                netlist.drivers.setdefault(net, []).append((name, pin))
    return missing


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist

    def driver(self, net):
        drivers = self.netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None, drivers
        return drivers[0], drivers

    def describe(self, driver):
        if driver[0] == "port":
            return f"port {driver[1]}"
        master = self.netlist.instances[driver[0]][0]
        return f"{driver[0]} ({master}.{driver[1]})"

    # Follow a net back through buffers and inverters to its port.
    def source_port(self, net):
        inversion = 0
        for _ in range(64):
            driver, drivers = self.driver(net)
            if driver is None:
                return None, inversion
            if driver[0] == "port":
                return driver[1], inversion
            master, pins = self.netlist.instances[driver[0]]
            if master == "assign" or is_buffer(master):
                net = pins.get("A")
            elif is_inverter(master):
                inversion ^= 1
                net = pins.get("A")
            else:
                return None, inversion
        return None, inversion

    # Follow a clock pin to its port through buffers, inverters and clock gates.
    def clock_root(self, net):
        inversion = 0
        for _ in range(256):
            driver, drivers = self.driver(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1], inversion
            master, pins = self.netlist.instances[driver[0]]
            if master == "assign" or is_buffer(master):
                net = pins.get("A")
            elif is_inverter(master):
                inversion ^= 1
                net = pins.get("A")
            elif is_clock_gate(master):
                net = pins.get("CLK")
            else:
                return None
        return None

    # Follow a data pin back through buffers and inverters to the driving instance.
    def data_source(self, net):
        for _ in range(64):
            driver, drivers = self.driver(net)
            if driver is None or driver[0] == "port":
                return None
            master, pins = self.netlist.instances[driver[0]]
            if master == "assign" or is_buffer(master) or is_inverter(master):
                net = pins.get("A")
            else:
                return driver[0]
        return None


def trace_chain(tracer, chain):
    netlist = tracer.netlist
    net = f"scan_out[{chain}]"
    elements = []
    inversion = 0
    seen = set()
    while True:
        driver, drivers = tracer.driver(net)
        if driver is None:
            if not drivers:
                return None, f"chain {chain}: net {net} has no driver"
            return None, f"chain {chain}: net {net} has {len(drivers)} drivers: " + ", ".join(
                tracer.describe(item) for item in drivers)
        if driver[0] == "port":
            if driver[1] != f"scan_in[{chain}]":
                return None, f"chain {chain}: reaches port {driver[1]} instead of scan_in[{chain}]"
            break
        name, pin = driver
        if name in seen:
            return None, f"chain {chain}: loops at {name}"
        seen.add(name)
        master, pins = netlist.instances[name]
        if master == "assign" or is_buffer(master):
            net = pins.get("A")
        elif is_inverter(master):
            inversion ^= 1
            net = pins.get("A")
        elif is_scan_flop(master) and pin == "QN":
            elements.append(("flop", name))
            inversion ^= 1
            net = pins.get("SI")
        elif is_lockup_latch(master) and pin == "Q":
            elements.append(("latch", name))
            net = pins.get("D")
        else:
            return None, f"chain {chain}: passes through {tracer.describe(driver)} after {len(elements)} elements"
        if net is None:
            return None, f"chain {chain}: {name} has an open scan input"
    elements.reverse()
    return (elements, inversion), None


def check_structure(netlist, tracer):
    failures = []
    chains = []
    owner = {}

    # check no net has two drivers
    shorted = sorted(net for net, drivers in netlist.drivers.items() if len(drivers) > 1)
    for net in shorted[:20]:
        failures.append(f"net {net} has {len(netlist.drivers[net])} drivers: " +
                        ", ".join(tracer.describe(driver) for driver in netlist.drivers[net]))
    if len(shorted) > 20:
        failures.append(f"{len(shorted) - 20} more nets have several drivers")

    # trace every chain from its output back to its input
    for chain in range(CHAINS):
        result, failure = trace_chain(tracer, chain)
        if failure:
            failures.append(failure)
            chains.append(None)
            continue
        elements, inversion = result
        flops = [name for kind, name in elements if kind == "flop"]
        latches = [name for kind, name in elements if kind == "latch"]
        for name in flops:
            if name in owner:
                failures.append(f"{name} is in chains {owner[name]} and {chain}")
            owner[name] = chain
        chains.append({"elements": elements, "length": len(flops), "parity": inversion, "latches": len(latches)})
        say(f"chain {chain}: {len(flops)} flops, {len(latches)} lockup latches, "
            f"{'inverting' if inversion else 'non-inverting'}")

    # check every scan flop is in exactly one chain and enabled by scan_en
    scan_flops = [name for name, (master, pins) in netlist.instances.items() if is_scan_flop(master)]
    outside = [name for name in scan_flops if name not in owner]
    for name in outside[:20]:
        failures.append(f"scan flop {name} is in no chain")
    if len(outside) > 20:
        failures.append(f"{len(outside) - 20} more scan flops are in no chain")
    wrong_enable = []
    for name in scan_flops:
        port, inversion = tracer.source_port(netlist.instances[name][1].get("SE"))
        if port != "scan_en" or inversion:
            wrong_enable.append(name)
    for name in wrong_enable[:20]:
        failures.append(f"scan enable of {name} does not come from scan_en")
    if len(wrong_enable) > 20:
        failures.append(f"{len(wrong_enable) - 20} more scan flops have a wrong scan enable")

    # check the chains are balanced to the flow's strip rounding
    lengths = [chain["length"] for chain in chains if chain]
    if lengths and max(lengths) - min(lengths) > STRIP_ROUNDING:
        failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {STRIP_ROUNDING}")

    # Check a lockup latch, open while its launching clock is low, stands
    # exactly where a chain passes to another clock.
    for index, chain in enumerate(chains):
        if not chain:
            continue
        previous = None
        latch = None
        for kind, name in chain["elements"]:
            pins = netlist.instances[name][1]
            root = tracer.clock_root(pins.get("CLK"))
            if root is None:
                failures.append(f"chain {index}: clock of {name} comes from no clock port")
                continue
            if kind == "latch":
                if latch or previous is None:
                    failures.append(f"chain {index}: lockup latch {name} is misplaced")
                latch = (name, root)
                continue
            if previous and previous[1] != root:
                if not latch:
                    failures.append(f"chain {index}: {previous[0]} ({previous[1][0]}) feeds {name} ({root[0]}) "
                                    f"without a lockup latch")
                elif latch[1] != previous[1]:
                    failures.append(f"chain {index}: lockup latch {latch[0]} is not clocked by {previous[1][0]}")
            elif latch:
                failures.append(f"chain {index}: lockup latch {latch[0]} stands between flops of one clock")
            if root[1]:
                failures.append(f"chain {index}: {name} is clocked by inverted {root[0]}")
            previous = (name, root)
            latch = None
        if latch:
            failures.append(f"chain {index}: lockup latch {latch[0]} ends the chain")

    # check every clock gate is opened by test_mode
    for name, (master, pins) in netlist.instances.items():
        if is_clock_gate(master):
            port, inversion = tracer.source_port(pins.get("SE"))
            if port != "test_mode" or inversion:
                failures.append(f"test enable of clock gate {name} does not come from test_mode")

    # Accept a flop outside the chains only as a synchronizer stage, by the
    # rule the scan stage uses, or as a flop with an asynchronous reset.
    plain = {name: pins for name, (master, pins) in netlist.instances.items()
             if is_flop(master) and not is_scan_flop(master)}
    first_stages = set()
    for name, pins in plain.items():
        source = tracer.data_source(pins.get("D"))
        if source and is_flop(netlist.instances[source][0]):
            if tracer.clock_root(netlist.instances[source][1].get("CLK")) != tracer.clock_root(pins.get("CLK")):
                first_stages.add(name)
    excluded = {"synchronizer": 0, "asynchronous reset": 0}
    for name, pins in plain.items():
        source = tracer.data_source(pins.get("D"))
        if "RESETN" in pins or "SETN" in pins:
            excluded["asynchronous reset"] += 1
        elif name in first_stages or (source in first_stages and
                                      tracer.clock_root(plain[source].get("CLK")) == tracer.clock_root(pins.get("CLK"))):
            excluded["synchronizer"] += 1
        else:
            failures.append(f"flop {name} ({netlist.instances[name][0]}) is in no chain")
    say(f"{len(scan_flops)} scan flops, {len(owner)} in chains; outside the chains "
        f"{excluded['synchronizer']} synchronizer stages and {excluded['asynchronous reset']} reset flops")
    return chains, failures


def make_cell_models(netlist, work, flow_home):
    lib_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    masters = {master for master, pins in netlist.instances.values()}
    flavours = sorted({match.group(1) for match in (re.search(r"_ASAP7_75t_(L|R|SL)$", master) for master in masters)
                       if match})
    libs = []
    for flavour in flavours:
        for family in FAMILIES:
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{family}_{VT_NAMES[flavour]}_SS_nldm_*.lib*")))
            if not found:
                stop(f"no slow-corner Liberty for {family} {VT_NAMES[flavour]} in {lib_dir}")
            libs.append(found[-1])

    # translate the cell functions from Liberty
    models = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libs) + f"write_verilog -noattr {models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.isfile(models):
        stop(f"yosys read_liberty failed: {result.stderr.strip()[-300:]}")

    # The Liberty gives the clock gate as a state table, which read_liberty
    # cannot import, so it is modelled here: a latch open while CLK is low
    # holds ENA | SE, and GCLK is CLK and the latch.
    gates = os.path.join(work, "clock_gates.v")
    with open(gates, "w") as handle:
        for master in sorted(master for master in masters if is_clock_gate(master)):
            handle.write(f"module {master} (GCLK, ENA, SE, CLK);\n"
                         "  output GCLK;\n  input ENA, SE, CLK;\n  reg open;\n"
                         "  always @* if (!CLK) open = ENA | SE;\n"
                         "  assign GCLK = CLK & open;\nendmodule\n")
    return [models, gates]


def run(command, log, timeout):
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:

            # stop the compiler jobs of the build with it
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a layout netlist")
    parser.add_argument("netlist", help="Verilog netlist written by OpenROAD")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scanwork"), help="scratch folder")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build-timeout", type=int, default=1200)
    parser.add_argument("--run-timeout", type=int, default=600)
    arguments = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    started = time.time()

    # check the tools and inputs
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            stop(f"{tool} not found")
    if not os.path.isfile(arguments.netlist):
        stop(f"netlist {arguments.netlist} not found")
    sources = [os.path.join(ROOT, path) for path in MACRO_MODELS + [BENCH]]
    for path in sources:
        if not os.path.isfile(path):
            stop(f"{path} not found")
    os.makedirs(arguments.work, exist_ok=True)

    # read the netlist with pin directions from the cell and macro models
    say(f"reading {arguments.netlist}")
    netlist = parse_netlist(arguments.netlist)
    cell_models = make_cell_models(netlist, arguments.work, flow_home)
    missing = connect_netlist(netlist, read_directions(cell_models + sources[:len(MACRO_MODELS)]))
    if missing:
        stop(f"no model for {' '.join(sorted(missing))}")
    say(f"{len(netlist.instances)} instances, {len(netlist.drivers)} driven nets")

    # trace the chains
    chains, failures = check_structure(netlist, tracer=Tracer(netlist))
    if any(chain is None for chain in chains):
        finish(failures, "")
    say(f"structure checked in {time.time() - started:.0f} s")

    # build the simulation
    build_started = time.time()
    model_dir = os.path.join(arguments.work, "verilator")
    shutil.rmtree(model_dir, ignore_errors=True)

    # Build without the DFG pass and without C++ optimisation. The shift runs
    # in seconds, and both cut the build of a flat netlist from 7 to 3 minutes.
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", BENCH_TOP,
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique", "-fno-dfg", "-CFLAGS", "-O0",
               "-Mdir", model_dir, "-o", BENCH_TOP,
               *cell_models, *sources, os.path.abspath(arguments.netlist)]
    say(f"building the simulation with Verilator, {arguments.threads} threads")
    status = run(command, os.path.join(arguments.work, "build.log"), arguments.build_timeout)
    binary = os.path.join(model_dir, BENCH_TOP)
    if status is None:
        finish(failures + [f"Verilator build timed out after {arguments.build_timeout} s"], "")
    if status != 0 or not os.path.isfile(binary):
        finish(failures + [f"Verilator build failed, see {arguments.work}/build.log"], "")
    build_seconds = time.time() - build_started
    say(f"built in {build_seconds:.0f} s")

    # shift a random pattern through every chain
    run_started = time.time()
    plusargs = [f"+seed={arguments.seed}", f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"]
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={chain['length']}", f"+parity{index}={chain['parity']}"]
    log = os.path.join(arguments.work, "run.log")
    say("shifting")
    status = run([binary, *plusargs], log, arguments.run_timeout)
    run_seconds = time.time() - run_started
    if status is None:
        finish(failures + [f"simulation timed out after {arguments.run_timeout} s"], "")
    with open(log) as handle:
        output = handle.read()
    for line in output.splitlines():
        if line.startswith("SCAN"):
            say(line[5:])

    # judge each chain by the bench's count of checked and mismatched bits
    results = {int(match.group(1)): (int(match.group(2)), int(match.group(3)), int(match.group(4)))
               for match in re.finditer(r"^SCAN RESULT chain (\d+) length \d+ parity \d+ checked (\d+) "
                                        r"mismatches (\d+) first (-?\d+)$", output, re.M)}
    if status != 0 or "SCAN DONE" not in output:
        failures.append(f"simulation ended without a result (exit {status}), see {log}")
    for index, chain in enumerate(chains):
        if index not in results:
            failures.append(f"chain {index}: no result from the simulation")
            continue
        checked, mismatches, first = results[index]
        if checked != chain["length"] + EXTRA_BITS:
            failures.append(f"chain {index}: {checked} bits checked instead of {chain['length'] + EXTRA_BITS}")
        if mismatches:
            failures.append(f"chain {index}: {mismatches} of {checked} bits wrong, first at cycle {first}")
    flops = sum(chain["length"] for chain in chains)
    latches = sum(chain["latches"] for chain in chains)
    lengths = [chain["length"] for chain in chains]
    finish(failures, f"{CHAINS} chains, {flops} flops, {latches} lockup latches, lengths {min(lengths)} to "
                     f"{max(lengths)}, build {build_seconds:.0f} s, shift {run_seconds:.0f} s")


if __name__ == "__main__":
    main()
