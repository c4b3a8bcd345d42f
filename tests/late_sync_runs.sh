#!/bin/bash
set -u

# both resets from power-up over ring_clk phases, two of three from the forced ring node state
seed=0
for phase in $(seq 0 100 3900); do
  for start in forced forced random; do
    seed=$((seed + 1))
    line="+test=power_up +seed=$seed +sync_seed=$seed +ring_phase_ps=$phase +verilator+rand+reset+2 +verilator+seed+$seed"
    if [ "$start" = forced ]; then
      line="$line +ring_start_forced"
    fi
    echo "$line"
  done
done

# reset edge
for seed in 1 2 3 4; do
  echo "+test=reset_edge +seed=$((30 + seed)) +sync_seed=$seed"
done

# reset and ring runs
echo "+test=reset_xbar +seed=16 +sync_seed=5"
echo "+test=reset_ring +seed=17 +sync_seed=6"
echo "+test=reset_both +seed=18 +sync_seed=7 +verilator+rand+reset+2 +verilator+seed+18"
echo "+test=reset_both +seed=41 +sync_seed=8 +ring_phase_ps=2711 +verilator+rand+reset+2 +verilator+seed+41"
echo "+test=reset_sweep +seed=19 +sync_seed=9"
echo "+test=ring +seed=15 +sync_seed=10"
