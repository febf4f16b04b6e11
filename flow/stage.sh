#!/bin/bash
set -euo pipefail
name=$1; output=$2; shift 2
[ "$1" = "--" ] || { echo "usage: stage.sh NAME OUTPUT -- INPUT... -- COMMAND..." >&2; exit 2; }
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do inputs+=("$1"); shift; done
[ "${1:-}" = "--" ] || { echo "stage.sh: expected -- before COMMAND" >&2; exit 2; }
shift
stamp_dir=build/stamps
mkdir -p "$stamp_dir"

# A stage reruns when the content of an input or the command changes, never
# on dates alone, because a new checkout gives every file a new date.
for file in "${inputs[@]}"; do
  [ -f "$file" ] || { echo "stage.sh: $name: input $file is missing" >&2; exit 2; }
done
digest=$( { printf '%s\n' "$*"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)
if [ -e "$output" ] && [ -f "$stamp_dir/$name" ] && [ "$(cat "$stamp_dir/$name")" = "$digest" ]; then
  echo "stage $name: inputs unchanged, kept $output"
  exit 0
fi
rm -f "$stamp_dir/$name"
"$@"
[ -e "$output" ] || { echo "stage.sh: $name: $output was not produced" >&2; exit 1; }
echo "$digest" > "$stamp_dir/$name"
