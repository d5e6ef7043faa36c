#!/usr/bin/env bash
# the installed tools that the flow and its checks call
status=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
