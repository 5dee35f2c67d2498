#!/bin/bash
set -uo pipefail
name=$1
patch_file=$2
top=$3
clocks=$4
resets=$5
reset_cycles=$6
shift 6
extra_sources=("$@")

root=$(pwd)
work=$MUTANT_ROOT/$name
rm -rf "$work"
mkdir -p "$work/in" "$work/copy"

# MUTATED COPY
patch_path=$(realpath -e "$patch_file") || { echo "equiv-mutants $name: no patch $patch_file  FAIL"; exit 1; }
cp -r rtl "$work/copy/rtl"
if ! (cd "$work/copy" && patch -p1 --forward --silent < "$patch_path"); then
  echo "equiv-mutants $name: $patch_file does not apply  FAIL"
  exit 1
fi
if cmp -s <(cat rtl/*.sv) <(cat "$work/copy"/rtl/*.sv); then
  echo "equiv-mutants $name: $patch_file changes nothing  FAIL"
  exit 1
fi

# REFERENCES AND NETLIST
# The mutated copy is built into a netlist, which is proved against the
# frozen RTL and against the mutated RTL. The two proofs together make the
# mutant equal to the RTL.
for vt in LVT RVT SLVT; do
  cp $MUTANT_NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib "$work/in/"
  for group in INVBUF SIMPLE AO OA; do
    file=$(ls $MUTANT_NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz | sort | head -1)
    gunzip -c "$file" > "$work/in/$(basename "$file" .gz)"
  done
done
libraries=$(cd "$work" && ls in/*.lib)
lib_options=""
for lib in $(cd "$work" && ls in/*SEQ_LVT*.lib; ls in/*.lib | grep -v SEQ_LVT); do
  lib_options="$lib_options --lib $work/$lib"
done

sources=$(sed -e 's/#.*//' -e 's|//.*||' rtl/slice.f rtl/top.f | awk 'NF && !seen[$1]++ {print $1}')
macros="$root/macros/fakeram_256x64.v $root/macros/fakeram7_128x64.v"
boxes="--blackbox fakeram_256x64 --blackbox fakeram7_128x64"
extra=""
for file in "${extra_sources[@]}"; do
  extra="$extra $root/$file"
done

gatesyn ref --threads $MUTANT_THREADS --top $top --lib $MUTANT_NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $boxes \
  --findings "$work/golden.findings" -o "$work/in/golden.v" $macros $sources $extra > "$work/golden_ref.log" 2>&1 \
  || { tail -5 "$work/golden_ref.log"; echo "equiv-mutants $name: reference of the RTL failed  FAIL"; exit 1; }
(cd "$work/copy" && gatesyn ref --threads $MUTANT_THREADS --top $top --lib $MUTANT_NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $boxes \
  --findings "$work/mutant.findings" -o "$work/in/mutant.v" $macros $sources $extra) > "$work/mutant_ref.log" 2>&1 \
  || { tail -5 "$work/mutant_ref.log"; echo "equiv-mutants $name: reference of the mutant failed  FAIL"; exit 1; }
(cd "$work/copy" && gatesyn --top $top $lib_options --threads $MUTANT_THREADS --same-polarity --registers keep --keep-power-up \
  --hints "$work/in/hints" $boxes -o "$work/in/net.v" $macros $sources $extra) > "$work/synth.log" 2>&1 \
  || { tail -5 "$work/synth.log"; echo "equiv-mutants $name: synthesis of the mutant failed  FAIL"; exit 1; }

# JOBS
# Both designs start from a reset held for reset_cycles ticks, with every
# input free after it, the resets included.
constants=""
if grep -q -E '^ *input .*scan_en' "$work/in/golden.v"; then
  constants="constants: {scan_en: 0, scan_mode: 0}"
fi
for proof in rtl mutant; do
  reference=golden
  [ $proof = mutant ] && reference=mutant
  {
    echo "input_paths:"
    echo "  - ['in/$reference.v', 'in/$reference.v.boxes']"
    echo "  - ['in/net.v', 'in/$reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(echo $libraries | sed -e "s/\([^ ]*\)/'\1'/g" -e 's/ /, /g')]"
    echo "mode: reset"
    echo "reset: {$(printf '%s: 0\n' $resets | paste -sd, | sed 's/,/, /g')}"
    echo "reset_cycles: $reset_cycles"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$(printf "'%s'\n" $clocks | paste -sd, | sed 's/,/, /g')]"
    [ $(wc -w <<< "$clocks") -gt 1 ] && echo "control_rule: off"
    [ -n "$constants" ] && echo "$constants"
    echo "hints: ['in/hints']"
    echo "budget_wall_s: $MUTANT_WALL"
    echo "threads: $MUTANT_THREADS"
    echo "trace_vcd: $proof.vcd"
    echo "report_json: $proof.json"
    echo "log_file: $proof.log"
  } > "$work/job_$proof.yaml"
done

# PROOFS
# The checker's own budget ends a search; the time-out only catches a hang.
verdict=PASS
results=""
for proof in rtl mutant; do
  start=$(date +%s)
  (cd "$work" && timeout $((MUTANT_WALL + 120)) eqcheck --config job_$proof.yaml > run_$proof.log 2>&1)
  status=$?
  results="$results $proof exit $status in $(( $(date +%s) - start )) s,"
  grep -h 'Verdict' "$work/run_$proof.log" | sed 's/^.*\] //' | cut -c1-400
  [ $status -eq 0 ] || verdict=FAIL
done
echo "equiv-mutants $name ($top, reset $reset_cycles ticks):${results%,}  $verdict"
[ $verdict = PASS ]
