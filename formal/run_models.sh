#!/bin/sh
# Model checks of the round protocol and the slice pipeline (make model)

set -u

formal=$(cd "$(dirname "$0")" && pwd)
build=${1:-${MODEL_BUILD:-$formal/../build/formal}}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
failures=0

mkdir -p "$build" || exit 1
summary=$build/summary.txt
: > "$summary"

for tool in rumur cc timeout sed awk; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done

report() {
  echo "$1" | tee -a "$summary"
}

setup_failed() {
  failures=$((failures + 1))
  report "$(printf '%-4s %-30s %s' fail "$1" "$2")"
  return 1
}

# make_variant MODEL NAME STRIP_COVERS [CONSTANT=VALUE ...]
make_variant() {
  model=$1
  name=$2
  strip=$3
  shift 3
  cp "$formal/$model.m" "$build/$name.m" || { setup_failed "$name" "$model.m not copied"; return 1; }
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if [ "$(grep -c "^  $constant : .*;" "$build/$name.m")" != 1 ]; then
      setup_failed "$name" "constant $constant not found once in $model.m"
      return 1
    fi
    sed -i "s/^  $constant : .*;/  $constant : $value;/" "$build/$name.m" ||
      { setup_failed "$name" "constant $constant not set"; return 1; }
  done
  # A mutant only has to fail. Its covers are removed, because a cover that
  # is not hit makes rumur skip the liveness checks.
  if [ "$strip" = strip ]; then
    awk '/^cover /{skip=1} !skip{print} skip && /;[ \t]*$/{skip=0}' \
      "$build/$name.m" > "$build/$name.tmp" && mv "$build/$name.tmp" "$build/$name.m" ||
      { setup_failed "$name" "covers not removed"; return 1; }
  fi
}

# verify NAME DEADLOCK_MODE: generate, compile and run; sets status and seconds
verify() {
  name=$1
  rumur --threads "$threads" --deadlock-detection "$2" --colour off --pack-state off \
    --output "$build/$name.c" "$build/$name.m" > "$build/$name.gen.log" 2>&1 || {
    status=generate
    return
  }
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
    > "$build/$name.cc.log" 2>&1 || {
    status=compile
    return
  }
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
}

states_of() {
  sed -n 's/^[ \t]*\([0-9][0-9]*\) states, .*/\1/p' "$build/$1.log" | tail -n 1
}

# check NAME DEADLOCK_MODE: the run must finish with no error
check() {
  verify "$1" "$2"
  result=fail
  if [ "$status" = 0 ] && grep -q "No error found" "$build/$1.log" &&
     ! grep -q "not hit" "$build/$1.log"; then
    result=pass
  fi
  case $status in
    generate|compile) detail="$status failed, see $build/$1.$( [ "$status" = generate ] && echo gen || echo cc ).log" ;;
    124) detail="time-out after ${limit}s" ;;
    *) detail="$(states_of "$1") states, ${seconds}s" ;;
  esac
  [ "$result" = pass ] || failures=$((failures + 1))
  report "$(printf '%-4s %-30s %s' "$result" "$1" "$detail")"
}

# mutant NAME DEADLOCK_MODE PATTERN: the run must stop with an error matching PATTERN
mutant() {
  verify "$1" "$2"
  result=fail
  found=$(grep -E -m 1 "$3" "$build/$1.log" | sed 's/^[ \t]*//')
  if [ "$status" = 1 ] && [ -n "$found" ]; then
    result=pass
  fi
  case $status in
    generate|compile) detail="$status failed" ;;
    124) detail="time-out after ${limit}s" ;;
    0) detail="no error found, the check missed the mutant" ;;
    *) detail="${found:-unexpected result, see $build/$1.log}" ;;
  esac
  [ "$result" = pass ] || failures=$((failures + 1))
  report "$(printf '%-4s %-30s %s' "$result" "$1" "$detail")"
}

# Pipeline runs. The whole model is too large for the limit, so each run
# takes in a part of it.
transmit='STALE_REPLIES=false WRITE_BACK=false PROGRESS=false TX_CHOICES=2 WB_CHOICES=1'
progress='STALE_REPLIES=false WRITE_BACK=false RETRY_LIMIT=0 TIMEOUT_CHOICES=1 TX_CHOICES=2 WB_CHOICES=1'
receive='TRANSMIT=false FILL_CHOICES=1 TX_CHOICES=3 WB_CHOICES=3 WB_AGE=2'
stop="$progress STOP=true PROGRESS=false"
port='ROUNDS=false STALE_REPLIES=false WRITE_BACK=false RETRY_LIMIT=0 PROGRESS=false
  STOP=true FILL_CHOICES=1 TIMEOUT_CHOICES=1 REPLY_CHOICES=1 SOURCE_CHOICES=6'

