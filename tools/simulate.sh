#!/usr/bin/env bash
# Build and run a testbench: simulate.sh FILE_LIST TOP [PLUSARGS...]
set -euo pipefail

file_list=$1
top=$2
shift 2
exec poppy sim -f "$file_list" --top "$top" --threads 4 --build-threads 4 --seed "${SEED:-1}" "$@"
