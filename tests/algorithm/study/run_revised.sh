#!/bin/bash
# usage: [LABEL=name EXTRA="options"] run_revised.sh [case-name-pattern]
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/algorithm/study
mkdir -p "$work/logs"
g++ -O2 -std=c++17 -o "$work/timc_revised" "$root/tests/algorithm/study/timc_revised.cpp"
g++ -O2 -std=c++17 -o "$work/timc_study" "$root/tests/algorithm/study/timc_study.cpp"
cd "$work"
pattern=${1:-.}
extra=${EXTRA:-}
logs=logs${LABEL:+/$LABEL}
mkdir -p "$logs"

# the structure before the change against the earlier study model
if [[ legacy =~ $pattern ]]; then
  for name in converge137 converge68 skew137 skew68 drift137 drift68 drift137noise drift68noise; do
    ./timc_study case=$name | grep "coefficients\|gain .* tap" > logs/legacy.$name.study
    ./timc_revised legacy=$name > logs/legacy.$name.revised
    if cmp -s logs/legacy.$name.study logs/legacy.$name.revised; then echo "legacy $name same"; else echo "legacy $name DIFFERS"; fi
  done
fi

# the chosen adaptation, per profile
adapt="weights=1 dset=125 gamma=2 gstep=8 gdelay=8 step=10 hilbert=15,3,3 leak=21"
p137="nco=137.5 band=155,190 chirp=140,210,20 gateband=155,190 gate=592,1952 bins=14"
p68="nco=68.75 band=90,120 chirp=70,140,20 gateband=90,120 gate=800,1952 bins=14"
run="settle=4000000 window=1000000"
tone="settle=4000000 window=1048576 gate=0,1000000000000"
skew01="12.861"
open_gate="gate=0,1000000000000"

