#!/bin/sh
# Builds and runs the unit benches with Verilator; fails unless every bench ends with BENCH PASS.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD:-$root/build/unit}
cd "$root"

models="sim/fakeram7_64x256.sv sim/asap7_cells.sv"
package="rtl/fbc_pkg.sv rtl/fbc_clock_gate.sv"
buffer="rtl/fbc_sram.sv rtl/fbc_input_stage.sv rtl/fbc_tile_control.sv rtl/fbc_tile_buffer.sv"
output="rtl/fbc_output_queue.sv rtl/fbc_beat_buffer.sv"
register="rtl/fbc_synchronizer.sv rtl/fbc_reset_sync.sv rtl/fbc_counters.sv rtl/fbc_counter_snapshot.sv rtl/fbc_mask_receiver.sv rtl/fbc_register_port.sv"
everything="rtl/fbc_pkg.sv $(ls rtl/*.sv | grep -v fbc_pkg.sv)"

status=0
for bench in buffer output register top; do
  case $bench in
    buffer) files="$package $buffer" ;;
    output) files="$package $output" ;;
    register) files="$package $register" ;;
    top) files="$everything" ;;
  esac
  mkdir -p "$out/$bench"
  if ! verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
      -Mdir "$out/$bench/obj" $files $models "tests/unit/fbc_${bench}_tb.sv" \
      --top-module "fbc_${bench}_tb" > "$out/$bench/build.log" 2>&1; then
    echo "$bench: build failed, see $out/$bench/build.log"
    status=1
    continue
  fi
  "$out/$bench/obj/Vfbc_${bench}_tb" > "$out/$bench/run.log" 2>&1
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$out/$bench/run.log" | tail -1)" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|Assertion failed|%Error' "$out/$bench/run.log"; then
    echo "$bench: pass"
  else
    echo "$bench: FAIL, see $out/$bench/run.log"
    status=1
  fi
done
exit $status
