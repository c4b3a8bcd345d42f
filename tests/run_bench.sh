#!/bin/bash
set -u
binary=$1
out=$2
list=${3:-}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# runs from design.json or a list
if [ -n "$list" ]; then
  mapfile -t runs < "$list"
else
  mapfile -t runs < <(python3 -c 'import json; [print(a) for a in json.load(open("design.json"))["bench"]["plusargs"]]')
fi
if [ "${#runs[@]}" -eq 0 ]; then
  echo "no runs"
  exit 1
fi

mkdir -p "$out/logs"
failed=0
total_start=$(date +%s.%N)
printf '%-40s %-6s %8s  %s\n' run result seconds figure
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,._+-]/_/g')
  log="$out/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$binary" $args +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  figure=$(grep -h '^FIGURE' "$log" | tr '\n' ' ')
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-40s %-6s %8.2f  %s\n' "$name" "$result" "$seconds" "$figure"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs: %.1f s, %d failed, logs in %s/logs\n' "$total" "$failed" "$out"
[ $failed -eq 0 ]
