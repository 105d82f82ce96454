#!/bin/sh
# Usage: run.sh [--selftest] [model ...]
# Builds each Murphi model with rumur, runs it for at most five minutes and
# fails unless the verifier finishes and reports no error. --selftest instead
# plants each listed fault and fails unless the verifier catches it.
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${MURPHI_BUILD:-$here/../../build/murphi}
threads=${MURPHI_THREADS:-4}
mkdir -p "$out"
command -v rumur >/dev/null || { echo "rumur not found"; exit 1; }

check() {
  name=$1 source=$2 expect=$3
  rumur --threads "$threads" --output "$out/$name.c" "$source" || { echo "$name: rumur failed"; return 1; }
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { echo "$name: compile failed"; return 1; }
  timeout 300 "$out/$name" --counterexample-trace full > "$out/$name.log" 2>&1
  rc=$?
  grep -v "states explored in" "$out/$name.log" | grep -E "Assertion failed|Invariant|violated|No error found|states, " | head -4
  if [ $rc -eq 124 ]; then echo "$name: timed out after 300 s"; return 1; fi
  if [ "$expect" = pass ]; then
    [ $rc -eq 0 ] && grep -q "No error found" "$out/$name.log" && { echo "$name: pass"; return 0; }
    echo "$name: FAIL (see $out/$name.log)"; return 1
  fi
  [ $rc -ne 0 ] && grep -q "error(s) found" "$out/$name.log" && { echo "$name: fault caught"; return 0; }
  echo "$name: planted fault NOT caught"; return 1
}

# planted faults: model, sed expression, what it breaks
faults='
flip_protocol|s/HOST_SKIPS_ECHO: false/HOST_SKIPS_ECHO: true/|host stamps before the fabric sees the arm
flip_protocol|s/SYNC_CLEARED_BY_FABRIC_RESET: false/SYNC_CLEARED_BY_FABRIC_RESET: true/|fabric reset clears the requested-page synchronizer
flip_protocol|s/if requested_page = active_seen \& !reset_seen then/if !reset_seen then/|shadow writes and arms accepted while armed
flip_pipeline|s/CAL_ADDR_BEFORE_COMMIT: false/CAL_ADDR_BEFORE_COMMIT: true/|page select latched ahead of the commit
flip_pipeline|s/GATHER_SKIPS_LIVE: false/GATHER_SKIPS_LIVE: true/|gather ignores a loss after the tag stage
flip_pipeline|s/INVALIDATE_ON_READ: true/INVALIDATE_ON_READ: false/|ring entry kept after it is read
'

status=0
if [ "${1:-}" = --selftest ]; then
  shift
  echo "$faults" | while IFS='|' read -r model expr what; do
    [ -n "$model" ] || continue
    [ -f "$here/$model.m" ] || { echo "$model.m missing"; exit 1; }
    sed "$expr" "$here/$model.m" > "$out/${model}_fault.m"
    if cmp -s "$here/$model.m" "$out/${model}_fault.m"; then echo "$model: fault '$what' did not apply"; exit 1; fi
    echo "== $model: $what"
    check "${model}_fault" "$out/${model}_fault.m" fail || exit 1
  done || status=1
  exit $status
fi

models=${*:-"flip_protocol flip_pipeline"}
for model in $models; do
  echo "== $model"
  [ -f "$here/$model.m" ] || { echo "$model.m missing"; status=1; continue; }
  check "$model" "$here/$model.m" pass || status=1
done
exit $status
