#!/bin/sh
set -eu
SEED=${1:?usage: pack.sh SEED}
cd "$(dirname "$0")/../.."

ecppack --compress "build/flow/seed$SEED/fabric_top.config" "build/flow/seed$SEED/fabric_top.bit"
