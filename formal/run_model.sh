#!/bin/sh
# run_model.sh MODEL OUTPUT_DIRECTORY
set -u
model=$1
output=$2
limit=${MODEL_TIME_LIMIT:-300}

for tool in rumur cc timeout basename; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "error: $tool not found (rumur comes from the Debian package rumur)" >&2
    exit 2
  fi
done
[ -f "$model" ] || { echo "error: $model not found" >&2; exit 2; }
name=$(basename "$model" .m)
mkdir -p "$output"

rumur --quiet --threads 2 --deadlock-detection stuck --output "$output/$name.c" "$model" || exit 1
cc -O2 -mcx16 -o "$output/$name" "$output/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "$limit" "$output/$name" > "$output/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, ran past $limit s" >&2
  exit 1
fi

summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$output/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
if [ -z "$summary" ]; then
  echo "$name: FAIL, no state count in $output/$name.log (exit $status)" >&2
  exit 1
fi

if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$output/$name.log"; then
  message=$(grep -A 2 'error trace for the error' "$output/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')
  [ -n "$message" ] || message=$(grep -m 1 'liveness property' "$output/$name.log" | sed 's/^[[:space:]]*//')
  [ -n "$message" ] || message="exit $status"
  echo "$name: FAIL, $message ($summary, wall $seconds s, log $output/$name.log)" >&2
  exit 1
fi

echo "$name: pass, $summary, wall $seconds s"
