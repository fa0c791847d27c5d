#!/usr/bin/env bash
# Both levels to GDS, sign-off of each with the release bars, then the project's own checks.
# The slice's sign-off and simulations run beside the top's flow, which needs only the slice's
# views, and the top's simulations and the views' read-back beside the top's sign-off. Each level
# is judged with --release; where that does not pass, a run without it follows, so that the log
# shows whether the level passes the sign-off bars alone.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-log
mkdir -p "$out"
rm -f "$out"/*.failed

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "== $name: pass, $((SECONDS - start)) s ($*)"
  else
    touch "$out/$name.failed"
    echo "== $name: FAIL after $((SECONDS - start)) s ($*), last lines of $out/$name.log:"
    tail -15 "$out/$name.log" | sed 's/^/   /'
  fi
  grep -E '^SIGNOFF ' "$out/$name.log" | tail -1 | sed "s/^/   $name: /"
}

# sign-off with the release bars, and without them where those fail
signoff_level() {
  local level=$1 cores=$2
  step "signoff-$level-release" signoff run "signoff/sjf_$level.toml" --release -j "$cores"
  if [ -e "$out/signoff-$level-release.failed" ]; then
    step "signoff-$level" signoff run "signoff/sjf_$level.toml" -j "$cores" \
      --out "build/signoff-runs/$level-plain"
  fi
}

step slice-flow make slice-views
if [ -e "$out/slice-flow.failed" ]; then
  echo "missed: slice-flow"
  exit 1
fi

# beside the top's flow at 8 threads: the slice's sign-off at 4 and its simulations
(
  signoff_level slice 4
  step scan-shift-slice make gate-scan-slice
  step four-state-slice make gate-four-state-slice
) &
slice_side=$!

step handoff make handoff SLICE_BUILT=1
if [ -e "$out/handoff.failed" ]; then
  wait "$slice_side"
  echo "missed: $(cd "$out" && ls *.failed | sed 's/\.failed$//' | tr '\n' ' ')"
  exit 1
fi

# beside the top's sign-off at 8: the top's simulations, the memory test and the views' read-back
(
  step scan-shift-top make gate-scan-top
  step four-state-top make gate-four-state-top
  step memory-test make gate-bist
  step views make views-check
) &
top_side=$!
signoff_level top 8
wait "$slice_side" "$top_side"

# the own targets read both levels' sign-off reports
step targets make targets
step clock-picture make clock-picture
# the build figures of the integration notes, written from this build's reports
step doc-figures python3 scripts/doc_figures.py --write

missed=$(cd "$out" && ls *.failed 2>/dev/null | sed 's/\.failed$//' | tr "\n" " " | sed "s/ $//")
echo
echo "missed: ${missed:-none}"
[ -z "$missed" ]
