#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_root=$root
out=$root/build/reset_xcheck
reset_ns=300
generation=5a3c7
netlists=()

while [ $# -gt 0 ]; do
  case $1 in
    --rtl-root) rtl_root=$(cd "$2" && pwd) || exit 1; shift 2 ;;
    --netlist) netlists+=("$(realpath "$2")"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    --reset-ns) reset_ns=$2; shift 2 ;;
    --generation) generation=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl-root DIR] [--netlist FILE]... [--out DIR] [--reset-ns N] [--generation HEX]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "RESET XCHECK FAILED: $*" >&2
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, the ASAP7 cell models are needed"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -f "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" ] || fail "no ASAP7 cell models in $cells"

[[ $generation =~ ^[0-9a-fA-F]{1,5}$ ]] || fail "--generation takes up to 5 hex digits"

mkdir -p "$out"
rm -f "$out"/*.log "$out"/xcheck.vvp "$out"/files.txt "$out"/power_up.vh

# a netlist replaces the RTL modules that it defines
declare -A replaced=()
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "netlist $netlist not found"
  for name in $(sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' "$netlist"); do
    replaced[$name]=1
  done
done

# RTL files from design.json, under --rtl-root if given
rtl_files=$(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json not readable"
files=()
for file in $rtl_files; do
  [ -f "$rtl_root/$file" ] || fail "$rtl_root/$file not found"
  keep=1
  for name in $(sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' "$rtl_root/$file"); do
    if [ -n "${replaced[$name]:-}" ]; then
      keep=0
    fi
  done
  if [ $keep = 1 ]; then
    files+=("$rtl_root/$file")
  fi
done
files+=("${netlists[@]}")
files+=("$root"/model/sram/*.sv)

# The kit has behavioural models for RVT cells only. Netlists also use LVT and
# SLVT cells, so the RVT models are copied under those names into the output folder.
files+=("$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v")
if [ ${#netlists[@]} -gt 0 ]; then
  mkdir -p "$out/cells"
  for model in "$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v"; do
    for flavour in L SL; do
      copy=$out/cells/$(basename "$model" .v)_$flavour.v
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$copy"
      files+=("$copy")
    done
  done
fi
files+=("$root/tb/reset_xcheck_tb.sv")
printf '%s\n' "${files[@]}" > "$out/files.txt"

# The reset generation has no reset, so the testbench gives it a power-up value: the RTL
# register itself, or in a netlist the D pins of the flops that synthesis names after it.
quad_netlist=
for netlist in "${netlists[@]}"; do
  if grep -q '^[[:space:]]*module[[:space:]]\+slc_quad\b' "$netlist"; then
    quad_netlist=$netlist
  fi
done
python3 - "$generation" "$quad_netlist" > "$out/power_up.vh" << 'EOF' || fail "no power-up value written"
import re
import sys

value = int(sys.argv[1], 16)
netlist = sys.argv[2]

if not netlist:
    targets = [("dut.generation", f"20'h{value:05x}")]
else:
    flops = {}
    module = None
    for line in open(netlist):
        header = re.match(r"\s*module\s+([^\s(]+)", line)
        if header:
            module = header.group(1)
            continue
        cell = re.match(r"\s*(\S+)\s+(\\generation\[(\d+)\]\S*)\s", line)
        if module == "slc_quad" and cell and re.search(r"DFF|SDF", cell.group(1)):
            flops.setdefault(int(cell.group(3)), []).append(cell.group(2))
    if sorted(flops) != list(range(20)) or any(len(names) != 1 for names in flops.values()):
        found = " ".join(name for names in flops.values() for name in names) or "none"
        sys.exit(f"{netlist}: slc_quad needs one flop for each bit of generation[19:0],"
                 f" found {found}")
    targets = [(f"dut.{flops[bit][0]} .D", f"1'b{value >> bit & 1}") for bit in range(20)]

print(f"localparam [19:0] POWER_UP_GENERATION = 20'h{value:05x};")
print("task power_up_hold;")
print("  begin")
for target, bits in targets:
    shown = target.replace("\\", "\\\\")
    print(f"    force {target} = {bits};")
    print(f'    $display("NOTE %0.3f ns: power-up value {bits} forced on {shown}", $realtime);')
print("  end")
print("endtask")
print("task power_up_release;")
print("  begin")
for target, bits in targets:
    print(f"    release {target};")
print("  end")
print("endtask")
EOF

# compile
iverilog -g2012 -s reset_xcheck_tb -I "$out" -o "$out/xcheck.vvp" "${files[@]}" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$out/xcheck.vvp" ]; then
  grep -v "sorry: constant selects\|sorry: ifnone" "$out/compile.log" | tail -20 >&2
  fail "compile failed (exit $status), see $out/compile.log"
fi

# simulate, with a wall-clock limit
timeout 1200 vvp -N "$out/xcheck.vvp" +reset_ns="$reset_ns" > "$out/sim.log" 2>&1
status=$?
grep -E "^(NOTE|XCHECK ERROR|RESET XCHECK)" "$out/sim.log"
if [ $status -eq 124 ]; then
  fail "simulation timed out after 1200 s, see $out/sim.log"
fi
if [ $status -ne 0 ]; then
  fail "vvp exited with $status, see $out/sim.log"
fi
if ! grep -q "^RESET XCHECK END" "$out/sim.log"; then
  fail "simulation ended before its end marker, see $out/sim.log"
fi
if grep -q "^XCHECK ERROR" "$out/sim.log" || ! grep -q "^RESET XCHECK PASS" "$out/sim.log"; then
  fail "unknown or wrong outputs after the reset, see $out/sim.log"
fi
echo "reset_xcheck: pass, log in $out/sim.log"
