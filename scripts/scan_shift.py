#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIOD_NS = 10
MARGIN = 16
SNAPSHOTS = 8

LEVELS = {
    "slice": {
        "netlists": ["build/slice/final.v"],
        "chains": "build/slice/scan_chains.json",
    },
    "top": {
        "netlists": ["build/slice/final.v", "build/top/final.v"],
        "chains": "build/top/scan_chains.json",
    },
}

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
RESET_PORT = re.compile(r"(^|_)t?rst_n$|(^|_)reset_n$")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFF")
OTHER_SEQUENTIAL = re.compile(r"^(SDFL|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BENIGN_COMPILE = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")
BENIGN_SIMULATION = re.compile(r"^tb\.v:\d+: \$finish called at")
THRESHOLD = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")


class SetupError(Exception):
    pass


def key(name):
    return name.replace("\\", "")


def verilog_name(name):
    if SIMPLE_NAME.match(name):
        return name
    return "\\" + name + " "


# netlist reading

COMMENT = re.compile(r"(\\\S+)|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
MODULE = re.compile(r"\bmodule\s+(\\\S+|[\w$]+)\s*(#\s*\(.*?\)\s*)?(\((.*?)\))?\s*;(.*?)\bendmodule\b", re.S)
DECLARATION = re.compile(r"^(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)$", re.S)
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
KEYWORDS = {"wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam", "specify", "logic", "always", "initial", "genvar", "integer"}


def strip_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def parse_ports(text, ports):
    match = DECLARATION.match(text.strip())
    if not match:
        return
    direction, msb, lsb, names = match.groups()
    for name in names.split(","):
        name = strip_name(name)
        if name:
            ports[name] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))


def read_netlist(path):
    text = COMMENT.sub(lambda match: match.group(1) or " ", path.read_text())
    modules = {}
    for match in MODULE.finditer(text):
        name = strip_name(match.group(1))
        header = match.group(4) or ""
        body = match.group(5)
        ports = {}
        instances = []
        if re.search(r"\b(input|output|inout)\b", header):
            direction = None
            for item in re.split(r",(?![^\[]*\])", header):
                item = item.strip()
                found = re.match(r"(input|output|inout)\b", item)
                if found:
                    direction = found.group(1)
                    parse_ports(item, ports)
                elif direction:
                    parse_ports(f"{direction} {item}", ports)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout"):
                parse_ports(statement, ports)
                continue
            if word in KEYWORDS or word.startswith("`"):
                continue
            instance = INSTANCE.match(statement)
            if instance:
                instances.append((strip_name(instance.group(1)), strip_name(instance.group(2))))
        modules[name] = {"ports": ports, "instances": instances, "file": path, "span": match.span()}
    return modules


def port_bits(ports):
    bits = set()
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            bits.add((name, direction))
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits.add((f"{name}[{index}]", direction))
    return dict(bits)


# cell models

def kit_models(kit_dir):
    modules = {}
    primitives = {}
    for file_name in KIT_FILES:
        path = kit_dir / file_name
        if not path.exists():
            raise SetupError(f"cell model file missing: {path}")
        text = path.read_text()
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"\bmodule\s+(\w+).*?\bendmodule\b", text, re.S):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


def local_model_names(paths):
    names = {}
    for path in paths:
        for match in re.finditer(r"\bmodule\s+(\w+)", path.read_text()):
            names[match.group(1)] = path
    return names


# The clock tree is made of zero-delay buffers here, so a flop one buffer deeper would sample
# its neighbour's new value and a chain would lose a bit. Flip-flop outputs therefore change one
# step (10 ps) after the clock edge. Hold is left to timing analysis.
def delayed_outputs(head):
    outputs = set(re.sub(r"\s", "", ",".join(re.findall(r"\boutput\s+([^;]*);", head))).split(","))

    def delay(match):
        if match.group(3) not in outputs:
            return match.group(0)
        return f"{match.group(1)}{match.group(2)} #0.01 ({match.group(3)},"
    return re.sub(r"^(\s*)(buf|not)\s*\((\w+),", delay, head, flags=re.M)


