#!/usr/bin/env bash
# A second repair session on a routed database when the first one left setup
# at the slow corner below a floor, for the fix stage (Makefile) and the
# kit-update ECO (eco/eco.mk).
#
# The first session's rounds time the nets that they change on placement
# estimates, since those nets have lost their wires. Where a changed net is
# crowded or slow to switch (the clock-gate enables of the tracker in release
# 1.2's first build), routing reads it slower than the estimate: the ECO's
# setup round read +10.2 ps and its routed database -6.1 ps. So once the
# first session's last routing pass has timed the routed wires at the slow
# corner, this script reads that figure ("PREFIX routed slow: setup WNS X
# ps"). At or above AGAIN_FLOOR ps it copies the database on. Below it, it
# runs flow/fix_session.sh once more from the routed database, with the
# rounds AGAIN_ROUNDS in the folder AGAIN_DIR, where the rounds now read the
# first session's changes on extracted wires.
#
# Environment: AGAIN_IN (the first session's output), AGAIN_OUT, AGAIN_DIR,
# AGAIN_FLOOR (ps), AGAIN_ROUNDS, AGAIN_STATE (the first session's state
# folder), AGAIN_ROUTE_LOG (its routing log names without the pass number), AGAIN_PREFIX, and for
# fix_session.sh SESSION_PASSES, SESSION_ROUND_CORES, SESSION_ROUTE_CORES,
# FIX_PREFIX and KIT_UPDATE_DIR. The arguments are the files that key the
# session, as for fix_session.sh.
set -eo pipefail

for name in AGAIN_IN AGAIN_OUT AGAIN_DIR AGAIN_FLOOR AGAIN_ROUNDS AGAIN_STATE AGAIN_ROUTE_LOG AGAIN_PREFIX; do
  if [[ -z "${!name+set}" ]]; then
    echo "fix_again: $name is not set" >&2
    exit 1
  fi
done

# The last routing pass of the first session is the one that timed the
# routed wires (a pass that sends nets back to the router ends before
# timing). Its number is the highest finished pass in the first session's
# state folder, so a log left by an earlier, longer run is never read.
last=0
for done_file in "$AGAIN_STATE"/pass_*.done; do
  [[ -e $done_file ]] || continue
  pass=${done_file##*/pass_}
  pass=${pass%.done}
  if ((pass > last)); then
    last=$pass
  fi
done
if ((last == 0)); then
  echo "fix_again: $AGAIN_STATE holds no finished routing pass" >&2
  exit 1
fi
log=${AGAIN_ROUTE_LOG}_$last.log
line=$(grep "^$AGAIN_PREFIX routed slow: setup WNS " "$log" | tail -n 1 || true)
if [[ -z $line ]]; then
  echo "fix_again: $log gives no routed setup at the slow corner" >&2
  exit 1
fi
wns=$(sed -E 's/^.* routed slow: setup WNS (-?[0-9.]+) ps,.*$/\1/' <<< "$line")
if ! [[ $wns =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
  echo "fix_again: cannot read the setup figure in: $line" >&2
  exit 1
fi

if awk -v wns="$wns" -v floor="$AGAIN_FLOOR" 'BEGIN { exit !(wns >= floor) }'; then
  echo "fix_again: routed setup at the slow corner is $wns ps, at or above $AGAIN_FLOOR ps: no second session"
  rm -rf "$AGAIN_DIR"
  cp "$AGAIN_IN" "$AGAIN_OUT"
  exit 0
fi

echo "fix_again: routed setup at the slow corner is $wns ps, below $AGAIN_FLOOR ps: second session $AGAIN_ROUNDS"
mkdir -p "$AGAIN_DIR"
FIX_DIR=$AGAIN_DIR SESSION_DIR=$AGAIN_DIR SESSION_IN=$AGAIN_IN SESSION_OUT=$AGAIN_OUT \
  SESSION_ROUNDS="$AGAIN_ROUNDS" SESSION_ROUTE_LOG=$AGAIN_DIR/route SESSION_CHECK_LOG=$AGAIN_DIR/check \
  flow/fix_session.sh "$@"
