#!/usr/bin/env bash
# Parts of the sign-off run

set -u

parts_dir=${1:?usage: signoff_parts.sh PARTS_DIR < PLAN}
read -r -a runner <<< "${SIGNOFF_PART_MAKE:-make --no-print-directory}"
result_pattern='^(SIGNOFF |[A-Za-z0-9_.-]+( [A-Za-z0-9_.-]+)?: (PASS|FAIL)|FAIL|[0-9]+ passed, [0-9]+ failed$)'
summary_lines=12
failure_lines=20

# Read the plan: PHASE LANE PART MAKE-ARGUMENTS, or old PHASE FILES
names=()
phase_of=()
lane_of=()
arguments_of=()
phases=()
declare -A old_of=()
declare -A listed=()
line_number=0
while read -r first second third rest; do
  line_number=$((line_number + 1))
  if [ -z "$first" ] || [[ $first == \#* ]]; then
    continue
  fi
  if [ "$first" = old ]; then
    old_of[$second]="${old_of[$second]:-} $third $rest"
    continue
  fi
  if [ -z "$rest" ] || ! [[ $third =~ ^[A-Za-z0-9_.-]+$ ]]; then
    echo "signoff: plan line $line_number needs a phase, a lane, a part name and make arguments"
    exit 2
  fi
  if [ -n "${listed[$third]:-}" ]; then
    echo "signoff: part $third is listed twice"
    exit 2
  fi
  listed[$third]=1
  names+=("$third")
  phase_of+=("$first")
  lane_of+=("$second")
  arguments_of+=("$rest")
  [[ " ${phases[*]} " == *" $first "* ]] || phases+=("$first")
done
if [ ${#names[@]} -eq 0 ]; then
  echo "signoff: the plan lists no part"
  exit 2
fi

mkdir -p "$parts_dir"
rm -f "$parts_dir"/*.log "$parts_dir"/*.result
lock=$parts_dir/.print.lock
run_start=$(date +%s)

# Print lines as one block, since lanes print side by side
say() {
  ( flock 9; printf '%s\n' "$@" ) 9> "$lock"
}

# Run one part into its log, then print its result lines
run_part() {
  local index=$1
  local name=${names[$index]}
  local log=$parts_dir/$name.log
  local words found tail_lines
  read -r -a words <<< "${arguments_of[$index]}"
  local start
  start=$(date +%s)
  say "== signoff: $name (at $((start - run_start)) s)"
  SIGNOFF_PART=$name "${runner[@]}" "${old_arguments[@]}" "${words[@]}" > "$log" 2>&1 < /dev/null
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  local result=PASS
  [ $status -eq 0 ] || result=FAIL
  echo "$result $seconds $((start - run_start)) $status" > "$parts_dir/$name.result"
  mapfile -t found < <(grep -E "$result_pattern" "$log" | tail -n $summary_lines)
  local block=("-- $name, log $log" "${found[@]}")
  if [ $result = FAIL ]; then
    mapfile -t tail_lines < <(tail -n $failure_lines "$log")
    block+=("-- last lines of $log (exit $status)" "${tail_lines[@]}")
  fi
  block+=("signoff: $name $result in $seconds s")
  say "${block[@]}"
}

# Run the parts of one lane one after another: PHASE LANE
# Job control is turned off inside the lane, so that its parts stay in the
# lane's process group and stop with it.
run_lane() {
  local index
  set +m
  for index in "${!names[@]}"; do
    if [ "${phase_of[$index]}" = "$1" ] && [ "${lane_of[$index]}" = "$2" ]; then
      run_part "$index"
    fi
  done
}

# Stop every lane with the processes it started
lane_pids=()
stop() {
  trap - INT TERM
  local pid
  for pid in "${lane_pids[@]}"; do
    kill -TERM -- "-$pid" 2> /dev/null
  done
  wait
  say "signoff: stopped"
  exit 130
}
trap stop INT TERM

# Give each lane a process group of its own
set -m

say "signoff: ${#names[@]} parts in ${#phases[@]} phases (${phases[*]}), logs in $parts_dir"
for phase in "${phases[@]}"; do
  phase_start=$(date +%s)

  # Expand the phase's old files when it starts, since earlier phases write them
  old_arguments=()
  shopt -s globstar nullglob
  for file in ${old_of[$phase]:-}; do
    [ -e "$file" ] && old_arguments+=(-o "$file")
  done
  shopt -u globstar nullglob

  lanes=()
  for index in "${!names[@]}"; do
    if [ "${phase_of[$index]}" = "$phase" ] && [[ " ${lanes[*]} " != *" ${lane_of[$index]} "* ]]; then
      lanes+=("${lane_of[$index]}")
    fi
  done
  say "== signoff: phase $phase, lanes ${lanes[*]}, $(( ${#old_arguments[@]} / 2 )) hash files taken as old"

  lane_pids=()
  for lane in "${lanes[@]}"; do
    run_lane "$phase" "$lane" &
    lane_pids+=($!)
  done
  wait
  say "signoff: phase $phase done in $(( $(date +%s) - phase_start )) s"
done

# Tally the parts in plan order
passed=0
failed=0
missed=""
table=("== signoff: parts (result, seconds, start)")
for index in "${!names[@]}"; do
  name=${names[$index]}
  if read -r result seconds start status < "$parts_dir/$name.result" 2> /dev/null; then
    table+=("$(printf '%-28s %s %6d s  at %6d s' "$name" "$result" "$seconds" "$start")")
  else
    result=FAIL
    table+=("$(printf '%-28s %s, no result' "$name" "$result")")
  fi
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    missed="$missed $name"
  fi
done
say "${table[@]}" "signoff: ${#names[@]} parts in $(( $(date +%s) - run_start )) s"
[ -z "$missed" ] || say "signoff: failed:$missed"
say "$passed passed, $failed failed"
[ $failed -eq 0 ]
