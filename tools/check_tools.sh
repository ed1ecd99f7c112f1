#!/usr/bin/env bash
# Commands that the build, the checks and the sign-off need on PATH
status=0
for tool in signoff gatesyn laypnr eqcheck poppy openroad klayout verilator jq patch python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
