#!/bin/bash
# Four-state simulation hook
# Usage: tools/sim_four_state.sh TOP FILE... [+PLUSARG...]
set -euo pipefail

top=$1
shift

# Compile and run at once, from X, with cell timing checks off
exec poppy sim --top "$top" --seed 1 --threads 2 --build-threads 4 --timescale 1ns/1ps -nospecify "$@"
