#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "POWER RATIOS FAIL $*"
    exit 1
}

usage="usage: $0 [--lane-netlist FILE] [--tile-netlist FILE] [--lane-spef FILE] [--tile-spef FILE]
       [--development] [--vcd RUN=FILE] [--disabled TILES] [--min-matched-pct PCT]"

lane_netlist=build/enc_lane/results/6_final.v
tile_netlist=build/enc_tile/results/6_final.v
lane_spef=""
tile_spef=""
development=0
disabled=""
min_matched=95
declare -A given_vcd=()
while [ $# -gt 0 ]; do
    case "$1" in
        --lane-netlist) lane_netlist="${2:?$usage}"; shift 2 ;;
        --tile-netlist) tile_netlist="${2:?$usage}"; shift 2 ;;
        --lane-spef) lane_spef="${2:?$usage}"; shift 2 ;;
        --tile-spef) tile_spef="${2:?$usage}"; shift 2 ;;
        --development) development=1; shift ;;
        --vcd) given_vcd["${2%%=*}"]="${2#*=}"; shift 2 ;;
        --disabled) disabled="${2:?$usage}"; shift 2 ;;
        --min-matched-pct) min_matched="${2:?$usage}"; shift 2 ;;
        *) fail "$usage" ;;
    esac
done

# tools and inputs
for tool in iverilog vvp sta jq make; do
    command -v $tool >/dev/null || fail "$tool not found"
done
: "${FLOW_HOME:?FLOW_HOME is not set}"
python="${PYTHON:-python3}"
for file in "$lane_netlist" "$tile_netlist"; do
    [ -r "$file" ] || fail "cannot read $file"
done

# parasitics beside each netlist unless given
lane_spef="${lane_spef:-${lane_netlist%.v}.spef}"
tile_spef="${tile_spef:-${tile_netlist%.v}.spef}"

# Missing parasitics are allowed only with --development, and such a run never
# passes, because the wire load of the missing level is left out.
parasitics=1
for file in "$lane_spef" "$tile_spef"; do
    if [ ! -r "$file" ]; then
        [ $development = 1 ] || fail "cannot read $file (use --development to run without parasitics)"
        parasitics=0
    fi
done
[ -r "$lane_spef" ] || lane_spef=""
[ -r "$tile_spef" ] || tile_spef=""
routed=0
case "$lane_netlist" in *final.v) case "$tile_netlist" in *final.v) routed=1 ;; esac ;; esac
[ $routed = 1 ] || [ $development = 1 ] || fail "netlists are not the routed ones (use --development)"

build="${CHECKS_BUILD:-build/checks}/power"
mkdir -p "$build"
period_ps=$(jq -r '.clocks[] | select(.port == "clk_core") | .period_ns * 1000 | round' design.json)
runs="workload idle partial"

# windows
declare -A from_ps=() to_ps=()
for run in $runs; do
    read -r from to first last < <($python scripts/power_activity.py window "tests/cases/$run" "$period_ps") \
        || fail "no window for $run"
    from_ps[$run]=$from
    to_ps[$run]=$to
    echo "window $run clk_core rows $first to $last, $from to $to ps"
done

# rtl simulation with a dump over the window
cells="$build/cells"
mkdir -p "$cells"
sed "s/_ASAP7_75t_R\b/_ASAP7_75t_L/g" "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    > "$cells/seq_L.v.$$"
mv -f "$cells/seq_L.v.$$" "$cells/seq_L.v"
need_sim=0
for run in $runs; do
    [ -n "${given_vcd[$run]:-}" ] || need_sim=1
done
if [ $need_sim = 1 ]; then
    iverilog -g2012 -s tb_enc_lane -s power_window -o "$build/lane.vvp" \
        $(jq -r '.bench.files[]' design.json) scripts/power_window.sv $(jq -r '.files[]' design.json) "$cells/seq_L.v" \
        > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; fail "the lane testbench does not compile"; }
fi
pids=()
for run in $runs; do
    [ -z "${given_vcd[$run]:-}" ] || continue
    (vvp -n "$build/lane.vvp" +test=$run +period_ns=$(jq -r '.clocks[0].period_ns' design.json) \
        +from_ps=${from_ps[$run]} +to_ps=${to_ps[$run]} +vcd="$build/$run.vcd" > "$build/$run.sim.log" 2>&1) &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid" || true
done
for run in $runs; do
    vcd="${given_vcd[$run]:-$build/$run.vcd}"
    if [ -z "${given_vcd[$run]:-}" ]; then
        [ "$(tail -n 2 "$build/$run.sim.log" | grep -c '^BENCH PASS')" = 1 ] \
            || { tail -n 5 "$build/$run.sim.log"; fail "bench run $run did not pass, log in $build/$run.sim.log"; }
    fi
    [ -r "$vcd" ] || fail "cannot read $vcd"
    echo "vcd $run $vcd"
done

