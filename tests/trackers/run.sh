#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh  Testbench on tracker variants in a scratch copy
# -----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
copy=${TMPDIR:-/tmp}/fxt_trackers
mutant=0
early_tap=0
bench=""
configs=(fxt_member gimli_fxt)

while (($#)); do
  case $1 in
    --copy)   copy=$2; shift ;;
    --mutant) mutant=1 ;;
    --early-tap) early_tap=1 ;;
    --bench)  bench=$2; shift ;;
    --level)  configs=("$2"); shift ;;
    *) echo "usage: $0 [--copy DIR] [--mutant | --early-tap] [--bench REV] [--level fxt_member|gimli_fxt]" >&2; exit 2 ;;
  esac
  shift
done

# Replaces exactly one line of a file, or stops
edit() {
  local file=$1 old=$2 new=$3
  if [[ $(grep -cxF -- "$old" "$file") -ne 1 ]]; then
    echo "TRACKERS FAIL  expected one line '$old' in $file" >&2
    exit 1
  fi
  sed -i "s|^$(printf '%s' "$old" | sed 's/[][\.*^$|]/\\&/g')\$|$new|" "$file"
  if [[ $(grep -cxF -- "$new" "$file") -ne 1 ]] || grep -qxF -- "$old" "$file"; then
    echo "TRACKERS FAIL  edit of $file did not apply" >&2
    exit 1
  fi
}

# Copy of the checkout
case $copy in
  "$root"|"$root"/*) echo "TRACKERS FAIL  the copy must lie outside the checkout" >&2; exit 1 ;;
esac
mkdir -p "$copy"
rsync -a --delete --exclude /build --exclude /.git "$root"/ "$copy"/
echo "copy     $copy from $root ($(git -C "$root" rev-parse --short HEAD), working tree)"

if [[ -n $bench ]]; then
  rm -rf "$copy/tb"
  for file in $(git -C "$root" ls-tree -r --name-only "$bench" tb); do
    mkdir -p "$(dirname "$copy/$file")"
    git -C "$root" show "$bench:$file" > "$copy/$file"
  done
  echo "bench    tb/ from $bench"
fi

# Parameter or fault. Without a fault the copy is built with four trackers,
# the value of release 1.0, and must pass. A fault keeps the two trackers of
# the design and must make a bench run fail.
if ((mutant)); then
  edit "$copy/rtl/member/fxt_oh_tracker.sv" \
    "      hold_payload <= defer_second ? payload[255:192] : payload[191:128];" \
    "      hold_payload <= defer_second ? payload[191:128] : payload[255:192];"
  echo "edit     fxt_oh_tracker deferred payload select swapped"
  checks=design,bench
elif ((early_tap)); then
  edit "$copy/rtl/member/fxt_tracker_bank.sv" \
    "      assign pair_payload[p][k]     = trk_data[66*LANE +: 64];" \
    "      assign pair_payload[p][k]     = in_data[66*LANE +: 64];"
  echo "edit     fxt_tracker_bank CRC payload tapped ahead of the data delay"
  checks=design,bench
else
  edit "$copy/rtl/member/fxt_member.sv" \
    "  parameter int TRACKERS = 2" \
    "  parameter int TRACKERS = 4"
  echo "edit     fxt_member TRACKERS = 4"
  checks=design,bench,coverage
fi

# Sign-off checks, one output folder per level
status=0
for name in "${configs[@]}"; do
  out=$copy/out/$name
  echo "signoff  $name: $checks, output in $out"
  set +e
  (cd "$copy" && signoff run "signoff/$name.toml" --only "$checks" --out "$out" -j 4)
  result=$?
  set -e

  # A fault counts as caught only when a bench run fails, not the build
  if ((mutant || early_tap)); then
    failed=$(python3 -c '
import json, sys
bench = json.load(open(sys.argv[1]))["checks"]["bench"]
print(" ".join(item["name"] for item in bench["items"] if item["name"].startswith("run/") and item["status"] == "fail"))
' "$out/report.json")
    if [[ -n $failed ]]; then
      echo "TRACKERS $name: fault caught by $failed"
    else
      echo "TRACKERS FAIL  $name: fault not caught, no bench run failed"
      status=1
    fi
  elif ((result != 0)); then
    status=1
  fi
done
exit $status
