#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "POWER WORKLOADS FAIL $*"
    exit 1
}

usage="usage: $0 [--out FOLDER] [--config-prefix PREFIX] [--reuse] [--tile-run FOLDER ...]"
out=build/signoff
prefix=signoff/enc_lane
reuse=0
tile_runs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --out) out="${2:?$usage}"; shift 2 ;;
        --config-prefix) prefix="${2:?$usage}"; shift 2 ;;
        --reuse) reuse=1; shift ;;
        --tile-run) tile_runs+=("${2:?$usage}"); shift 2 ;;
        *) fail "$usage" ;;
    esac
done
python="${PYTHON:-python3}"
command -v signoff >/dev/null || fail "signoff not found"
command -v openroad >/dev/null || fail "openroad not found"
mkdir -p "$out"

# windows against the case files
$python scripts/power_workloads.py configs --check || fail "the committed windows are not those of tests/cases"

# one sign-off power run per workload
status=0
for label in full idle partial; do
    config="$prefix.power_$label.toml"
    run="$out/power_$label"
    [ -r "$config" ] || fail "cannot read $config"
    if [ $reuse = 1 ] && [ -r "$run/report.json" ]; then
        echo "power_$label: report of an earlier run kept"
        continue
    fi
    echo "power_$label: signoff run $config --only power --out $run"
    if ! signoff run "$config" --only power --out "$run" > "$run.log" 2>&1; then
        tail -n 5 "$run.log"
        echo "power_$label: sign-off failed, log in $run.log"
        status=1
    fi
    grep -E '^(PASS|FAIL|OPEN) +power|figures:' "$run.log" || true
done
[ $status = 0 ] || fail "a sign-off power run failed"
for label in full idle partial; do
    $python scripts/power_workloads.py figures "$out/power_$label/report.json" "$prefix.power_$label.toml" \
        || fail "no power figures from power_$label"
done

# idle and partial against full load
ratio_status=0
$python scripts/power_workloads.py ratios "$out" --config-prefix "$prefix" "${tile_runs[@]/#/--tile-run=}" \
    | tee "$out/power_workloads.txt" || ratio_status=1

# multiplier inputs of the disabled tiles
# The lane's activity covers only the pins of its own netlist, in which each tile is
# a macro, so the operand and coefficient registers are read from the tile runs in
# place, on the partial run.
disabled=$($python scripts/power_workloads.py disabled tests/cases/partial)
echo "disabled tiles of the partial run: $disabled"
[ "$(wc -w <<< "$disabled")" = 8 ] || fail "the partial run disables $(wc -w <<< "$disabled") tiles, not 8"
partial=$(sed -n 's/^workload = "\(.*\)"$/\1/p' "$prefix.power_partial.toml")
toggle_status=0
checked=""
for run in "${tile_runs[@]}"; do
    read -r tile workload from_ns to_ns < <($python scripts/power_workloads.py tile "$run") \
        || { echo "$run: not a tile run in place"; toggle_status=1; continue; }
    [ "$workload" = "$partial" ] && grep -qw "$tile" <<< "$disabled" || continue
    [ -r "$run/layout/final.odb" ] || { echo "cannot read $run/layout/final.odb"; toggle_status=1; continue; }
    query="$out/multiplier_registers_$tile"
    rm -f "$query.txt"
    echo "namespace eval ::so {}" > "$query.tcl"
    grep -m1 '^set ::so::libs ' "$run/power/power.tcl" >> "$query.tcl" \
        || { echo "$run: no library list in power/power.tcl"; toggle_status=1; continue; }
    cat >> "$query.tcl" <<END
foreach lib \$::so::libs { read_liberty \$lib }
read_db $run/layout/final.odb
set handle [open $query.txt w]
foreach cell [all_registers -cells] {
  foreach pin [get_pins -of_objects \$cell -filter "direction == output"] {
    puts \$handle "[get_full_name \$cell] [get_property \$pin lib_pin_name]"
  }
}
close \$handle
puts "REGISTERS DONE"
END
    openroad -no_splash -no_init -threads 1 -exit "$query.tcl" > "$query.log" 2>&1 || true
    grep -q '^REGISTERS DONE' "$query.log" \
        || { tail -n 5 "$query.log"; echo "$run: register query failed, log in $query.log"; toggle_status=1; continue; }
    echo "tile $tile ($run)"
    $python scripts/power_workloads.py toggles "$run/activity/activity.tcl" "$query.txt" \
        "$from_ns" "$to_ns" || toggle_status=1
    checked="$checked $tile"
done
for tile in $disabled; do
    grep -qw "$tile" <<< "$checked" || { echo "tile $tile: no gate-level activity"; toggle_status=1; }
done

if [ $toggle_status = 0 ]; then
    echo "DISABLED TILE TOGGLES PASS tiles $disabled"
else
    echo "DISABLED TILE TOGGLES FAIL tiles $disabled"
fi
if [ $ratio_status = 0 ]; then
    echo "POWER RATIOS PASS $(awk '$7 ~ /%$/ {printf "%s %s (limit %s) ", $1, $6, $7}' "$out/power_workloads.txt")"
else
    echo "POWER RATIOS FAIL, table in $out/power_workloads.txt"
fi
[ $ratio_status = 0 ] && [ $toggle_status = 0 ]
