import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import odb

project = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(project / "flow" / "top"))
from bumps import bump_pitch, feed_points, step  # noqa: E402

# the specification's IR power of each SRAM, in mW
sram_mw = {"fakeram_256x128": 5.0, "fakeram7_64x256": 5.0, "fakeram7_256x32": 2.0, "fakeregfile_128x64": 2.0}
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser(prog="ir_phases.py")
parser.add_argument("--odb", default="build/top/final.odb")
parser.add_argument("--top-run", default="build/signoff/slc_quad")
parser.add_argument("--slice-run", default="build/signoff/slc_slice")
parser.add_argument("--slice-master", default="slc_slice")
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--top-share-pct", type=float, default=1.8, help="the top's limit at the virus power")
parser.add_argument("--stack-limit-pct", type=float, default=3.0,
                    help="limit of the top's drop and the slice's own together, per rail at the scaled power")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--m8-m9-resistance", type=float, default=0.01, help="kohm per um, as sign-off takes it")
parser.add_argument("--development", action="store_true",
                    help="uniform made-up power in place of the sign-off tables; no sign-off figure")
parser.add_argument("--cell-mw", type=float, default=0.001, help="development: power of each standard cell")
parser.add_argument("--slice-mw", type=float, default=40.0, help="development: power of each slice copy")
parser.add_argument("--out", default="build/checks/ir_phases")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--phases-from", help="folder of an earlier run's phase logs, read in place of a new analysis")
arguments = parser.parse_args()
if arguments.phases_from and arguments.development:
    parser.error("--phases-from takes sign-off's power and cannot go with --development")
os.chdir(project)
limit_pct = arguments.top_share_pct * arguments.scale
if arguments.development:
    print("DEVELOPMENT ONLY: made-up uniform power, not a sign-off figure")


def read_table(path):
    if not Path(path).is_file():
        sys.exit(f"FAIL cannot read {path}")
    rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip() and not line.startswith("#")]
    if len(rows) < 2:
        sys.exit(f"FAIL {path} holds no instance")
    header = [name.strip().lower() for name in rows[0]]
    names = [index for index, name in enumerate(header) if name in ("instance", "inst", "name")]
    powers = [index for index, name in enumerate(header) if re.match(r"^(total|power)", name)]
    if not names or not powers:
        sys.exit(f"FAIL {path}: no instance and total power columns in header {rows[0]}")
    column = powers[0]
    unit = re.search(r"(?:_|\()(m|u|)w\)?$", header[column])
    if not unit:
        sys.exit(f"FAIL {path}: cannot tell the unit of column '{rows[0][column]}'")
    to_watts = {"m": 1e-3, "u": 1e-6, "": 1.0}[unit.group(1)]
    cells = [index for index, name in enumerate(header) if name in ("cell", "master")]
    table = {}
    for number, row in enumerate(rows[1:], start=2):
        try:
            table[row[names[0]]] = float(row[column]) * to_watts
        except (IndexError, ValueError):
            sys.exit(f"FAIL {path} line {number}: cannot read '{chr(9).join(row)}'")

        # sign-off adds each SRAM's power from the specification to the table's
        if cells and row[cells[0]] in sram_mw:
            table[row[names[0]]] += sram_mw[row[cells[0]]] * 1e-3
    print(f"{path}: {len(table)} instances, {sum(table.values()) * 1e3:.2f} mW, column '{rows[0][column]}'")
    return table


def walk(node):
    if isinstance(node, dict):
        yield node
        for value in node.values():
            yield from walk(value)
    elif isinstance(node, list):
        for value in node:
            yield from walk(value)


def figures(report, key):
    return [node[key] for node in walk(report) if isinstance(node.get(key), (int, float))]


# A sign-off report gives no supply, so it is taken from the worst drop in mV and in percent.
def read_report(path):
    if not Path(path).is_file():
        return None, f"cannot read {path}"
    report = json.load(open(path))
    millivolts = figures(report, "ir_drop_mv")
    percent = figures(report, "ir_drop_pct")
    if not millivolts or not percent:
        return None, f"{path} has no ir_drop_mv and ir_drop_pct"
    supply = max(millivolts) / max(percent) / 10.0
    if abs(supply - arguments.supply) > 0.005 * arguments.supply:
        return None, f"{path} was analysed at {supply:.3f} V, not {arguments.supply:g} V"
    return report, None


def parse_log(name, code, log):
    found = {}
    for key, pattern in (("drop", r"Worstcase IR drop\s*:\s*(\S+) V"), ("power", r"Total power\s*:\s*(\S+) W")):
        match = re.search(pattern, log)
        if match:
            found[key] = float(match.group(1))
    return name, code, found