# MODEL_ONLY, an extended regular expression, picks runs by name
selected() {
  [ -z "${MODEL_ONLY:-}" ] || echo "$1" | grep -Eq "$MODEL_ONLY"
}

run() {
  selected "$2" || return 0
  make_variant "$1" "$2" keep ${4:-} && check "$2" "$3"
}

caught() {
  selected "$2" || return 0
  make_variant "$1" "$2" strip ${5:-} && mutant "$2" "$3" "$4"
}

run round_protocol protocol stuck
run slice_pipeline pipeline_transmit off "$transmit"
run slice_pipeline pipeline_progress off "$progress"
run slice_pipeline pipeline_receive off "$receive"
run slice_pipeline pipeline_stop off "$stop"
run slice_pipeline pipeline_port off "$port"

# Mutants: each removes one rule of the design and must be caught
data='sum misses|sum holds|reply kind wrong|result out of index order|global next index does not advance|block freed before|block added|block request answered'
caught round_protocol protocol_head_first stuck \
  "block added into the sum of another index" EXPECTED_FROM_ZERO=false
caught round_protocol protocol_no_index_sequence stuck "$data" \
  "MATCH_INDEX=false MATCH_SEQUENCE=false"
caught round_protocol protocol_no_aggregator stuck "$data" MATCH_AGGREGATOR=false
caught round_protocol protocol_keep_retransmission stuck \
  "retransmission re-reads a freed block slot" CANCEL_UNSTAGED_RETRANSMISSION=false
caught round_protocol protocol_one_slot stuck \
  "liveness property .* violated|deadlock" QUEUE_SLOTS=1

caught slice_pipeline pipeline_short_lookahead off "fill beat lost" \
  "$transmit FILL_LOOKAHEAD=1"
caught slice_pipeline pipeline_two_offers off \
  "more transmit offers than the top holds|staging overwritten before launch|launch register overwritten" \
  "$port OFFERS_HELD=2"
caught slice_pipeline pipeline_offer_at_grant off \
  "launch register overwritten while its beat is on the port" \
  "$port NEXT_OFFER_AFTER_CAPTURE=false"
caught slice_pipeline pipeline_result_read_at_grant off \
  "launch register overwritten while its beat is on the port" \
  "$receive RESULT_READ_AFTER_CAPTURE=false"
caught slice_pipeline pipeline_keep_retransmission off \
  "retransmission still due after its round was answered" \
  "$transmit CANCEL_UNOFFERED_RETRANSMISSION=false"
caught slice_pipeline pipeline_write_before_match off \
  "result slot written while it holds an unread result|receive buffer port collision" \
  "$receive WRITE_AFTER_MATCH=false"
caught slice_pipeline pipeline_one_slot off "liveness property .* violated" \
  "$progress SLOTS=1"

caught slice_pipeline pipeline_no_t1 off "two beats granted onto one port cycle|two beats on the output port" \
  "$port RULE_T1=false"
caught slice_pipeline pipeline_no_w1 off "two beats granted onto one port cycle|two beats on the output port" \
  "$port RULE_W1=false"
caught slice_pipeline pipeline_no_t2 off "write-back offer passed over after its age" \
  "$port RULE_T2=false"
caught slice_pipeline pipeline_no_w2 off "transmit slot lost to write-back" \
  "$port RULE_W2=false"
caught slice_pipeline pipeline_select_at_capture off "two streams selected onto the port" \
  "$port SELECT_AT_LAUNCH=false"
caught slice_pipeline pipeline_withdraw_at_stop off "grant without an offer" \
  "$port SLICE_KEEPS_OFFERS=false"
caught slice_pipeline pipeline_top_clears_at_stop off \
  'liveness property "a stopped slice sends every offer it holds" violated' \
  "$port TOP_KEEPS_OFFERS=false"

if [ "$failures" -ne 0 ]; then
  report "model: $failures run(s) failed"
  exit 1
fi
report "model: every run gave its expected result"
