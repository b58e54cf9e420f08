#!/usr/bin/env bash
# coastline own-check self-test

set -u
cd "$(dirname "$0")/.."
CASES=tests/cases/own_checks
LOG_DIR=$(mktemp -d)
trap 'rm -rf "$LOG_DIR"' EXIT
misses=0

# Run a check and hold its exit status and its output to what the case expects.
run_case() {
  local expected=$1 pattern=$2 name=$3
  shift 3
  "$@" > "$LOG_DIR/$name.log" 2>&1
  local status=$?
  if [ "$expected" = fail ] && [ $status -ne 0 ] && grep -q -- "$pattern" "$LOG_DIR/$name.log"; then
    echo "  ok    $name fails: $(grep -m1 -- "$pattern" "$LOG_DIR/$name.log" | sed 's/^ *//')"
  elif [ "$expected" = pass ] && [ $status -eq 0 ] && grep -q -- "$pattern" "$LOG_DIR/$name.log"; then
    echo "  ok    $name passes"
  else
    echo "  FAIL  $name should $expected with '$pattern', exit status $status:"
    tail -5 "$LOG_DIR/$name.log" | sed 's/^/        /'
    misses=$((misses + 1))
  fi
}

echo "coastline: check_power.py on $CASES"
GRID=$CASES/power_grid.def

# Run the power check with the cases' one supply pad per rail.
power() {
  scripts/check_power.py --pads-per-rail 1 "$@"
}

run_case pass "supply check passed" power_pass power $CASES/power_pass --layout $GRID
run_case fail "FAIL  VDD: 1 of 15 segments over" power_wire_em power $CASES/power_wire_em --layout $GRID
run_case fail "FAIL  VDD Metal5 .* ratio 1.055" power_wire_em_layer power $CASES/power_wire_em --layout $GRID
run_case fail "FAIL  VDD: 1 of 15 segments over" power_via_em power $CASES/power_via_em --layout $GRID
run_case fail "FAIL  VDD TopVia1 .* ratio 1.084" power_via_em_layer power $CASES/power_via_em --layout $GRID
run_case fail "FAIL  VDD worst drop 25.00 mV" power_drop power $CASES/power_drop --layout $GRID
run_case fail "VSS.current.csv is missing" power_missing power $CASES/power_missing --layout $GRID
run_case fail "VDD.voltage.csv is missing" power_no_voltage power $CASES/power_no_voltage --layout $GRID
run_case fail "'1.19x' is not a number" power_unparsable power $CASES/power_unparsable --layout $GRID
run_case fail "VDD.current.csv has no rows" power_empty power $CASES/power_empty --layout $GRID
run_case fail "Metal9 is no routing layer" power_layer power $CASES/power_layer --layout $GRID
run_case fail "no Metal5 shape of VDD" power_off_grid power $CASES/power_off_grid --layout $GRID
run_case fail "has no figure power_mw" power_no_power power $CASES/power_no_power --layout $GRID
run_case fail "has no figure ir_drop_mv" power_no_drop power $CASES/power_no_drop --layout $GRID
run_case fail "report.json: Expecting" power_cut_report power $CASES/power_cut_report --layout $GRID
run_case fail "do not hold sign-off's worst drop" power_stale power $CASES/power_stale --layout $GRID
run_case fail "FAIL  VDD ring: worst wire 1.116 (TopMetal2)" power_ring_em \
  power $CASES/power_ring_em --layout $GRID
run_case fail "FAIL  VDD ring: the current table holds no segment on its TopMetal1 side" power_ring_uncovered \
  power $CASES/power_ring_uncovered --layout $GRID
run_case fail "FAIL  VDD TopVia1 .* no row on its 1 vias" power_via_uncovered \
  power $CASES/power_via_uncovered --layout $GRID
run_case fail "FAIL  u_pad_vss (VSS, south): the current table holds no segment" power_pad_uncovered \
  power $CASES/power_pad_uncovered --layout $GRID
run_case fail "FAIL  u_pad_vdd (VDD, south): its VDD wires end 2.00 um short" power_pad_open \
  power $CASES/power_pass --layout $CASES/power_grid_open.def
run_case fail "FAIL  VDD: 1 core supply pads (sg13g2_IOPadVdd) in the layout, 6 in the pinout" power_pad_count \
  scripts/check_power.py $CASES/power_pass --layout $GRID

# Draw both drop pictures, and fail where the folder cannot be made.
run_case pass "wrote $LOG_DIR/pictures/drop-vss.png" power_pictures \
  power $CASES/power_pass --layout $GRID --pictures "$LOG_DIR/pictures" --label "case power_pass"
for rail in vdd vss; do
  if [ "$(head -c 4 "$LOG_DIR/pictures/drop-$rail.png" 2>/dev/null | od -An -c | tr -d ' ')" = "211PNG" ]; then
    echo "  ok    power_pictures wrote a PNG of $rail"
  else
    echo "  FAIL  power_pictures wrote no PNG of $rail"
    misses=$((misses + 1))
  fi
done
run_case fail "cannot write pictures to $GRID" power_pictures_blocked \
  power $CASES/power_pass --layout $GRID --pictures "$GRID"

echo "coastline: check_clock.py on $CASES"
run_case pass "clock check passed" trunk_wide scripts/check_clock.py --trunk-only $CASES/trunk_wide.def
run_case fail "FAIL  core_clk is at least twice the minimum width" trunk_narrow \
  scripts/check_clock.py --trunk-only $CASES/trunk_narrow.def
run_case fail "Metal3: 1 segments under twice the minimum" trunk_mixed \
  scripts/check_clock.py --trunk-only $CASES/trunk_mixed.def
run_case fail "FAIL  core_clk has a routed wire" trunk_unrouted \
  scripts/check_clock.py --trunk-only $CASES/trunk_unrouted.def

# The placed database has no wires, so its trunk must fail too.
PLACED_ODB=${PLACED_ODB:-build/coastline/3_1_global.odb}
if [ -f "$PLACED_ODB" ]; then
  run_case fail "FAIL  .* has a routed wire" placed_trunk scripts/check_clock.py --trunk-only "$PLACED_ODB"
else
  echo "  note  $PLACED_ODB is not built, so the placed trunk is not run"
fi

echo "coastline: check_drc_recommended.py on the GDS cases of tests/cases/own_checks/tm2_space.py"
PYTHON_EXE=${PYTHON_EXE:-/opt/eda/bin/python3}
if "$PYTHON_EXE" tests/cases/own_checks/tm2_space.py "$LOG_DIR/gds" > "$LOG_DIR/tm2_space.log" 2>&1; then
  drc() {
    scripts/check_drc_recommended.py --threads 2 --run-dir "$LOG_DIR/drc_$1" "$LOG_DIR/gds/$1.gds"
  }
  run_case fail "FAIL  TM2.bR_wide: 1 markers at (50.00, 16.50)" drc_tm2_3um drc tm2_space_3um
  run_case fail "FAIL  TM2.bR: 1 markers" drc_tm2_narrow drc tm2_space_narrow
  run_case pass "recommended DRC passed" drc_tm2_5um drc tm2_space_5um
  run_case fail "recommended DRC cannot run: .*missing" drc_missing drc no_such_case
else
  echo "  FAIL  tm2_space.py wrote no GDS cases:"
  tail -5 "$LOG_DIR/tm2_space.log" | sed 's/^/        /'
  misses=$((misses + 1))
fi

if [ $misses -ne 0 ]; then
  echo "coastline: own-check self-test FAILED, $misses case(s)"
  exit 1
fi
echo "coastline: own-check self-test passed"
