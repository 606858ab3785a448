#!/bin/bash
# Flat timing sessions and summary

set -u
out_dir=${OUT_DIR:?}
revision=${REVISION:-base}
cpus=${CPUS:-12-14}
limit_seconds=${LIMIT_SECONDS:-1800}
declare -A kit_corners=([slow]=SS [fast]=FF)
mkdir -p "$out_dir"
rm -f "$out_dir"/*.txt "$out_dir"/*.log

# Run one mode and corner a session, two sessions at a time
run_session() {
  local mode=$1 corner=$2 kit=${kit_corners[$2]}
  local top_spef_name=TOP_SPEF_$kit column_spef_name=COLUMN_SPEF_$kit
  echo "flat timing: starting $mode at $kit"
  MODE=$mode CORNER=$corner OUT_DIR=$out_dir TOP_SPEF=${!top_spef_name:-} COLUMN_SPEF=${!column_spef_name:-} \
    timeout "$limit_seconds" taskset -c "$cpus" sta -no_init -no_splash -exit -threads 1 flow/sta/flat_timing.tcl \
    > "$out_dir/${mode}_${corner}.log" 2>&1
  local status=$?
  if [ $status -ne 0 ]; then
    echo "flat timing: $mode at $kit stopped with status $status:"
    grep '^flat timing:' "$out_dir/${mode}_${corner}.log" | tail -n 3
  else
    echo "flat timing: $mode at $kit done"
  fi
  return $status
}

sessions=()
for mode in func shift; do
  for corner in slow fast; do
    sessions+=("$mode $corner")
  done
done
pids=()
for session in "${sessions[@]}"; do
  run_session $session &
  pids+=($!)
  if [ ${#pids[@]} -ge 2 ]; then
    wait "${pids[0]}"
    pids=("${pids[@]:1}")
  fi
done
wait

# Summarize against the revision's limits
if [ "$revision" = next ]; then
  hold_key=hold_10ps
  data_key=data_110ps
else
  hold_key=hold_6ps
  data_key=data_150ps
fi
# Read one figure of a session's results
figure() {
  awk -v key="$1" -v field="$2" '$1 == key { print $field }' "$results"
}

failed=0
format='%-6s %-6s %10s %12s %9s %10s %9s %10s %9s %9s %9s %10s  %s\n'
printf "\n$format" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "hold@10" "holds<0@10" "data>150" "data>110" \
  "clock>80" "untimed" "$revision"
for session in "${sessions[@]}"; do
  set -- $session
  mode=$1
  corner=$2
  results=$out_dir/${mode}_${corner}.txt
  if ! grep -q '^data_110ps ' "$results" 2>/dev/null; then
    printf '%-6s %-6s %s\n' "$mode" "${kit_corners[$corner]}" "no result, see $out_dir/${mode}_${corner}.log"
    failed=1
    continue
  fi
  verdict=pass
  if awk -v setup="$(figure setup 2)" -v hold="$(figure $hold_key 2)" -v data="$(figure $data_key 2)" \
      -v clock="$(figure clock_80ps 2)" -v unclocked="$(figure unclocked 2)" \
      -v unchecked="$(figure unconstrained 2)" \
      'BEGIN { exit !(setup < 0 || hold < 0 || data > 0 || clock > 0 || unclocked > 0 || unchecked > 0) }'; then
    verdict=FAIL
    failed=1
  fi
  printf "$format" "$mode" "${kit_corners[$corner]}" \
    "$(figure setup 2)" "$(figure setup 3)" "$(figure hold_6ps 2)" "$(figure hold_6ps 3)" "$(figure hold_10ps 2)" \
    "$(figure hold_10ps 4)" "$(figure data_150ps 2)" "$(figure data_110ps 2)" "$(figure clock_80ps 2)" \
    "$(( $(figure unclocked 2) + $(figure unconstrained 2) ))" "$verdict"
done
echo "Slack is in ps, and hold@10 is the hold WNS with 10 ps of uncertainty. Nets are counted by their driver."
echo "Untimed counts the registers without a clock and the switching endpoints without a check."

# List the change order's work by level
echo
for session in "${sessions[@]}"; do
  set -- $session
  results=$out_dir/${1}_${2}.txt
  if grep -q '^data_110ps ' "$results" 2>/dev/null; then
    echo "$1 ${kit_corners[$2]} hold endpoints below 0 with 10 ps: $(awk '$1 == "hold_10ps" { $1 = $2 = $3 = $4 = ""; print }' "$results" | xargs)"
    echo "$1 ${kit_corners[$2]} data nets above 110 ps: $(awk '$1 == "data_110ps" { $1 = $2 = ""; print }' "$results" | xargs)"
  fi
done
if [ $failed -ne 0 ]; then
  echo "flat timing: FAIL ($revision revision)"
  exit 1
fi
echo "flat timing: pass ($revision revision)"
