#!/bin/bash
set -uo pipefail
flow=$(dirname "$(realpath "$0")")
folder=${HANDOFF_DIR:?}
threads=${HANDOFF_THREADS:-2}
work=$folder/work/read
mkdir -p "$work"
status=0

# every view present
for design in slc_quad slc_slice; do
  for file in $design.gds $design.v $design.spef $design.lef \
    ${design}_{slow,typical,fast}.lib ${design}_{func,shift}_{slow,typical,fast}.sdc; do
    if [ ! -s "$folder/$design/$file" ]; then
      echo "FAIL missing $folder/$design/$file"
      status=1
    fi
  done
done
[ $status = 0 ] || exit 1

# Liberty and LEF read back once
HANDOFF_DIR=$folder openroad -no_init -threads "$threads" -exit "$flow/read_views.tcl" > "$work/views.log" 2>&1 || status=1
grep -E '^(read|FAIL)' "$work/views.log"
if grep -E '^\[?(ERROR|Error)' "$work/views.log"; then
  status=1
fi
[ $status = 0 ] || { echo "FAIL reading the views, log in $work/views.log"; exit 1; }

# the quad's slow model and the flat netlist, timed at the ports
for view in model flat; do
  HANDOFF_DIR=$folder PORTS_VIEW=$view PORTS_WORK=$work \
    sta -no_init -no_splash -threads 1 -exit "$flow/ports.tcl" > "$work/ports_$view.log" 2>&1 &
done
wait
for view in model flat; do
  if ! [ -s "$work/$view.txt" ] || grep -E '^(FAIL|Error)' "$work/ports_$view.log"; then
    echo "FAIL port timing of the $view, log in $work/ports_$view.log"
    status=1
  fi
done
[ $status = 0 ] || exit 1

# Budgets count from the mean register of the quad, which the model does not hold, so the model
# also reads with that mean arrival moved to the ports' side.
read -r _ _ clock_latency _ register_latency < <(grep '^latency' "$work/flat.txt")
echo "worst slack at SS, functional mode (ps): setup and hold; the model also with the mean clock arrival (clk $clock_latency, reg_clk $register_latency) moved to the ports"
printf '%-10s %-7s %8s %8s %8s %8s | %8s %8s %8s %8s\n' group ports model moved flat moved-flat model moved flat moved-flat
join -j 1 <(awk '$1 != "latency" {print $1 "_" $2, $3, $4}' "$work/model.txt" | sort) \
  <(awk '$1 != "latency" {print $1 "_" $2, $3, $4}' "$work/flat.txt" | sort) |
  awk -v clock="$clock_latency" -v register="$register_latency" '{
    split($1, key, "_"); latency = key[1] == "AXI" ? register : clock; sign = key[2] == "input" ? -1 : 1
    setup = $2 + sign * latency; hold = $3 - sign * latency
    printf "%-10s %-7s %8.1f %8.1f %8.1f %8.1f | %8.1f %8.1f %8.1f %8.1f\n", key[1], key[2], $2, setup, $4, setup - $4, $3, hold, $5, hold - $5
  }'
exit $status
