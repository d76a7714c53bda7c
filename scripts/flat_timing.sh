#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

check="${1:-}"
case "$check" in
    timing) label="FLAT TIMING" ;;
    skew) label="CLOCK SKEW" ;;
    *) echo "usage: $0 timing|skew [--corner slow|typical|fast] [--tile-netlist FILE] [--tile-spef FILE]" \
            "[--top-netlist FILE] [--top-spef FILE | --no-top-spef] [--tiles N]" \
            "[--max-insertion PS] [--max-spread PS]" >&2
       exit 1 ;;
esac
shift

fail() {
    echo "$label FAIL $*"
    exit 1
}

# arguments
corner=slow
tile_netlist=build/signoff/enc_tile_record/layout/final.v
top_netlist=build/signoff/enc_lane_full/layout/final.v
tile_spef=""
top_spef=""
top_spef_read=1
tiles=16
max_insertion=595
max_spread=100
while [ $# -gt 0 ]; do
    case "$1" in
        --corner) corner="${2:?}"; shift 2 ;;
        --tile-netlist) tile_netlist="${2:?}"; shift 2 ;;
        --tile-spef) tile_spef="${2:?}"; shift 2 ;;
        --top-netlist) top_netlist="${2:?}"; shift 2 ;;
        --top-spef) top_spef="${2:?}"; shift 2 ;;
        --no-top-spef) top_spef_read=0; shift ;;
        --tiles) tiles="${2:?}"; shift 2 ;;
        --max-insertion) max_insertion="${2:?}"; shift 2 ;;
        --max-spread) max_spread="${2:?}"; shift 2 ;;
        *) fail "unknown argument $1" ;;
    esac
done
case "$corner" in
    slow) lib_corner=WC ;;
    typical) lib_corner=TC ;;
    fast) lib_corner=BC ;;
    *) fail "corner $corner is not slow, typical or fast" ;;
esac
# sign-off names its parasitics by corner
case "$corner" in
    slow) extracted=SS ;;
    typical) extracted=TT ;;
    fast) extracted=FF ;;
esac
[ -n "$tile_spef" ] || tile_spef=build/signoff/enc_tile_record/parasitics/$extracted.spef
[ -n "$top_spef" ] || top_spef=build/signoff/enc_lane_full/parasitics/$extracted.spef
[ $top_spef_read -eq 1 ] || top_spef=""

# inputs
: "${FLOW_HOME:?FLOW_HOME is not set}"
command -v sta >/dev/null || fail "sta not found"
sdc=constraints/enc_lane.func.sdc
for file in "$tile_netlist" "$top_netlist" "$tile_spef" $top_spef "$sdc" /opt/signoff/sdc.tcl; do
    [ -r "$file" ] || fail "cannot read $file"
done

# The Liberty list comes from the platform, with the flavours that both levels use.
liberty=$(make -s -f - print <<EOF
PLATFORM_DIR = $FLOW_HOME/platforms/asap7
ASAP7_USE_VT = LVT RVT SLVT
include \$(PLATFORM_DIR)/config.mk
print:
	@echo \$(${lib_corner}_NLDM_LIB_FILES)
EOF
) || fail "cannot read the platform's Liberty list"
[ -n "$liberty" ] || fail "the platform gives no $lib_corner Liberty files"
for file in $liberty; do
    [ -r "$file" ] || fail "cannot read $file"
done

out="${CHECKS_BUILD:-build/checks}/flat_timing"
mkdir -p "$out"
name=$([ "$check" = timing ] && echo flat_timing || echo clock_skew)
report="$out/${name}_$corner.rpt"
log="$out/${name}_$corner.log"
rm -f "$report"

# session
export FLAT_CORNER=$corner FLAT_LIBERTY="$liberty" FLAT_TILES=$tiles
export FLAT_TILE_NETLIST=$tile_netlist FLAT_TILE_SPEF=$tile_spef
export FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef
export FLAT_SDC=$sdc FLAT_REPORT=$report
export FLAT_MAX_INSERTION=$max_insertion FLAT_MAX_SPREAD=$max_spread
echo "$label $corner: $top_netlist, $tile_netlist x $tiles, report $report"
start=$(date +%s)
status=0
sta -no_splash -threads 2 -exit "scripts/$name.tcl" > "$log" 2>&1 || status=$?
grep -v '^Warning 1212\|^Warning: .*timing group from output port' "$log" | grep "^problem:\|^$label\|^unannotated\|^tile instances\|^Error" || true
echo "sta took $(( $(date +%s) - start )) s, log in $log"
[ $status -eq 0 ] || fail "sta ended with status $status"
tail -n 1 "$log" | grep -q "^$label PASS" || { tail -n 1 "$log" | grep -q "^$label FAIL" || fail "sta ended without a result"; exit 1; }
