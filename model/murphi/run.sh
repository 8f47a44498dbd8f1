#!/usr/bin/env bash
set -euo pipefail

build=${1:-build/model}
source=${2:-$(dirname "$0")}
threads=4
limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (rumur is the Debian package rumur)" >&2
    exit 1
  fi
done
mkdir -p "$build"

# Generate, compile and run one model. The verifier exits non-zero on a violated
# invariant or assertion, a deadlock and a cover that is never hit.
check() {
  local name=$1
  local start=$SECONDS
  local status=0

  rumur --deadlock-detection "$2" --pack-state off --threads "$threads" --output "$build/$name.c" "$build/$name.m"
  cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c"
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?

  if [ "$status" -eq 124 ]; then
    echo "model: $name ran past $limit s" >&2
    return 1
  fi
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
    echo "model: $name failed (exit $status), see $build/$name.log" >&2
    grep -A4 "error trace for" "$build/$name.log" >&2 || true
    grep "not hit" "$build/$name.log" >&2 || true
    return 1
  fi
  echo "model: $name passed, $(grep -E '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/\.$//'), $((SECONDS - start)) s wall"
}

# messages, two lines in one way
cp "$source/messages.m" "$build/messages_set.m"

# messages, two codewords in one line; eviction covers cannot be hit here
sed -e 's/^  SLICES: 1;/  SLICES: 2;/' -e 's/^  LINES: 2;/  LINES: 1;/' -e '/cover "set: /d' \
  "$source/messages.m" > "$build/messages_line.m"
if ! grep -q '^  LINES: 1;' "$build/messages_line.m" || ! grep -q '^  SLICES: 2;' "$build/messages_line.m"; then
  echo "model: could not size messages_line.m" >&2
  exit 1
fi

# pipeline, front end keeping its rules
sed -e '/cover "breach: /d' "$source/pipeline.m" > "$build/pipeline.m"

# pipeline, host reads that break the first front-end rule, with two writes; the read-back cover needs three
sed -e 's/^  BREACH: false;/  BREACH: true;/' -e 's/^  WRITES: 3;/  WRITES: 2;/' -e '/cover "pull holds a read-back"/d' \
  "$source/pipeline.m" > "$build/pipeline_breach.m"
if ! grep -q '^  BREACH: true;' "$build/pipeline_breach.m" || ! grep -q '^  WRITES: 2;' "$build/pipeline_breach.m"; then
  echo "model: could not size pipeline_breach.m" >&2
  exit 1
fi

failed=0
check messages_set stuck || failed=1
check messages_line stuck || failed=1
check pipeline stuttering || failed=1
check pipeline_breach stuttering || failed=1
exit "$failed"
