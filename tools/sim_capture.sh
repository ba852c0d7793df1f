#!/usr/bin/env bash
# Four-state run of a scan capture bench in poppy: tools/sim_capture.sh OUT_DIR TOP THREADS ITEM...
# Each ITEM is a source file or a -D definition. The run fails on a non-zero exit, a time-out or
# an $error, and the bench's files are read and written in the current folder.
set -uo pipefail

out=$1
top=$2
threads=$3
shift 3
command -v poppy > /dev/null || { echo "FAIL sim_capture: poppy is not on PATH"; exit 1; }
mkdir -p "$out"

timeout 1500 poppy sim "$@" --top "$top" --seed 1 --threads "$threads" --build-threads "$threads" \
  --cache "$out/cache" --timescale 1ns/1ps -nospecify
