#!/usr/bin/env python3
# Scan shift simulation of the final netlists
import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["sqrd_tile", "sqrd_top"])
parser.add_argument("--work", required=True)
parser.add_argument("--tile-netlist", default=os.environ.get("TILE_NETLIST", "build/sqrd_tile/6_final.v"))
parser.add_argument("--top-netlist", default=os.environ.get("TOP_NETLIST", "build/sqrd_top/6_final.v"))
parser.add_argument("--pattern", type=int, default=int(os.environ.get("SCAN_PATTERN", "256")))
parser.add_argument("--seed", type=int, default=int(os.environ.get("SCAN_SEED", "1")))
parser.add_argument("--tiles", choices=["chains", "netlist"], default=os.environ.get("SCAN_TILES", "chains"))
parser.add_argument("--timeout", type=int, default=int(os.environ.get("SCAN_TIMEOUT", "7200")))
arguments = parser.parse_args()

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
models = sorted(glob.glob(f"{flow_home}/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v"))
ram_model = os.environ.get("SCAN_RAM_MODEL", "tb/models/fakeram_256x128.v")
clock_ports = os.environ.get("SCAN_CLOCKS", "clk HCLK").split()
held_high = os.environ.get("SCAN_HIGH", "scan_en scan_mode rst_n HRESETn").split()
tag = "scan-shift"


def fail(message):
    print(f"{tag}: FAIL  {message}")
    sys.exit(1)


def read(path, design):
    print(f"{tag}: reading {design} from {path}")
    try:
        modules = netlist.read(path)
    except (OSError, netlist.NetlistError) as error:
        fail(f"cannot read {path} ({error})")
    if design not in modules:
        fail(f"no module {design} in {path}")
    return modules[design]


def is_flop(cell):
    return cell.startswith(("SDF", "DFF"))


def is_scan_flop(cell):
    return cell.startswith("SDF")


# Trace each chain from its scan_in bit through buffers, inverters and SI
# pins to a scan_out bit. A tile instance on the way adds its own chain.
def trace(module, tile_chains=None):
    loads = {}
    for index, (cell, _, pins) in enumerate(module.instances):
        for pin, bits in pins.items():
            for position, bit in enumerate(bits):
                loads.setdefault(bit, []).append((index, pin, position))
    for target, source in module.assigns:
        loads.setdefault(source, []).append((None, target, 0))
    outputs = {bit for bit in module.port_bits("output") if bit.startswith("scan_out[")}
    tile_width = {}
    if tile_chains is not None:
        tile_width = {port: len(bits) for port, bits in tile_chains["ports"].items()}

    def reach(net, parity, seen):
        if net in seen:
            return [("loop", net, parity)]
        seen.add(net)
        found = []
        if net in outputs:
            found.append(("port", net, parity))
        for index, pin, position in loads.get(net, []):
            if index is None:
                found += reach(pin, parity, seen)
                continue
            cell, name, pins = module.instances[index]
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", index, parity))
            elif re.match(r"(BUF|HB|CKBUF)", cell) and pin == "A":
                found += reach(pins["Y"][0], parity, seen)
            elif re.match(r"(INV|CKINV)", cell) and pin == "A":
                found += reach(pins["Y"][0], parity ^ 1, seen)
            elif cell == "sqrd_tile" and tile_chains is not None and pin == "scan_in":
                bit = tile_width["scan_in"] - 1 - position
                found.append(("tile", (index, bit), parity))
        return found

    chains = []
    for start in module.port_bits("input"):
        if not start.startswith("scan_in["):
            continue
        net = start
        parity = 0
        flops = []
        while True:
            targets = reach(net, parity, set())
            if len(targets) != 1:
                listed = ", ".join(f"{kind} {ref}" for kind, ref, _ in targets[:4])
                fail(f"chain from {start} has {len(targets)} next stages after {net} ({listed})")
            kind, ref, parity = targets[0]
            if kind == "port":
                break
            if kind == "loop":
                fail(f"chain from {start} loops at {ref}")
            if kind == "flop":
                cell, name, pins = module.instances[ref]
                flops.append(name)
                output = "QN" if "QN" in pins else "Q"
                parity ^= 1 if output == "QN" else 0
                net = pins[output][0]
            else:
                index, bit = ref
                cell, name, pins = module.instances[index]
                inner = tile_chains["chains"].get(f"scan_in[{bit}]")
                if inner is None:
                    fail(f"tile {name} has no chain from scan_in[{bit}]")
                inner_end, inner_flops, inner_parity = inner
                flops += [f"{name}/{flop}" for flop in inner_flops]
                parity ^= inner_parity
                end_bit = int(re.search(r"\[(\d+)\]", inner_end).group(1))
                net = pins["scan_out"][tile_width["scan_out"] - 1 - end_bit]
        chains.append((start, ref, flops, parity))
    return chains


