#!/usr/bin/env python3
"""Scan chains of a layout netlist, traced for the shift simulation.

usage: chains.py prepare NETLIST SCAN_CHAINS.rpt SETTINGS OUT_DIR
       chains.py judge OUT_DIR good|broken
"""
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import netlist as reader  # noqa: E402

MARGIN = 128

# The broken copy cuts the ring chain in its middle (SI tied low) and crosses
# two core chains there, so both a lost link and a swapped one must show
CUT_CHAIN = 15
CROSSED_CHAINS = (4, 5)
BROKEN_CHAINS = tuple(sorted((CUT_CHAIN,) + CROSSED_CHAINS))


class ChainError(Exception):
    pass


def scan_behaviour(cell, liberty):
    """How a flop's output follows SI with SE at 1: (output pin, inverts), or None."""
    info = liberty.get(cell)
    if info is None or info["ff"] is None or "SI" not in info["pins"] or "SE" not in info["pins"]:
        return None
    state, complement = info["ff"]["outputs"]
    outputs = [(pin, p["function"]) for pin, p in info["pins"].items()
               if p["direction"] == "output" and p["function"] in (state, complement)]
    if len(outputs) != 1:
        raise ChainError(f"{cell}: {len(outputs)} outputs follow its flip-flop")
    pin, function = outputs[0]
    next_state = info["ff"]["next_state"] or ""
    data = [pin for pin, p in info["pins"].items() if p["direction"] == "input" and pin not in ("SE", "SI")
            and re.search(rf"\b{pin}\b", next_state)]
    seen = set()
    for si in (False, True):
        for rest in range(1 << len(data)):
            values = {"SE": True, "SI": si}
            values.update({name: bool(rest >> i & 1) for i, name in enumerate(data)})
            seen.add((si, reader.evaluate(next_state, values)))
    if len(seen) != 2 or len({si for si, _ in seen}) != 2:
        raise ChainError(f"{cell}: the next state does not follow SI alone in shift")
    inverts = (False, True) in seen
    return pin, inverts != (function == complement)


