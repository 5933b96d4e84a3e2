#!/usr/bin/env bash
# The commands that the test command needs, the flow's own four
# (gatesyn, laypnr, poppy, eqcheck) among them; a missing one fails
set -euo pipefail
status=0
for command in make python3 verilator yosys openroad signoff gatesyn laypnr poppy eqcheck; do
  if ! command -v "$command" >/dev/null; then
    echo "missing tool: $command"
    status=1
  fi
done
exit $status
