#!/usr/bin/env bash
# coastline timing ECO: up to ECO_ROUNDS rounds (default 4) of flow/stages/eco.tcl, each in an OpenROAD session
# of its own, from the routed database; the last round's database becomes 5_3_eco.odb.
#   BUILD_DIR, CPUS and NUM_CORES as the Makefile exports them
# A round that ended is marked done with the hash of the stage's inputs (eco.sha, which chains every stage
# before it). A stage that stopped part way, such as a run that ended with its session, resumes after its last
# finished round when those inputs are unchanged; on any change every round runs again.
set -euo pipefail
cd "$(dirname "$0")/../.."
b=$BUILD_DIR
rounds=${ECO_ROUNDS:-4}
key=$( (cat "$b/eco.sha"; echo "rounds $rounds") | sha256sum | cut -d' ' -f1)
if [ ! -e "$b/5_3_eco.key" ] || [ "$(cat "$b/5_3_eco.key")" != "$key" ]; then
  rm -f "$b"/5_3_eco*
  echo "$key" > "$b/5_3_eco.key"
fi
rm -f "$b/5_3_eco.odb"
input=$b/5_2_route.odb
for round in $(seq 1 "$rounds"); do
  if [ -e "$b/5_3_eco_round$round.done" ]; then
    echo "coastline: ECO round $round finished before with the same inputs; it is not run again"
  else
    echo "coastline: ECO round $round of at most $rounds, from $(basename "$input")"
    # what a stopped session of this round left, such as a SPEF cut short, which the round would read
    rm -f "$b/5_3_eco_round$round".* "$b/5_3_eco_round${round}_"*
    if [ "$round" -eq 1 ]; then
      rm -f "$b"/5_3_eco_before*
    fi
    ECO_INPUT=$input ECO_ROUND=$round taskset -c "$CPUS" openroad -exit -no_init -threads "$NUM_CORES" \
      flow/stages/eco.tcl 2>&1 | tee "$b/5_3_eco_round$round.log"
    echo "$key" > "$b/5_3_eco_round$round.done"
  fi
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
