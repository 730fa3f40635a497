#!/bin/bash
# Synthesis of one level by tools/synth.tcl. A constraint that synthesis
# could not apply (SDC-002: a failed command or a name that matches nothing;
# SDC-003: registers that no clock reaches) stops the flow.
set -euo pipefail

log=$(mktemp)
trap 'rm -f "$log"' EXIT

gatesyn tools/synth.tcl 2>&1 | tee "$log"
if grep -E '\[SDC-[0-9]+\]' "$log" >&2; then
  echo "synthesis: the constraints were not applied as written" >&2
  exit 1
fi
