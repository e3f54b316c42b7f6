#!/bin/sh
# ----------------------------------------------------------------------------
# simulate.sh  Four-state simulation of a file list
# ----------------------------------------------------------------------------

set -u

if [ $# -lt 4 ]; then
  echo "usage: tools/simulate.sh FILE_LIST TOP SEED THREADS [+PLUSARG]..." >&2
  exit 2
fi
files=$1
top=$2
seed=$3
threads=$4
shift 4

if ! command -v poppy > /dev/null 2>&1; then
  echo "simulate.sh: poppy is not on PATH" >&2
  exit 2
fi

# Cell models run without their specify blocks, as zero-delay logic.
exec poppy sim -f "$files" --top "$top" --seed "$seed" \
  --threads "$threads" --build-threads "$threads" \
  -nospecify -notimingchecks "$@"
