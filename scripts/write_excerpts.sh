#!/bin/bash
# Run excerpts
#
# scripts/write_excerpts.sh BUILD OUT

set -eu
build=$1
out=$2
own=$build/own_checks
mkdir -p "$out"
written=()

fail() {
  echo "write_excerpts: $1"
  exit 1
}

# Copy the clock reports of each corner
for corner in slow typ fast; do
  file=$own/clock_report/$corner.txt
  [ -s "$file" ] || fail "$file is missing"
  { echo "Written by scripts/write_excerpts.sh from own_checks/clock_report/$corner.txt"; cat "$file"; } > "$out/clock_$corner.txt"
  written+=("$out/clock_$corner.txt")
done

# Keep the summary and the three worst paths of each kind, mode and corner
for mode in func shift; do
  for corner in slow fast; do
    summary=$own/flat_timing/${mode}_$corner.txt
    [ -s "$summary" ] || fail "$summary is missing"
    {
      echo "Written by scripts/write_excerpts.sh from own_checks/flat_timing/${mode}_$corner.*"
      cat "$summary"
      for kind in setup hold; do
        paths=$own/flat_timing/${mode}_$corner.${kind}_paths.txt
        [ -s "$paths" ] || fail "$paths is missing"
        echo
        echo "worst $kind paths, $mode, $corner (slack ns, startpoint, endpoint)"
        # Sort the paths by slack, since the report lists them by path group
        awk '/^Startpoint:/ {start = $2} /^Endpoint:/ {end = $2} /slack \(/ {print $1, start, end}' "$paths" \
          | sort -g | head -3 > "$out/.paths"
        [ -s "$out/.paths" ] || fail "$paths has no path with a slack"
        cat "$out/.paths"
        rm "$out/.paths"
      done
    } > "$out/flat_${mode}_$corner.txt"
    written+=("$out/flat_${mode}_$corner.txt")
  done
done

# Copy the port path summaries of each instance
for file in "$own"/port_paths/*_{slow,fast}.txt; do
  [ -s "$file" ] || fail "$file is missing"
  { echo "Written by scripts/write_excerpts.sh from own_checks/port_paths/$(basename "$file")"; cat "$file"; } \
    > "$out/port_paths_$(basename "$file")"
  written+=("$out/port_paths_$(basename "$file")")
done

# Give paths relative to the checkout, the build folder as build/ and the kit as $PDK_ROOT
# Reports of an earlier build may still name them in full.
checkout=$(cd "$(dirname "$0")/.." && pwd -P)
build_folder=$(cd "$build" && pwd -P)
rewrite=(-e "s|$build_folder/|build/|g" -e "s|$checkout/||g")
if [ -n "${PDK_ROOT:-}" ]; then
  rewrite+=(-e "s|${PDK_ROOT%/}/|\$PDK_ROOT/|g")
fi
sed -i "${rewrite[@]}" "${written[@]}"
echo "write_excerpts: wrote $(ls "$out" | wc -l) files to $out"
