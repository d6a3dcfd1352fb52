#!/bin/sh
# simulate.sh FILELIST TOP [PLUSARGS...]: compile and run one bench in the four-state simulator.
set -eu
list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" --seed 1 "$@"
