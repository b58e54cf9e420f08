#!/usr/bin/env bash
# Whole sign-off run and own checks
set -uo pipefail

cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build/coastline}
out=${SIGNOFF_OUT:-build/signoff/coastline}
logs=$build/own_checks
mkdir -p "$logs"
results=()
failed=0

# Run one check, keep its log and record its verdict.
check() {
  local name=$1
  shift
  echo "coastline: $name"
  if "$@" > "$logs/$name.log" 2>&1; then
    results+=("PASS  $name")
  else
    results+=("FAIL  $name (exit $?, $logs/$name.log)")
    failed=$((failed + 1))
  fi
  tail -n 3 "$logs/$name.log"
}

# sign-off command, every check in every mode and corner
echo "coastline: signoff run, output in $out"
signoff run signoff/coastline.toml -j "${SIGNOFF_JOBS:-8}" --record --out "$out" 2>&1 | tee "$logs/signoff.log"
verdict=$(tail -n 1 "$logs/signoff.log")
case "$verdict" in
  "SIGNOFF PASS"*) results+=("PASS  signoff: $verdict") ;;
  *) results+=("FAIL  signoff: $verdict"); failed=$((failed + 1)) ;;
esac

# own checks of the targets that sign-off does not measure
check floorplan scripts/check_floorplan.py "$build/2_1_floorplan.odb" "$build/6_final.odb"
check clock scripts/check_clock.py "$build/6_final.odb" --parasitics "$out/parasitics"
check power scripts/check_power.py "$out" --layout "$build/6_final.odb" --report "$logs/power_em.rpt" --pictures "$logs"
check scan_shift scripts/scan_shift.sh "$build/6_final.v"
check mbist_sim scripts/mbist_sim.sh "$build/6_final.v"
check reset_sim env RESET_SIM_FRONTEND=yosys scripts/reset_sim.sh
check drc_recommended scripts/check_drc_recommended.py "$build/6_final.gds" --run-dir "$logs/drc_recommended" --threads 4

echo
echo "coastline: sign-off summary"
printf '  %s\n' "${results[@]}"
[ $failed -eq 0 ]
