#!/usr/bin/env bash
# Gate-level March C MBIST simulation
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
bench=$root/tests/mbist
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
python=${PYTHON_EXE:-python3}
jobs=${MBIST_JOBS:-2}
period=${PERIOD_NS:-8.68}
limit=${MBIST_TIMEOUT:-1800}

self_test=0
if [ "${1:-}" = --self-test ]; then
  self_test=1
  shift
fi
netlist=$(realpath -m "${1:-$root/build/coastline/6_final.v}")
selected=("${@:2}")
build=${BUILD_DIR:-$root/build/coastline}/mbist_sim

tool_error() {
  echo "FAIL mbist_sim: $1"
  exit 2
}

# Runs: name, macro size, macro number, word address, bit, stuck value
runs=(
  "clean - - - - -"
  "dl2 512x32 2 300 21 0"
  "cf1 64x64 5 50 40 1"
  "sm0 256x64 6 129 63 0"
  "of 256x32 8 255 0 1"
)

# Look up a run by name
find_run() {
  local entry
  for entry in "${runs[@]}"; do
    if [ "${entry%% *}" = "$1" ]; then
      echo "$entry"
      return 0
    fi
  done
  return 1
}

# Plusargs of a run. A cell is stuck from the macro's own March C session on, which is session macro + 1
# because a run has one pass over the nine macros.
run_plusargs() {
  local name size macro address bit value
  read -r name size macro address bit value <<< "$1"
  if [ "$size" != - ]; then
    echo "+stuck=$size +stuck_turn=$((macro + 1)) +stuck_address=$address +stuck_bit=$bit +stuck_value=$value"
  fi
}

# Expected MBIST_STAT and syndromes of a run
expect_run() {
  local name size macro address bit value element
  read -r name size macro address bit value <<< "$1"
  if [ "$size" = - ]; then
    expected_fail=0
    expected_stat=$(printf %08x 1)
    expected_syndrome=0
  else
    element=$((value ? 1 : 2))
    expected_fail=1
    expected_stat=$(printf %08x $(((element << 15) | (address << 6) | (macro << 2) | 3)))
    expected_syndrome=$((1 << bit))
  fi
  expected_syn0=$(printf %08x $((expected_syndrome & 0xffffffff)))
  expected_syn1=$(printf %08x $(((expected_syndrome >> 32) & 0xffffffff)))
}

