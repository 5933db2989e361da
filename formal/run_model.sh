#!/bin/sh
# run_model.sh NAME MODEL EXPECT [CONSTANT=VALUE ...], EXPECT being "pass" or the
# message that a broken variant must stop on

set -u

name=$1
model=$2
expect=$3
shift 3

out=${MODEL_DIR:-build/formal}
threads=${MODEL_THREADS:-8}
limit=${MODEL_LIMIT:-300}
deadlock=${MODEL_DEADLOCK:-stuck}
mkdir -p "$out" || exit 1

# constants of this run
source_file=$out/$name.m
cp "$model" "$source_file" || exit 1
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$source_file"; then
    echo "$name: FAIL, $model has no constant $constant"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source_file"
done

# generate, compile, run
rumur --threads "$threads" --deadlock-detection "$deadlock" \
  --output "$out/$name.c" "$source_file" > "$out/$name.rumur.log" 2>&1 || {
  echo "$name: FAIL, rumur could not generate the verifier"
  cat "$out/$name.rumur.log"
  exit 1
}
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || {
  echo "$name: FAIL, the verifier did not compile"
  exit 1
}
start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

explored=$(grep -E 'states, .* rules fired' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, still running after $limit s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "$name: PASS, $explored ($seconds s)"
    exit 0
  fi
  echo "$name: FAIL (exit $status), see $out/$name.log"
  grep -E -A 2 'error trace for|not hit|violated' "$out/$name.log" | head -n 20
  exit 1
fi

# a broken variant must fail, and on its own check
if [ "$status" -ne 0 ] && grep -qF "$expect" "$out/$name.log"; then
  echo "$name: fails as it should, on \"$expect\", $explored ($seconds s)"
  exit 0
fi
echo "$name: FAIL, the variant did not stop on \"$expect\" (exit $status), see $out/$name.log"
exit 1