def pass_through(cell, liberty):
    """(input, output, inverts) of a one-input cell that buffers or inverts, or None."""
    info = liberty.get(cell)
    if info is None or info["ff"] is not None:
        return None
    inputs = [pin for pin, p in info["pins"].items() if p["direction"] == "input"]
    outputs = [(pin, p["function"]) for pin, p in info["pins"].items() if p["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or not outputs[0][1]:
        return None
    low = reader.evaluate(outputs[0][1], {inputs[0]: False})
    high = reader.evaluate(outputs[0][1], {inputs[0]: True})
    if low == high:
        return None
    return inputs[0], outputs[0][0], low


def trace(netlist, liberty, masters):
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        directions = masters.get(cell, {}).get("pins", {})
        for pin, nets in pins.items():
            if directions.get(pin, "INPUT") == "INPUT":
                for net in nets:
                    loads[net].append((name, pin))
    for port, direction in netlist.ports.items():
        if direction == "output":
            loads[port].append(("PORT", port))
    for left, right in netlist.assigns:
        loads[right].append(("ASSIGN", left))

    flops = {}
    for name, (cell, _) in netlist.instances.items():
        behaviour = scan_behaviour(cell, liberty)
        if behaviour:
            flops[name] = behaviour
    through = {}

    def successors(net):
        found = []
        queue = [(net, False)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in loads[current]:
                if name == "PORT":
                    if re.fullmatch(r"scan_out\[\d+\]", pin):
                        found.append(("PORT", pin, inverted))
                    continue
                if name == "ASSIGN":
                    queue.append((pin, inverted))
                    continue
                cell, pins = netlist.instances[name]
                if name in flops and pin == "SI":
                    found.append((name, pin, inverted))
                    continue
                if cell not in through:
                    through[cell] = pass_through(cell, liberty)
                if through[cell] and through[cell][0] == pin:
                    _, output, inverts = through[cell]
                    for out_net in pins.get(output, []):
                        queue.append((out_net, inverted != inverts))
        return found

    chains = []
    index = 0
    while f"scan_in[{index}]" in netlist.ports:
        net = f"scan_in[{index}]"
        members = []
        outputs = []
        inversions = 0
        while True:
            found = successors(net)
            if len(found) != 1:
                after = members[-1] if members else f"scan_in[{index}]"
                raise ChainError(f"chain {index}: {len(found)} scan loads after {after}: {found[:4]}")
            name, pin, inverted = found[0]
            inversions += inverted
            if name == "PORT":
                if pin != f"scan_out[{index}]":
                    raise ChainError(f"chain {index} ends at {pin}")
                break
            if name in members:
                raise ChainError(f"chain {index} loops at {name}")
            members.append(name)
            output, inverts = flops[name]
            outputs.append(output)
            inversions += inverts
            nets = netlist.instances[name][1].get(output, [])
            if len(nets) != 1:
                raise ChainError(f"chain {index}: {name} has no {output} net")
            net = nets[0]
        chains.append({"flops": members, "outputs": outputs, "inverts": inversions % 2, "inversions": inversions})
        index += 1
    stitched = {name for chain in chains for name in chain["flops"]}
    loose = sorted(set(flops) - stitched)
    if loose:
        raise ChainError(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    return chains


def read_report(path):
    chains = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+first (\S+)\s+last (\S+)\s*$", line)
            if match:
                first, last = (name.replace("\\", "") for name in match.group(4, 5))
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)), first, last)
            elif not re.match(r"scan flops \d+\s*$", line):
                raise ChainError(f"{path}: cannot read {line.strip()!r}")
    return chains


def scan_input_span(text, netlist, name):
    """Where the net on the SI pin of a flop stands in the netlist text."""
    cell = netlist.instances[name][0]
    start = text.find(f" {cell} {reader.escape(name)}")
    match = re.search(r"\.SI\((\S+?)\)", text[start:text.find(";", start)]) if start >= 0 else None
    if match is None:
        raise ChainError(f"cannot find the SI pin of {name} in the netlist text")
    return start + match.start(1), start + match.end(1)


def set_scan_inputs(text, netlist, nets):
    """The netlist text with the SI pins of some flops driven by other nets."""
    edits = sorted(((*scan_input_span(text, netlist, name), net) for name, net in nets.items()), reverse=True)
    for start, end, net in edits:
        text = text[:start] + net + text[end:]
    return text


def pattern_seed(index):
    return 0x5CA0 + 97 * index


def prepare(netlist_path, report_path, settings_path, out_dir):
    out_dir = os.path.abspath(out_dir)
    os.makedirs(out_dir, exist_ok=True)
    settings = reader.read_settings(settings_path)
    netlist = reader.read_verilog(netlist_path)
    masters = reader.read_lef(reader.kit_lefs(settings))
    cells = {cell for cell, _ in netlist.instances.values()}
    unknown = sorted(cells - set(masters))
    if unknown:
        raise ChainError(f"cells with no LEF: {unknown[:5]}")
    liberty = reader.read_liberty(reader.kit_liberty(settings), cells)
    chains = trace(netlist, liberty, masters)

    # Cross-check with what the stitching wrote
    report = read_report(report_path)
    if sorted(report) != list(range(len(chains))):
        raise ChainError(f"the report lists chains {sorted(report)}, the netlist has {len(chains)}")
    for index, chain in enumerate(chains):
        _, length, first, last = report[index]
        flops = chain["flops"]
        if (length, first, last) != (len(flops), flops[0], flops[-1]):
            raise ChainError(f"chain {index}: report says {length} flops from {first} to {last}, "
                             f"netlist has {len(flops)} from {flops[0]} to {flops[-1]}")
    cores = int(settings["scan_chains_core"])
    rings = int(settings["scan_chains_ring"])
    clocks = [report[i][0] for i in range(len(chains))]
    if clocks != ["core_clk"] * cores + ["ring_clk"] * rings:
        raise ChainError(f"chain clocks {clocks} differ from {cores} on core_clk and {rings} on ring_clk")

    # Expectations and pattern seeds for the testbench
    cycles = max(len(c["flops"]) for c in chains) + MARGIN
    with open(os.path.join(out_dir, "chains.txt"), "w") as f:
        for index, chain in enumerate(chains):
            f.write(f"{index} {len(chain['flops'])} {chain['inverts']} {pattern_seed(index)}\n")
    with open(os.path.join(out_dir, "cycles.txt"), "w") as f:
        f.write(f"{cycles}\n")

    # Flop order, ports, clock and inversions, for the scan DEF check
    with open(os.path.join(out_dir, "order.txt"), "w") as f:
        for index, chain in enumerate(chains):
            f.write(f"chain {index} {clocks[index]} scan_in[{index}] scan_out[{index}] {chain['inversions']}\n")
            for name, output in zip(chain["flops"], chain["outputs"]):
                f.write(f"flop {name} SI {output}\n")

    # Broken copy
    with open(netlist_path) as f:
        text = f.read()
    middle = {i: chains[i]["flops"][len(chains[i]["flops"]) // 2] for i in BROKEN_CHAINS}
    first, second = (middle[i] for i in CROSSED_CHAINS)
    nets = {middle[CUT_CHAIN]: "1'b0",
            first: text[slice(*scan_input_span(text, netlist, second))],
            second: text[slice(*scan_input_span(text, netlist, first))]}
    broken = os.path.join(out_dir, "broken.v")
    with open(broken, "w") as f:
        f.write(set_scan_inputs(text, netlist, nets))
    with open(os.path.join(out_dir, "broken.txt"), "w") as f:
        f.write(f"SI of {middle[CUT_CHAIN]} (chain {CUT_CHAIN}) tied low, SI of {first} (chain {CROSSED_CHAINS[0]}) "
                f"and {second} (chain {CROSSED_CHAINS[1]}) swapped\n")

    # File lists
    models = reader.cell_models(settings, reader.flavours(netlist), out_dir)
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    macros = [os.path.join(root, "macros", f"{m}.v") for m in reader.tcl_list(settings, "macro_masters")]
    bench = os.path.join(root, "tests", "scan", "scan_tb.sv")
    for name, design in (("good", os.path.abspath(netlist_path)), ("broken", os.path.abspath(broken))):
        with open(os.path.join(out_dir, f"{name}.f"), "w") as f:
            f.write("\n".join(models + macros + [design, bench]) + "\n")

    for index, chain in enumerate(chains):
        print(f"chain {index:2d} {clocks[index]:8s} {len(chain['flops']):4d} flops "
              f"{chain['inversions']:4d} inversions, parity {chain['inverts']}")
    print(f"{sum(len(c['flops']) for c in chains)} scan flops on {len(chains)} chains, "
          f"{cycles} shift cycles; broken copy: " + open(os.path.join(out_dir, "broken.txt")).read().strip())


def read_run(log_path, status_path):
    with open(status_path) as f:
        status = int(f.read().strip())
    results = {}
    finished = False
    with open(log_path) as log:
        for line in log:
            match = re.match(r"SCAN chain (\d+) (PASS|FAIL)", line)
            if match:
                results[int(match.group(1))] = match.group(2)
            if re.match(r"SCAN (PASS|FAIL) \d+ of \d+ chains", line):
                finished = True
    return status, results, finished


def judge(out_dir, run):
    """The good netlist must shift on every chain; the broken copy must fail
    on exactly the chains it broke."""
    with open(os.path.join(out_dir, "chains.txt")) as f:
        count = len([line for line in f if line.strip()])
    status, results, finished = read_run(os.path.join(out_dir, f"{run}.log"), os.path.join(out_dir, f"{run}.status"))
    failing = sorted(i for i, r in results.items() if r == "FAIL")
    complete = finished and sorted(results) == list(range(count))
    if run == "good":
        ok = complete and status == 0 and not failing
        print(f"{'PASS' if ok else 'FAIL'} scan shift: exit {status}, "
              f"{sum(r == 'PASS' for r in results.values())} of {count} chains shift, failing {failing}")
    else:
        with open(os.path.join(out_dir, "broken.txt")) as f:
            what = f.read().strip()
        ok = complete and status != 0 and failing == list(BROKEN_CHAINS)
        print(f"{'PASS' if ok else 'FAIL'} scan shift on the broken copy must fail on chains {list(BROKEN_CHAINS)}: "
              f"exit {status}, failing {failing} ({what})")
    if not finished:
        print(f"chains.py: {run}.log has no closing SCAN line", file=sys.stderr)
    print(f"{int(ok)} passed, {int(not ok)} failed")
    return 0 if ok else 1


def main(argv):
    try:
        if len(argv) == 6 and argv[1] == "prepare":
            prepare(*argv[2:])
            return 0
        if len(argv) == 4 and argv[1] == "judge" and argv[3] in ("good", "broken"):
            return judge(argv[2], argv[3])
    except (ChainError, reader.ReadError, OSError, ValueError) as error:
        print(f"chains.py: {error}", file=sys.stderr)
        return 1
    print(__doc__.strip().split("\n\n")[1], file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
