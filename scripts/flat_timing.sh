#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# flat_timing.sh  Flat timing in every mode and corner
# -----------------------------------------------------------------------------

set -u

usage() {
  echo "usage: $0 TOP_OUT MEMBER_OUT [REPORT_DIR]" >&2
  echo "       $0 --summary REPORT_DIR" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
modes="func shift"
corners="SS FF"

# =============================================================================
# Arguments
# =============================================================================

if [ $# -ge 1 ] && [ "$1" = "--summary" ]; then
  [ $# -eq 2 ] || usage
  work=$2
  rerun=0
else
  [ $# -ge 2 ] && [ $# -le 3 ] || usage
  for folder in "$1" "$2"; do
    if [ ! -d "$folder" ]; then
      echo "flat timing: missing out folder $folder" >&2
      exit 2
    fi
  done
  export FLAT_TOP_OUT=$(cd "$1" && pwd)
  export FLAT_MEMBER_OUT=$(cd "$2" && pwd)
  work=${3:-$root/build/flat_timing}
  rerun=1
fi
mkdir -p "$work"
work=$(cd "$work" && pwd)
export FLAT_WORK=$work

# =============================================================================
# Sessions
# =============================================================================

# One sta session for each mode and corner, all at once
declare -A jobs
for mode in $modes; do
  for corner in $corners; do
    session=${mode}_$corner
    rm -f "$work/$session.tsv"
    if [ $rerun -eq 1 ]; then
      rm -f "$work/$session.rpt" "$work/$session.paths.rpt"
      FLAT_MODE=$mode FLAT_CORNER=$corner \
        sta -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" > "$work/$session.log" 2>&1 &
    else
      FLAT_REPORT=$work/$session.rpt \
        sta -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" > "$work/$session.log" 2>&1 &
    fi
    jobs[$session]=$!
  done
done

status=0
for session in "${!jobs[@]}"; do
  wait "${jobs[$session]}"
  code=$?
  if [ $code -ge 2 ] || { [ $code -eq 1 ] && [ ! -f "$work/$session.tsv" ]; }; then
    echo "flat timing: $session did not complete (exit $code), see $work/$session.log:" >&2
    grep -h "^flat \(session\|timing\):\|^Error" "$work/$session.log" | head -5 >&2
    status=2
  fi
done
[ $status -eq 0 ] || exit $status

# =============================================================================
# Report and summary
# =============================================================================

report=$work/flat_timing.rpt
summary=$work/flat_timing.tsv
printf 'mode\tcorner\tkind\tname\tcheck\tworst_ps\tnegative_total_ps\tviolating_endpoints\n' > "$summary"
: > "$report"
for mode in $modes; do
  for corner in $corners; do
    cat "$work/${mode}_$corner.tsv" >> "$summary"
    cat "$work/${mode}_$corner.rpt" >> "$report"
  done
done

misses=$(awk -F'\t' 'NR > 1 && ($6 == "untimed" || $6 + 0 < 0)' "$summary")
{
  echo
  printf '%-6s %-6s %-9s %-22s %-6s %10s %12s %6s\n' mode corner kind name check worst_ps total_ps count
  awk -F'\t' 'NR > 1 { printf "%-6s %-6s %-9s %-22s %-6s %10s %12s %6s\n", $1, $2, $3, $4, $5, $6, $7, $8 }' "$summary"
  echo
  if [ -n "$misses" ]; then
    echo "FLAT TIMING FAIL: $(echo "$misses" | wc -l) checks miss"
  else
    echo "FLAT TIMING PASS"
  fi
} | tee -a "$report"

[ -z "$misses" ]
