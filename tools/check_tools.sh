#!/bin/bash
# The tools that the flow, the benches and the checks call; exits 1 if any is missing
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator yosys sby yices-smt2 klayout python3 tclsh make sha256sum; do
  if ! command -v "$tool" > /dev/null; then
    echo "tools: $tool is not installed"
    missing=1
  fi
done
exit $missing