describe_stat() {
  local stat=$((16#$1))
  echo "macro $(((stat >> 2) & 15)) address $(((stat >> 6) & 511)) element $(((stat >> 15) & 7))"
}

# Write the cell models from the kit's Liberty. The clock gates have no function there and come from
# tests/scan/cells.v.
cell_models() {
  local liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  mkdir -p "$build"
  echo "mbist_sim: writing cell models from the kit's Liberty"
  if ! yosys -q -l "$build/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" \
      > /dev/null; then
    tool_error "yosys cannot read the cell Liberty (log $build/cells.log)"
  fi
}

# Build the simulation of a netlist in a folder
compile() {
  local source=$1 folder=$2 simulated=$1 start=$SECONDS
  local sram=$kit/sg13g2_sram/verilog
  mkdir -p "$folder"
  [ -f "$source" ] || tool_error "no netlist at $source"

  # The cell models have no supply pins, so a netlist with them is simulated from a copy without
  if grep -q '\.VDD(' "$source"; then
    simulated=$folder/netlist.v
    "$python" "$root/tests/scan/trace_chains.py" --strip-supplies "$simulated" "$source" \
      || tool_error "cannot strip supply pins"
  fi

  # The macros are the bench's wrappers of the kit's core model, which can hold a cell stuck. The pad
  # models assign to their inout pad, which Verilator reports as ASSIGNIN on a chip input.
  local models=("$kit/sg13g2_io/verilog/sg13g2_io.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
                "$root/tb/macro_model.sv")
  local size
  for size in 512x32 64x64 256x64 256x32; do
    models+=("$root/tb/RM_IHPSG13_1P_${size}_c2_bm_bist.sv")
  done
  rm -rf "$folder/obj"
  echo "mbist_sim: compiling $source with verilator, $jobs jobs"
  if ! verilator --binary --timing --threads 1 -j "$jobs" -DFUNCTIONAL --timescale 1ns/1ps \
      --x-assign 0 --x-initial 0 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-TIMESCALEMOD \
      --top-module mbist_tb -Mdir "$folder/obj" -o mbist_sim \
      "$build/cells.v" "$root/tests/scan/cells.v" "${models[@]}" "$simulated" "$root/tb/spi_master.sv" \
      "$bench/mbist_tb.sv" > "$folder/compile.log" 2>&1; then
    grep -m 20 "%Error" "$folder/compile.log"
    tool_error "verilator cannot build the simulation (log $folder/compile.log)"
  fi
  echo "mbist_sim: compiled in $((SECONDS - start)) s"
}

# Simulate one run into a log. Every flop, latch and SRAM word starts at 0, which is the reset state of
# every flop that the netlist may hold (checked below). The cell models clear a flop only on a falling edge
# of its reset, and a reset net that is low from time 0 never falls, so random start values would survive
# the first reset.
simulate() {
  local folder=$1 entry=$2 log=$3 status plusargs
  plusargs=$(run_plusargs "$entry")
  echo "mbist_sim: run ${entry%% *}${plusargs:+ $plusargs}"
  # shellcheck disable=SC2086
  timeout "$limit" stdbuf -oL "$folder/obj/mbist_sim" +period_ns="$period" $plusargs < /dev/null 2>&1 \
    | tee "$log" | sed -u 's/^/  /'
  status=${PIPESTATUS[0]}
  echo "exit status $status" >> "$log"
}

# Judge a simulation log against a run's expectation and print the verdict line. A log from a run with
# a planted cell must show that the macro model took it.
verdict() {
  local label=$1 entry=$2 log=$3 seconds=$4 planted=$5
  local pattern='^mbist_tb: result done ([01]) fail ([01]) cycles (-?[0-9]+) status ([0-9a-f]{8}) '
  pattern+='stat ([0-9a-f]{8}) syn0 ([0-9a-f]{8}) syn1 ([0-9a-f]{8}) errors ([0-9]+)$'
  local line problems=() done fail cycles status stat syn0 syn1 errors
  expect_run "$entry"

  line=$(grep -E "^mbist_tb: result " "$log" | tail -1)
  if ! [[ $line =~ $pattern ]]; then
    echo "FAIL $label: no result line ($(tail -1 "$log"), log $log, ${seconds} s)"
    return 1
  fi
  done=${BASH_REMATCH[1]}
  fail=${BASH_REMATCH[2]}
  cycles=${BASH_REMATCH[3]}
  status=${BASH_REMATCH[4]}
  stat=${BASH_REMATCH[5]}
  syn0=${BASH_REMATCH[6]}
  syn1=${BASH_REMATCH[7]}
  errors=${BASH_REMATCH[8]}

  # Collect every difference
  grep -q "^exit status 0$" "$log" || problems+=("$(tail -1 "$log")")
  [ "$(grep -c "BENCH FAIL" "$log")" -eq 0 ] || problems+=("$(grep -c "BENCH FAIL" "$log") bench failures")
  [ "$errors" -eq 0 ] || problems+=("$errors bench errors")
  [ "$done" = 1 ] || problems+=("scan_out[0] (done) low")
  [ "$fail" = "$expected_fail" ] || problems+=("scan_out[1] (fail) $fail")
  if [ "$cycles" -lt 29440 ] || [ "$cycles" -gt 50000 ]; then
    problems+=("done after $cycles cycles")
  fi
  [ $((16#$status & 0x16)) -eq $((0x12 | expected_fail << 2)) ] || problems+=("STATUS $status")
  [ "$stat" = "$expected_stat" ] || problems+=("MBIST_STAT $stat ($(describe_stat "$stat"))")
  [ "$syn0" = "$expected_syn0" ] || problems+=("MBIST_SYN0 $syn0")
  [ "$syn1" = "$expected_syn1" ] || problems+=("MBIST_SYN1 $syn1")
  if [ "$planted" = 1 ] && ! grep -q "^macro .* stuck at" "$log"; then
    problems+=("no stuck cell announced")
  fi

  if [ ${#problems[@]} -eq 0 ]; then
    if [ "$expected_fail" = 1 ]; then
      echo "PASS $label: fail reported, MBIST_STAT $stat ($(describe_stat "$stat")), syndrome $syn1$syn0," \
           "done after $cycles cycles, ${seconds} s"
    else
      echo "PASS $label: done, no fail, MBIST_STAT $stat, zero syndromes, done after $cycles cycles, ${seconds} s"
    fi
    return 0
  fi
  local joined
  joined=$(printf '%s, ' "${problems[@]}")
  if [ "$expected_fail" = 1 ]; then
    echo "FAIL $label: ${joined%, }; expected MBIST_STAT $expected_stat ($(describe_stat "$expected_stat"))," \
         "syndrome $expected_syn1$expected_syn0, ${seconds} s"
  else
    echo "FAIL $label: ${joined%, }; expected a clean result, ${seconds} s"
  fi
  return 1
}

[ -f "$netlist" ] || tool_error "no netlist at $netlist"
for name in "${selected[@]}"; do
  find_run "$name" > /dev/null || tool_error "no run named $name"
done
for tool in yosys verilator timeout "$python"; do
  command -v "$tool" > /dev/null || tool_error "no $tool"
done

# Starting every flop at 0 stands for its reset only with flops that reset to 0
others=$(grep -oE "^\s*sg13g2_(sdfbbp|dlh|dll)\w*" "$netlist" | sort -u | tr -d ' ' | paste -sd ' ')
[ -z "$others" ] || tool_error "the netlist has set flops or latches ($others), which would start at 0"

# Self-test: judge runs against the wrong result, and simulate a netlist with a broken BIST path
if [ $self_test -eq 1 ]; then
  build=$build/self_test
  mkdir -p "$build"
  echo "mbist_sim: self-test on $netlist in $build"
  cell_models
  compile "$netlist" "$build/good"
  "$python" "$bench/break_bist.py" "$netlist" "$build/broken.v" || tool_error "cannot write the broken netlist"
  compile "$build/broken.v" "$build/broken"

  # Cases: label, netlist folder, run simulated, run expected, verdict wanted. The broken netlist writes
  # zero into bit 63 of SM1, which March C sees as that bit stuck at 0 from word 0 on.
  runs+=("sm1-top-bit 256x64 7 0 63 0")
  cases=(
    "of-as-clean good of clean FAIL"
    "clean-as-cf1 good clean cf1 FAIL"
    "broken-as-clean broken clean clean FAIL"
    "broken-diagnosis broken clean sm1-top-bit PASS"
  )
  summary=()
  status=0
  for entry in "${cases[@]}"; do
    read -r label folder simulated expected wanted <<< "$entry"
    log=$build/$label.log
    start=$SECONDS
    run=$(find_run "$simulated")
    simulate "$build/$folder" "$run" "$log"
    planted=0
    [ -z "$(run_plusargs "$run")" ] || planted=1
    line=$(verdict "$label" "$(find_run "$expected")" "$log" $((SECONDS - start)) $planted)
    echo "$line"
    if [ "${line%% *}" = "$wanted" ]; then
      summary+=("PASS self-test $label: the check said $wanted as wanted")
    else
      summary+=("FAIL self-test $label: the check said ${line%% *}, wanted $wanted")
      status=1
    fi
  done
  printf '%s\n' "${summary[@]}"
  exit $status
fi

# Normal runs
echo "mbist_sim: netlist $netlist"
echo "mbist_sim: build folder $build, clk $period ns"
cell_models
compile "$netlist" "$build"
summary=()
status=0
for entry in "${runs[@]}"; do
  name=${entry%% *}
  if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $name "* ]]; then
    continue
  fi
  start=$SECONDS
  simulate "$build" "$entry" "$build/$name.log"
  planted=0
  [ -z "$(run_plusargs "$entry")" ] || planted=1
  line=$(verdict "$name" "$entry" "$build/$name.log" $((SECONDS - start)) $planted)
  status=$((status | $?))
  echo "$line"
  summary+=("$line")
done
echo "mbist_sim: summary"
printf '%s\n' "${summary[@]}"
exit $status