def session(parity, rail, vsrc):
    name = f"{names[parity]}_{rail}"
    environment = dict(os.environ, IR_ODB=arguments.odb, IR_NET=rail, IR_VSRC=str(vsrc), IR_POWER=str(power_path),
                       IR_SUPPLY=str(arguments.supply), IR_RESISTANCE=str(arguments.m8_m9_resistance),
                       IR_VOLTAGES=str(out / f"{name}.voltage.csv"))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/ir_phases.tcl"],
                            env=environment, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (out / f"{name}.log").write_text(log)
    return parse_log(name, result.returncode, log)


# A translation by one pitch flips the rail of every bump position, and by two restores it,
# so the four offsets give two distinct phases.
phases = {}
for columns, rows in ((0, 0), (1, 0), (0, 1), (1, 1)):
    phases.setdefault((columns + rows) % 2, []).append(f"({columns * bump_pitch:g}, {rows * bump_pitch:g})")
names = {0: "nominal", 1: "swapped"}
for parity, shifts in phases.items():
    print(f"phase {names[parity]}: VDD where row + column is {'even' if parity == 0 else 'odd'}, "
          f"bump array shifted by {', '.join(shifts)} um")


# logs of an earlier run, checked against sign-off's total power
if arguments.phases_from:
    log_folder = Path(arguments.phases_from)
    top_report, problem = read_report(Path(arguments.top_run) / "report.json")
    if problem:
        sys.exit(f"FAIL {problem}")
    if not figures(top_report, "power_mw"):
        sys.exit(f"FAIL {arguments.top_run}/report.json has no power_mw")
    total_mw = max(figures(top_report, "power_mw"))
    print(f"phase logs from {log_folder}, virus power {total_mw:.2f} mW from {arguments.top_run}/report.json")
    results = []
    for parity in phases:
        for rail in ("VDD", "VSS"):
            name = f"{names[parity]}_{rail}"
            path = log_folder / f"{name}.log"
            results.append(parse_log(name, 0, path.read_text()) if path.is_file() else (name, "no log", {}))
else:
    # layout
    if not Path(arguments.odb).is_file():
        sys.exit(f"FAIL cannot read {arguments.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()

    # virus power of each instance, in W
    watts = {}
    if arguments.development:
        for instance in block.getInsts():
            master = instance.getMaster()
            if master.getName() == arguments.slice_master:
                watts[instance.getName()] = arguments.slice_mw * 1e-3
            elif master.getName() in sram_mw:
                watts[instance.getName()] = sram_mw[master.getName()] * 1e-3
            elif not master.isBlock() and not physical.match(master.getName()):
                watts[instance.getName()] = arguments.cell_mw * 1e-3
    else:
        table = read_table(f"{arguments.top_run}/power/instances.tsv")
        slice_total = None
        missing = []
        for instance in block.getInsts():
            # the database escapes brackets in flat names, and the table does not
            name = instance.getName()
            key = name.replace("\\", "")
            master = instance.getMaster().getName()
            if master == arguments.slice_master:
                inside = sum(value for row_name, value in table.items() if row_name.startswith(name + "/"))
                if inside:
                    watts[name] = table.get(key, 0.0) + inside
                    print(f"{name}: {watts[name] * 1e3:.2f} mW, its cells in the top's table")
                else:
                    if slice_total is None:
                        slice_total = sum(read_table(f"{arguments.slice_run}/power/instances.tsv").values())
                    watts[name] = slice_total
                    row = f"{table[key] * 1e3:.2f} mW" if key in table else "no row"
                    print(f"{name}: {slice_total * 1e3:.2f} mW from the slice run's table (top's table: {row})")
            elif master in sram_mw:
                watts[name] = max(sram_mw[master] * 1e-3, table.get(key, 0.0))
                print(f"{name}: {watts[name] * 1e3:.2f} mW (table {table.get(key, 0.0) * 1e3:.2f}, "
                      f"specification {sram_mw[master]:g})")
            elif key in table:
                watts[name] = table[key]
            elif not physical.match(master) and not instance.getMaster().isBlock():
                missing.append(name)
        if missing:
            sys.exit(f"FAIL {len(missing)} cells have no power in the table, for example {missing[:5]}")
    total_mw = sum(watts.values()) * 1e3
    print(f"virus power {total_mw:.2f} mW on {len(watts)} instances, analysed at {arguments.scale:g} times")

    out = Path(arguments.out)
    log_folder = out
    out.mkdir(parents=True, exist_ok=True)
    power_path = out / "instances.txt"
    with open(power_path, "w") as output:
        for name, value in watts.items():
            output.write(f"{{{name}}} {value * arguments.scale:.6e}\n")

    jobs = []
    for parity in phases:
        try:
            sources, bumps = feed_points(block, parity)
        except ValueError as error:
            sys.exit(f"FAIL phase {names[parity]}: {error}")
        for rail in ("VDD", "VSS"):
            vsrc = out / f"{names[parity]}_{rail}.vsrc"
            volts = arguments.supply if rail == "VDD" else 0.0
            vsrc.write_text("".join(f"{x:.3f}, {y:.3f}, {step:g}, {volts:g}\n" for x, y in sources[rail]))
            print(f"phase {names[parity]} {rail}: {bumps[rail]} bumps, {len(sources[rail])} feed points")
            jobs.append((parity, rail, vsrc))

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: session(*job), jobs))

