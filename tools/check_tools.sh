#!/bin/bash
# the tools of this machine that no registry serves
missing=0
for tool in gatesyn laypnr poppy eqcheck openroad verilator signoff; do
  if ! command -v $tool > /dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
