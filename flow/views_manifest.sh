#!/usr/bin/env bash
# flow/views_manifest.sh VIEWS_FOLDER LAYOUT.def VIEW...
set -euo pipefail

views=$1
layout=$2
shift 2

if [ ! -s "$layout" ]; then
  echo "views manifest: no layout at $layout" >&2
  exit 2
fi
for view in "$@"; do
  if [ ! -s "$views/$view" ]; then
    echo "views manifest: no view $views/$view" >&2
    exit 2
  fi
done

# checkout
commit=$(git rev-parse HEAD)
describe=$(git describe --always --dirty)

# a view older than the layout was not written from it
manifest=$views/MANIFEST
rm -f "$manifest"
stale=""
for view in "$@"; do
  if [ "$views/$view" -ot "$layout" ]; then
    stale="$stale $view"
  fi
done
if [ -n "$stale" ]; then
  echo "views manifest: older than the layout:$stale" >&2
  exit 1
fi

{
  echo "block     mce_top"
  echo "grade     ${GRADE:-1}, clk_core ${MCE_PERIOD_PS:-943} ps in mode func"
  echo "commit    $commit"
  echo "describe  $describe"
  echo "layout    $(sha256sum "$layout" | cut -d' ' -f1)  $layout"
  echo "written   $(date -u +%Y-%m-%dT%H:%M:%SZ)"
  echo
  printf '%-20s %-64s %s\n' view sha256 bytes
  for view in "$@"; do
    printf '%-20s %-64s %s\n' "$view" "$(sha256sum "$views/$view" | cut -d' ' -f1)" "$(stat -c %s "$views/$view")"
  done
} > "$manifest.new"
mv "$manifest.new" "$manifest"
