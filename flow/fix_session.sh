#!/usr/bin/env bash
# Repair rounds and the routing session on a routed database, for the fix
# stage (Makefile) and the kit-update ECO (eco/eco.mk).
#
# The rounds run one corner a session (flow/route_fix.tcl), then the routing
# session runs in passes of one session each (flow/route_fix_route.tcl), each
# followed by the rule check (flow/route_fix_check.tcl), until a check finds
# nothing to send back or SESSION_PASSES passes have run.
#
# Every round and every checked pass keeps its result under
# SESSION_DIR/session_state, so that a run that was stopped goes on from the
# last finished step, as long as the key of its inputs is the same: the
# hashes of the files named on the command line and of SESSION_IN, and the
# list of rounds. Any other key starts again from the first round. Each step
# starts from what the step before it left, so a resumed run gives the same
# database as an unbroken one.
#
# Environment: SESSION_DIR, SESSION_IN, SESSION_OUT, SESSION_ROUNDS
# (name:corner:step ...), SESSION_PASSES, SESSION_ROUND_CORES,
# SESSION_ROUTE_CORES, SESSION_ROUTE_LOG and SESSION_CHECK_LOG (log names
# without the pass number), and FIX_DIR, FIX_PREFIX and KIT_UPDATE_DIR for
# the Tcl scripts. NUM_CORES is passed on to the rule check as it comes.
set -eo pipefail

for name in SESSION_DIR SESSION_IN SESSION_OUT SESSION_ROUNDS SESSION_PASSES \
    SESSION_ROUND_CORES SESSION_ROUTE_CORES SESSION_ROUTE_LOG SESSION_CHECK_LOG FIX_DIR FIX_PREFIX; do
  if [[ -z "${!name+set}" ]]; then
    echo "fix_session: $name is not set" >&2
    exit 1
  fi
done
dir=$SESSION_DIR
state=$dir/session_state
out=$SESSION_OUT

key=$( { sha256sum "$@" "$SESSION_IN" | cut -d' ' -f1; echo "$SESSION_ROUNDS"; } | sha256sum | cut -d' ' -f1)
if [[ -f $state/key && "$(cat "$state/key")" == "$key" ]]; then
  echo "fix_session: inputs as in an earlier run, finished steps are kept"
else
  rm -rf "$state"
  mkdir -p "$state"
  echo "$key" > "$state/key"
  rm -f "$dir/route_again" "$dir/route_routed.txt"
fi

# Repair rounds. setup_critical.txt carries the setup round's critical
# endpoints to later rounds, so each round starts from the copy that the
# round before it left.
# Once a round runs, every step after it runs too.
input=$SESSION_IN
previous=
rerun=0
for entry in $SESSION_ROUNDS; do
  IFS=: read -r name corner step <<< "$entry"
  if ((!rerun)) && [[ -f $state/$name.done && -f $dir/$name.odb ]]; then
    echo "fix_session: round $name finished in an earlier run"
  else
    rerun=1
    rm -f "$state/$name.done" "$state"/pass*
    rm -f "$dir/setup_critical.txt"
    if [[ -n $previous && -f $state/$previous.setup_critical ]]; then
      cp "$state/$previous.setup_critical" "$dir/setup_critical.txt"
    fi
    KIT_CORNERS=$corner FIX_IN=$input FIX_OUT=$dir/$name.odb.tmp FIX_ROUND=$name FIX_STEP=$step \
      NUM_CORES=$SESSION_ROUND_CORES openroad -exit -no_init -threads "$SESSION_ROUND_CORES" \
      -log "$dir/$name.log" flow/route_fix.tcl
    mv "$dir/$name.odb.tmp" "$dir/$name.odb"
    rm -f "$state/$name.setup_critical"
    if [[ -f $dir/setup_critical.txt ]]; then
      cp "$dir/setup_critical.txt" "$state/$name.setup_critical"
    fi
    touch "$state/$name.done"
  fi
  input=$dir/$name.odb
  previous=$name
done

# Routing passes. After each check the database, the list of nets routed so
# far and the check's verdict are kept.
first=1
finished=0
for ((pass = 1; pass <= SESSION_PASSES; pass++)); do
  [[ -f $state/pass_$pass.done ]] || break
  first=$((pass + 1))
done
if ((first > 1)) && [[ ! -f $state/pass_$((first - 1)).odb ]]; then
  rm -f "$state"/pass*
  first=1
fi
if ((first > 1)); then
  last=$((first - 1))
  echo "fix_session: routing passes 1 to $last finished in an earlier run"
  cp "$state/pass_$last.odb" "$out.tmp"
  cp "$state/pass_$last.routed" "$dir/route_routed.txt"
  input=$out.tmp
  if [[ -f $state/pass_$last.again ]]; then
    touch "$dir/route_again"
  else
    rm -f "$dir/route_again"
    finished=1
  fi
fi
if ((!finished)); then
  for ((pass = first; pass <= SESSION_PASSES; pass++)); do
    KIT_CORNERS=slow FIX_PASS=$pass FIX_MAX_PASSES=$SESSION_PASSES FIX_IN=$input FIX_OUT=$out.tmp \
      NUM_CORES=$SESSION_ROUTE_CORES openroad -exit -no_init -threads "$SESSION_ROUTE_CORES" \
      -log "${SESSION_ROUTE_LOG}_$pass.log" flow/route_fix_route.tcl
    FIX_PASS=$pass FIX_MAX_PASSES=$SESSION_PASSES FIX_IN=$out.tmp \
      openroad -exit -no_init -threads "$SESSION_ROUTE_CORES" \
      -log "${SESSION_CHECK_LOG}_$pass.log" flow/route_fix_check.tcl
    input=$out.tmp
    cp "$out.tmp" "$state/pass_$pass.odb"
    cp "$dir/route_routed.txt" "$state/pass_$pass.routed"
    rm -f "$state/pass_$pass.again"
    if [[ -f $dir/route_again ]]; then
      touch "$state/pass_$pass.again"
    fi
    touch "$state/pass_$pass.done"
    rm -f "$state/pass_$((pass - 1)).odb"
    [[ -f $dir/route_again ]] || break
  done
fi
mv "$out.tmp" "$out"
