#!/usr/bin/env python3

import argparse
import os
import random
import re
import time

import gate_netlist as gate

LEAD_CYCLES = 8
PATTERN_BITS = 64
MARGIN_CYCLES = 32
HARNESS = os.path.join(gate.ROOT, "tb", "gate", "scan_shift_tb.sv")


def chain_clocks(level):
    path = os.path.join(gate.ROOT, "flow", level, "config.mk")
    if not os.path.exists(path):
        raise gate.Failure(f"{level} has no {path}")
    match = re.search(r"^export\s+SCAN_CHAIN_CLOCKS\s*=\s*(.*)$", open(path).read(), re.M)
    if not match:
        raise gate.Failure(f"{path} sets no SCAN_CHAIN_CLOCKS")
    return match.group(1).split()


def is_scan_flop(kind):
    return re.match(r"SDF\w+_ASAP7_75t_", kind) is not None


class Design:
    def __init__(self, modules, cell_directions):
        self.modules = modules
        self.cell_directions = cell_directions
        self.connectivity = {}
        self.counts = {}

    def connections(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = gate.Connectivity(self.modules[name], self.modules, self.cell_directions)
        return self.connectivity[name]

    def buffer_pins(self, kind):
        if kind in self.modules or not re.match(r"(BUF|HB)", kind):
            return None
        return gate.single_input(kind, self.cell_directions)

    # Back from a clock pin through buffers, inverters and the CLK pin of
    # clock gates to a port of the module.
    def clock_root(self, name, bit):
        module = self.modules[name]
        connections = self.connections(name)
        for _ in range(64):
            driver = connections.driver.get(bit)
            if driver is None:
                return None
            source, pin = driver
            if source == "port":
                return pin
            if source == "assign":
                bit = pin
                continue
            kind, pins = module.instances[source]
            if kind.startswith("ICG"):
                bit = pins["CLK"][0]
                continue
            through = gate.single_input(kind, self.cell_directions)
            if through is None or kind in self.modules:
                return None
            bit = pins[through[0]][0]
        return None

    def flop_counts(self, name):
        if name in self.counts:
            return self.counts[name]
        clocks = chain_clocks(name)
        counts = {clock: 0 for clock in clocks}
        outside = []
        plain = []
        for instance, (kind, pins) in self.modules[name].instances.items():
            if re.match(r"(DFF|DHL|DLL)", kind):
                plain.append(instance)
            if not is_scan_flop(kind):
                continue
            root = self.clock_root(name, pins["CLK"][0])
            if root in counts:
                counts[root] += 1
            else:
                outside.append(f"{instance} ({root})")
        if plain:
            raise gate.Failure(f"{name}: flops without scan: {', '.join(plain[:5])}")
        if outside:
            raise gate.Failure(f"{name}: scan flops outside the chained clocks: {', '.join(outside[:5])}")
        self.counts[name] = counts
        return counts

    # The scan pins reached from a bit through buffers: SI pins of scan
    # flops, scan_in pins of blocks and output ports.
    def scan_loads(self, name, bit):
        module = self.modules[name]
        connections = self.connections(name)
        found = []
        pending = [bit]
        seen = set()
        outputs = set(module.port_bits("output"))
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in outputs:
                found.append(("port", bit))
            for instance, pin in connections.loads.get(bit, []):
                if instance == "assign":
                    pending.append(pin)
                    continue
                kind, pins = module.instances[instance]
                if is_scan_flop(kind) and pin == "SI":
                    found.append(("flop", instance))
                elif kind in self.modules and pin.startswith("scan_in"):
                    found.append(("block", instance, pin))
                elif self.buffer_pins(kind):
                    pending.append(pins[self.buffer_pins(kind)[1]][0])
        return found

    def first_link(self, name, chain):
        loads = self.scan_loads(name, f"scan_in[{chain}]")
        if len(loads) != 1:
            raise gate.Failure(f"{name}: scan_in[{chain}] reaches {len(loads)} scan pins: {loads[:4]}")
        return loads[0]

    # Flops on a chain, from the chain's own clock domain or from the block
    # chain that its scan_in port leads to.
    def expected_length(self, name, chain):
        link = self.first_link(name, chain)
        if link[0] == "flop":
            clocks = chain_clocks(name)
            if chain >= len(clocks):
                raise gate.Failure(f"{name}: scan_in[{chain}] reaches a flop, but the level has {len(clocks)} chains")
            return self.flop_counts(name)[clocks[chain]], f"{name} {clocks[chain]}"
        if link[0] == "block":
            kind = self.modules[name].instances[link[1]][0]
            inner = int(re.search(r"\[(\d+)\]", link[2]).group(1))
            length, domain = self.expected_length(kind, inner)
            return length, f"{link[1]} {domain.split()[-1]}"
        raise gate.Failure(f"{name}: scan_in[{chain}] reaches no scan flop")

    def own_chains(self, name):
        clocks = chain_clocks(name)
        own = [chain for chain in range(self.width(name)) if self.first_link(name, chain)[0] == "flop"]
        if len(own) != len(clocks):
            raise gate.Failure(f"{name}: {len(own)} chains start on own flops, {len(clocks)} clocks are chained")
        return own

    def width(self, name):
        high, low = self.modules[name].ranges.get("scan_in", (0, 0))
        return abs(high - low) + 1

    def walk(self, name, chain, steps):
        flops = []
        link = self.first_link(name, chain)
        while link[0] == "flop" and len(flops) < steps:
            flops.append(link[1])
            qn = self.modules[name].instances[link[1]][1]["QN"][0]
            links = [found for found in self.scan_loads(name, qn) if found[0] != "port"]
            if len(links) != 1:
                break
            link = links[0]
        return flops


# MEASUREMENT
# A chain of N inverting flops gives, after edge t, the bit driven before
# edge t - N + 1, inverted when N is odd. The pattern must be seen whole at
# exactly one N, with every later bit known and matching.
def measure(inputs, outputs):
    cycles = len(outputs)
    pattern = "".join(inputs[LEAD_CYCLES:LEAD_CYCLES + PATTERN_BITS])
    found = []
    for parity in (0, 1):
        flipped = "".join({"0": "1", "1": "0"}.get(bit, bit) if parity else bit for bit in outputs)
        start = flipped.find(pattern)
        while start >= 0:
            length = start - LEAD_CYCLES + 1
            if length >= 1 and flipped[length - 1:] == "".join(inputs[:cycles - length + 1]):
                found.append((length, parity))
            start = flipped.find(pattern, start + 1)
    return found


def run(inputs, out_dir, self_test, flat):
    out_dir = os.path.abspath(out_dir)
    os.makedirs(out_dir, exist_ok=True)
    paths = gate.netlist_paths(inputs, out_dir)
    files_of = {}
    for path in paths:
        for name in gate.read_netlists([path]):
            files_of[name] = path
    modules = gate.read_netlists(paths)
    top = gate.top_module(modules)
    cell_files = gate.cell_model_files()
    cell_directions = gate.port_directions(cell_files + list(gate.MACRO_MODELS.values()))
    design = Design(modules, cell_directions)

    gate.check_models(modules, cell_directions)

    # EXPECTED LENGTHS
    chains = design.width(top)
    expected = []
    for chain in range(chains):
        expected.append(design.expected_length(top, chain))
    total = sum(sum(design.flop_counts(name).values()) * count for name, count in instance_counts(modules, top).items())
    if sum(length for length, _ in expected) != total:
        raise gate.Failure(f"chains hold {sum(length for length, _ in expected)} flops, the netlists {total}")

    # SELF-TEST CUTS
    # One link of the first own chain is left open and the second own chain
    # skips one flop. The first must lose its pattern, the second must come
    # out one flop short.
    edits = {}
    cut = skipped = blocked = None
    if self_test:
        own = design.own_chains(top)
        cut, skipped = own[0], own[1]
        cut_flops = design.walk(top, cut, expected[cut][0] // 2)
        skip_flops = design.walk(top, skipped, expected[skipped][0] // 2 + 1)
        if len(cut_flops) < 2 or len(skip_flops) < 2:
            raise gate.Failure("self-test: chains too short to cut")
        bypass = modules[top].instances[skip_flops[-2]][1]["SI"][0]

        # A block chain, where there is one, is tied low at the block's pin.
        for chain in range(chains):
            block_link = design.first_link(top, chain)
            if block_link[0] == "block":
                blocked = chain
                kind, block_pins = modules[top].instances[block_link[1]]
                position = modules[kind].bits("scan_in").index(block_link[2])
                tied = [gate.escaped(bit) for bit in block_pins["scan_in"]]
                tied[position] = "1'b0"
                break

        def edit(text):
            text = gate.set_pin(text, cut_flops[-1], "SI", "")
            text = gate.set_pin(text, skip_flops[-1], "SI", gate.escaped(bypass))
            if blocked is not None:
                text = gate.set_pin(text, block_link[1], "scan_in", "{" + ", ".join(tied) + "}")
            return text

        edits[top] = edit
        print(f"self-test: chain {cut} open at the SI pin of {cut_flops[-1]}, "
              f"chain {skipped} bypasses {skip_flops[-2]}")
        if blocked is not None:
            print(f"self-test: chain {blocked} tied low at {block_link[1]}/{block_link[2]}")

    # PREPARED NETLISTS
    seq_cells = set(gate.port_directions([path for path in cell_files if "_SEQ_" in path]))
    flop_names = gate.delayed_flops()
    sources = cell_files + [gate.FLOP_MODELS] + list(gate.MACRO_MODELS.values())
    for name, path in files_of.items():
        if name != top and not flat:
            sources.append(block_stub(design, name, out_dir))
            continue
        prepared = os.path.join(out_dir, f"{name}.sim.v")
        sources.append(gate.prepare(path, prepared, seq_cells, flop_names, edits.get(name)))

    # HARNESS
    clocks = set(chain_clocks(top))
    lines = [f"{top} u_dut ("]
    connections = []
    for port, direction in modules[top].ports:
        if port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f"  .{port} ({port})")
        elif port in clocks:
            connections.append(f"  .{port} (shift_clk)")
        elif direction == "input":
            connections.append(f"  .{port} ('0)")
        else:
            connections.append(f"  .{port} ()")
    lines += [",\n".join(connections), ");"]
    with open(os.path.join(out_dir, "scan_dut.svh"), "w") as stream:
        stream.write("\n".join(lines) + "\n")

    cycles = max(length for length, _ in expected) + LEAD_CYCLES + PATTERN_BITS + MARGIN_CYCLES
    stimulus = []
    for chain in range(chains):
        bits = random.Random(chain + 1).choices("01", k=PATTERN_BITS)
        stimulus.append(["0"] * LEAD_CYCLES + bits + ["0"] * (cycles + 1 - LEAD_CYCLES - PATTERN_BITS))
    with open(os.path.join(out_dir, "stimulus.mem"), "w") as stream:
        for cycle in range(cycles + 1):
            stream.write("".join(stimulus[chain][cycle] for chain in reversed(range(chains))) + "\n")

    # SIMULATION
    started = time.time()
    image = gate.iverilog(sources + [HARNESS], "scan_shift_tb", out_dir,
                          parameters=[f"CHAINS={chains}", f"CYCLES={cycles}"], includes=[out_dir])
    gate.vvp(image, out_dir, [f"+stimulus={os.path.join(out_dir, 'stimulus.mem')}",
                              f"+response={os.path.join(out_dir, 'response.txt')}"])
    responses = open(os.path.join(out_dir, "response.txt")).read().split()
    if len(responses) != cycles:
        raise gate.Failure(f"response has {len(responses)} cycles, {cycles} expected")

    # RESULTS
    print(f"{top}: {chains} chains, {cycles} shift cycles at 10 ns, {time.time() - started:.0f} s")
    print(f"{'chain':>5}  {'domain':<16} {'flops':>6} {'shifted':>8}  result")
    results = {}
    for chain in range(chains):
        outputs = [line[chains - 1 - chain] for line in responses]
        found = measure(stimulus[chain][:cycles], outputs)
        length, domain = expected[chain]
        if not found:
            unknown = sum(bit not in "01" for bit in outputs[length:])
            verdict = f"FAIL pattern not seen ({unknown} unknown bits after {length} cycles)"
            measured = "-"
        elif len(found) > 1:
            verdict = f"FAIL pattern seen at {len(found)} lengths"
            measured = "-"
        else:
            measured, parity = found[0]
            if parity != measured % 2:
                verdict = "FAIL inversion parity"
            elif measured != length:
                verdict = "FAIL length"
            else:
                verdict = "PASS"
        results[chain] = (measured, verdict)
        print(f"{chain:>5}  {domain:<16} {length:>6} {measured:>8}  {verdict}")
    return expected, results, cut, skipped, blocked


# The top's stitching ends at the scan ports of its blocks, and each block's
# chains are shifted in its own run. In the top's run a block is a shift
# register a chain, of the length and clock found in its netlist.
def block_stub(design, name, out_dir):
    module = design.modules[name]
    clocks = chain_clocks(name)
    own = design.own_chains(name)
    if len(own) != design.width(name):
        raise gate.Failure(f"{name}: a block with chains of its own blocks needs --flat")
    lines = ["`timescale 1ns/10ps", "", f"module {name} ({', '.join(port for port, _ in module.ports)});"]
    for port, direction in module.ports:
        high, low = module.ranges.get(port, (None, None))
        width = f" [{high}:{low}]" if high is not None else ""
        lines.append(f"  {direction}{width} {port};")
    for chain in own:
        length = design.flop_counts(name)[clocks[chain]]
        lines.append(f"  reg [{length - 1}:0] chain_{chain};")
        shifted = f"{{chain_{chain}[{length - 2}:0], scan_in[{chain}]}}" if length > 1 else f"scan_in[{chain}]"
        lines.append(f"  always @(posedge {clocks[chain]}) if (scan_en) chain_{chain} <= #0.02 ~{shifted};")
        lines.append(f"  assign scan_out[{chain}] = chain_{chain}[{length - 1}];")
    lines.append("endmodule")
    path = os.path.join(out_dir, f"{name}.stub.v")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return path


def instance_counts(modules, top):
    counts = {top: 1}
    pending = [top]
    while pending:
        name = pending.pop()
        for kind, _ in modules[name].instances.values():
            if kind in modules:
                counts[kind] = counts.get(kind, 0) + counts[name]
                if kind not in pending:
                    pending.append(kind)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("inputs", nargs="+", help="netlists (.v) or databases (.odb), the top's blocks included")
    parser.add_argument("--out", help="run folder")
    parser.add_argument("--self-test", action="store_true", help="cut two chains and expect both to fail")
    parser.add_argument("--flat", action="store_true", help="simulate the blocks' netlists, not shift registers")
    args = parser.parse_args()

    name = os.path.basename(args.inputs[0]).split(".")[0]
    out_dir = args.out or os.path.join(gate.ROOT, "build", "gate", f"{name}-scan{'-self-test' if args.self_test else ''}")
    try:
        expected, results, cut, skipped, blocked = run(args.inputs, out_dir, args.self_test, args.flat)
    except gate.Failure as error:
        gate.fail(str(error))

    if args.self_test:
        lost = [chain for chain in (cut, blocked) if chain is not None and results[chain][0] == "-"]
        short = results[skipped][0] == expected[skipped][0] - 1
        if len(lost) == len({cut, blocked} - {None}) and short:
            print(f"PASS self-test: pattern lost on chain {' and '.join(map(str, lost))}, "
                  f"chain {skipped} one flop short")
            return
        gate.fail("self-test: a cut chain passed the check")
    failed = [chain for chain, (_, verdict) in results.items() if verdict != "PASS"]
    if failed:
        gate.fail(f"scan shift: chains {', '.join(map(str, failed))}")
    print(f"PASS scan shift: {len(results)} chains, {sum(length for length, _ in expected)} flops")


if __name__ == "__main__":
    main()
