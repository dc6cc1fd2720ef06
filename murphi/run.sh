#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=$(cd "$here/.." && pwd)/build/murphi
threads=8
limit=300

mkdir -p "$out"
passed=0
failed=0

if ! command -v rumur >/dev/null || ! command -v gcc >/dev/null; then
  echo "murphi: rumur or gcc missing (apt-get install rumur gcc)"
  echo "0 passed, 1 failed"
  exit 1
fi

# value of a constant in a model
constant() {
  sed -n -E "s/^  $2: ([^;]*);.*/\1/p" "$here/$1.m"
}

# run NAME MODEL EXPECT [CONSTANT=VALUE]
# EXPECT is "pass" or the error text that the run must end with
run() {
  local name=$1 model=$2 expect=$3 setting=${4:-}
  local source=$out/$name.m log=$out/$name.log
  cp "$here/$model.m" "$source"
  if [ -n "$setting" ]; then
    local key=${setting%%=*} value=${setting#*=}
    if [ "$(grep -c -E "^  $key: " "$source")" != 1 ]; then
      echo "$name: constant $key not found in $model.m"
      failed=$((failed + 1))
      return
    fi
    sed -i -E "s/^(  $key): [^;]*;/\1: $value;/" "$source"
  fi

  if ! rumur --colour off --threads $threads --output "$out/$name.c" "$source" >"$log" 2>&1 ||
     ! gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >>"$log" 2>&1; then
    echo "$name: model did not build, see $log"
    failed=$((failed + 1))
    return
  fi

  local start=$SECONDS status
  timeout $limit "$out/$name" >"$log" 2>&1
  status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(sed -n -E 's/^[[:space:]]*([0-9]+) states, .*/\1/p' "$log" | tail -1)

  if [ $status -eq 124 ]; then
    echo "$name: stopped after $limit s"
    failed=$((failed + 1))
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
      echo "$name: passed, $states states, $seconds s"
      passed=$((passed + 1))
    else
      echo "$name: FAILED, see $log"
      grep -m 1 -E "failed|violated|undefined|deadlock|not hit" "$log"
      failed=$((failed + 1))
    fi
  else
    if [ $status -ne 0 ] && grep -q -F "$expect" "$log"; then
      echo "$name: failed as expected ($expect), $seconds s"
      passed=$((passed + 1))
    else
      echo "$name: did not fail with \"$expect\", see $log"
      failed=$((failed + 1))
    fi
  fi
}

fabric_reset=$(constant cmd_handshake FABRIC_RESET_CYCLES)
core_reset=$(constant cmd_handshake CORE_RESET_CYCLES)

# every rule that the models settled, undone, must give its error
run handshake cmd_handshake pass
run handshake_plan_idle cmd_handshake pass STRICT_IDLE=false
run handshake_short_hresetn cmd_handshake \
  "command fields written while the core runs" \
  FABRIC_RESET_CYCLES=$((fabric_reset - 1))
run handshake_short_rst_n cmd_handshake \
  "command runs after it was reported aborted" \
  CORE_RESET_CYCLES=$((core_reset - 1))
run handshake_idle_not_busy cmd_handshake \
  "command fields written while the core runs" IDLE_BUSY=false
run handshake_data_phase_idle cmd_handshake \
  "command accepted while the previous one is unanswered" \
  DATA_PHASE_BUSY=false
run handshake_no_init_abort cmd_handshake \
  "command runs after it was reported aborted" INIT_ABORT=false

run walk update_walk pass
run walk_queue_1 update_walk pass QUEUE_DEPTH=1
run walk_remap_new_only update_walk \
  "freed phase-0 class still in a phase-0 table" REMAP_TO_LIVE=false
run walk_no_mixed_pairs update_walk \
  "phase-1 entry reachable before it is written" MIXED_PAIRS=false
run walk_switch_early update_walk \
  "result entry reachable before it is written" SWITCH_AFTER_QUEUE=false
run walk_no_drain update_walk \
  "phase-1 class freed while a lookup holds it" DRAIN_CYCLES=0

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