tile = read(arguments.tile_netlist, "sqrd_tile")
print(f"{tag}: tracing the chains of sqrd_tile")
tile_traced = trace(tile)
for start, end, flops, parity in tile_traced:
    print(f"{tag}: sqrd_tile chain {start} -> {end}: {len(flops)} flops, {'inverting' if parity else 'not inverting'}")
tile_chains = {"chains": {start: (end, flops, parity) for start, end, flops, parity in tile_traced},
               "ports": {port: tile.bits(port) for port in ("scan_in", "scan_out")}}
design = tile
traced = tile_traced
if arguments.level == "sqrd_top":
    design = read(arguments.top_netlist, "sqrd_top")
    print(f"{tag}: tracing the chains of sqrd_top through its tiles")
    traced = trace(design, tile_chains)
    for start, end, flops, parity in traced:
        print(f"{tag}: sqrd_top chain {start} -> {end}: {len(flops)} flops, {'inverting' if parity else 'not inverting'}")
if not traced:
    fail(f"no scan_in port on {arguments.level}")

# every scan flop on exactly one chain, and each chain to its own scan_out
misses = []
for start, end, _, _ in traced:
    if end != start.replace("scan_in", "scan_out"):
        misses.append(f"chain from {start} ends on {end}")
chained = [flop for _, _, flops, _ in traced for flop in flops]
scan_flops = [name for cell, name, _ in tile.instances if is_scan_flop(cell)]
if arguments.level == "sqrd_top":
    tiles = [name for cell, name, _ in design.instances if cell == "sqrd_tile"]
    scan_flops = [name for cell, name, _ in design.instances if is_scan_flop(cell)] + \
        [f"{instance}/{flop}" for instance in tiles for flop in scan_flops]
plain = [name for cell, name, _ in design.instances if is_flop(cell) and not is_scan_flop(cell)]
if len(set(chained)) != len(chained):
    misses.append(f"{len(chained) - len(set(chained))} flops lie on two chains")
if set(chained) != set(scan_flops):
    misses.append(f"chains hold {len(set(chained))} of {len(scan_flops)} scan flops")
if plain:
    misses.append(f"{len(plain)} flops without scan, such as {plain[0]}")
print(f"{tag}: {len(traced)} chains hold {len(chained)} of {len(scan_flops)} scan flops")

# Simulation copies of the netlists. Every flavor maps to the RVT model of
# the same function. Each flop output gets 20 ps of delay, because with
# zero-delay cells a flop behind a deeper clock branch would see its
# neighbour's new value in the same edge and the chain would skip bits.
os.makedirs(arguments.work, exist_ok=True)


def simulation_copy(path, output):
    text = open(path).read()
    statements = text.split(";")
    delayed = []
    for index, statement in enumerate(statements):
        statement = re.sub(r"^(\s*[A-Za-z0-9]+_ASAP7_75t_)(L|SL)(\s)", r"\1R\3", statement, flags=re.M)
        cell = statement.split()[0] if statement.split() else ""
        if is_flop(cell):
            def delay(match):
                name = f"scan_shift_delay_{len(delayed)}"
                delayed.append((match.group(2), name))
                return f".{match.group(1)}({name})"
            statement = re.sub(r"\.(QN|Q)\(([^()]*)\)", delay, statement)
        statements[index] = statement
    wires = "".join(f"\n wire {name};" for _, name in delayed)
    text = statements[0] + ";" + wires + ";".join(statements[1:])
    assigns = "".join(f" assign #0.02 {net} = {name};\n" for net, name in delayed)
    if text.count("endmodule") != 1:
        fail(f"{path} must hold one module")
    text = text.replace("endmodule", assigns + "endmodule")
    with open(output, "w") as file:
        file.write("`timescale 1ns/1ps\n" + text)
    print(f"{tag}: wrote {output} with {len(delayed)} delayed flop outputs")


