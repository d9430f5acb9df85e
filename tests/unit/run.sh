#!/usr/bin/env bash
# =============================================================================
# run.sh  Builds and runs every leaf unit testbench
# =============================================================================

set -u

cd "$(dirname "$0")/../.."

# UNIT_RTL_DIR and UNIT_TB_DIR may name a patched copy of rtl/ and tb/
rtl=${UNIT_RTL_DIR:-rtl}
tb=${UNIT_TB_DIR:-tb}
build=${UNIT_BUILD:-build/units}
mkdir -p "$build" || exit 1

units=(dsu_add dsu_rf dsu_mac dsu_edit)
lanes_values=(8 12 16)
runs=0
failures=0

# =============================================================================
# One build and run per unit and lane count
# =============================================================================

for unit in "${units[@]}"; do
  sources=($rtl/$unit.sv tests/unit/${unit}_tb.sv)
  if [ "$unit" = dsu_rf ]; then
    sources+=($rtl/dsu_clock_gate.sv $tb/models/ICGx1_ASAP7_75t_L.v)
  fi

  for lanes in "${lanes_values[@]}"; do
    name=${unit}_lanes$lanes
    folder=$build/$name
    runs=$((runs + 1))

    missing=""
    for source in "${sources[@]}"; do
      [ -f "$source" ] || missing="$missing $source"
    done
    if [ -n "$missing" ]; then
      echo "FAIL  $name  missing$missing"
      failures=$((failures + 1))
      continue
    fi

    rm -rf "$folder"
    if ! verilator --binary --timing -Wno-fatal -j 4 --assert \
           --top-module ${unit}_tb -GLANES=$lanes -Mdir "$folder" \
           "${sources[@]}" > "$folder.build.log" 2>&1; then
      echo "FAIL  $name  build, see $folder.build.log"
      failures=$((failures + 1))
      continue
    fi

    "$folder/V${unit}_tb" +seed=$lanes > "$folder.log" 2>&1
    status=$?

    # The run passes only with exit 0 and a summary line of no failures
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$folder.log" | tail -n 1)
    passed=${summary%% passed*}
    failed=${summary#*passed, }
    failed=${failed%% failed}
    if [ $status -ne 0 ] || [ -z "$summary" ] || [ "$failed" != 0 ] || [ "$passed" = 0 ]; then
      echo "FAIL  $name  exit $status, ${summary:-no summary line}, see $folder.log"
      failures=$((failures + 1))
    else
      echo "PASS  $name  $summary"
    fi
  done
done

# =============================================================================
# Summary
# =============================================================================

echo "$((runs - failures)) passed, $failures failed"
[ $failures -eq 0 ]
