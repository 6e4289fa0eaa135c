#!/usr/bin/env bash
# Layout picture of a placed database: picture.sh ODB WORK_FOLDER PNG [UNITS_JSON]
# Macro LEFs, if any, come in PICTURE_LEFS.
set -euo pipefail
odb=$1
work=$2
png=$3
units=${4:+--units $4}
here=$(cd "$(dirname "$0")" && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

mkdir -p "$work" "$(dirname "$png")"
DEF_ODB=$odb DEF_OUT=$work/placed.def openroad -exit -no_init "$here/write_def.tcl" > "$work/write_def.log" 2>&1
"${PYTHON_EXE:-/opt/eda/bin/python3}" "$here/picture.py" --def "$work/placed.def" \
    --lef "$platform/lef/asap7_tech_1x_201209.lef" \
          "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
          "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" ${PICTURE_LEFS:-} \
    --out "$work/picture.png" $units
cp "$work/picture.png" "$png"
ls -l "$png"
