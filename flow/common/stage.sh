#!/usr/bin/env bash
# stage.sh LEVEL STAGE PREVIOUS OUTPUT TARGETS [FILES...]
#
# Runs one stage of the OpenROAD flow for a level unless its output exists and the content of its
# inputs is unchanged. The inputs are the previous stage's stamp, the values of the flow variables
# that the stage reads (stage_variables.py), the content of every project file that those values
# name, and the further FILES. TARGETS are ORFS make targets separated by commas, each with its own
# make arguments. An OUTPUT without a folder lies among the flow's results.
set -euo pipefail

main() {
  local level=$1 stage=$2 previous=$3 output=$4 targets=$5
  shift 5
  local stamps=build/$level/stamps
  local results=build/$level/orfs/results/asap7/$level/base
  local orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/$level/config.mk
    WORK_HOME=build/$level/orfs NUM_CORES="$NUM_CORES" DONT_USE_CELLS="$DONT_USE_CELLS")
  mkdir -p "$stamps" "$results"
  if [[ $output != */* ]]; then
    output=$results/$output
  fi

  # variables and the project files they name
  local names prints values file
  names=$(/usr/bin/python3 flow/common/stage_variables.py "$stage" flow/common/settings.mk "flow/$level/config.mk")
  prints=()
  for name in $names; do
    prints+=("print-$name")
  done
  values=$("${orfs[@]}" "${prints[@]}" | grep -E '^[A-Z_0-9]+: ')
  local files=("$@")
  for file in $(cut -d: -f2- <<< "$values"); do
    if [ -f "$file" ] && [[ $(realpath "$file") != "$(realpath "$FLOW_HOME")"/* ]]; then
      files+=("$file")
    fi
  done

  local fingerprint
  {
    echo "targets: $targets"
    echo "$values"
    if [ -n "$previous" ]; then
      cat "$stamps/$previous.sha" 2> /dev/null || echo "no $previous stamp"
    fi
    for file in "${files[@]}"; do
      echo "$file $(sha256sum < "$file")"
    done
  } > "$stamps/$stage.inputs"
  fingerprint=$(sha256sum < "$stamps/$stage.inputs" | cut -d' ' -f1)

  if [ -f "$output" ] && [ "$(cat "$stamps/$stage.sha" 2> /dev/null)" = "$fingerprint" ]; then
    echo "$level $stage: inputs unchanged, keeping $output"
    return 0
  fi

  rm -f "$stamps/$stage.sha"
  echo "$level $stage: running $targets"
  local start
  start=$(date +%s)
  if [ "$stage" = synth ]; then
    sed -n 's/^ABC_CLOCK_PERIOD_IN_PS: //p' <<< "$values" > "$results/clock_period.txt"
  fi
  local groups group arguments
  IFS=, read -r -a groups <<< "$targets"
  for group in "${groups[@]}"; do
    read -r -a arguments <<< "$group"
    TMPDIR=/tmp "${orfs[@]}" "${arguments[@]}"
  done
  echo "$fingerprint" > "$stamps/$stage.sha"
  echo "$level $stage: done in $(($(date +%s) - start)) s"

  # wall times of the stages that ran, for the run record
  printf '%s\t%s\t%s\t%s\t%s\n' "$level" "$stage" "$(date -u -d @"$start" +%FT%TZ)" "$(($(date +%s) - start))" \
    "$NUM_CORES" >> build/stage_times.tsv
}

main "$@"; exit $?
