#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

project = Path(__file__).resolve().parent.parent
corner_patterns = {"slow": re.compile(r"slow|ss|max|wc", re.I), "fast": re.compile(r"fast|ff|min|bc", re.I)}
processes = {"slow": "SS", "fast": "FF"}

parser = argparse.ArgumentParser(prog="flat_sta.py")
parser.add_argument("--slice-netlist", default="build/slice/final.v")
parser.add_argument("--top-netlist", default="build/top/final.v")
parser.add_argument("--slice-run", default="build/signoff/slc_slice")
parser.add_argument("--top-run", default="build/signoff/slc_quad")
parser.add_argument("--slice-spef", action="append", default=[], metavar="CORNER=FILE")
parser.add_argument("--top-spef", action="append", default=[], metavar="CORNER=FILE")
parser.add_argument("--no-spef", action="store_true",
                    help="development only: no parasitics, so the slack is no sign-off figure")
parser.add_argument("--ideal-clocks", action="store_true",
                    help="development only, for a layout without clock trees: clocks stay ideal")
parser.add_argument("--modes", default="func,shift")
parser.add_argument("--corners", default="slow,fast")
parser.add_argument("--sdc", default="constraints/slc_quad.sdc")
parser.add_argument("--func-sdc", default="constraints/slc_quad_func.sdc",
                    help="read after --sdc in the functional mode alone")
parser.add_argument("--top", default="slc_quad")
parser.add_argument("--slice", default="slc_slice")
parser.add_argument("--out", default="build/checks/flat_sta")
parser.add_argument("--jobs", type=int, default=4)
arguments = parser.parse_args()
os.chdir(project)
modes = arguments.modes.split(",")
corners = arguments.corners.split(",")
for corner in corners:
    if corner not in processes:
        sys.exit(f"FAIL unknown corner {corner}")


def spef_for(level, run, overrides, corner):
    for override in overrides:
        name, _, path = override.partition("=")
        if name == corner:
            return path
    folder = Path(run) / "parasitics"
    found = [path for path in sorted(folder.glob("*.spef")) if corner_patterns[corner].search(path.stem)]
    if len(found) != 1:
        sys.exit(f"FAIL no single {corner} SPEF in {folder} (found {[str(path) for path in found]}); "
                 f"name it with --{level}-spef {corner}=FILE")
    return str(found[0])


for path in (arguments.slice_netlist, arguments.top_netlist, arguments.sdc, arguments.func_sdc):
    if not Path(path).is_file():
        sys.exit(f"FAIL cannot read {path}")
parasitics = {}
for corner in corners:
    if arguments.no_spef:
        parasitics[corner] = ("none", "none")
    else:
        parasitics[corner] = (spef_for("top", arguments.top_run, arguments.top_spef, corner),
                              spef_for("slice", arguments.slice_run, arguments.slice_spef, corner))
        for path in parasitics[corner]:
            if not Path(path).is_file():
                sys.exit(f"FAIL cannot read {path}")
if arguments.no_spef or arguments.ideal_clocks:
    print("DEVELOPMENT ONLY: no parasitics or no clock trees, so no figure below is a sign-off figure")

out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)

# The kit's clock gates time the falling CLK to GCLK arc only when (ENA) + (!ENA * SE). With SE held at 1 in the
# shift mode that condition is true, and this OpenSTA then drops the unconditional arc that carries the rising
# edge, so no register behind a gate is clocked. The sessions read copies of the sequential libraries without
# that condition, as the sign-off timing does.
if "FLOW_HOME" not in os.environ:
    sys.exit("FAIL FLOW_HOME is not set")
gate_condition = 'when : "(ENA) + (!ENA * SE)";'
kit_libraries = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
liberty = out / "liberty"
liberty.mkdir(exist_ok=True)
for corner in corners:
    for threshold in ("LVT", "RVT", "SLVT"):
        name = f"asap7sc7p5t_SEQ_{threshold}_{processes[corner]}_nldm_220123.lib"
        if not (kit_libraries / name).is_file():
            sys.exit(f"FAIL cannot read {kit_libraries / name}")
        lines = (kit_libraries / name).read_text().split("\n")
        gates = sum("clock_gating_integrated_cell" in line for line in lines)
        edited = 0
        for index in range(1, len(lines)):
            if lines[index].strip() == gate_condition and lines[index - 1].strip() == "timing_type : combinational_fall;":
                lines[index] = ""
                edited += 1
        if not gates or edited != gates:
            sys.exit(f"FAIL {kit_libraries / name}: {edited} clock gate conditions found for {gates} clock gates")
        (liberty / name).write_text("\n".join(lines))


