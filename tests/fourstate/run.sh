#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

variant=${1:-clean}
build=build/fourstate/$variant
here=tests/fourstate
broken_file=rtl/tynset_egress.sv

case $variant in
  clean|broken) ;;
  *) echo "unknown variant: $variant"; exit 2 ;;
esac

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "missing tool: $tool"; exit 1; }
done

rm -rf "$build"
mkdir -p "$build"
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# broken copy
if [ "$variant" = broken ]; then
  copies=()
  for file in "${rtl_files[@]}"; do
    mkdir -p "$build/$(dirname "$file")"
    cp "$file" "$build/$file"
    copies+=("$build/$file")
  done
  sed -i -f $here/break_out_valid.sed "$build/$broken_file"
  if cmp -s "$broken_file" "$build/$broken_file"; then
    echo "the patch changed nothing in $broken_file"
    exit 1
  fi
  rtl_files=("${copies[@]}")
fi

# compile
start=$SECONDS
if ! iverilog -g2012 -s tynset_fourstate_tb -o "$build/fourstate.vvp" \
    $here/tynset_fourstate_tb.sv "${rtl_files[@]}" tb/fakeram_256x64.sv $here/icg_model.sv \
    > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "iverilog failed"
  exit 1
fi

# simulate
status=0
timeout 60 vvp -n "$build/fourstate.vvp" > "$build/sim.log" 2>&1 || status=$?
echo "$variant: built and simulated in $((SECONDS - start)) s, log in $build/sim.log"
cat "$build/sim.log"
last=$(tail -n 1 "$build/sim.log")

if [ "$variant" = clean ]; then
  [ $status -eq 0 ] && [ "$last" = "fourstate: PASS" ]
  exit
fi

# the broken copy must run to its verdict and fail on out_valid
if [ $status -eq 0 ] && [ "$last" = "fourstate: FAIL" ] && grep -q "^FAIL out_valid is x" "$build/sim.log"; then
  echo "selftest: the broken copy fails, as it must"
else
  echo "selftest: FAIL, the broken copy was not caught"
  exit 1
fi