# In the top, a tile is its netlist or, to keep the run short, one shift
# register for each of its chains with the length and polarity traced above.
# The tile's run simulates those chains in its netlist.
def chain_model(output):
    lines = ["`timescale 1ns/1ps", f"module sqrd_tile ({', '.join(tile.ports)});"]
    for port in tile.ports:
        high, low = tile.ranges.get(port, (0, 0))
        bounds = f" [{high}:{low}]" if port in tile.ranges else ""
        lines.append(f"  {tile.directions[port]}{bounds} {port};")
    for port in tile.ports:
        if tile.directions[port] == "output" and port != "scan_out":
            lines.append(f"  assign {port} = '0;")
    for start, end, flops, parity in tile_traced:
        first = re.search(r"\[(\d+)\]", start).group(1)
        last = re.search(r"\[(\d+)\]", end).group(1)
        length = len(flops)
        lines.append(f"  reg [{length - 1}:0] chain_{first};")
        lines.append(f"  always @(posedge clk) if (scan_en) chain_{first} <= {{chain_{first}, scan_in[{first}]}};")
        invert = "~" if parity else ""
        lines.append(f"  assign #0.02 scan_out[{last}] = {invert}chain_{first}[{length - 1}];")
    lines.append("endmodule")
    with open(output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"{tag}: wrote {output}, each tile as its traced chains")


sources = [os.path.join(arguments.work, "sqrd_tile.v")]
if arguments.level == "sqrd_top" and arguments.tiles == "chains":
    chain_model(sources[0])
else:
    simulation_copy(arguments.tile_netlist, sources[0])
if arguments.level == "sqrd_top":
    sources.append(os.path.join(arguments.work, "sqrd_top.v"))
    simulation_copy(arguments.top_netlist, sources[1])
    sources.append(ram_model)

# stimulus: a random bit for each chain in each cycle
longest = max(len(flops) for _, _, flops, _ in traced)
cycles = longest + arguments.pattern
generator = random.Random(arguments.seed)
stimulus = [[generator.randint(0, 1) for _ in traced] for _ in range(cycles)]
stimulus_path = os.path.join(arguments.work, "stimulus.txt")
with open(stimulus_path, "w") as file:
    for row in stimulus:
        file.write("".join(str(bit) for bit in reversed(row)) + "\n")
samples_path = os.path.join(arguments.work, "samples.txt")

# testbench: shift mode held, every clock at 10 ns, other inputs low
inputs = [port for port in design.ports if design.directions[port] == "input"]
outputs = [port for port in design.ports if design.directions[port] == "output"]
clocks = [port for port in inputs if port in clock_ports]
if not clocks:
    fail(f"no clock port among {' '.join(clock_ports)}")
width = len(traced)
lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
for port in inputs + outputs:
    bits = len(design.bits(port))
    kind = "reg" if port in inputs else "wire"
    lines.append(f"  {kind} [{bits - 1}:0] {port};")
lines.append(f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];")
lines.append("  integer cycle, samples;")
lines.append(f"  {design.name} dut ({', '.join(f'.{port}({port})' for port in inputs + outputs)});")
lines.append("  initial begin")
lines.append(f'    $readmemb("{stimulus_path}", stimulus);')
lines.append(f'    samples = $fopen("{samples_path}", "w");')
for port in inputs:
    value = "'1" if port in held_high else "'0"
    lines.append(f"    {port} = {value};")
for port in clocks:
    lines.append(f"    {port} = 0;")
chain_bits = [int(re.search(r"\[(\d+)\]", start).group(1)) for start, _, _, _ in traced]
end_bits = [int(re.search(r"\[(\d+)\]", end).group(1)) if end.startswith("scan_out[") else 0 for _, end, _, _ in traced]
lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
for position, bit in enumerate(chain_bits):
    lines.append(f"      scan_in[{bit}] = stimulus[cycle][{position}];")
