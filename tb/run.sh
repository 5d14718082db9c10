#!/bin/bash
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb}
mkdir -p "$build"

# SOURCES
# BENCH_PATCH is applied to copies of the sources in the build folder, to see a case fail on a broken design.
list=tb/nerja_egs_tb.f
if [ -n "${BENCH_PATCH:-}" ]; then
  rm -rf "$build/src"
  mkdir -p "$build/src"
  while read -r file; do
    mkdir -p "$build/src/$(dirname "$file")"
    cp "$file" "$build/src/$file"
  done < tb/nerja_egs_tb.f
  if ! patch -p1 -d "$build/src" < "$BENCH_PATCH" > "$build/patch.log" 2>&1; then
    echo "patch $BENCH_PATCH does not apply, see $build/patch.log"
    exit 1
  fi
  sed "s|^|$build/src/|" tb/nerja_egs_tb.f > "$build/src/nerja_egs_tb.f"
  list=$build/src/nerja_egs_tb.f
fi

# BUILD
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module nerja_egs_tb -f "$list" \
    -Mdir "$build/obj" -o nerja_egs_tb > "$build/build.log" 2>&1; then
  echo "testbench build failed, see $build/build.log"
  exit 1
fi

# RUNS
# Names given as arguments (calendar rotation) pick runs from the list.
runs=(
  "+test=workload"
  "+test=latency"
  "+test=hot_bank"
  "+test=one_row"
  "+test=credit"
  "+test=rotation"
  "+test=core_reset"
  "+test=apb_reset"
  "+test=races"
  "+test=calendar"
  "+test=entries +seed=3 +enqueue_interval=3"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=ro_writes"
  "+test=age_order"
)
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  test=${run%% *}
  test=${test#+test=}
  if [ $# -gt 0 ] && [[ ! " $* " =~ " $test " ]]; then
    continue
  fi
  name=$(echo "${run//+/}" | tr ' =' ',=')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/nerja_egs_tb" $run > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ')
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-24s PASS %6.2f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf '%-24s FAIL %6.2f s  %s\n' "$name" "$seconds" "$(grep -m 1 'BENCH FAIL' "$log")"
  fi
done
printf 'all runs %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
