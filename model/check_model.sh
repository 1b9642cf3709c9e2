#!/bin/sh
# =============================================================================
# check_model.sh : build, run and judge one rumur model
# =============================================================================
#
# check_model.sh BUILD NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or a pattern (grep -E) of the message that the run must
# fail with.

set -u

build=$1
name=$2
model=$3
expect=$4
shift 4

threads=${MODEL_THREADS:-2}
limit=${MODEL_LIMIT:-300}

mkdir -p "$build"
source="$build/$name.m"
cp "$model" "$source"

# constants
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^\(  $constant  *: \)[^;]*;/\1$value;/" "$source"
  if ! grep -q "^  $constant  *: $value;" "$source"; then
    echo "$name: $model has no constant $constant"
    exit 1
  fi
done

# verifier
if ! command -v rumur > /dev/null; then
  printf '%-26s %-9s rumur is not installed (apt package rumur)\n' "$name" "FAIL"
  exit 1
fi
rumur --quiet --threads "$threads" --deadlock-detection stuck \
  --output "$build/$name.c" "$source" || exit 1
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

# run
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(($(date +%s) - start))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)

# verdict
if [ "$status" -eq 124 ]; then
  verdict="FAIL"
  note="ran past $limit s"
elif [ "$expect" = "pass" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    verdict="pass"
    note=""
  else
    verdict="FAIL"
    note=$(grep -m 1 -E "Assertion failed|violated|deadlock|known erratum|walk left|holds a line" \
      "$build/$name.log" | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]* //' -e 's/:$//')
  fi
else
  if [ "$status" -ne 0 ] && grep -qE "$expect" "$build/$name.log"; then
    verdict="expected"
    note="fails as expected: $(grep -m 1 -E "$expect" "$build/$name.log" \
      | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]* //' -e 's/:$//')"
  else
    verdict="FAIL"
    note="should fail with: $expect"
  fi
fi

printf '%-26s %-9s %9s states %5d s  %s\n' "$name" "$verdict" "${states:-?}" "$seconds" "$note" \
  | sed 's/ *$//'
[ "$verdict" != "FAIL" ]