lines.append("      #5;")
for port in clocks:
    lines.append(f"      {port} = 1;")
lines.append("      #4;")
sampled = ", ".join(f"scan_out[{bit}]" for bit in reversed(end_bits))
lines.append(f'      $fwrite(samples, "%b\\n", {{{sampled}}});')
lines.append(f'      if (cycle % 1000 == 0) $display("{tag}: cycle %0d of {cycles}", cycle);')
lines.append("      #1;")
for port in clocks:
    lines.append(f"      {port} = 0;")
lines.append("    end")
lines.append("    $fclose(samples);")
lines.append("    $finish;")
lines.append("  end")
lines.append("endmodule")
bench_path = os.path.join(arguments.work, "scan_shift_tb.v")
with open(bench_path, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"{tag}: {cycles} cycles, clocks {' '.join(clocks)}, held high: {' '.join(port for port in inputs if port in held_high)}")

# compile and run in Icarus
for tool in ("iverilog", "vvp"):
    if subprocess.run(["which", tool], capture_output=True).returncode:
        fail(f"{tool} is not on the path")
if not models:
    fail(f"no cell models under {flow_home}/platforms/asap7/verilog/stdcell")
binary = os.path.join(arguments.work, "scan_shift.vvp")
log_path = os.path.join(arguments.work, "simulation.log")
start = time.time()
print(f"{tag}: compiling with Icarus, log in {log_path}")
with open(log_path, "w") as log:
    compiled = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary, bench_path] + sources + models,
                              stdout=log, stderr=subprocess.STDOUT)
if compiled.returncode:
    fail(f"Icarus could not compile the netlist, see {log_path}")
if os.path.exists(samples_path):
    os.remove(samples_path)
print(f"{tag}: simulating")
with open(log_path, "a") as log:
    try:
        simulation = subprocess.Popen(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in simulation.stdout:
            log.write(line)
            if line.startswith(f"{tag}:"):
                print(line.rstrip(), flush=True)
        simulation.wait(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        simulation.kill()
        fail(f"simulation ran past {arguments.timeout} s")
if simulation.returncode:
    fail(f"simulation stopped with code {simulation.returncode}, see {log_path}")
print(f"{tag}: simulation took {time.time() - start:.0f} s")

# each chain's output against its input, delayed by the chain length
samples = [line.strip() for line in open(samples_path)] if os.path.exists(samples_path) else []
if len(samples) != cycles:
    fail(f"{len(samples)} samples for {cycles} cycles")
for position, (start, end, flops, parity) in enumerate(traced):
    length = len(flops)
    column = [row[width - 1 - position] for row in samples]
    wanted = [str(stimulus[cycle - length + 1][position] ^ parity) for cycle in range(length - 1, cycles)]
    seen = column[length - 1:]
    if seen == wanted:
        print(f"{tag}: pass  {start} to {end}: {cycles - length + 1} bits came out after {length} cycles")
        continue
    wrong = sum(1 for got, want in zip(seen, wanted) if got != want)
    first = next(index for index, (got, want) in enumerate(zip(seen, wanted)) if got != want) + length - 1
    # look for the delay at which the pattern does come out
    found = None
    for delay in range(1, cycles - arguments.pattern // 2 + 1):
        for flip in (0, 1):
            window = range(delay - 1, cycles)
            if all(column[cycle] == str(stimulus[cycle - delay + 1][position] ^ flip) for cycle in window):
                found = (delay, flip)
                break
        if found:
            break
    seen_as = f", pattern seen after {found[0]} cycles{' inverted' if found[1] != parity else ''}" if found else ""
    misses.append(f"{start} to {end}: {wrong} of {len(wanted)} bits wrong from cycle {first}, "
                  f"{length} flops traced{seen_as}")

for miss in misses:
    print(f"{tag}: miss  {miss}")
if misses:
    fail(f"{len(misses)} misses on {arguments.level}")
print(f"{tag}: all {len(traced)} chains of {arguments.level} shift correctly")
