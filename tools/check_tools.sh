#!/usr/bin/env bash
# Tool presence
status=0
for tool in gatesyn laypnr poppy eqcheck signoff verilator openroad; do
  if command -v "$tool" >/dev/null; then
    echo "tools: $tool found"
  else
    echo "tools: missing $tool"
    status=1
  fi
done
exit $status
