#!/bin/sh
# Usage: tb/run.sh verilator|tools [TEST ...]
# "tools" compiles and runs each test with the simulation call of tools/tools.mk.
# ROOT_DIR and FILE_LIST run a bench copied elsewhere from the project's root.
set -u
cd "${ROOT_DIR:-$(dirname "$0")/..}" || exit 2

mode=${1:-verilator}
[ $# -gt 0 ] && shift
build=${BUILD_DIR:-build/tb}
files=${FILE_LIST:-tb/files.f}
period=0.9375
top=mac_engine_tb

# RUNS
runs="+test=workload
+test=fp16
+test=int16
+test=short_passes
+test=chaining
+test=buffers
+test=reset_engine
+test=reset_apb
+test=apb
+test=errors
+test=random +seed=1
+test=vectors
+test=pass_done"

if [ $# -gt 0 ]; then
  selected=""
  for name in "$@"; do
    match=$(printf '%s\n' "$runs" | grep -- "+test=$name\( \|$\)")
    if [ -z "$match" ]; then
      echo "no run named $name"
      exit 2
    fi
    selected="$selected$match
"
  done
  runs=$(printf '%s' "$selected")
fi

mkdir -p "$build/$mode"

# BUILD
case $mode in
  verilator)
    if ! verilator --binary --timing -j 4 --top-module $top -Wno-fatal -Wno-lint -Wno-style \
        -f "$files" --Mdir "$build/verilator" -o sim > "$build/verilator/build.log" 2>&1; then
      tail -20 "$build/verilator/build.log"
      echo "0 passed, $(printf '%s\n' "$runs" | wc -l) failed"
      exit 1
    fi
    ;;
  tools)
    if [ ! -f tools/tools.mk ]; then
      echo "no tools/tools.mk"
      echo "0 passed, $(printf '%s\n' "$runs" | wc -l) failed"
      exit 1
    fi
    ;;
  *)
    echo "usage: tb/run.sh verilator|tools [TEST ...]"
    exit 2
    ;;
esac

# RUN
passed=0
failed=0
total_start=$(date +%s.%N)
while IFS= read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/$mode/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if [ "$mode" = verilator ]; then
    timeout 300 "$build/verilator/sim" $plusargs +period_ns=$period > "$log" 2>&1
  else
    timeout 900 make -s -f tools/tools.mk \
      --eval 'bench_run: ; $(call simulate,$(FILES),$(TOP),1,$(PLUSARGS))' bench_run \
      FILES="$files" TOP=$top PLUSARGS="$plusargs +period_ns=$period" > "$log" 2>&1
  fi
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qi 'BENCH FAIL\|error:' "$log"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-24s %s %6.2f s  %s\n' "$name" $verdict "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done <<EOF
$runs
EOF
printf 'total %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