# Port budgets stand against a reference register: the one that the quad's sign-off picked, nearest
# the mean clock arrival of the top's own registers, with the slices read as blocks. Read flat, the
# same rule would also count the slices' flops, which land 40 ps after the top's mean by design and
# sit deeper in their trees, and would move every budget about 130 ps later (run top-16). Flat timing
# therefore reads the sign-off run's reference register for each clock, mode and corner, and times
# the same budgets against it; a missing run or clock fails.
def references(mode, corner):
    table = Path(arguments.top_run) / "timing" / mode / processes[corner] / "sta.tsv"
    if not table.is_file():
        sys.exit(f"FAIL cannot read {table}: flat timing takes its reference registers from the quad's sign-off run")
    found = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference":
            if len(fields) != 4:
                sys.exit(f"FAIL unparsed reference line in {table}: {line}")
            found[fields[1]] = fields[2]
    if not found:
        sys.exit(f"FAIL no reference register in {table}")
    return found


def reference_sdc(path, mode, corner):
    text = Path(path).read_text()
    clocks = set(re.findall(r"\[at_mean_arrival\s+(\S+)\]", text))
    if "at_mean_arrival" in re.sub(r"\[at_mean_arrival\s+\S+\]", "", text):
        sys.exit(f"FAIL {path}: at_mean_arrival in a form that flat timing does not read")
    found = references(mode, corner)
    for clock in sorted(clocks):
        if clock not in found:
            sys.exit(f"FAIL the sign-off run names no reference register for {clock} in {mode} at {processes[corner]}")
    copy = out / f"{mode}_{corner}_{Path(path).name}"
    copy.write_text(re.sub(r"\[at_mean_arrival\s+(\S+)\]", r"[flat_reference \1]", text))
    return str(copy), {clock: found[clock] for clock in clocks}


def session(mode, corner):
    name = f"{mode}_{corner}"
    sdc_files = []
    chosen = {}
    for path in [arguments.sdc] + ([arguments.func_sdc] if mode == "func" else []):
        copy, clocks = reference_sdc(path, mode, corner)
        sdc_files.append(copy)
        chosen.update(clocks)
    summary = out / f"{name}.summary"
    summary.unlink(missing_ok=True)
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_SUMMARY=str(summary),
                       FLAT_PATHS=str(out / name),
                       FLAT_SDC=" ".join(sdc_files),
                       FLAT_REFERENCES=" ".join(f"{clock} {{{pin}}}" for clock, pin in sorted(chosen.items())),
                       FLAT_TOP=arguments.top,
                       FLAT_SLICE=arguments.slice, FLAT_SLICE_NETLIST=arguments.slice_netlist,
                       FLAT_TOP_NETLIST=arguments.top_netlist, FLAT_LIBERTY=str(liberty),
                       FLAT_TOP_SPEF=parasitics[corner][0],
                       FLAT_SLICE_SPEF=parasitics[corner][1], FLAT_CLOCK_TREE="0" if arguments.ideal_clocks else "1")
    with open(out / f"{name}.log", "w") as log:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/flat_sta.tcl"],
                                env=environment, stdout=log, stderr=subprocess.STDOUT)
    figures = {}
    if summary.is_file():
        for line in summary.read_text().splitlines():
            key, _, value = line.partition(" ")
            figures[key] = value
    return name, result.returncode, figures


with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    results = list(pool.map(lambda pair: session(*pair), [(mode, corner) for mode in modes for corner in corners]))

failed = []
print(f"{'mode/corner':<12} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>11}  check_setup  (ps)")
for name, code, figures in results:
    keys = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "check_setup", "accepted", "setup_paths",
            "hold_paths", "done")
    if code != 0 or any(key not in figures for key in keys):
        reason = figures.get("error", f"exit {code}, summary incomplete")
        print(f"{name:<12} FAIL {reason} (log {out / name}.log)")
        failed.append(f"{name}: {reason}")
        continue
    values = [float(figures[key]) for key in keys[:4]]
    unclean, _, first_problem = figures["check_setup"].partition(" ")
    unclean = int(unclean)
    print(f"{name:<12} {values[0]:>10.2f} {values[1]:>11.2f} {values[2]:>10.2f} {values[3]:>11.2f}  "
          f"{'clean' if not unclean else f'{unclean} lines'}")
    classes = [entry.partition("=") for entry in figures["accepted"].split()]
    print(f"{'':<12} accepted unconstrained endpoints: "
          + ", ".join(f"{label} {count}" for label, _, count in classes))
    for check, slack in (("setup", values[0]), ("hold", values[2])):
        if slack < 0:
            failed.append(f"{name}: {check} slack {slack:.2f} ps")
    if not arguments.no_spef:
        count, _, examples = figures.get("unannotated", "missing").partition(" ")
        if count != "0":
            failed.append(f"{name}: loaded nets without parasitics: {count} {examples}")
    if unclean:
        failed.append(f"{name}: check_setup is not clean: {first_problem} (see {out / name}.log)")
print(f"5 worst paths of each: {out}/MODE_CORNER_setup.rpt and _hold.rpt")
if arguments.no_spef or arguments.ideal_clocks:
    print("DEVELOPMENT ONLY: not a sign-off figure")
for line in failed:
    print(f"FAIL {line}")
if failed:
    sys.exit(1)
print("flat timing pass")
