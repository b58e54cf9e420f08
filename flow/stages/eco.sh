#!/usr/bin/env bash
# coastline timing ECO: up to ECO_ROUNDS rounds (default 4) of flow/stages/eco.tcl, each in an OpenROAD session
# of its own, from the routed database; the last round's database becomes 5_3_eco.odb.
#   BUILD_DIR, CPUS and NUM_CORES as the Makefile exports them
set -euo pipefail
cd "$(dirname "$0")/../.."
b=$BUILD_DIR
rm -f "$b"/5_3_eco*
input=$b/5_2_route.odb
rounds=${ECO_ROUNDS:-4}
for round in $(seq 1 "$rounds"); do
  echo "coastline: ECO round $round of at most $rounds, from $(basename "$input")"
  ECO_INPUT=$input ECO_ROUND=$round taskset -c "$CPUS" openroad -exit -no_init -threads "$NUM_CORES" \
    flow/stages/eco.tcl 2>&1 | tee "$b/5_3_eco_round$round.log"
  if [ -e "$b/5_3_eco_round$round.met" ]; then
    break
  fi
  if [ ! -e "$b/5_3_eco_round$round.odb" ]; then
    echo "coastline: ECO round $round wrote no database" >&2
    exit 1
  fi
  input=$b/5_3_eco_round$round.odb
done
cp "$input" "$b/5_3_eco.odb"
echo "coastline: 5_3_eco.odb is $(basename "$input")"
