#!/bin/bash
# Strict antenna check
#
# scripts/antenna_strict/antenna_strict.sh GDS TOP OUT_DIR [LEVEL.odb [BLOCK.odb...]]

set -u
gds=$1
top=$2
out=$3
shift 3
databases=("$@")
here=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON:-python3}
openroad=${OPENROAD:-openroad}
time_limit=${ANTENNA_TIMEOUT:-7200}
threads=${ANTENNA_THREADS:-1}
decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
  echo "FAIL antenna_strict: $1"
  exit 1
}

command -v klayout >/dev/null || fail "klayout is not on the PATH"
mkdir -p "$out" || fail "$out cannot be made"
for file in "$gds" "$decks/antenna.drc" "${databases[@]}"; do
  [ -r "$file" ] || fail "$file cannot be read"
done

# Give klayout whole paths, since it reads a bare report path from the layout's folder
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

# Make the strict deck from the kit's
# The kit's deck takes any diffusion on the net as a diode, the driver's too,
# and judges such a net against 20,000. This copy never takes a diode as
# present, and drops a layer's area from the ratio only when a diffusion joins
# the gate through that layer or a lower one.
deck=$out/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"
edits=$(diff "$decks/antenna.drc" "$deck" | grep -c '^>')
[ "$edits" -eq 4 ] || fail "the kit's antenna.drc took $edits of the 4 edits, see $deck"

# Run the deck
report=$out/antenna_strict.lyrdb
log=$out/klayout.log
rm -f "$report"
echo "antenna_strict: $top from $gds, $threads thread(s), time limit ${time_limit} s, log $log"
start=$SECONDS
timeout --kill-after=60 "$time_limit" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" \
  -rd report="$report" -rd threads="$threads" > "$log" 2>&1
status=$?
memory=$(grep -o 'Memory Usage ([0-9]*K)' "$log" | tr -dc '0-9\n' | sort -n | tail -1)
echo "antenna_strict: klayout took $((SECONDS - start)) s, at most $((${memory:-0} / 1024)) MB in its log"
[ $status -ne 124 ] && [ $status -ne 137 ] || fail "klayout did not finish within ${time_limit} s"
if [ $status -ne 0 ] || grep -q 'ERROR' "$log"; then
  grep -m 5 -E 'ERROR|rror' "$log"
  fail "klayout stopped with status $status, see $log"
fi
[ -s "$report" ] || fail "klayout wrote no report $report"

# Name the nets where a database is given
names=()
rm -f "$out"/{gates,places,pins,nets}.tsv
if [ ${#databases[@]} -gt 0 ]; then
  "$python" "$here/antenna_report.py" "$report" "$top" --points "$out/gates.tsv" || exit 1
fi
if [ -s "$out/gates.tsv" ]; then
  POINTS=$out/gates.tsv PLACES=$out/places.tsv PINS=$out/pins.tsv DATABASES="${databases[*]}" \
    "$openroad" -no_init -exit "$here/antenna_nets.tcl" > "$out/nets.log" 2>&1
  status=$?
  grep "^antenna_strict: gates in" "$out/nets.log" || fail "the pins beside the gates were not found, see $out/nets.log"
  [ $status -eq 0 ] || fail "openroad stopped with status $status, see $out/nets.log"
  "$python" "$here/antenna_probe.py" "$gds" "$top" "$out/gates.tsv" "$out/pins.tsv" "$out/nets.tsv" \
    || fail "the trace from gates to pins stopped"
  names=(--places "$out/places.tsv" --nets "$out/nets.tsv")
fi

# Judge each violation
"$python" "$here/antenna_report.py" "$report" "$top" "${names[@]}"
