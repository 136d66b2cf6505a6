#!/usr/bin/env bash
# Mutant equivalence proof: usage prove.sh NAME PATCH MODULE "GOLD FILES" "SKIP NAMES" RUN_DIR
# The last line printed is NAME, the verdict and the seconds taken, and the exit
# code is 0 only for a proof of equivalence.
set -u -o pipefail

name=$1
patch_file=$2
module=$3
gold_files=$4
skip_names=$5
run_dir=$6
formal_dir=$(dirname "$0")
[ -n "$run_dir" ] || { echo "prove.sh: no run folder given"; exit 1; }
cpus=${FORMAL_CPUS:-12-14}

verdict() {
  echo "$name $1 ${2:-0}"
  exit "$3"
}

for tool in yosys sby yices-smt2 patch python3 taskset; do
  command -v "$tool" > /dev/null || verdict "ERROR(no-$tool)" 0 1
done

# Run folder with the unmutated sources
rm -rf "$run_dir"
mkdir -p "$run_dir/rtl" "$run_dir/mutant" "$run_dir/patched"
cp rtl/*.sv tb/cells/ICGx1_ASAP7_75t_R.v macros/fakeregfile_128x64.v "$run_dir/rtl/" || verdict ERROR 0 1
cp "$formal_dir/$name.sv" "$formal_dir/$name.sby" "$run_dir/" || verdict ERROR 0 1

# A proof of the design's own behaviour has PATCH none and no mutant
if [ "$patch_file" = "none" ]; then
  echo "// No mutant in this proof" > "$run_dir/state_match.svh"
else
  # Mutant: the patch on a copy, then the module renamed so both copies can be read together
  target=$(sed -n 's/^+++ \(rtl\/[^[:space:]]*\).*/\1/p' "$patch_file" | head -n 1)
  [ -n "$target" ] || { echo "prove.sh: $patch_file names no rtl/ file"; verdict ERROR 0 1; }
  cp -r rtl "$run_dir/patched/"
  patch -p0 --no-backup-if-mismatch -d "$run_dir/patched" < "$patch_file" > "$run_dir/patch.log" 2>&1 \
    || { cat "$run_dir/patch.log"; verdict "ERROR(patch)" 0 1; }
  mutant_file="$run_dir/mutant/$(basename "$target")"
  sed "s/^module $module\b/module ${module}_mutant/" "$run_dir/patched/$target" > "$mutant_file"
  grep -q "^module ${module}_mutant\b" "$mutant_file" || { echo "prove.sh: module $module not in $target"; verdict "ERROR(rename)" 0 1; }

  # Register matches from the unmutated module: SKIP NAMES "all" keeps only the
  # power-up matches, for a proof that is to find a trace on the outputs alone
  gold_paths=$(for file in $gold_files; do printf '%s ' "$run_dir/rtl/$(basename "$file")"; done)
  taskset -c "$cpus" yosys -q -l "$run_dir/registers.log" \
    -p "read_slang -D SYNTHESIS $gold_paths --top $module; proc; opt_clean; write_json $run_dir/registers.json" \
    > /dev/null || verdict "ERROR(yosys)" 0 1
  skips=""
  for skip in $skip_names; do
    if [ "$skip" = "all" ]; then skips="$skips --assume-only"; else skips="$skips --skip $skip"; fi
  done
  if [ -f "$formal_dir/$name.ys" ]; then
    skips="$skips --shared $run_dir/shared_names.txt"
  fi
  python3 "$formal_dir/state_match.py" "$run_dir/registers.json" --module "$module" \
    --gold gold --gate gate $skips --out "$run_dir/state_match.svh" \
    || verdict "ERROR(state_match)" 0 1
fi

# A proof with its own Yosys script is cut at the matched registers first
if [ -f "$formal_dir/$name.ys" ]; then
  cp "$formal_dir/$name.ys" "$run_dir/"
  (cd "$run_dir" && taskset -c "$cpus" yosys -q -l miter.log -s "$name.ys" > /dev/null) || verdict "ERROR(yosys)" 0 1
  python3 "$formal_dir/share_registers.py" "$run_dir/miter.json" --top "$name" --gold gold --gate gate \
    --names "$run_dir/shared_names.txt" --out "$run_dir/shared.json" || verdict "ERROR(share_registers)" 0 1
fi

# Proof
start=$(date +%s)
(cd "$run_dir" && taskset -c "$cpus" sby -f "$name.sby" > sby.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$run_dir/sby.log" | tail -n 1)

if [ $status -eq 0 ] && [ "$result" = "PASS" ]; then
  if [ "$patch_file" = "none" ]; then verdict PROVED "$seconds" 0; fi
  verdict EQUIVALENT "$seconds" 0
elif [ "$result" = "FAIL" ]; then
  grep -E "Assert failed|failed assertion|trace" "$run_dir/sby.log" | head -n 6
  verdict COUNTEREXAMPLE "$seconds" 1
elif [ "$result" = "UNKNOWN" ] || [ "$result" = "TIMEOUT" ]; then
  tail -n 5 "$run_dir/sby.log"
  verdict "UNDECIDED($result)" "$seconds" 1
else
  tail -n 15 "$run_dir/sby.log"
  verdict "ERROR(${result:-sby})" "$seconds" 1
fi
