#!/bin/bash
# Build and run one configuration of a Murphi model
#
#   run_model.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
#
# EXPECT is "pass", or "fail:TEXT" where TEXT must appear in the error that
# the verifier reports. A run that times out, does not build or ends otherwise
# fails. The generated model, verifier and its output stay in $BUILD/NAME.

set -u
name=$1
model=$2
expect=$3
shift 3

: "${BUILD:=$(cd "$(dirname "$0")/../.." && pwd)/build/murphi}"
: "${RUMUR:=rumur}"
: "${CC:=gcc}"
: "${CFLAGS:=-O2 -mcx16}"
: "${THREADS:=4}"
: "${TIME_LIMIT:=300}"
: "${DEADLOCK:=stuck}"

dir=$BUILD/$name
mkdir -p "$dir"
base=$(basename "$model" .m)

# Set the constants of this configuration
cp "$model" "$dir/$base.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$dir/$base.m"; then
    echo "FAIL $name: no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$dir/$base.m"
done

# Generate and compile the verifier
if ! command -v "$RUMUR" > /dev/null; then
  echo "FAIL $name: $RUMUR not found"
  exit 1
fi
if ! "$RUMUR" --threads "$THREADS" --deadlock-detection "$DEADLOCK" \
    --counterexample-trace diff --colour off \
    "$dir/$base.m" --output "$dir/$base.c" > "$dir/generate.log" 2>&1; then
  echo "FAIL $name: rumur rejected the model (see $dir/generate.log)"
  exit 1
fi
if ! $CC $CFLAGS -o "$dir/$base" "$dir/$base.c" -lpthread > "$dir/compile.log" 2>&1; then
  echo "FAIL $name: the verifier did not compile (see $dir/compile.log)"
  exit 1
fi

# Run the verifier
echo "RUN  $name ($*)"
start=$(date +%s)
timeout "$TIME_LIMIT" "$dir/$base" > "$dir/verifier.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$dir/verifier.log" | tail -1)
error=$(grep -A2 'error trace for the error' "$dir/verifier.log" | tail -1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no result within $TIME_LIMIT s"
  exit 1
fi

# Compare with the expectation
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$dir/verifier.log"; then
    echo "PASS $name: no error, $states, $seconds s"
    exit 0
  fi
  echo "FAIL $name: ${error:-verifier exit $status}, $states, $seconds s"
  exit 1
fi

text=${expect#fail:}
if grep -q 'error(s) found' "$dir/verifier.log" && [[ "$error" == *"$text"* ]]; then
  steps=$(grep -c '^Rule ' "$dir/verifier.log")
  echo "PASS $name: counterexample as expected in $steps steps ($error), $states, $seconds s"
  exit 0
fi
echo "FAIL $name: expected an error with \"$text\", got ${error:-none} (exit $status), $seconds s"
exit 1