# activity of every bit over the window
pids=()
for run in $runs; do
    vcd="${given_vcd[$run]:-$build/$run.vcd}"
    key="$(realpath "$vcd") ${from_ps[$run]} ${to_ps[$run]}"
    if [ "$build/$run.stats" -nt "$vcd" ] && [ "$(cat "$build/$run.stats.key" 2>/dev/null)" = "$key" ]; then
        echo "stats $build/$run.stats kept from an earlier run on the same dump" > "$build/$run.stats.log"
        continue
    fi
    rm -f "$build/$run.stats.key"
    (set -e; $python scripts/power_activity.py stats "$vcd" ${from_ps[$run]} ${to_ps[$run]} "$build/$run.stats" \
        > "$build/$run.stats.log" 2>&1; echo "$key" > "$build/$run.stats.key") &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
cat "$build"/{workload,idle,partial}.stats.log
[ $status = 0 ] || fail "cannot read the activity of every run"

# disabled tiles of the partial run
configured=$($python scripts/power_activity.py disabled tests/cases/partial)
echo "disabled tiles from the partial configuration: $configured"
[ "$(wc -w <<< "$configured")" = 8 ] || fail "the partial run enables $((16 - $(wc -w <<< "$configured"))) tiles, not 8"
disabled="${disabled:-$configured}"
disabled="${disabled//,/ }"
echo "disabled tiles checked: $disabled"
toggle_status=0
$python scripts/power_activity.py toggles "$build/partial.stats" "$build/multiplier_inputs.txt" $disabled \
    | tee "$build/toggles_rtl.txt" || toggle_status=1

# power at the typical corner
threshold_voltages=$(sed -n 's/^export ASAP7_USE_VT *= *//p' flow/enc_lane/config.mk)
[ -n "$threshold_voltages" ] || fail "no ASAP7_USE_VT in flow/enc_lane/config.mk"
libs=$(make -s -f - show <<EOF
PLATFORM_DIR = $FLOW_HOME/platforms/asap7
ASAP7_USE_VT = $threshold_voltages
include \$(PLATFORM_DIR)/config.mk
show:
	@echo \$(TC_NLDM_LIB_FILES)
EOF
) || fail "cannot list the typical libraries"
[ -n "$libs" ] || fail "no typical libraries"
echo "lane netlist $lane_netlist"
echo "tile netlist $tile_netlist"
echo "lane parasitics ${lane_spef:-none}"
echo "tile parasitics ${tile_spef:-none}"
POWER_LIBS="$libs" POWER_LANE_NETLIST="$lane_netlist" POWER_TILE_NETLIST="$tile_netlist" \
POWER_LANE_SPEF="$lane_spef" POWER_TILE_SPEF="$tile_spef" POWER_BUILD="$build" POWER_PYTHON="$python" \
POWER_PERIOD_PS="$period_ps" POWER_MIN_MATCHED="$min_matched" POWER_DISABLED="$disabled" \
    sta -no_init -exit scripts/power_ratios.tcl > "$build/sta.log" 2>&1 || true
grep -E '^(match|  unmatched|power|netlist|pins|cells) ' "$build/sta.log" || true
grep -q '^STA DONE' "$build/sta.log" || { grep -E 'Error' "$build/sta.log" | head -5; fail "power analysis did not finish, log in $build/sta.log"; }
match_ok=1
grep -q '^STA MATCH LOW' "$build/sta.log" && match_ok=0

# ratios
workload_mw=$(awk '$1 == "power" && $2 == "workload" {print $3}' "$build/sta.log")
idle_mw=$(awk '$1 == "power" && $2 == "idle" {print $3}' "$build/sta.log")
partial_mw=$(awk '$1 == "power" && $2 == "partial" {print $3}' "$build/sta.log")
[ -n "$workload_mw" ] && [ -n "$idle_mw" ] && [ -n "$partial_mw" ] || fail "a power figure is missing"
read -r idle_pct partial_pct ratio_ok < <(awk -v w="$workload_mw" -v i="$idle_mw" -v p="$partial_mw" \
    'BEGIN { if (w <= 0) { print "0 0 0"; exit } a = 100 * i / w; b = 100 * p / w;
             printf "%.1f %.1f %d\n", a, b, (a <= 16 && b <= 30) }')
note=""
[ $match_ok = 1 ] || { note="$note (fewer than $min_matched% of the registers matched by name)"; ratio_ok=0; }
[ $parasitics = 1 ] && [ $routed = 1 ] || { note="$note (development run without routed netlists or parasitics, which never passes)"; ratio_ok=0; }
summary="workload $workload_mw mW, idle $idle_mw mW ($idle_pct%, limit 16%), partial $partial_mw mW ($partial_pct%, limit 30%)"

# disabled tiles on the netlist
grep -E '^netlist_toggles ' "$build/sta.log" || true
netlist_moving=$(awk '$1 == "netlist_toggles" && $2 == "driving_registers" {print $5}' "$build/sta.log")
netlist_checked=$(awk '$1 == "netlist_toggles" && $2 == "driving_registers" {print $3}' "$build/sta.log")
[ "${netlist_moving:-1}" = 0 ] && [ "${netlist_checked:-0}" -gt 0 ] || toggle_status=1
if [ $toggle_status = 0 ]; then
    echo "DISABLED TILE TOGGLES PASS tiles $disabled"
else
    echo "DISABLED TILE TOGGLES FAIL tiles $disabled"
fi
if [ "$ratio_ok" = 1 ]; then
    echo "POWER RATIOS PASS $summary"
else
    echo "POWER RATIOS FAIL $summary$note"
fi
[ "$ratio_ok" = 1 ] && [ $toggle_status = 0 ]
