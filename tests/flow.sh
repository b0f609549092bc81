#!/bin/bash
# Flow of one level, as far as it goes
# Usage: tests/flow.sh LEVEL TARGET...
#
# A stage that stops the flow passes only under a pending row flow_LEVEL_STAGE, which says why.
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: tests/flow.sh LEVEL TARGET...}
shift
log=build/check/flow_$level.log
mkdir -p build/check

echo "building $level: $*"
make "$@" NUM_CORES="${NUM_CORES:-4}" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
if [ "$status" -eq 0 ]; then
  echo "$level: every stage ran"
  exit 0
fi

# Find the stage that was running when make stopped
stage=$(grep -E "^$level [a-z_-]+: running$" "$log" | tail -n 1 | sed -E "s/^$level ([a-z_-]+): running$/\1/")
if [ -z "$stage" ]; then
  echo "$level: make failed before any stage of this level ran"
  exit 1
fi
key="flow_${level}_$stage"
if grep -qE "^$key[[:space:]]" signoff/pending; then
  echo "$level: stopped in stage $stage, listed as $key in signoff/pending"
  exit 0
fi
echo "$level: stopped in stage $stage, which signoff/pending does not list as $key"
exit 1
