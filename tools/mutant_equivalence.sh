#!/bin/bash
# Proof that a mutant of one module changes nothing after a reset:
#   mutant_equivalence.sh WORK TOP CLOCKS RESET GOLDEN_FILES... -- MUTANT_FILES...
# CLOCKS is a comma-separated list of clock inputs and RESET the active-high reset input.
# gatesyn writes both RTL versions as references and synthesizes the mutant; eqcheck then proves
# the mutant's netlist equal to the mutant (the synthesis step) and to the unchanged RTL, each in
# mode reset with registers free. Only both at exit 0 pass; any other exit is the script's exit.
set -uo pipefail

work=$1 top=$2 clocks=$3 reset=$4
shift 4
golden=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do golden+=("$1"); shift; done
shift
mutant=("$@")
if [ ${#golden[@]} -eq 0 ] || [ ${#mutant[@]} -eq 0 ]; then
  echo "mutant_equivalence: no golden or no mutant files" >&2
  exit 5
fi

here=$(cd "$(dirname "$0")" && pwd)
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=(asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
      asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
      asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz)
threads=${MUTANT_THREADS:-4}

# eqcheck refuses links and inputs in its own folder: the real path, inputs one level down
rm -rf "$work"
mkdir -p "$work/in/lib"
work=$(realpath "$work")
lib_args=()
lib_list=""
for lib in "${libs[@]}"; do
  zcat -f "$nldm/$lib" > "$work/in/lib/${lib%.gz}"
  lib_args+=(--lib "$nldm/$lib")
  lib_list="$lib_list${lib_list:+, }'in/lib/${lib%.gz}'"
done

gatesyn ref --top "$top" "${lib_args[@]}" -o "$work/in/golden.v" --findings "$work/in/golden.findings" \
  "${golden[@]}" > "$work/golden_ref.log" 2>&1 || { echo "golden reference failed"; exit 4; }
gatesyn ref --top "$top" "${lib_args[@]}" -o "$work/in/mutant.v" --findings "$work/in/mutant.findings" \
  "${mutant[@]}" > "$work/mutant_ref.log" 2>&1 || { echo "mutant reference failed"; exit 4; }
gatesyn --top "$top" "${lib_args[@]}" --threads "$threads" --same-polarity --stages "$work/in/stages" \
  -o "$work/in/mutant_netlist.v" "${mutant[@]}" > "$work/mutant_synthesis.log" 2>&1 \
  || { echo "mutant synthesis failed"; exit 4; }

clock_list=$(echo "$clocks" | sed "s/\([^,]*\)/'\1'/g; s/,/, /g")
status=0
for reference in mutant golden; do
  sed -e "s/@REFERENCE@/$reference/g" -e "s/@TOP@/$top/g" -e "s/@CLOCKS@/$clock_list/" \
      -e "s/@RESET@/$reset/" -e "s/@THREADS@/$threads/" -e "s#@LIBS@#$lib_list#" \
      "$here/eqcheck/mutant_job.yaml" > "$work/$reference.yaml"
  (cd "$work" && eqcheck --config "$reference.yaml" > "$reference.log" 2>&1)
  result=$?
  echo "$reference RTL against the mutant's netlist: exit $result, $(grep -o 'Verdict: [A-Z-]*' "$work/$reference.log" | tail -1)"
  [ $result -ne 0 ] && [ $status -eq 0 ] && status=$result
done
exit $status
