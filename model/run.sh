#!/bin/sh
# ============================================================================
# run.sh : checks the acknowledge and replay models with rumur
# ============================================================================
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
limit=300
threads=2
failures=0

for tool in rumur cc timeout sed grep cmp; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "FAIL: $tool is not installed (rumur comes from the apt package rumur)"
    exit 1
  fi
done
mkdir -p "$out"

first_error() {
  reason=$(sed -n '/error trace for/{n;n;s/^[[:space:]]*//;p;q;}' "$1")
  if [ -z "$reason" ]; then
    reason=$(grep -m 1 'violated' "$1" | sed 's/^[[:space:]]*//')
  fi
  echo "${reason:-see the log}"
}

# ----------------------------------------------------------------------------
# check NAME MODEL EXPECT [EDIT]
#   EXPECT is "pass", or a pattern (grep -E) for the error that the edited
#   model must report.
# ----------------------------------------------------------------------------
check() {
  name=$1
  model=$root/model/$2
  expect=$3
  edit=${4:-}

  sed -e "$edit" "$model" > "$out/$name.m"
  if [ -n "$edit" ] && cmp -s "$model" "$out/$name.m"; then
    echo "FAIL  $name: the edit '$edit' changed nothing"
    failures=$((failures + 1))
    return
  fi

  if ! rumur --threads "$threads" --deadlock-detection stuck --colour off \
         "$out/$name.m" --output "$out/$name.c" > "$out/$name.rumur" 2>&1 \
     || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
         > "$out/$name.cc" 2>&1; then
    echo "FAIL  $name: no verifier, see $out/$name.rumur and $name.cc"
    failures=$((failures + 1))
    return
  fi

  start=$(date +%s)
  code=0
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" \
           | tail -n 1)

  if [ "$code" -eq 124 ]; then
    verdict="FAIL  $name: no result within $limit s"
  elif [ "$expect" = pass ]; then
    if ! grep -q "No error found" "$out/$name.log"; then
      verdict="FAIL  $name: $(first_error "$out/$name.log")"
    elif grep -q 'cover ".*" hit 0 times' "$out/$name.log"; then
      missed=$(grep -m 1 'hit 0 times' "$out/$name.log" | sed 's/^[[:space:]]*//')
      verdict="FAIL  $name: $missed"
    elif [ -z "$states" ]; then
      verdict="FAIL  $name: no state count in the log"
    else
      verdict="PASS  $name"
    fi
  elif grep -qE "$expect" "$out/$name.log"; then
    verdict="PASS  $name fails as expected: $(first_error "$out/$name.log")"
  else
    verdict="FAIL  $name: expected '$expect' and did not get it"
  fi

  case $verdict in
    FAIL*) failures=$((failures + 1)) ;;
  esac
  printf '%-70s %10s states %5s s\n' "$verdict" "${states:-?}" "$seconds"
}

fault() {
  printf 's/^\\(  FAULT  *: \\)0;/\\1%s;/\n' "$1"
}

# ----------------------------------------------------------------------------
# Message model
# ----------------------------------------------------------------------------
messages=mtp_ack_messages.m
check messages $messages pass
check messages_no_timer $messages "deadlock" "$(fault 1)"
check messages_no_flush $messages '"every frame is freed" violated' "$(fault 2)"
check messages_no_window $messages "NAK replays a frame that it does not name" \
  "$(fault 3)"
check messages_any_start $messages \
  "far end (takes a frame outside every window|delivers a frame out of order)" \
  "$(fault 4)"
check messages_long_lifetime $messages "far end delivers a frame out of order" \
  's/^\(  FRAME_LIFETIME  *: \)3;/\18;/'

# ----------------------------------------------------------------------------
# Pipeline model
# ----------------------------------------------------------------------------
pipeline=mtp_ack_pipeline.m
check pipeline $pipeline pass
check pipeline_head_passes_mark $pipeline "head never passes a marked frame" \
  "$(fault 1)"
check pipeline_ack_keeps_request $pipeline \
  "request only on an unacknowledged frame" "$(fault 2)"
check pipeline_nak_beats_pick $pipeline "frame replayed twice for one request" \
  "$(fault 3)"
check pipeline_no_window $pipeline "stale NAK replays a newer frame" \
  "$(fault 4)"
check pipeline_timer_beats_ack $pipeline \
  "request only on an unacknowledged frame" "$(fault 5)"
check pipeline_late_unacked $pipeline "NAK in the window matches no tag" \
  "$(fault 6)"

if [ "$failures" -ne 0 ]; then
  echo "model: $failures check(s) failed, logs in $out"
  exit 1
fi
echo "model: all checks passed, logs in $out"
