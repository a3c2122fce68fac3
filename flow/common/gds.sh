#!/bin/bash
# usage: gds.sh DESIGN DEF OUT_GDS WORK_DIR "EXTRA_LEFS" "EXTRA_GDS"
set -euo pipefail
design=$1
def=$(realpath "$2")
out=$3
work=$4
extra_lefs=$5
extra_gds=$6
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$work"

# KLayout finds the LEFs relative to the DEF's folder, so the technology file is written for it.
cp $platform/lef/asap7_tech_1x_201209.lef "$work/klayout_tech.lef"
${PYTHON_EXE:-python3} $FLOW_HOME/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output "$work/klayout.lyt" \
  --lef-files "$work/klayout_tech.lef" $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef $extra_lefs \
  --reference-dir "$(dirname "$def")"

# The fake SRAMs have no layout of their own.
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$design" -rd in_def="$def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $extra_gds" \
  -rd seal_file="" -rd out_file="$out" -rd tech_file="$work/klayout.lyt" -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
test -s "$out"
# def2stream writes the time of writing into the headers; cleared, equal layouts give equal files.
python3 "$(dirname "$0")/gds_dates.py" "$out"
