#!/bin/sh
# ============================================================================
# run.sh : build and run one Murphi model configuration
# ============================================================================
#
# run.sh MODEL BUILD_DIR NAME pass|fail TEXT [SED_EXPRESSION ...]
#
# A run expected to fail passes only when the verifier stops on TEXT.

set -eu

model=$1
build=$2
name=$3
expect=$4
text=$5
shift 5

threads=2
limit=300

for tool in rumur cc timeout cmp; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL $name: $tool not found"
    exit 1
  fi
done

mkdir -p "$build"
cp "$model" "$build/$name.m"
for expression in "$@"; do
  cp "$build/$name.m" "$build/$name.before"
  sed -i -e "$expression" "$build/$name.m"
  if cmp -s "$build/$name.m" "$build/$name.before"; then
    echo "FAIL $name: $expression changes nothing"
    exit 1
  fi
done
rm -f "$build/$name.before"

# Generate and compile the verifier
rumur --threads "$threads" --deadlock-detection off --pack-state off \
  --set-capacity 1500000000 --output "$build/$name.c" "$build/$name.m" \
  > "$build/$name.rumur.log" 2>&1 || {
  echo "FAIL $name: rumur could not generate the verifier"
  cat "$build/$name.rumur.log"
  exit 1
}
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Run, with the time limit of the specification's model runs
start=$(date +%s)
set +e
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no result after $limit s"
  exit 1
fi

case $expect in
  pass)
    if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
      echo "PASS $name: $states states in $seconds s"
      exit 0
    fi
    echo "FAIL $name: verifier reports an error (see $build/$name.log)"
    grep -E "failed|violated|undefined|Assertion" "$build/$name.log" | head -n 5
    exit 1
    ;;
  fail)
    if [ "$status" -ne 0 ] && grep -qF "$text" "$build/$name.log"; then
      echo "PASS $name: fails as expected, \"$text\", after $states states"
      exit 0
    fi
    echo "FAIL $name: expected \"$text\" (exit $status, see $build/$name.log)"
    exit 1
    ;;
  *)
    echo "FAIL $name: expectation must be pass or fail"
    exit 1
    ;;
esac