failed = []
drops = {}
print(f"{'phase':<8} {'rail':<4} {'drop (mV)':>10} {'drop':>8} {'at 1.0x':>8}  limit {limit_pct:.2f}% at "
      f"{arguments.scale:g}x ({arguments.top_share_pct:g}% at the virus power)")
for name, code, found in results:
    if code != 0 or "drop" not in found or "power" not in found:
        status = code if isinstance(code, str) else f"exit {code}"
        print(f"{name:<13} FAIL analysis did not finish ({status}, log {log_folder / name}.log)")
        failed.append(f"{name}: no result")
        continue
    expected = total_mw * arguments.scale
    if abs(found["power"] * 1e3 - expected) > 0.005 * expected:
        failed.append(f"{name}: the grid took {found['power'] * 1e3:.2f} mW of {expected:.2f} mW")
    percent = 100.0 * found["drop"] / arguments.supply
    drops[name] = percent
    phase, rail = name.split("_")
    verdict = "pass" if percent <= limit_pct else "FAIL"
    if verdict == "FAIL":
        failed.append(f"{name}: {percent:.2f}% above {limit_pct:.2f}%")
    print(f"{phase:<8} {rail:<4} {found['drop'] * 1e3:>10.2f} {percent:>7.2f}% {percent / arguments.scale:>7.2f}%  "
          f"{verdict}")

# sign-off's own figure at the nominal phase, at the virus power
if not arguments.development:
    top_report, problem = read_report(Path(arguments.top_run) / "report.json")
    nominal = [value / arguments.scale for key, value in drops.items() if key.startswith("nominal")]
    if problem:
        failed.append(problem)
    elif nominal:
        print(f"nominal phase at 1.0x: sign-off {max(figures(top_report, 'ir_drop_pct')):.2f}%, "
              f"this script {max(nominal):.2f}%")

# The slice's own worst drop, from its pins, is added to the top's worst at every phase. The two
# worst nodes need not lie in one place, so the sum is an upper bound.
if not arguments.development:
    slice_path = Path(arguments.slice_run) / "report.json"
    slice_report, problem = read_report(slice_path)
    slice_drops = {}
    if problem:
        failed.append(problem)
    else:
        for rail in ("VDD", "VSS"):
            items = [node for node in walk(slice_report) if node.get("name") == f"drop/{rail}"]
            match = re.match(r"\s*([0-9.]+) %", str(items[0].get("text", ""))) if items else None
            if match:
                slice_drops[rail] = float(match.group(1))
            else:
                failed.append(f"{slice_path} has no figure for drop/{rail}")
        worst = max(figures(slice_report, "ir_drop_pct"))
        if slice_drops and abs(max(slice_drops.values()) - worst) > 0.001:
            failed.append(f"{slice_path}: the rails' figures {slice_drops} do not give its ir_drop_pct of {worst}")
    print(f"stacked at {arguments.scale:g}x: the top at each phase and the slice's own worst ({slice_path}), "
          f"limit {arguments.stack_limit_pct:.2f}%")
    print(f"{'phase':<8} {'rail':<4} {'top':>7} {'slice':>7} {'stack':>7}")
    for parity in phases:
        for rail in ("VDD", "VSS"):
            name = f"{names[parity]}_{rail}"
            if name not in drops or rail not in slice_drops:
                print(f"{names[parity]:<8} {rail:<4} FAIL a figure is missing")
                failed.append(f"stacked {name}: a figure is missing")
                continue
            slice_pct = slice_drops[rail] * arguments.scale
            stack = drops[name] + slice_pct
            verdict = "pass" if stack <= arguments.stack_limit_pct else "FAIL"
            if verdict == "FAIL":
                failed.append(f"stacked {name}: {stack:.2f}% above {arguments.stack_limit_pct:.2f}%")
            print(f"{names[parity]:<8} {rail:<4} {drops[name]:>6.2f}% {slice_pct:>6.2f}% {stack:>6.2f}%  {verdict}")
else:
    print("DEVELOPMENT ONLY: made-up uniform power, not a sign-off figure; no stacked figure")

for line in failed:
    print(f"FAIL {line}")
if failed:
    sys.exit(1)
print("IR drop at every phase pass" if arguments.development else "IR drop at every phase and stacked with the slice pass")
