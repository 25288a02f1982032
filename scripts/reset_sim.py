#!/usr/bin/env python3

import argparse
import os
import re
import time

import gate_netlist as gate

HARNESS = os.path.join(gate.ROOT, "tb", "gate", "reset_tb.sv")
SELF_TEST_OUTPUTS = ["ftx_valid", "esq_valid", "gnt_ready"]


# Back from an output port through buffers and block ports to the flop that
# drives it.
def driving_flop(modules, cell_directions, name, bit):
    connections = {}
    for _ in range(64):
        if name not in connections:
            connections[name] = gate.Connectivity(modules[name], modules, cell_directions)
        driver = connections[name].driver.get(bit)
        if driver is None or driver[0] == "port":
            return None
        source, pin = driver
        if source == "assign":
            bit = pin
            continue
        kind, pins = modules[name].instances[source]
        if kind in modules:
            name, bit = kind, pin
            continue
        if re.match(r"(DFF|SDF)", kind):
            return name, source
        through = gate.single_input(kind, cell_directions)
        if through is None:
            return None
        bit = pins[through[0]][0]
    return None


def run(inputs, out_dir, self_test):
    out_dir = os.path.abspath(out_dir)
    os.makedirs(out_dir, exist_ok=True)
    paths = gate.netlist_paths(inputs, out_dir)
    files_of = {}
    for path in paths:
        for name in gate.read_netlists([path]):
            files_of[name] = path
    modules = gate.read_netlists(paths)
    top = gate.top_module(modules)
    if top != "cce_top":
        raise gate.Failure(f"the harness drives cce_top, the netlists' top is {top}")
    cell_files = gate.cell_model_files()
    cell_directions = gate.port_directions(cell_files + list(gate.MACRO_MODELS.values()))
    gate.check_models(modules, cell_directions)

    # SELF-TEST FLOP
    # The flop behind one control output loses its D input, as a flop left
    # out of reset would stay unknown.
    edits = {}
    target = None
    if self_test:
        for output in SELF_TEST_OUTPUTS:
            found = driving_flop(modules, cell_directions, top, output)
            if found:
                target = output
                break
        if target is None:
            raise gate.Failure(f"self-test: none of {', '.join(SELF_TEST_OUTPUTS)} is driven by a flop")
        module, flop = found
        edits[module] = lambda text: gate.set_pin(text, flop, "D", "")
        print(f"self-test: {target} is driven by {module}/{flop}, whose D input is left open")

    # SIMULATION
    seq_cells = set(gate.port_directions([path for path in cell_files if "_SEQ_" in path]))
    flop_names = gate.delayed_flops()
    sources = cell_files + [gate.FLOP_MODELS] + list(gate.MACRO_MODELS.values())
    for name, path in files_of.items():
        prepared = os.path.join(out_dir, f"{name}.sim.v")
        sources.append(gate.prepare(path, prepared, seq_cells, flop_names, edits.get(name)))
    started = time.time()
    image = gate.iverilog(sources + [HARNESS], "reset_tb", out_dir)
    output = gate.vvp(image, out_dir)
    print(output.rstrip())
    print(f"{top}: {time.time() - started:.0f} s")
    results = re.findall(r"^RESULT (PASS|FAIL)", output, re.M)
    if len(results) != 1:
        raise gate.Failure("the simulation gave no result")
    return results[0], output, target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("inputs", nargs="+", help="netlists (.v) or databases (.odb) of cce_top and its blocks")
    parser.add_argument("--out", help="run folder")
    parser.add_argument("--self-test", action="store_true", help="leave one control flop unknown and expect a failure")
    args = parser.parse_args()

    out_dir = args.out or os.path.join(gate.ROOT, "build", "gate", f"cce_top-reset{'-self-test' if args.self_test else ''}")
    try:
        result, output, target = run(args.inputs, out_dir, args.self_test)
    except gate.Failure as error:
        gate.fail(str(error))

    if args.self_test:
        if re.search(rf"^FAIL {target} unknown", output, re.M):
            print(f"PASS self-test: {target} was found unknown")
            return
        gate.fail(f"self-test: {target} was not found unknown")
    if result != "PASS":
        gate.fail("reset: a control output is unknown or high in reset")
    print("PASS reset: every control output known after reset")


if __name__ == "__main__":
    main()