# Icarus ties the delayed_* nets of the kit models to their pins only through $setuphold, and
# evaluating the timing-check gates as well doubles the run time. The timing
# section is cut and each delayed net is assigned from its pin, which is what Icarus does itself.
def functional_model(text):
    head, mark, _ = text.partition("// Timing")
    if not mark:
        return text
    if re.match(r"module\s+(DFF|SDF)", head):
        head = delayed_outputs(head)
    ports = set(re.sub(r"\s", "", ",".join(re.findall(r"\binput\s+([^;]*);", head))).split(","))
    delayed = sorted(set(re.findall(r"\bdelayed_(\w+)\b", head)) & ports)
    assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
    return head.rstrip() + "\n\n" + assigns + "endmodule"


def write_cell_models(cell_types, kit_dir, path, exact):
    modules, primitives = kit_models(kit_dir)
    found = []
    missing = []
    for cell in sorted(cell_types):
        if cell in modules:
            found.append(modules[cell] if exact else functional_model(modules[cell]))
            continue

        # the kit ships behavioural models of the RVT cells only, so L and SL cells take the RVT text
        threshold = THRESHOLD.match(cell)
        rvt = threshold.group(1) + "R" if threshold else None
        if rvt in modules:
            text = re.sub(r"\bmodule\s+" + rvt + r"\b", "module " + cell, modules[rvt], count=1)
            found.append(text if exact else functional_model(text))
        else:
            missing.append(cell)
    with open(path, "w") as output:
        output.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            output.write(text + "\n\n")
        for text in found:
            output.write("`celldefine\n" + text + "\n`endcelldefine\n\n")
    return missing


# design

def load_design(netlist_paths, design, sram_models, out_dir):
    definitions = {}
    for path in netlist_paths:
        for name, module in read_netlist(path).items():
            definitions.setdefault(name, []).append(module)

    # a module defined twice is accepted only when every other copy is an empty stub
    modules = {}
    dropped = {}
    for name, copies in definitions.items():
        full = [module for module in copies if module["instances"]]
        if len(full) > 1:
            raise SetupError(f"module {name} is defined in more than one netlist: {', '.join(str(m['file']) for m in full)}")
        if name in sram_models and not full:
            for module in copies:
                dropped.setdefault(module["file"], []).append(module["span"])
            continue
        keep = full[0] if full else copies[0]
        modules[name] = keep
        for module in copies:
            if module is not keep:
                dropped.setdefault(module["file"], []).append(module["span"])
    if design not in modules:
        raise SetupError(f"design {design} is not defined in {', '.join(map(str, netlist_paths))}")

    sources = []
    for path in netlist_paths:
        if path not in dropped:
            sources.append(path)
            continue
        text = COMMENT.sub(lambda match: match.group(1) or " ", path.read_text())
        for start, end in sorted(dropped[path], reverse=True):
            text = text[:start] + text[end:]
        copy = out_dir / (path.parent.name + "_" + path.name)
        copy.write_text(text)
        sources.append(copy)

    leaves = []

    def walk(module_name, prefix):
        for cell, name in modules[module_name]["instances"]:
            path = prefix + [name]
            if cell in modules:
                walk(cell, path)
            else:
                leaves.append((cell, path))

    walk(design, [])
    return modules, leaves, sources


def check_chain_file(chains_doc, design_ports, design):
    problems = []
    chains = chains_doc.get("chains")
    if not isinstance(chains, list) or not chains:
        raise SetupError("chain file holds no chains")
    seen = set()
    for chain in chains:
        for field in ("index", "clock", "scan_in", "scan_out", "flops"):
            if field not in chain:
                raise SetupError(f"chain record without '{field}': {json.dumps(chain)[:120]}")
        index = chain["index"]
        if index in seen:
            problems.append(f"chain {index} is listed twice")
        seen.add(index)
        through = chain.get("through")
        if through and not all(key(flop).startswith(key(through) + "/") for flop in chain["flops"]):
            problems.append(f"chain {index}: not every flop lies inside {through}")
        if "length" in chain and chain["length"] != len(chain["flops"]):
            problems.append(f"chain {index}: length field {chain['length']} but {len(chain['flops'])} flops listed")
        for field, direction in (("scan_in", "input"), ("scan_out", "output")):
            if design_ports.get(chain[field]) != direction:
                problems.append(f"chain {index}: {chain[field]} is not an {direction} port of {design}")
        if design_ports.get(chain["clock"]) != "input":
            problems.append(f"chain {index}: clock {chain['clock']} is not an input port of {design}")
    used_outputs = {chain["scan_out"] for chain in chains}
    for bit, direction in sorted(design_ports.items()):
        if direction == "output" and bit.startswith("scan_out") and bit not in used_outputs:
            problems.append(f"no chain in the chain file for port {bit}")
    return problems