cases=(
  # matched lanes through the chirp (walk bound)
  "matched137|$p137 $adapt $run"
  "matched68|$p68 $adapt $run"
  "long137|$p137 $adapt settle=20000000 window=1000000"
  "long68|$p68 $adapt settle=20000000 window=1000000"
  # measurement with adaptation off
  "openloop137|$p137 $adapt randgain=0.02 randskew=15 randmask=15 seed=5 openloop=400000 settle=0 window=100"
  # random gain and skew on one lane at a time, then on all lanes
  "lane0_137|$p137 $adapt $run randgain=0.02 randskew=15 randmask=1 seed=1"
  "lane1_137|$p137 $adapt $run randgain=0.02 randskew=15 randmask=2 seed=2"
  "lane2_137|$p137 $adapt $run randgain=0.02 randskew=15 randmask=4 seed=3"
  "lane3_137|$p137 $adapt $run randgain=0.02 randskew=15 randmask=8 seed=4"
  "all137a|$p137 $adapt $run randgain=0.02 randskew=15 randmask=15 seed=5"
  "all137b|$p137 $adapt $run randgain=0.02 randskew=15 randmask=15 seed=6"
  "all137c|$p137 $adapt $run randgain=0.02 randskew=5 randmask=15 seed=6"
  "lane0_68|$p68 $adapt $run randgain=0.02 randskew=15 randmask=1 seed=1"
  "lane1_68|$p68 $adapt $run randgain=0.02 randskew=15 randmask=2 seed=2"
  "lane2_68|$p68 $adapt $run randgain=0.02 randskew=15 randmask=4 seed=3"
  "lane3_68|$p68 $adapt $run randgain=0.02 randskew=15 randmask=8 seed=4"
  "all68a|$p68 $adapt $run randgain=0.02 randskew=15 randmask=15 seed=5"
  "all68b|$p68 $adapt $run randgain=0.02 randskew=15 randmask=15 seed=6"
  "all68c|$p68 $adapt $run randgain=0.02 randskew=5 randmask=15 seed=6"
  # skew convergence on tones a few MHz off the degenerate frequencies
  "skew137l1|nco=137.5 band=155,190 $adapt $tone tone=142.4999952 skew=0,$skew01,0,0"
  "skew137l2|nco=137.5 band=155,190 $adapt $tone tone=140.4999971 skew=0,0,$skew01,0"
  "skew68l1|nco=68.75 band=90,120 $adapt $tone tone=73.7499952 skew=0,$skew01,0,0"
  "skew68l2|nco=68.75 band=90,120 $adapt $tone tone=71.7499971 skew=0,0,$skew01,0"
  # stationary tones on the degenerate frequencies, two tone phases
  "tone137p0|nco=137.5 band=155,190 $adapt $tone tone=137.5 phase=0"
  "tone137p3|nco=137.5 band=155,190 $adapt $tone tone=137.5 phase=0.3"
  "tone137p0s|nco=137.5 band=155,190 $adapt $tone tone=137.5 phase=0 skew=0,0,$skew01,0"
  "tone137p3s|nco=137.5 band=155,190 $adapt $tone tone=137.5 phase=0.3 skew=0,0,$skew01,0"
  "tone68p0|nco=68.75 band=90,120 $adapt $tone tone=68.75 phase=0"
  "tone68p3|nco=68.75 band=90,120 $adapt $tone tone=68.75 phase=0.3"
  "tone68p0s|nco=68.75 band=90,120 $adapt $tone tone=68.75 phase=0 skew=0,0,$skew01,0"
  "tone68p3s|nco=68.75 band=90,120 $adapt $tone tone=68.75 phase=0.3 skew=0,0,$skew01,0"
  # reference candidates, matched lanes and lane 1 skewed by 0.1 rad
  "present_matched137|nco=137.5 chirp=140,210,20 judge=155,190 bins=14 weights=0 step=10 $run"
  "present_matched68|nco=68.75 chirp=70,140,20 judge=90,120 bins=14 weights=0 step=10 $run"
  "present_skew137|nco=137.5 chirp=140,210,20 judge=155,190 bins=14 weights=0 step=10 $run skew=0,$skew01,0,0"
  "symmetric_matched137|$p137 $open_gate weights=2 step=10 hilbert=15,3,3 $run"
  "symmetric_gated137|$p137 weights=2 step=10 hilbert=15,3,3 $run skew=0,$skew01,0,0"
  "real123_137|$p137 $adapt dset=123 $run skew=0,$skew01,0,0"
  "real123_68|$p68 $adapt dset=123 $run skew=0,$skew01,0,0"
  "real123_adjoint137|$p137 $adapt dset=123 greg=2 errmode=2 $run skew=0,$skew01,0,0"
  "real123567_adjoint137|$p137 $adapt dset=123567 greg=2 errmode=2 $run skew=0,$skew01,0,0"
  "real125_plain137|$p137 $open_gate weights=1 dset=125 step=10 hilbert=15,3,3 $run skew=0,$skew01,0,0"
  "real125_gate137|$p137 weights=1 dset=125 step=10 hilbert=15,3,3 $run skew=0,$skew01,0,0"
  "real125_gain137|$p137 $adapt $open_gate $run skew=0,$skew01,0,0"
  "real125_137|$p137 $adapt $run skew=0,$skew01,0,0"
  "real125_68|$p68 $adapt $run skew=0,$skew01,0,0"
  "real125_post137|$p137 $adapt gamma=1 lag=1 $run skew=0,$skew01,0,0"
  "real1235_137|$p137 $adapt dset=1235 $run skew=0,$skew01,0,0"
  "real1235_68|$p68 $adapt dset=1235 $run skew=0,$skew01,0,0"
  "real123567_137|$p137 $adapt dset=123567 $run skew=0,$skew01,0,0"
  "wide137|nco=137.5 band=150,195 chirp=140,210,20 gateband=150,195 bins=18 $adapt $run skew=0,$skew01,0,0"
  "wide68|nco=68.75 band=85,125 chirp=70,140,20 gateband=85,125 bins=14 $adapt $run skew=0,$skew01,0,0"
  # quadrature taps
  "hilbert9_137|$p137 $adapt hilbert=9,1,2 $run skew=0,$skew01,0,0"
  "hilbert9_68|$p68 $adapt hilbert=9,1,2 $run skew=0,$skew01,0,0"
  "hilbert17_137|$p137 $adapt hilbert=17,3,3 $run skew=0,$skew01,0,0"
  "hilbert17_68|$p68 $adapt hilbert=17,3,3 $run skew=0,$skew01,0,0"
  # leak: bias on visible patterns and bound at a degenerate tone
  "leak0_all137|$p137 $adapt leak=0 $run randgain=0.02 randskew=15 randmask=15 seed=6"
  "leak20_all137|$p137 $adapt leak=20 $run randgain=0.02 randskew=15 randmask=15 seed=6"
  "leak18_skew137|$p137 $adapt leak=18 $run skew=0,$skew01,0,0"
  "leak0_tone137|nco=137.5 band=155,190 $adapt leak=0 $tone tone=137.5 phase=0.3 skew=0,0,$skew01,0 settle=16000000"
  "leak18_tone137|nco=137.5 band=155,190 $adapt leak=18 $tone tone=137.5 phase=0.3 skew=0,0,$skew01,0 settle=16000000"
  "leak21_tone137|nco=137.5 band=155,190 $adapt $tone tone=137.5 phase=0.3 skew=0,0,$skew01,0 settle=16000000"
  "leak21_post_tone137|nco=137.5 band=155,190 $adapt gamma=1 lag=1 $tone tone=137.5 phase=0.3 skew=0,0,$skew01,0 settle=16000000"
  "leak18gain_all137|$p137 $adapt leak=18 leakmask=15 $run randgain=0.02 randskew=15 randmask=15 seed=6"
  "leak18gain_tone137|nco=137.5 band=155,190 $adapt leak=18 leakmask=15 $tone tone=137.5 phase=0.3 skew=0,0,$skew01,0 settle=16000000"
  "leak0_tone68|nco=68.75 band=90,120 $adapt leak=0 $tone tone=68.75 phase=0 skew=0,0,$skew01,0 settle=16000000"
  "leak21_tone68|nco=68.75 band=90,120 $adapt $tone tone=68.75 phase=0 skew=0,0,$skew01,0 settle=16000000"
)

selected=()
for entry in "${cases[@]}"; do
  name=${entry%%|*}
  if [[ $name =~ $pattern ]]; then selected+=("$entry"); fi
done

for entry in "${selected[@]}"; do
  name=${entry%%|*}
  echo "./timc_revised name=$name ${entry#*|} $extra > $logs/revised.$name.log 2>&1"
done | xargs -P 4 -I{} sh -c "{}"

for entry in "${selected[@]}"; do
  name=${entry%%|*}
  grep -h "SUMMARY\|GATE\|gamma\|tone spur at" "$logs/revised.$name.log" || echo "$name no result"
done
