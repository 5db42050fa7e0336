#!/usr/bin/env bash
# One part of make signoff with its own log and status, or the table of all parts
set -uo pipefail

usage="usage: $0 run DIR NAME [NEEDED_PART...] -- COMMAND... | $0 table DIR NAME..."
[[ $# -ge 3 ]] || { echo "$usage"; exit 2; }
mode=$1
dir=$2
shift 2

stamp() {
  date -d "@$1" '+%Y-%m-%d %H:%M:%S'
}

span() {
  printf '%d:%02d:%02d' $(($1 / 3600)) $(($1 / 60 % 60)) $(($1 % 60))
}

# Table of every part
# A part without a status file never started, which counts as a failure.
if [[ $mode == table ]]; then
  failed=0
  {
    printf '%-16s %-8s %-8s %8s  %s\n' part start end duration status
    for name in "$@"; do
      if [[ -f $dir/$name.status ]]; then
        read -r start end status detail < "$dir/$name.status"
        printf '%-16s %-8s %-8s %8s  %s\n' "$name" "$(date -d "@$start" +%H:%M:%S)" \
          "$(date -d "@$end" +%H:%M:%S)" "$(span $((end - start)))" "$status${detail:+ $detail}"
      else
        printf '%-16s %-8s %-8s %8s  %s\n' "$name" - - - "not run"
        status="not run"
      fi
      [[ $status == pass ]] || failed=1
    done
  } > "$dir/times.txt" || exit 2
  cat "$dir/times.txt"
  exit $failed
fi
[[ $mode == run ]] || { echo "$usage"; exit 2; }
mkdir -p "$dir"

name=$1
shift
needed=()
while [[ $# -gt 0 && $1 != -- ]]; do
  needed+=("$1")
  shift
done
[[ ${1:-} == -- && $# -ge 2 ]] || { echo "$usage"; exit 2; }
shift
log=$dir/$name.log
start=$(date +%s)

# Needed parts
# A part whose input failed is skipped, and is recorded as such so that the
# table still fails.
for part in "${needed[@]}"; do
  if ! grep -q '^[0-9]* [0-9]* pass' "$dir/$part.status" 2>/dev/null; then
    echo "$start $start skipped ($part did not pass)" > "$dir/$name.status"
    echo "signoff part $name: skipped, since $part did not pass" | tee "$log"
    exit 0
  fi
done

# Run
# The part always exits 0, so that make goes on with every other part. The
# table decides the verdict.
echo "signoff part $name: started $(stamp "$start"), log $log"
{
  echo "start $(stamp "$start")"
  echo "command $*"
} > "$log"
"$@" >> "$log" 2>&1
code=$?
end=$(date +%s)
status=pass
[[ $code -eq 0 ]] || status="fail (exit $code)"
echo "end $(stamp "$end"), exit $code, $(span $((end - start)))" >> "$log"
echo "$start $end $status" > "$dir/$name.status"
echo "signoff part $name: $status after $(span $((end - start)))"
exit 0
