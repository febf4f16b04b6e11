#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
export TMPDIR="${TMPDIR:-/tmp}"

passed=0
failed=0
count() {
  local line
  line=$(printf '%s\n' "$1" | grep -E '^[0-9]+ passed, [0-9]+ failed$' | tail -1)
  if [ -z "$line" ]; then
    echo "run.sh: $2 gave no result line" >&2
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + ${line%% passed*}))
  failed=$((failed + $(echo "$line" | sed -E 's/.* ([0-9]+) failed/\1/')))
}

# MODEL BUILD AND INTERNAL TESTS
if ! make -s -C model; then
  echo "run.sh: the model does not build" >&2
  echo "unit: $passed passed, $((failed + 1)) failed"
  exit 1
fi
output=$(build/model_cc/model_test)
status=$?
printf '%s\n' "$output" | grep -v '^[0-9]* passed' || true
count "$output" model_test
[ $status -eq 0 ] || echo "run.sh: model_test exited with $status" >&2

# PYTHON TESTS
python=""
for candidate in python3 /usr/bin/python3; do
  if "$candidate" -c "import pytest" 2>/dev/null; then
    python=$candidate
    break
  fi
done
if [ -z "$python" ]; then
  echo "run.sh: no python3 with pytest (pip install -r tools/requirements.txt)" >&2
  failed=$((failed + 1))
else
  output=$("$python" -m pytest -q -p no:cacheprovider tests/unit 2>&1)
  printf '%s\n' "$output" | tail -25
  summary=$(printf '%s\n' "$output" | tail -1)
  py_passed=$(echo "$summary" | grep -oE '[0-9]+ passed' | grep -oE '[0-9]+' || echo 0)
  py_failed=0
  for number in $(echo "$summary" | grep -oE '[0-9]+ (failed|error|errors)' | grep -oE '[0-9]+'); do
    py_failed=$((py_failed + number))
  done
  if [ "${py_passed:-0}" -eq 0 ] && [ "$py_failed" -eq 0 ]; then
    echo "run.sh: pytest ran no test" >&2
    py_failed=1
  fi
  passed=$((passed + ${py_passed:-0}))
  failed=$((failed + ${py_failed:-0}))
fi

echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