def check_membership(chains, leaves):
    problems = []
    by_key = {}
    for cell, path in leaves:
        by_key["/".join(key(part) for part in path)] = (cell, path)
    owner = {}
    for chain in chains:
        for flop in chain["flops"]:
            flop_key = key(flop)
            if flop_key in owner:
                problems.append(f"{flop} is in chain {owner[flop_key]} and chain {chain['index']}")
                continue
            owner[flop_key] = chain["index"]
            if flop_key not in by_key:
                problems.append(f"chain {chain['index']}: {flop} is not in the netlist")
            elif not SCAN_FLOP.match(by_key[flop_key][0]):
                problems.append(f"chain {chain['index']}: {flop} is a {by_key[flop_key][0]}, not a scan flop")
    unchained = [name for name, (cell, _) in by_key.items() if SCAN_FLOP.match(cell) and name not in owner]
    for name in sorted(unchained):
        problems.append(f"scan flop {name} ({by_key[name][0]}) is on no chain")
    return problems, by_key


# testbench

def hierarchical(path, pin):
    return "dut." + ".".join(verilog_name(part) for part in path) + "." + pin


def write_testbench(path, design, design_module, chains, flop_paths, cycles, snapshot_cycles, reset_release):
    ports = design_module["ports"]
    scan_inputs = {chain["scan_in"]: position for position, chain in enumerate(chains)}
    clocks = sorted({chain["clock"] for chain in chains})
    count = len(chains)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    drives = []
    for name, (direction, msb, lsb) in sorted(ports.items()):
        width = "" if msb is None else f"[{msb}:{lsb}] "
        signal = verilog_name(name)
        connections.append(f"    .{signal}({signal})")
        if direction != "input":
            lines.append(f"  wire {width}{signal};")
            continue
        if any(bit == name or bit.startswith(name + "[") for bit in scan_inputs):
            lines.append(f"  wire {width}{signal};")
            bits = [name] if msb is None else [f"{name}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]
            for bit in bits:
                target = signal if msb is None else f"{signal}[{bit[len(name) + 1:-1]}]"
                source = f"stimulus[{scan_inputs[bit]}]" if bit in scan_inputs else "1'b0"
                drives.append(f"  assign {target} = {source};")
            continue
        if name in clocks or name in ("scan_en", "test_mode"):
            value = "1'b0" if name in clocks else "1'b1"
        elif RESET_PORT.search(name):
            value = "1'b0"
        else:
            value = "'0"
        lines.append(f"  reg {width}{signal} = {value};")
    lines += ["", f"  reg [{count - 1}:0] stimulus = '0;", f"  reg [{count - 1}:0] pattern [0:{cycles - 1}];", f"  wire [{count - 1}:0] response;", ""]
    lines += drives
    for position, chain in enumerate(chains):
        out = chain["scan_out"]
        base, _, index = out.partition("[")
        target = verilog_name(base) + (f"[{index}" if index else "")
        lines.append(f"  assign response[{position}] = {target};")
    lines.append("")
    for position, chain in enumerate(chains):
        length = len(chain["flops"])
        lines.append(f"  wire [{max(length, 1) - 1}:0] state_{position};")
        if not length:
            lines.append(f"  assign state_{position} = 1'b0;")
        for order, flop in enumerate(chain["flops"]):
            source = hierarchical(flop_paths[key(flop)], "QN") if key(flop) in flop_paths else "1'bx"
            lines.append(f"  assign state_{position}[{order}] = {source};")
    lines.append("")
    lines.append(f"  {verilog_name(design)} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    for clock in clocks:
        lines.append(f"  always #{PERIOD_NS // 2} {verilog_name(clock)} = ~{verilog_name(clock)};")
    lines += [
        "",
        "  integer cycle;",
        "  integer response_file;",
        "  integer state_file;",
        "",
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        '    response_file = $fopen("response.txt", "w");',
        '    state_file = $fopen("state.txt", "w");',
        "    for (cycle = 0; cycle <= " + str(cycles) + "; cycle = cycle + 1) begin",
        '      $fdisplay(response_file, "%b", response);',
    ]

    # resets stay asserted through the first half and are released while data are in flight
    resets = [name for name, (direction, _, _) in ports.items() if direction == "input" and RESET_PORT.search(name)]
    if resets and reset_release is not None:
        lines.append(f"      if (cycle == {reset_release}) begin")
        for name in sorted(resets):
            lines.append(f"        {verilog_name(name)} = 1'b1;")
        lines.append("      end")
    lines.append(f"      if (cycle >= {snapshot_cycles[0]} && cycle <= {snapshot_cycles[-1]}) begin")
    for position in range(count):
        lines.append(f'        $fdisplay(state_file, "%0d {position} %b", cycle, state_{position});')
    lines += [
        "      end",
        f"      if (cycle < {cycles}) stimulus = pattern[cycle];",
        f"      #{PERIOD_NS};",
        "    end",
        '    $fdisplay(response_file, "end");',
        "    $fclose(response_file);",
        "    $fclose(state_file);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))
    return resets


# checking

def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def analyse(chain, stimulus, response, flush):
    expected_length = len(chain["flops"])
    cycles = len(stimulus)
    inverted = invert(stimulus)
    found = []
    for delay in range(0, flush + 1):
        window = response[delay:cycles + 1]
        for parity, source in ((0, stimulus), (1, inverted)):
            if window == source[:cycles + 1 - delay]:
                found.append((delay, parity))
    source = inverted if expected_length % 2 else stimulus
    first_bad = None
    for cycle in range(expected_length, cycles + 1):
        if response[cycle] != source[cycle - expected_length]:
            first_bad = cycle
            break
    unknown = sum(1 for bit in response if bit not in "01")
    return found, first_bad, unknown


def check_states(chain, stimulus, states):
    wrong = []
    for cycle, bits in states:
        bits = bits[::-1]
        for order, flop in enumerate(chain["flops"]):
            expected = stimulus[cycle - 1 - order]
            if order % 2 == 0:
                expected = invert(expected)
            if bits[order] != expected:
                wrong.append((order, cycle, flop, bits[order], expected))
    return wrong


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    parser.add_argument("--level", choices=sorted(LEVELS))
    parser.add_argument("--netlist", action="append", help="netlist file, repeat for several (default: the level's final netlists)")
    parser.add_argument("--chains", help="chain file (default: the level's scan_chains.json)")
    parser.add_argument("--out", help="build folder (default: build/scan_sim/<level>)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--resets", choices=("release", "asserted"), default="release",
                        help="release the resets halfway through the shift, or hold them asserted")
    parser.add_argument("--exact-models", action="store_true", help="compile the kit's cell models with their timing sections (much slower)")
    parser.add_argument("--timeout", type=int, default=3600, help="simulation time limit in seconds")
    args = parser.parse_args()

    if not args.level and not (args.netlist and args.chains):
        parser.error("give --level, or --netlist and --chains")
    level = LEVELS.get(args.level, {})
    netlists = [Path(name) for name in (args.netlist or level["netlists"])]
    chains_path = Path(args.chains or level["chains"])
    out_name = args.level or chains_path.stem
    out_dir = Path(args.out) if args.out else ROOT / "build" / "scan_sim" / out_name
    out_dir = out_dir.resolve()
    netlists = [(path if path.is_absolute() else Path.cwd() / path).resolve() for path in netlists]
    chains_path = (chains_path if chains_path.is_absolute() else Path.cwd() / chains_path).resolve()
    started = time.time()

    report = []
    try:
        result = run(args, netlists, chains_path, out_dir, report)
    except SetupError as error:
        report.append(f"FAIL: {error}")
        result = 2
    report.append(f"time: {time.time() - started:.0f} s, outputs in {out_dir}")
    report.append("scan shift: " + ("pass" if result == 0 else "FAIL"))
    text = "\n".join(report) + "\n"
    print(text, end="")
    if out_dir.is_dir():
        (out_dir / "report.txt").write_text(text)
    return result


def run(args, netlists, chains_path, out_dir, report):
    absent = [str(path) for path in netlists + [chains_path] if not path.exists()]
    if absent:
        raise SetupError(f"missing input: {', '.join(absent)}")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SetupError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    kit_dir = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    out_dir.mkdir(parents=True, exist_ok=True)
    for stale in ("response.txt", "state.txt", "sim.vvp", "report.txt"):
        (out_dir / stale).unlink(missing_ok=True)

    chains_doc = json.loads(chains_path.read_text())
    design = chains_doc.get("design")
    if not design:
        raise SetupError(f"{chains_path} names no design")
    chains = sorted(chains_doc["chains"], key=lambda chain: chain.get("index", -1))

    sram_paths = sorted((ROOT / "model" / "sram").glob("*.sv"))
    local_paths = sorted((ROOT / "tb" / "scan").glob("*_model.v"))
    sram_models = local_model_names(sram_paths)
    local_models = local_model_names(local_paths)

    modules, leaves, sources = load_design(netlists, design, set(sram_models) | set(local_models), out_dir)
    design_module = modules[design]
    design_ports = port_bits(design_module["ports"])
    problems = check_chain_file(chains_doc, design_ports, design)
    membership, flop_paths = check_membership(chains, leaves)
    problems += membership
    flop_paths = {name: path for name, (cell, path) in flop_paths.items()}

    cell_types = {cell for cell, _ in leaves}
    library_cells = {cell for cell in cell_types if cell not in sram_models and cell not in local_models}
    missing = write_cell_models(library_cells, kit_dir, out_dir / "cells.v", args.exact_models)
    if missing:
        raise SetupError(f"no simulation model for {len(missing)} cell types: {', '.join(missing)}")
    models = [path for path in sram_paths if any(name in cell_types for name, file in sram_models.items() if file == path)]
    models += [path for path in local_paths if any(name in cell_types for name, file in local_models.items() if file == path)]

    scan_count = sum(1 for cell, _ in leaves if SCAN_FLOP.match(cell))
    gate_count = sum(1 for cell, _ in leaves if CLOCK_GATE.match(cell))
    plain = sorted(("/".join(path), cell) for cell, path in leaves if PLAIN_FLOP.match(cell))
    other = sorted(("/".join(path), cell) for cell, path in leaves if OTHER_SEQUENTIAL.match(cell))
    report += [f"design {design}: {len(leaves)} cells, {scan_count} scan flops, {gate_count} clock gates, {len(chains)} chains",
              f"netlists: {', '.join(map(str, netlists))}", f"chains: {chains_path}"]
    report.append(f"flops without scan: {len(plain)}")
    report += [f"  {name} ({cell})" for name, cell in plain]
    if other:
        report.append(f"other sequential cells: {len(other)}")
        report += [f"  {name} ({cell})" for name, cell in other]

    longest = max(len(chain["flops"]) for chain in chains)
    random_cycles = longest + MARGIN
    flush = longest + MARGIN
    cycles = random_cycles + flush
    stimulus = []
    for chain in chains:
        generator = random.Random(args.seed * 1000003 + chain["index"])
        bits = "".join(generator.choice("01") for _ in range(random_cycles))
        bits += "".join("01"[cycle % 2] for cycle in range(flush))
        stimulus.append(bits)
    with open(out_dir / "pattern.txt", "w") as output:
        for cycle in range(cycles):
            output.write("".join(stimulus[position][cycle] for position in reversed(range(len(chains)))) + "\n")

    snapshot_cycles = list(range(random_cycles - SNAPSHOTS + 1, random_cycles + 1))
    release = cycles // 2 if args.resets == "release" else None
    resets = write_testbench(out_dir / "tb.v", design, design_module, chains, flop_paths, cycles, snapshot_cycles, release)
    held = "released at cycle %d" % release if release is not None else "held asserted"
    report.append(f"shift: {cycles} cycles at {PERIOD_NS} ns ({random_cycles} random, {flush} alternating), "
                  f"scan_en and test_mode 1, resets {', '.join(sorted(resets)) or 'none'} {held}")

    compile_started = time.time()
    command = ["iverilog", "-g2012", "-o", "sim.vvp", "-s", "scan_shift_tb", "tb.v", "cells.v"] + [str(path) for path in sources + models]
    compiled = subprocess.run(command, cwd=out_dir, capture_output=True, text=True)
    (out_dir / "compile.log").write_text(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    unexpected = [line for line in (compiled.stdout + compiled.stderr).splitlines() if line.strip() and not BENIGN_COMPILE.search(line)]
    if compiled.returncode != 0 or not (out_dir / "sim.vvp").exists():
        report.append(f"FAIL: compile error (iverilog exit {compiled.returncode}), see {out_dir / 'compile.log'}")
        report += ["  " + line for line in unexpected[:20]]
        return 1

    # a width mismatch or an undriven port shows up only as a warning
    if unexpected:
        report.append(f"FAIL: {len(unexpected)} unexpected compiler messages, see {out_dir / 'compile.log'}")
        report += ["  " + line for line in unexpected[:20]]
        return 1
    report.append(f"compile: {time.time() - compile_started:.0f} s")

    simulate_started = time.time()
    try:
        simulated = subprocess.run(["vvp", "-n", "sim.vvp"], cwd=out_dir, capture_output=True, text=True, timeout=args.timeout)
        sim_output = simulated.stdout + simulated.stderr
        sim_status = simulated.returncode
    except subprocess.TimeoutExpired as expired:
        sim_output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        sim_status = f"timeout after {args.timeout} s"
    (out_dir / "sim.log").write_text(sim_output)
    response_path = out_dir / "response.txt"
    rows = response_path.read_text().split() if response_path.exists() else []
    if sim_status != 0 or not rows or rows[-1] != "end" or len(rows) != cycles + 2:
        report.append(f"FAIL: simulation did not reach its end (status {sim_status}, {max(len(rows) - 1, 0)} of {cycles + 1} samples), see {out_dir / 'sim.log'}")
        report += ["  " + line for line in sim_output.splitlines()[-10:]]
        return 1
    unexpected = [line for line in sim_output.splitlines() if line.strip() and not BENIGN_SIMULATION.search(line)]
    if unexpected:
        report.append(f"FAIL: {len(unexpected)} unexpected simulator messages, see {out_dir / 'sim.log'}")
        report += ["  " + line for line in unexpected[:20]]
        return 1
    report.append(f"simulation: {time.time() - simulate_started:.0f} s")

    count = len(chains)
    responses = ["".join(row[count - 1 - position] for row in rows[:-1]) for position in range(count)]
    states = {position: [] for position in range(count)}
    for line in (out_dir / "state.txt").read_text().splitlines():
        cycle, position, bits = line.split()
        states[int(position)].append((int(cycle), bits))

    report.append("")
    report.append(f"{'chain':>5} {'clock':<8} {'through':<9} {'listed':>6} {'found':>6} {'inverts':>7}  result")
    for position, chain in enumerate(chains):
        length = len(chain["flops"])
        found, first_bad, unknown = analyse(chain, stimulus[position], responses[position], flush)
        wrong = check_states(chain, stimulus[position], states[position])
        found_text = ",".join(str(delay) for delay, _ in found) or "-"
        inverts = ",".join("yes" if parity else "no" for _, parity in found) or "-"
        notes = []
        if not found:
            notes.append(f"scan_out follows scan_in at no delay up to {flush}")
        elif (length, length % 2) not in found:
            notes.append(f"length or inversion differs from the {length} flops listed")
        if first_bad is not None:
            notes.append(f"first mismatch at cycle {first_bad}, {unknown} unknown samples")
        if wrong:
            order, cycle, flop, actual, expected = min(wrong)
            notes.append(f"{len(wrong)} wrong flop states, first {flop} (position {order}) = {actual} at cycle {cycle}, expected {expected}")
        result = "FAIL " + "; ".join(notes) if notes else "pass"
        if notes:
            problems.append(f"chain {chain['index']}: " + "; ".join(notes))
        report.append(f"{chain['index']:>5} {chain['clock']:<8} {chain.get('through', '-'):<9} {length:>6} {found_text:>6} {inverts:>7}  {result}")
    report.append("")
    if problems:
        report += ["FAIL: " + problem for problem in problems[:200]]
        if len(problems) > 200:
            report.append(f"FAIL: {len(problems) - 200} more problems")
        report.append(f"{len(problems)} problems")
        return 1
    report.append(f"{count} chains pass, lengths {min(len(c['flops']) for c in chains)} to {longest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
