#!/usr/bin/env bash
# Fails unless the implementation tools behind the named steps are on PATH, and prints each one's version.
# Steps: synthesis, layout, simulation, equivalence (all four when none is named).
set -u

declare -A command_of=(
  [synthesis]=gatesyn
  [layout]=laypnr
  [simulation]=poppy
  [equivalence]=eqcheck
)

steps=("$@")
if [ ${#steps[@]} -eq 0 ]; then
  steps=(synthesis layout simulation equivalence)
fi

status=0
for step in "${steps[@]}"; do
  command=${command_of[$step]:-}
  if [ -z "$command" ]; then
    echo "installed: no tool is set for the step '$step'"
    status=1
  elif ! command -v "$command" > /dev/null; then
    echo "installed: $command ($step) is not on PATH"
    status=1
  else
    echo "installed: $step $("$command" --version 2>&1 | head -n 1)"
  fi
done
exit $status
