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

# Write one size of a model. Every sed expression that sizes it must have taken effect.
size() {
  local name=$1
  local from=$2
  shift 2
  sed "$@" "$source/$from.m" > "$build/$name.m"
  for setting in "${sizes[@]}"; do
    if ! grep -q "^  $setting;" "$build/$name.m"; then
      echo "model: could not size $name.m ($setting)" >&2
      exit 1
    fi
  done
}

# messages, two lines in one way, two open places
sizes=("OPEN_PLACES: 2")
size messages_set messages -e '/cover "one place: /d'

# messages, two codewords in one line; eviction covers cannot be hit here
sizes=("OPEN_PLACES: 2" "SLICES: 2" "LINES: 1")
size messages_line messages -e 's/^  SLICES: 1;/  SLICES: 2;/' -e 's/^  LINES: 2;/  LINES: 1;/' \
  -e '/cover "set: /d' -e '/cover "one place: /d'

# messages at both sizes with one open place, which holds a second partial write back
sizes=("OPEN_PLACES: 1")
size messages_set_one messages -e 's/^  OPEN_PLACES: 2;/  OPEN_PLACES: 1;/' -e '/cover "two places: /d'
sizes=("OPEN_PLACES: 1" "SLICES: 2" "LINES: 1")
size messages_line_one messages -e 's/^  OPEN_PLACES: 2;/  OPEN_PLACES: 1;/' \
  -e 's/^  SLICES: 1;/  SLICES: 2;/' -e 's/^  LINES: 2;/  LINES: 1;/' -e '/cover "set: /d' -e '/cover "two places: /d'

# pipeline, one open place, front end keeping its rules
sizes=("OPEN_PLACES: 1" "BREACH: false")
size pipeline pipeline -e '/cover "breach: /d' -e '/cover "two places: /d'

# pipeline, two open places
sizes=("OPEN_PLACES: 2" "BREACH: false")
size pipeline_two pipeline -e 's/^  OPEN_PLACES: 1;/  OPEN_PLACES: 2;/' -e '/cover "breach: /d'

# pipeline, host reads that break the first front-end rule, with two writes; the read-back cover needs three
sizes=("OPEN_PLACES: 1" "BREACH: true" "WRITES: 2")
size pipeline_breach pipeline -e 's/^  BREACH: false;/  BREACH: true;/' -e 's/^  WRITES: 3;/  WRITES: 2;/' \
  -e '/cover "pull holds a read-back"/d' -e '/cover "two places: /d'

failed=0
check messages_set stuck || failed=1
check messages_line stuck || failed=1
check messages_set_one stuck || failed=1
check messages_line_one stuck || failed=1
check pipeline stuttering || failed=1
check pipeline_two stuttering || failed=1
check pipeline_breach stuttering || failed=1
exit "$failed"
