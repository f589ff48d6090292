#!/bin/bash
# usage: [SEEDS="2 3"] run_narrow.sh [configuration ...]
set -eu
here=$(cd "$(dirname "$0")" && pwd)
cases='^(matched137|matched68|lane[0-3]_(137|68)|all(137|68)[abc]|skew(137|68)l[12]|tone(137|68)p[03]s?)$'

declare -A options=(
  [present]=""
  [rotate]="foldrotate=1"
  [t1]="foldrotate=1 tround=1"
  [t2]="foldrotate=1 tround=2"
  [t3]="foldrotate=1 tround=3"
  [t1even]="foldrotate=1 tround=1 teven=1"
  [t2even]="foldrotate=1 tround=2 teven=1"
  [w13]="foldrotate=1 wbits=13"
  [w12]="foldrotate=1 wbits=12"
  [t2w12]="foldrotate=1 tround=2 wbits=12"
  [t2w12g]="foldrotate=1 tround=2 wbits=12 gtop=1"
  [t2w12gu]="foldrotate=1 tround=2 wbits=12 gtop=1 gupdate=1 gstep=0"
  [t2w12gs]="foldrotate=1 tround=2 wbits=12 gtop=1 gupdate=2 gscale=8"
  [t1w12]="foldrotate=1 tround=1 wbits=12"
  [t1w12g]="foldrotate=1 tround=1 wbits=12 gtop=1"
  [t1w12gu]="foldrotate=1 tround=1 wbits=12 gtop=1 gupdate=1 gstep=0"
  [g]="foldrotate=1 gtop=1"
  [gu]="foldrotate=1 gtop=1 gupdate=1 gstep=0"
  [w13gu]="foldrotate=1 wbits=13 gtop=1 gupdate=1 gstep=0"
  [w12gu]="foldrotate=1 wbits=12 gtop=1 gupdate=1 gstep=0"
  [nogain]="gamma=0"
)
order=(present rotate t1 t2 t3 t1even t2even w13 w12 g gu w13gu w12gu t2w12 t2w12g t2w12gu t2w12gs t1w12 t1w12g t1w12gu nogain)
if [ $# -gt 0 ]; then order=("$@"); fi

seeds=${SEEDS:-}
tones='^(skew(137|68)l[12]|tone(137|68)p[03]s?)$'
for label in "${order[@]}"; do
  if [ -z "$seeds" ]; then
    LABEL=narrow/$label EXTRA="${options[$label]}" "$here/run_revised.sh" "$cases" > /dev/null
  fi
  for seed in $seeds; do
    LABEL=narrow/seed$seed/$label EXTRA="${options[$label]} seed=$seed" "$here/run_revised.sh" "$tones" > /dev/null
  done
  echo "$label done"
done
python3 "$here/narrow_table.py" "$here/../../../build/algorithm/study/logs/narrow" "${order[@]}"
