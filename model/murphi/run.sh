#!/usr/bin/env bash
# Check the ordering models
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MURPHI_BUILD:-$root/build/murphi}
threads=${MURPHI_THREADS:-4}

if [ $# -eq 0 ]; then
  set -- "$here/ordering_messages.m" "$here/ordering_pipeline.m"
fi

for tool in rumur gcc; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (rumur comes from the Debian package rumur)"
    exit 2
  fi
done

mkdir -p "$work"
failed=0

for model in "$@"; do
  name=$(basename "$model" .m)
  echo "== $name"

  # Generate and compile the verifier
  if ! rumur --threads "$threads" --output "$work/$name.c" "$model"; then
    echo "FAIL: $name does not translate"
    failed=1
    continue
  fi
  if ! gcc -std=gnu11 -O2 -mcx16 -pthread -o "$work/$name" "$work/$name.c"; then
    echo "FAIL: $name verifier does not compile"
    failed=1
    continue
  fi

  # Run it and keep the log
  start=$(date +%s)
  status=0
  "$work/$name" > "$work/$name.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  grep -E "states, .* rules fired" "$work/$name.log" || true
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$work/$name.log"; then
    grep -m1 -E 'failed|violated|undefined value|deadlock' "$work/$name.log" || true
    echo "FAIL: $name (exit $status, ${seconds} s, log in $work/$name.log)"
    failed=1
  else
    echo "PASS: $name (${seconds} s)"
  fi
done

exit $failed
