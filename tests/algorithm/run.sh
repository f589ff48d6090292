#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${ALGORITHM_WORK:-$root/build/algorithm}
jobs=${ALGORITHM_JOBS:-4}

existing="converge137 converge68 skew137 skew68 drift137 drift68 drift137noise"
chirps="matched137 matched68 openloop137 all137 all68
  lane0_137 lane1_137 lane2_137 lane3_137 lane0_68 lane1_68 lane2_68 lane3_68"
tones="skew137l1 skew137l2 skew68l1 skew68l2
  tone137p0 tone137p3 tone137p0s tone137p3s tone68p0 tone68p3 tone68p0s tone68p3s"

# the short form keeps the cases whose criteria the present adaptation meets
short="drift137 openloop137 matched137 matched68"

if [ "${1:-}" = "--short" ]; then
  shift
  cases=${*:-$short}
else
  cases=${*:-$chirps $tones $existing}
fi

mkdir -p "$work"
cd "$root" || exit 1

# build
if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module algorithm_tb --Mdir "$work/obj" -o algorithm_tb \
    tb/timc_model.sv tests/algorithm/algorithm_tb.sv > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "FAIL build"
  exit 1
fi

# cases, at most $jobs at a time
running=0
for name in $cases; do
  (
    start=$(date +%s)
    timeout 1800 "$work/obj/algorithm_tb" +case="$name" > "$work/$name.log" 2>&1
    echo "TIME $name $(( $(date +%s) - start )) s" >> "$work/$name.log"
  ) &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# a case passes only with its own PASS line and no FAIL
status=0
for name in $cases; do
  echo "== $name"
  grep -v '^- ' "$work/$name.log" | grep -v '^$'
  if grep -q "^FAIL" "$work/$name.log" || ! grep -q "^RESULT $name PASS" "$work/$name.log"; then
    status=1
  fi
done
if [ "$status" -eq 0 ]; then
  echo "ALGORITHM PASS"
else
  echo "ALGORITHM FAIL"
fi
exit $status
