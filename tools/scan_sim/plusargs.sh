#!/usr/bin/env bash
# usage: plusargs.sh SHARD_CHAINS SHARD_NETLIST [TOP_CHAINS TOP_NETLIST]
# Prints the bench's chain lengths and flop count. A chain list holds "chain flop" lines. Top chain k
# below twice the shard count runs through shard chain k % 2.
set -euo pipefail

count_chain() {
  awk -v chain="$2" '$1 == chain' "$1" | wc -l
}

count_flops() {
  grep -c '^ *SDFH' "$1" || true
}

shard_chains=$1
shard_netlist=$2
shard_flops=$(count_flops "$shard_netlist")
if [ $# -eq 2 ]; then
  echo "+chain_length_0=$(count_chain "$shard_chains" 0) +chain_length_1=$(count_chain "$shard_chains" 1) +flops=$shard_flops"
  exit 0
fi

top_chains=$3
top_netlist=$4
shards=$(grep -c '^ *upp_shard ' "$top_netlist" || true)
chains=$(( $(awk '{print $1}' "$top_chains" | sort -n | tail -1) + 1 ))
args=""
for (( chain = 0; chain < chains; chain++ )); do
  length=$(count_chain "$top_chains" $chain)
  if (( chain < 2 * shards )); then
    length=$(( length + $(count_chain "$shard_chains" $(( chain % 2 ))) ))
  fi
  args="$args +chain_length_$chain=$length"
done
echo "$args +flops=$(( shards * shard_flops + $(count_flops "$top_netlist") ))"
