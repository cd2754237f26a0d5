#!/usr/bin/env bash
set -u
mkdir -p build/ci

# LANES
# Plain arguments are steps that run one after the other. With --lanes, each
# argument is a lane instead: its steps run in order and the lanes run side by
# side. A word such as TILE_THREADS=4 in a lane is a make variable for the
# steps after it.
if [ "${1:-}" = --lanes ]; then
  shift
  lanes=("$@")
else
  lanes=("$*")
fi

# STEP RESULTS
# A step that leaves no result in build/ci/STEP.result did not finish, because
# its lane was killed, and counts as failed.
steps=()
for lane in "${lanes[@]}"; do
  for word in $lane; do
    case "$word" in
      *=*) ;;
      *) steps+=("$word"); rm -f "build/ci/$word.result" ;;
    esac
  done
done

# A lane prints under a lock, so that a failed step's tail stays in one piece.
run_lane() {
  local variables=() word start result
  for word in $1; do
    case "$word" in
      *=*) variables+=("$word"); continue ;;
    esac
    start=$(date +%s)
    if make --no-print-directory "${variables[@]}" "$word" > "build/ci/$word.log" 2>&1; then
      result=PASS
    else
      result=FAIL
    fi
    echo "$result" > "build/ci/$word.result"
    {
      flock 9
      echo "$result $word ($(( $(date +%s) - start )) s)"
      if [ "$result" = FAIL ]; then
        tail -25 "build/ci/$word.log" | sed 's/^/    /'
      fi
    } 9> build/ci/print.lock
  done
}

# RUN
for lane in "${lanes[@]}"; do
  run_lane "$lane" &
done
wait

# COUNT
passed=0
failed=0
failures=()
for step in "${steps[@]}"; do
  if [ ! -e "build/ci/$step.result" ]; then
    echo "FAIL $step (did not finish)"
  fi
  if [ "$(cat "build/ci/$step.result" 2>/dev/null)" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$step")
  fi
done
[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
