#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/model}
limit=300
passed=0
failed=0
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (apt-get install rumur)" >&2
    exit 1
  fi
done

# run NAME SOURCE THREADS EXPECT [CONST=VALUE | drop=INVARIANT]...
# EXPECT is "pass", or the text of the error that the run must end with
run() {
  local name=$1 source=$here/$2 threads=$3 expect=$4
  shift 4
  local model=$out/$name.m
  cp "$source" "$model"
  local setting key value
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if [ "$key" = drop ]; then
      if ! grep -q "^invariant \"$value\"" "$model"; then
        echo "$name: no invariant \"$value\"" >&2
        failed=$((failed + 1))
        return
      fi
      sed -i "/^invariant \"$value\"/,/^\$/d" "$model"
    else
      if ! grep -q "^  $key: " "$model"; then
        echo "$name: no constant $key" >&2
        failed=$((failed + 1))
        return
      fi
      sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$model"
    fi
  done

  if ! rumur --deadlock-detection stuck --threads "$threads" \
      --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1 ||
     ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
      > "$out/$name.cc.log" 2>&1; then
    printf '%-28s %-8s build failed, see %s\n' "$name" FAIL "$out"
    failed=$((failed + 1))
    return
  fi

  local start end status
  start=$(date +%s.%N)
  timeout "$limit" "$out/$name" --color=off > "$out/$name.log" 2>&1
  status=$?
  end=$(date +%s.%N)
  local seconds states verdict
  seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.2f", b - a }')
  states=$(awk '/ states, .* rules fired/ { print $1 }' "$out/$name.log")
  first_error=$(awk '/error trace for the error:/ { getline; while ($0 == "") getline; sub(/^[ \t]+/, ""); print; exit }
    /property .* violated:/ { sub(/^[ \t]+/, ""); print; exit }' "$out/$name.log")
  first_error=${first_error:-$(grep -m1 -E 'property .* violated' "$out/$name.log")}

  if [ "$status" -eq 124 ]; then
    verdict=FAIL
    first_error="did not finish in $limit s"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log" &&
       ! grep -q 'not hit' "$out/$name.log"; then
      verdict=pass
      first_error=
    else
      verdict=FAIL
      if grep -q 'not hit' "$out/$name.log"; then
        first_error="$first_error $(grep 'not hit' "$out/$name.log" | tr -s ' \t' ' ')"
      fi
    fi
  else
    if [ "$status" -ne 0 ] && printf '%s' "$first_error" | grep -qF "$expect"; then
      verdict=pass
      sed -n '/error trace for the error:\|property .* violated:/,/End of the error trace/p' \
        "$out/$name.log" > "$out/$name.trace"
      first_error="found: $expect"
    else
      verdict=FAIL
      first_error="expected \"$expect\", got ${first_error:-no error}"
    fi
  fi

  printf '%-28s %-5s %9s states %7s s  %s\n' "$name" "$verdict" "${states:-?}" "$seconds" "$first_error"
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# protocol as specified
run message link_message.m 4 pass
run message_full link_message.m 4 pass DEPTH=3 WORDS=6 STOPS=4 BEATS=8
run cycle link_cycle.m 4 pass
run cycle_full link_cycle.m 4 pass DEPTH=3 WORDS=6 STOPS=3 BEATS=8

# each rule switched off must give its counterexample; one thread gives the
# shortest trace
run message_receiver_resets link_message.m 1 "commit matches acceptance" RECEIVER_KEEPS=false
run message_restart_first link_message.m 1 "commit matches acceptance" COMMIT_FIRST=false
run message_flag_when_busy link_message.m 1 "acknowledge removed while the flag is raised" FLAG_WHEN_BUSY=true
run cycle_receiver_resets link_cycle.m 1 "word accepted out of order" RECEIVER_KEEPS=false "drop=commit matches acceptance"
run cycle_restart_first link_cycle.m 1 "word accepted out of order" COMMIT_FIRST=false "drop=commit matches acceptance"
run cycle_restart_flush link_cycle.m 1 "word accepted out of order" RESTART_FLUSH=true
run cycle_heartbeat_gated link_cycle.m 1 "stop flagged on an idle link" HEARTBEAT_GATED=true
run cycle_wake_without_stop link_cycle.m 1 "every flag acknowledged" WAKE_STOP=false
run cycle_gate_without_word link_cycle.m 1 "gate closed inside a word" GATE_HOLDS_WORD=false

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
