#!/bin/bash
# The bench cannot override parameters, so each depth gets its own copy of the RTL.
set -u
out=${1:-build/depth}
threads=${THREADS:-4}
depths=${DEPTHS:-"2 9 14"}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
runs=("+test=workload" "+test=backpressure +seed=13" "+test=hotspot +seed=20")
failed=0

declare -A figure
declare -A verdict
for depth in $depths; do
  dir="$out/$depth"
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"
  sed -i -E "s/(parameter[[:space:]]+int[[:space:]]+CHANNEL_QUEUE_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$depth/" \
    "$dir/rtl/wolin_mxb.sv"
  if ! grep -q -E "CHANNEL_QUEUE_DEPTH[[:space:]]*=[[:space:]]*$depth\b" "$dir/rtl/wolin_mxb.sv"; then
    echo "depth $depth: could not set CHANNEL_QUEUE_DEPTH in the copy of rtl/wolin_mxb.sv"
    exit 1
  fi
  sources=("$dir/rtl/mxb_pkg.sv")
  for file in "$dir"/rtl/*.sv; do
    [ "$file" != "$dir/rtl/mxb_pkg.sv" ] && sources+=("$file")
  done
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module wolin_mxb_tb -j "$threads" \
      -Mdir "$dir/obj" "${sources[@]}" models/*.sv tb/kit_cells.sv model/mxb_ref_model.sv tb/wolin_mxb_tb.sv \
      > "$dir/build.log" 2>&1; then
    echo "depth $depth: bench build failed, see $dir/build.log"
    exit 1
  fi
  for args in "${runs[@]}"; do
    name=$(echo "$args" | sed 's/^+test=//; s/ .*//')
    # shellcheck disable=SC2086
    timeout 300 "$dir/obj/Vwolin_mxb_tb" $args +period_ns=$period > "$dir/$name.log" 2>&1
    last=$(grep -v '^- ' "$dir/$name.log" | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$dir/$name.log"; then
      verdict[$depth,$name]=pass
    else
      verdict[$depth,$name]=FAIL
      failed=$((failed + 1))
    fi
    if [ "$name" = workload ]; then
      figure[$depth]=$(awk '/^FIGURE reads_per_cycle/ {print $3}' "$dir/$name.log")
    fi
  done
done

printf '\n%-6s %-16s %-10s %-13s %-8s\n' depth reads_per_cycle workload backpressure hotspot
for depth in $depths; do
  printf '%-6s %-16s %-10s %-13s %-8s\n' "$depth" "${figure[$depth]:-none}" "${verdict[$depth,workload]}" \
    "${verdict[$depth,backpressure]}" "${verdict[$depth,hotspot]}"
done
echo "logs in $out/DEPTH/"
[ $failed -eq 0 ]
