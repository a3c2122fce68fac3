#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import re
import sys

parser = argparse.ArgumentParser(prog="cells_by_unit.py")
parser.add_argument("netlist", help="synthesized Verilog netlist of one level")
parser.add_argument("--lib", action="append", default=[], help="Liberty of a hard macro, such as the slice's own view")
parser.add_argument("--format", choices=("rst", "csv"), default="rst")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL {message}")


def open_text(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# liberty cells
cell_header = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
area_line = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
flop_line = re.compile(r"^\s*ff\s*\(")


def read_liberty(path, macro, library):
    cell = None
    depth = 0
    cell_depth = 0
    with open_text(path) as liberty:
        for line in liberty:
            if cell is None:
                match = cell_header.match(line)
                if match:
                    cell = {"name": match.group(1), "area": None, "flop": False, "macro": macro}
                    cell_depth = depth
            else:
                match = area_line.match(line)
                if match and cell["area"] is None:
                    cell["area"] = float(match.group(1))
                if flop_line.match(line):
                    cell["flop"] = True
            depth += line.count("{") - line.count("}")
            if cell is not None and depth <= cell_depth and "}" in line:
                if cell["area"] is None:
                    fail(f"{path}: cell {cell['name']} has no area")
                library.setdefault(cell["name"], cell)
                cell = None


flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    fail("FLOW_HOME is not set, so the kit's Liberty cannot be found")
nldm = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
standard_libs = sorted(
    path for path in glob.glob(os.path.join(nldm, "asap7sc7p5t_*_SS_*.lib*"))
    if re.search(r"_(RVT|LVT|SLVT)_SS_", path)
)
if not standard_libs:
    fail(f"no SS RVT, LVT or SLVT Liberty in {nldm}")

library = {}
for path in standard_libs:
    read_liberty(path, False, library)
for path in sorted(glob.glob(os.path.join(nldm, "fake*.lib"))) + arguments.lib:
    read_liberty(path, True, library)

# netlist modules
module_pattern = re.compile(r"^module\s+(\\\S+|[\w$]+)\s*\((.*?)^endmodule", re.S | re.M)
statement_pattern = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;\s*$", re.S | re.M)
keywords = {"wire", "input", "output", "inout", "reg", "assign", "module", "parameter", "localparam"}

if not os.path.isfile(arguments.netlist):
    fail(f"cannot read {arguments.netlist}: no such file")
with open(arguments.netlist) as netlist:
    text = netlist.read()

# attributes may hold parentheses, so they go before the statements are split
text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)

modules = {}
instantiated = set()
for module in module_pattern.finditer(text):
    body = module.group(2).split(";", 1)[1]
    instances = []
    for statement in statement_pattern.finditer(body):
        kind, name = statement.group(1), statement.group(2)
        if kind in keywords:
            continue
        instances.append((kind.lstrip("\\"), name.lstrip("\\").strip()))
        instantiated.add(kind.lstrip("\\"))
    modules[module.group(1).lstrip("\\")] = instances
if not modules:
    fail(f"{arguments.netlist} holds no module")

tops = [name for name in modules if name not in instantiated]
if len(tops) != 1:
    fail(f"{arguments.netlist}: expected one top module, found {len(tops)}")
top = tops[0]
own = f"{top} (own)"
anonymous = re.compile(r"^(_\d+_|\$.*)$")


def unit_of_name(name):
    if anonymous.match(name) or "." not in name:
        return None
    return name.split(".", 1)[0]


def leaf_cells(module_name, path):
    for kind, name in modules[module_name]:
        if kind in modules:
            yield from leaf_cells(kind, path + [name])
        elif kind in library:
            yield kind, path + [name]
        else:
            fail(f"cell {kind} ({'/'.join(path + [name])}) is in no Liberty read")


# A flat netlist names only flops, clock gates and macros after their unit. Its other cells are
# counted apart, because a split by connections was far from a synthesis with hierarchy kept.
top_instances = modules[top]
hierarchical = any(kind in modules for kind, _ in top_instances)
unnamed = own if hierarchical else "unnamed (flat netlist)"
labels = {}
for index, (kind, name) in enumerate(top_instances):
    if kind in modules:
        labels[index] = name.split(".", 1)[0]
    elif kind not in library:
        fail(f"cell {kind} ({name}) is in no Liberty read")
    elif library[kind]["macro"]:
        labels[index] = name.split(".", 1)[0]
    elif anonymous.match(name):
        labels[index] = unnamed
    else:
        labels[index] = unit_of_name(name) or own

# totals by unit
cells = collections.Counter()
flops = collections.Counter()
area = collections.Counter()
macros = collections.Counter()
for index, (kind, name) in enumerate(top_instances):
    unit = labels[index]
    leaves = leaf_cells(kind, [name]) if kind in modules else [(kind, [name])]
    for leaf, _ in leaves:
        cell = library[leaf]
        if cell["macro"]:
            macros[unit] += 1
            continue
        cells[unit] += 1
        area[unit] += cell["area"]
        flops[unit] += cell["flop"]

units = sorted(set(cells) | set(macros), key=lambda unit: (-cells[unit], unit))
rows = [(unit, cells[unit], flops[unit], area[unit], macros[unit]) for unit in units]
rows.append(("total", sum(cells.values()), sum(flops.values()), sum(area.values()), sum(macros.values())))
header = ("Unit", "Cells", "Flops", "Area (um2)", "Macros")

if arguments.format == "csv":
    print(",".join(header))
    for unit, count, flop_count, unit_area, macro_count in rows:
        print(f"{unit},{count},{flop_count},{unit_area:.1f},{macro_count}")
else:
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [header] + [(f"``{unit}``" if unit != "total" else "Total", f"{count:,}", f"{flop_count:,}",
                            f"{unit_area:,.0f}", f"{macro_count}" if macro_count else "")
                           for unit, count, flop_count, unit_area, macro_count in rows]:
        print(f"   * - {row[0]}")
        for value in row[1:]:
            print(f"     - {value}".rstrip())
