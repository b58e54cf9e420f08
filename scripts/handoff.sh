#!/usr/bin/env bash
# coastline hand-off views
set -euo pipefail

cd "$(dirname "$0")/.."
build=${BUILD:-build/coastline}
handoff=${HANDOFF:-$build/handoff}
cpus=${CPUS:-0-7}
threads=${NUM_CORES:-8}
export PROJECT_DIR=$PWD
# flow/sdc/scan_links.sdc reads the scan links' false paths that the flow wrote into the build folder
export BUILD_DIR=$(realpath "$build")
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export PLATFORM_DIR=${PLATFORM_DIR:-${ORFS:-/opt/orfs/flow}/platforms/ihp-sg13g2}
export SRAM_DIR=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram}
export RCX_RULES=$PLATFORM_DIR/IHP_rcx_patterns.rules
corners=(slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)
modes=(func mbist shift)

fail() {
  echo "coastline: handoff: $*" >&2
  exit 1
}

# Check the inputs
for input in "$build/6_final.odb" "$build/6_final.v" "$build/6_final.gds" "$RCX_RULES" \
    flow/sdc/{clocks,interfaces,func,mbist,shift}.sdc; do
  [ -s "$input" ] || fail "missing input $input (make final and make gds write the databases)"
done
[ "$build/6_final.gds" -ot "$build/6_final.odb" ] && fail "$build/6_final.gds is older than 6_final.odb, run make gds"

mkdir -p "$handoff"
handoff=$(cd "$handoff" && pwd)
database=$(cd "$build" && pwd)/6_final.odb
work=$handoff/work
rm -rf "$work" "$handoff/manifest.tsv"
mkdir -p "$work"
export HANDOFF_DIR=$handoff HANDOFF_DB=$database
rows=()

openroad_session() {
  local log=$1
  shift
  echo "coastline: handoff: openroad $*, log $log"
  taskset -c "$cpus" openroad -exit -no_init -threads "$threads" "$@" > "$log" 2>&1 \
    || { tail -n 20 "$log"; fail "openroad $* failed, see $log"; }
  grep "^coastline:\|^worst slack\|^Found .* drivers" "$log" || true
}

# Copy the layout
echo "coastline: handoff: GDS with seal ring and fill"
cp "$build/6_final.gds" "$handoff/coastline_chip.gds"
rows+=("coastline_chip.gds	gds	6_final.gds, copied")

# Write the abstract, the netlists and the mode constraints
openroad_session "$work/views.log" scripts/handoff/views.tcl
rows+=("coastline_chip.lef	final	6_final.odb, write_abstract_lef -bloat_occupied_layers")
rows+=("coastline_chip.v	final	6_final.odb, write_verilog")
rows+=("coastline_chip_pwr.v	final	6_final.odb, write_verilog -include_pwr_gnd")
for mode in "${modes[@]}"; do
  rows+=("coastline_chip_$mode.sdc	final	flow/sdc/$mode.sdc (with scan_links.sdc and the build's scan_links.sdc for func and mbist) read on 6_final.odb, write_sdc")
done

# Check that the netlist is the one the flow wrote beside the database
cmp -s "$handoff/coastline_chip.v" "$build/6_final.v" \
  || fail "the netlist of 6_final.odb differs from $build/6_final.v, run make final"
echo "coastline: handoff: netlist matches 6_final.v"

# Strip the input drive from a copy of the constraints for the timing models
export HANDOFF_SDC_DIR=$work/sdc
mkdir -p "$HANDOFF_SDC_DIR"
for sdc in flow/sdc/*.sdc; do
  sed '/^[[:space:]]*set_driving_cell\b/d' "$sdc" > "$HANDOFF_SDC_DIR/$(basename "$sdc")"
done
! grep -n "set_driving_cell" "$HANDOFF_SDC_DIR"/*.sdc || fail "set_driving_cell left in $HANDOFF_SDC_DIR"

# Extract each corner and write its timing model, one corner a session
for corner in "${corners[@]}"; do
  HANDOFF_CORNER=$corner openroad_session "$work/$corner.log" scripts/handoff/corner.tcl
  rows+=("coastline_chip_$corner.spef	final	6_final.odb, extract_parasitics with $(basename "$RCX_RULES"), write_spef, C_UNIT scaled to the corner")
  rows+=("coastline_chip_$corner.lib	final	6_final.odb, $corner Liberty, coastline_chip_$corner.spef, flow/sdc/func.sdc and scan_links.sdc without set_driving_cell, write_timing_model")
done

# Write the manifest
echo "coastline: handoff: manifest"
{
  printf "file\tstage\tsource\tsha256\n"
  for row in "${rows[@]}"; do
    file=${row%%	*}
    [ -s "$handoff/$file" ] || fail "$file was not written"
    printf "%s\t%s\n" "$row" "$(sha256sum "$handoff/$file" | cut -d' ' -f1)"
  done
} > "$handoff/manifest.tsv.new"
mv "$handoff/manifest.tsv.new" "$handoff/manifest.tsv"
cut -f1,4 "$handoff/manifest.tsv" | column -t
echo "coastline: handoff: ${#rows[@]} files in $handoff"
