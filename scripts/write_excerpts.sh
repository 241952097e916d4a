#!/bin/bash
# Run excerpts
#
# scripts/write_excerpts.sh BUILD OUT

set -eu
build=$1
out=$2
own=$build/own_checks
mkdir -p "$out"

fail() {
  echo "write_excerpts: $1"
  exit 1
}

# Copy the clock reports of each corner
for corner in slow typ fast; do
  file=$own/clock_report/$corner.txt
  [ -s "$file" ] || fail "$file is missing"
  cp "$file" "$out/clock_$corner.txt"
done

# Keep the summary and the first three paths' ends and slack of each mode and corner
for mode in func shift; do
  for corner in slow fast; do
    summary=$own/flat_timing/${mode}_$corner.txt
    [ -s "$summary" ] || fail "$summary is missing"
    {
      cat "$summary"
      for kind in setup hold; do
        paths=$own/flat_timing/${mode}_$corner.${kind}_paths.txt
        [ -s "$paths" ] || fail "$paths is missing"
        echo
        echo "worst $kind paths, $mode, $corner"
        grep -E '^(Startpoint|Endpoint)|slack \(' "$paths" | head -9
      done
    } > "$out/flat_${mode}_$corner.txt"
  done
done

# Copy the port path summaries of each instance
for file in "$own"/port_paths/*_{slow,fast}.txt; do
  [ -s "$file" ] || fail "$file is missing"
  cp "$file" "$out/port_paths_$(basename "$file")"
done
echo "write_excerpts: wrote $(ls "$out" | wc -l) files to $out"
