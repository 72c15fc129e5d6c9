import re

from scan_shift_netlist import Design, read_headers, read_modules

REPORT_LINE = re.compile(r"^chain (\d+)\s+scan_in\[(\d+)\] -> scan_out\[(\d+)\]\s+(\d+) flops")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$|^sg13g2_dlygate")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[lh]")


class Chain:
    def __init__(self, index):
        self.index = index
        self.start = None
        self.flops = []
        self.length = 0
        self.latches = []
        self.inversions = 0
        self.segments = []
        self.error = None
        self.end = None


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = REPORT_LINE.match(line)
            if match:
                chain, scan_in, scan_out, flops = map(int, match.groups())
                if scan_in != chain or scan_out != chain:
                    raise ValueError(f"{path}: chain {chain} runs from scan_in[{scan_in}] to scan_out[{scan_out}]")
                lengths[chain] = flops
    if not lengths:
        raise ValueError(f"{path}: no chain lines")
    return lengths


def cell_definitions(model_files):
    definitions = {}
    for path in model_files:
        definitions.update(read_headers(path))
    return definitions


def trace_chain(design, index, partitions):
    chain = Chain(index)
    net = f"scan_out[{index}]"
    seen = set()
    while True:
        if net in seen:
            chain.error = f"loop at net {net}"
            return chain
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            chain.error = f"net {net} has no driver"
            return chain
        instance, pin = driver
        if instance == "port":
            chain.start = pin
            chain.flops.reverse()
            chain.latches.reverse()
            chain.segments.reverse()
            return chain
        if instance == "assign":
            net = pin
            continue
        inputs = design.inputs[instance.name]
        cell = instance.cell
        if chain.end is None:
            chain.end = "flop" if SCAN_FLOP.match(cell) else None
            if LATCH.match(cell):
                chain.end = "low latch" if "GATE_N" in inputs else "high latch"
            elif cell in partitions:
                chain.end = partitions[cell][int(pin[len("scan_out["):-1])].end if pin.startswith("scan_out[") else None
        if SCAN_FLOP.match(cell) and pin == "Q":
            chain.flops.append(instance.name)
            chain.length += 1
            net = inputs.get("SCD")
        elif LATCH.match(cell) and pin == "Q":
            chain.latches.append((instance.name, "GATE_N" in inputs))
            net = inputs.get("D")
        elif BUFFER.match(cell):
            net = inputs.get("A")
        elif INVERTER.match(cell):
            chain.inversions += 1
            net = inputs.get("A")
        elif cell in partitions and pin.startswith("scan_out["):
            segment = int(pin[len("scan_out["):-1])
            inner = partitions[cell][segment]
            if inner.error:
                chain.error = f"{instance.name}: {inner.error}"
                return chain
            chain.segments.append((instance.name, segment, inner.length))
            chain.latches.extend((f"{instance.name}/{name}", low) for name, low in reversed(inner.latches))
            chain.length += inner.length
            chain.inversions += inner.inversions
            net = inputs.get(f"scan_in[{segment}]")
        else:
            chain.error = f"net {net} is driven by {cell} {instance.name}.{pin}"
            return chain
        if net is None or net.startswith("1'b"):
            chain.error = f"{instance.name} has its scan input tied or open ({net})"
            return chain


def chain_count(module):
    span = module.ranges.get("scan_out")
    if span is None:
        raise ValueError(f"{module.name} has no scan_out bus")
    return abs(span[0] - span[1]) + 1


def trace_design(netlist, top, model_files, partition_netlists=()):
    definitions = cell_definitions(model_files)
    partitions = {}
    for path in partition_netlists:
        for name, module in read_modules(path).items():
            design = Design(module, definitions)
            partitions[name] = {k: trace_chain(design, k, {}) for k in range(chain_count(module))}
            definitions[name] = module
    modules = read_modules(netlist)
    if top not in modules:
        raise ValueError(f"{netlist} holds no module {top}")
    module = modules[top]
    design = Design(module, definitions)
    chains = {k: trace_chain(design, k, partitions) for k in range(chain_count(module))}
    return module, chains, partitions
