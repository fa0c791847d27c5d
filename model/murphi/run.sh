#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=$(cd "$here/../.." && pwd)/build/model
threads=2
limit=300
failed=0
mkdir -p "$out"

deep=(-e 's/^  SLICES: .*/  SLICES: 1;/' -e 's/^  TAGS: .*/  TAGS: 6;/' -e 's/^  QUEUE_DEPTH: .*/  QUEUE_DEPTH: 1;/')

# name, model, expected error (empty for none), then sed arguments for the copy that is checked
run() {
  local name=$1 model=$2 expect=$3
  shift 3
  local edit
  for edit in "$@"; do
    if [ "$edit" != -e ] && sed -e "$edit" "$here/$model.m" | cmp -s - "$here/$model.m"; then
      echo "FAIL $name: an edit matches nothing: $edit"
      failed=1
      return
    fi
  done
  sed -e '' "$@" "$here/$model.m" > "$out/$name.m"
  if ! rumur --quiet --threads $threads --pack-state off "$out/$name.m" --output "$out/$name.c" \
     || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "FAIL $name: does not build"
    failed=1
    return
  fi

  local start status seconds states error
  start=$(date +%s)
  timeout $limit "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
  error=$(grep -m 1 -A 2 'error trace for' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')

  if [ $status -eq 124 ]; then
    echo "FAIL $name: not finished within $limit s"
    failed=1
  elif [ -z "$expect" ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
      echo "PASS $name: $states states in $seconds s"
    else
      echo "FAIL $name: $error"
      failed=1
    fi
  elif [ $status -ne 0 ] && printf '%s' "$error" | grep -q -i "$expect"; then
    echo "PASS $name: \"$error\" after $states states in $seconds s"
  else
    echo "FAIL $name: expected \"$expect\", got \"$error\""
    failed=1
  fi
}

if [ "${1:-}" = faults ]; then
  # one thread, so that each run finds the same trace
  threads=1

  # links: queue room one short at each end of a link
  run links_request_room links "request queue overflow" "${deep[@]}" \
    -e 's/^  REQUEST_ROOM: .*/  REQUEST_ROOM: QUEUE_DEPTH + 3;/'
  run links_response_room links "response entries overflow" "${deep[@]}" \
    -e 's/^  RESPONSE_ROOM: .*/  RESPONSE_ROOM: QUEUE_DEPTH + 1;/'

  # links: the top captures a response only while its ready is high, so a response is lost
  run links_capture_on_ready links "deadlock" \
    -e 's/if top\[i\]\[j\].response_in.valid then/if top[i][j].response_in.valid \& top[i][j].ready then/'

  # links: the slice holds a response until it sees ready, as on a plain valid and ready link
  run links_hold_until_ready links "response with no outstanding request" \
    -e '/Invalidate(n.slice\[i\]\[j\].response_out);/d'

  # links: test control grants once the ingress is empty, without waiting for the reorder buffer
  run links_early_grant links "test granted with requests in flight" \
    -e '/case PENDING:/{n;s/ & count = 0//;}'

  # links: dispatch does not wait when the kind changes
  run links_no_kind_drain links "probe and insert in flight together" \
    -e 's/if count > 0 & FlightKind() != beat_kind then/if false then/'

  # links: inserts choose their port like probes
  run links_insert_on_any_port links "insert or clear on port 1" \
    -e 's/elsif beat_kind = PROBE then/elsif beat_kind != TABLE_CLEAR then/'

  # links: the merge retires two entries of one port in a cycle but reads only the head response
  run links_merge_reads_head links "response tag differs" \
    -e 's/if used\[e.slice\]\[e.port\] | n.top/if n.top/' \
    -e 's/m := n.top\[e.slice\]\[e.port\].responses.entry\[0\];/m := top[e.slice][e.port].responses.entry[0];/'

  # insert: the next insert reads while the last one writes, on memories taken as dual-port
  run insert_overlap insert "two read-modify-writes of one word overlap" \
    -e '/^    reader := QUEUE_DEPTH;/d' \
    -e 's/if !filter_grant\[FilterBank(k)\].used & !head_grant\[HeadBank(k)\].used then/if true then/'

  # insert: the same, with the overlap check taken out
  run insert_lost_bit insert "no filter bit is lost" \
    -e '/^    reader := QUEUE_DEPTH;/d' \
    -e 's/if !filter_grant\[FilterBank(k)\].used & !head_grant\[HeadBank(k)\].used then/if true then/' \
    -e 's/if open\[FILTER_TABLE\]\[FilterBank(k)\] | open\[HEAD_TABLE\]\[HeadBank(k)\] then/if false then/'

  # insert: the walk takes the first row of the bucket without comparing keys
  run insert_no_compare insert "did not return the most recent row" \
    -e 's/if chain\[e.row\].key = k then/if true then/'

  # insert: a new row links to the next free row instead of the old head
  run insert_bad_link insert "walk reached a row that was never written" \
    -e 's/new_chain\[free\].next := e.head_word\[HeadLane(k)\];/new_chain[free].next.valid := true; new_chain[free].next.row := (free + 1) % ROWS;/'

  # insert: a dropped insert still sets its filter bits
  run insert_drop_writes insert "dropped insert changed the table" \
    -e 's/new_overflow := true;/new_overflow := true; new_filter[FilterBank(k)][FilterBit(k, 0)] := true; new_filter[FilterBank(k)][FilterBit(k, 1)] := true;/'

  # insert: the slice drops one row early
  run insert_early_drop insert "insert dropped when the slice was not full" \
    -e 's/if free = ROWS then/if free = ROWS - 1 then/'

  # insert: a clear leaves the overflow flag
  run insert_clear_keeps_flag insert "table not empty after a clear" \
    -e '/^    new_overflow := false;/d'

  # insert: a clear starts without waiting for port 0
  run insert_clear_early insert "insert write blocked by a clear" \
    -e 's/admit := admit & entries\[0\].count = 0 & entries\[1\].count = 0/admit := admit \& entries[1].count = 0/'

  # insert: a clear waits for port 1 to be empty, whatever arrived after it
  run insert_clear_waits_for_port_1 insert "deadlock" \
    -e 's/& (!slot\[1\].valid | slot\[1\].request.after_clear);/\& !slot[1].valid;/'
else
  run links links ""
  run links_deep links "" "${deep[@]}"
  run insert insert ""
fi

exit $failed
