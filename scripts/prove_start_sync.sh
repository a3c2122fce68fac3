#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/prove_start_sync
steps=20
seconds=600
mutations=()

while [ $# -gt 0 ]; do
  case $1 in
    --mutation) mutations+=("$2"); shift 2 ;;
    --steps) steps=$2; shift 2 ;;
    --seconds) seconds=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--mutation MODE:FLOP]... [--steps N] [--seconds N] [--out DIR]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "START SYNC PROOF FAILED: $*" >&2
  exit 1
}

command -v yosys > /dev/null || fail "yosys not found"
[[ $steps =~ ^[1-9][0-9]*$ ]] || fail "--steps takes a positive number"
[[ $seconds =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "--seconds takes a number"

# the mutant as drawn: stage 2 of the start synchronizer read inverted
if [ ${#mutations[@]} -eq 0 ]; then
  mutations=("inv:u_start_sync.sync_stage2")
fi

# each mutation inverts or sticks bit 0 of one flop of the mutant copy
commands=""
for mutation in "${mutations[@]}"; do
  mode=${mutation%%:*}
  flop=${mutation#*:}
  case $mode in
    inv | const0 | const1) ;;
    *) fail "mutation mode $mode is not inv, const0 or const1" ;;
  esac
  [[ $flop =~ ^[][A-Za-z0-9_.]+$ ]] || fail "flop name $flop"
  cell="\$driver\$mutant.$flop"
  commands+="select -assert-count 1 c:$cell; "
  commands+="mutate -mode $mode -module prove_start_sync -cell $cell -port Q -portbit 0; "
done

mkdir -p "$out" && out=$(cd "$out" && pwd) || fail "no output folder $out"
log=$out/prove.log
rm -f "$log" "$out/start_reached.log"

files=(
  rtl/common/slc_sync.sv
  rtl/common/slc_mbist.sv
  rtl/top/slc_quad_async_reset_sync.sv
  rtl/top/slc_quad_bist.sv
  scripts/prove_start_sync.sv
)

cd "$root" || fail "no $root"

# Every flop is sampled on a global step by clk2fflogic, so that jtag_trst_n may clear the
# TAP reset synchronizer between clk edges, as it does in the chip.
timeout "$seconds" yosys -q -l "$log" -p "
  read_slang ${files[*]} --top prove_start_sync
  proc
  flatten
  $commands
  opt_clean
  chformal -lower
  select -assert-count 2 t:\$assert
  select -assert-count 1 t:\$assume
  clk2fflogic
  opt_clean
  sat -tempinduct -prove-asserts -set-assumes -maxsteps $steps -show-inputs -show corresponding -show outputs_equal -verify
  tee -o $out/start_reached.log sat -seq 3 -set-assumes -set-at 3 original_start 1 -set-at 3 mutant_start 1 -show-inputs
" > /dev/null 2>&1
status=$?

# a counterexample, no induction within the steps, a time-out or any other error fails
if [ $status -eq 124 ]; then
  fail "undecided after $seconds s, see $log"
fi
if grep -q "model found for base case: FAIL" "$log"; then
  fail "counterexample in $(grep -c '^\[base case' "$log") steps from corresponding states, see $log"
fi
if grep -q "Reached maximum number of time steps" "$log"; then
  fail "undecided, no induction within $steps steps, see $log"
fi
if [ $status -ne 0 ]; then
  grep -m 1 "ERROR" "$log" >&2
  fail "yosys exit $status, see $log"
fi
grep -q "Induction step proven: SUCCESS" "$log" || fail "no induction result in $log"

# A contradictory assumption would prove anything, so a start must be reachable in both copies
# from corresponding states.
grep -q "SAT solving finished - model found" "$out/start_reached.log" ||
  fail "no start reachable from corresponding states, see $out/start_reached.log"

proved_at=$(grep -c "^Base case for induction length [0-9]* proven" "$log")
echo "START SYNC PROOF PASSED: ${mutations[*]} is equivalent at the ports of slc_quad_bist (induction length $proved_at)"
