#!/bin/sh
# check_faults.sh FAULT_TABLE OUTPUT_DIRECTORY
set -u
table=$1
output=$2
here=$(dirname "$0")
failures=0
rows=0
mkdir -p "$output"

while IFS='	' read -r name model edit expected; do
  case "$name" in ''|'#'*) continue ;; esac
  rows=$((rows + 1))
  if [ -z "$expected" ]; then
    echo "$name: FAIL, unparsed row in $table" >&2
    failures=$((failures + 1))
    continue
  fi

  mutant="$output/$name.m"
  sed -e "$edit" "$here/$model" > "$mutant"
  if cmp -s "$here/$model" "$mutant"; then
    echo "$name: FAIL, the edit does not apply to $model" >&2
    failures=$((failures + 1))
    continue
  fi

  if "$here/run_model.sh" "$mutant" "$output" > /dev/null 2> "$output/$name.result"; then
    echo "$name: FAIL, planted fault not caught" >&2
    failures=$((failures + 1))
  elif grep -q -F -- "$expected" "$output/$name.log"; then
    echo "$name: caught, $(sed 's/^[^,]*, //' "$output/$name.result")"
  else
    echo "$name: FAIL, stopped without \"$expected\": $(cat "$output/$name.result")" >&2
    failures=$((failures + 1))
  fi
done < "$table"

if [ "$rows" -eq 0 ]; then
  echo "error: no faults in $table" >&2
  exit 2
fi
[ "$failures" -eq 0 ]
