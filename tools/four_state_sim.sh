#!/usr/bin/env bash
# Usage: tools/four_state_sim.sh FILES.f TOP [PLUSARG...]
set -euo pipefail

files=$1
top=$2
shift 2
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --threads 1 "$@"
