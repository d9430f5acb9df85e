#!/usr/bin/env bash
# ==============================================================================
# prove.sh  Prove one adder mutant equal to the adder in context
# ==============================================================================
# Usage: prove.sh MUTANT WRAPPER CONTEXT WORK THREADS LIBERTY..
# Runs from the repository's top folder. Exit 0 only when both jobs pass.

set -euo pipefail

mutant=$1
wrapper=$2
context=$3
work=$4
threads=$5
shift 5
libs=()
for lib in "$@"; do
  libs+=(--lib "$lib")
done
here=tools/eqcheck/mutants

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work/in"
python3 $here/mutate_add.py "$mutant" rtl/dsu_add.sv > "$work/in/dsu_add_$mutant.sv"

gatesyn ref --top "$wrapper" -G CONTEXT="$context" --findings "$work/in/golden.findings" \
  -o "$work/in/golden.v" rtl/dsu_add.sv $here/$wrapper.sv > "$work/golden_ref.log" 2>&1

gatesyn ref --top "$wrapper" -G CONTEXT="$context" --findings "$work/in/mutant.findings" \
  -o "$work/in/mutant.v" "$work/in/dsu_add_$mutant.sv" $here/$wrapper.sv > "$work/mutant_ref.log" 2>&1

# The candidate is taken as generic gates straight after bit blasting,
# because eqcheck refuses word-level cells in the candidate.
gatesyn --top "$wrapper" -G CONTEXT="$context" "${libs[@]}" --reset rst --registers keep --threads "$threads" \
  --dump blast="$work/in/mutant.gates.v" --stop-after blast -o "$work/in/unused.v" \
  "$work/in/dsu_add_$mutant.sv" $here/$wrapper.sv > "$work/mutant_gates.log" 2>&1

# ------------------------------------------------------------------------------
# Jobs
# ------------------------------------------------------------------------------

# gates: the mutant's gates against its own text
# proof: the mutant's gates against the adder
for job in gates:mutant proof:golden; do
  name=${job%%:*}
  golden=${job##*:}
  sed -e "s|@GOLDEN@|$golden|g" -e "s|@CANDIDATE@|mutant|" -e "s|@TOP@|$wrapper|g" \
      -e "s|@THREADS@|$threads|" -e "s|@NAME@|$name|g" $here/mutant.yaml > "$work/$name.yaml"
done

cd "$work"
status=0
for name in gates proof; do
  start=$(date +%s)
  eqcheck --config $name.yaml > $name.out 2>&1 || status=$?
  grep -h 'Verdict' $name.out | sed "s|^.*Verdict|$mutant $wrapper context $context $name: $(( $(date +%s) - start )) s, verdict|"
  [ $status -eq 0 ] || { echo "$mutant $wrapper context $context $name: eqcheck exit $status"; exit $status; }
done
