#!/usr/bin/env bash
# Places and globally routes a copy of the top at another placement density,
# for the spread of the congestion counts between placements.
# usage: flow/congestion_spread.sh DENSITY [LEVEL]
set -euo pipefail
density=${1:?placement density, for example 0.59}
level=${2:-build/kaval_tdc}
copy=${level}_density${density#0.}
if [[ -e $copy ]]; then
  echo "FAIL: $copy exists" >&2
  exit 1
fi

# Floorplan and grid are copied, so that only placement onwards reruns. The
# stage signatures name their files, so the copy's are renamed to its folder
# and keep their times.
mkdir -p $copy/stamps
cp -a $level/1_synth.v $level/2_1_floorplan.odb $level/2_floorplan.odb $level/3_pdn.odb $copy/
for stamp in $level/stamps/*.sig; do
  sed "s|$level/|$copy/|g" $stamp > $copy/stamps/${stamp##*/}
  touch -r $stamp $copy/stamps/${stamp##*/}
done

# The top's global route asks for 8 threads, and this machine allows 4.
PLACE_DENSITY=$density make TOP_BUILD=$copy OPENROAD="env THREADS=4 openroad -no_init -threads 4 -exit" \
  $copy/6_1_global_route.odb
