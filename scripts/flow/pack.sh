#!/bin/sh
set -eu
SEED=${1:?usage: pack.sh SEED}
cd "$(dirname "$0")/../.."

start=$(date +%s)
ecppack --compress "build/flow/seed$SEED/fabric_top.config" "build/flow/seed$SEED/fabric_top.bit"
echo "bitstream of seed $SEED: $(wc -c < "build/flow/seed$SEED/fabric_top.bit") bytes in $(( $(date +%s) - start )) s"
