#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "LIBERTY CHECK FAIL $*"
    exit 1
}

level="${1:-}"
case "$level" in
    tile) cell=enc_tile ;;
    lane) cell=enc_lane ;;
    *) echo "usage: $0 tile|lane [--corner slow|typical|fast] [--views DIR] [--netlist FILE] [--spef FILE]" \
            "[--tile-netlist FILE] [--tile-spef FILE] [--tiles N] [--sdc FILE] [--tolerance PS]" >&2
       exit 1 ;;
esac
shift

# arguments
corner=slow
views=""
netlist=""
spef=""
tile_netlist=build/signoff/enc_tile_record/layout/final.v
tile_spef=""
tiles=16
sdc=""
# View and block are timed by the same engine on the same netlist and parasitics, so
# on ports that reach only registers they agree to rounding. 2 ps leaves room for a view
# extracted in a run of its own and is a quarter of the hold uncertainty.
tolerance=2
while [ $# -gt 0 ]; do
    case "$1" in
        --corner) corner="${2:?}"; shift 2 ;;
        --views) views="${2:?}"; shift 2 ;;
        --netlist) netlist="${2:?}"; shift 2 ;;
        --spef) spef="${2:?}"; shift 2 ;;
        --tile-netlist) tile_netlist="${2:?}"; shift 2 ;;
        --tile-spef) tile_spef="${2:?}"; shift 2 ;;
        --tiles) tiles="${2:?}"; shift 2 ;;
        --sdc) sdc="${2:?}"; shift 2 ;;
        --tolerance) tolerance="${2:?}"; shift 2 ;;
        *) fail "unknown argument $1" ;;
    esac
done
case "$corner" in
    slow) lib_corner=WC; extracted=SS ;;
    typical) lib_corner=TC; extracted=TT ;;
    fast) lib_corner=BC; extracted=FF ;;
    *) fail "corner $corner is not slow, typical or fast" ;;
esac

# sign-off's netlists and parasitics by default
[ -n "$tile_spef" ] || tile_spef=build/signoff/enc_tile_record/parasitics/$extracted.spef
if [ "$level" = tile ]; then
    [ -n "$views" ] || views=build/enc_tile/views
    [ -n "$netlist" ] || netlist=$tile_netlist
    [ -n "$spef" ] || spef=$tile_spef
    [ -n "$sdc" ] || sdc=constraints/enc_tile.func.sdc
    tile_netlist=$netlist
    tile_spef=$spef
    inputs="$netlist $spef"
else
    [ -n "$views" ] || views=build/enc_lane/views
    [ -n "$netlist" ] || netlist=build/signoff/enc_lane_full/layout/final.v
    [ -n "$spef" ] || spef=build/signoff/enc_lane_full/parasitics/$extracted.spef
    [ -n "$sdc" ] || sdc=constraints/enc_lane.func.sdc
    inputs="$netlist $spef $tile_netlist $tile_spef"
fi
view=$views/${cell}_$corner.lib

# inputs
: "${FLOW_HOME:?FLOW_HOME is not set}"
command -v sta >/dev/null || fail "sta not found"
python=${PYTHON:-python3}
command -v "$python" >/dev/null || fail "$python not found"
for file in $view $inputs "$sdc" /opt/signoff/sdc.tcl; do
    [ -r "$file" ] || fail "cannot read $file"
done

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

out="${CHECKS_BUILD:-build/checks}/liberty_check"
mkdir -p "$out"
figures="$out/${cell}_$corner.figures"
report="$out/${cell}_$corner.rpt"
log="$out/${cell}_$corner.log"
rm -f "$figures" "$report"

# The block is constrained as its views were written: the tile with scan_en free,
# the top with scan_en and test_mode held low.
unset LANE_SCAN_EN_FREE
if [ "$level" = tile ]; then
    export TILE_VIEWS=1 TILE_SCAN_EN_FREE=1
fi

# session
export LIBERTY_LEVEL=$level LIBERTY_CELL=$cell LIBERTY_LIBRARIES="$liberty" LIBERTY_SDC=$sdc
export LIBERTY_NETLIST=$netlist LIBERTY_SPEF=$spef LIBERTY_FIGURES=$figures
export LIBERTY_TILE_NETLIST=$tile_netlist LIBERTY_TILE_SPEF=$tile_spef LIBERTY_TILES=$tiles
echo "LIBERTY CHECK $cell $corner: $view against $netlist with $spef"
[ "$level" = tile ] || echo "tiles: $tile_netlist with $tile_spef"
start=$(date +%s)
status=0
sta -no_splash -threads 2 -exit scripts/liberty_check.tcl > "$log" 2>&1 || status=$?
grep "^problem:\|^Error" "$log" || true
echo "sta took $(( $(date +%s) - start )) s, log in $log"
[ $status -eq 0 ] || fail "sta ended with status $status"
[ -r "$figures" ] || fail "sta wrote no figures"

# comparison
status=0
"$python" scripts/liberty_check.py --view "$view" --cell $cell --figures "$figures" \
    --tolerance "$tolerance" > "$report" 2>&1 || status=$?
cat "$report"
echo "report in $report"
tail -n 1 "$report" | grep -q "^LIBERTY CHECK PASS" && [ $status -eq 0 ] && exit 0
tail -n 1 "$report" | grep -q "^LIBERTY CHECK FAIL" || fail "the comparison ended without a result"
exit 1
