#!/bin/sh
cd "$(dirname "$0")/../.." || exit 1
exec python3 -m unittest discover -s tests/model -t . "$@"
