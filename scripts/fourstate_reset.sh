#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "FOURSTATE FAIL $*" >&2
    exit 1
}

# arguments
usage="usage: $0 tile|lane [--netlist FILE] [--tile-netlist FILE]"
level="${1:-}"
[ "$level" = tile ] || [ "$level" = lane ] || fail "$usage"
shift

netlist=""
tile_netlist=""
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlist="${2:?$usage}"; shift 2 ;;
        --tile-netlist) tile_netlist="${2:?$usage}"; shift 2 ;;
        *) fail "$usage" ;;
    esac
done
if [ -n "$tile_netlist" ] && { [ "$level" != lane ] || [ -z "$netlist" ]; }; then
    fail "--tile-netlist goes with a lane netlist"
fi
for file in $netlist $tile_netlist; do
    [ -r "$file" ] || fail "cannot read $file"
done
command -v iverilog >/dev/null || fail "iverilog not found"
: "${FLOW_HOME:?FLOW_HOME is not set}"

kind=rtl
[ -z "$netlist" ] || kind=netlist
build="${CHECKS_BUILD:-build/checks}"
work="$build/fourstate_${level}_$kind"
cells="$build/cells"
mkdir -p "$work" "$cells"

# cell models
# the kit has RVT models only, so the other flavours are copies with the suffix
# renamed. dff.v is left out because it redefines DFFHQNx1 without the UDP tables.
# each copy is renamed into place so that a parallel run never reads half a file
models="$FLOW_HOME/platforms/asap7/verilog/stdcell"
for source in "$models"/asap7sc7p5t_*.v "$models"/empty.v; do
    name=$(basename "$source" .v)
    for flavour in L R SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source" > "$cells/${name}_$flavour.v.$$"
        mv -f "$cells/${name}_$flavour.v.$$" "$cells/${name}_$flavour.v"
    done
done

# sources
tile_rtl=$(jq -r '.files[]' designs/enc_tile.json)
lane_rtl=$(jq -r '.files[]' design.json)
if [ "$level" = tile ]; then
    design=${netlist:-$tile_rtl}
elif [ -n "$netlist" ]; then
    design="$netlist ${tile_netlist:-$tile_rtl}"
else
    design=$lane_rtl
fi
if [ -n "$netlist" ]; then
    cell_files=$(ls "$cells"/*.v)
else
    cell_files="$cells/asap7sc7p5t_SEQ_RVT_TT_220101_L.v"
fi

# Icarus rejects a bit select of an element picked by a loop index (enc_filter_sum's
# term[i][25], "not allowed in a constant expression"), so that one expression is
# compiled from a copy as the equal shift term[i] >> 25. The sources stay as they are.
if grep -qx rtl/enc_filter_sum.sv <<< "$(tr -s ' ' '\n' <<< "$design")"; then
    grep -q 'term\[i\]\[25\]' rtl/enc_filter_sum.sv || fail "enc_filter_sum no longer has term[i][25]"
    sed 's/term\[i\]\[25\]/(term[i] >> 25)/' rtl/enc_filter_sum.sv > "$work/enc_filter_sum.sv"
    design=$(sed "s#rtl/enc_filter_sum.sv#$work/enc_filter_sum.sv#" <<< "$design")
fi

# compile and run
top=tb_fourstate_$level
echo "fourstate $level:" $design
iverilog -g2012 -s "$top" -o "$work/$top.vvp" "tests/fourstate/$top.sv" $design $cell_files \
    > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "$level does not compile"; }

status=0
vvp -n "$work/$top.vvp" > "$work/run.log" 2>&1 || status=$?
grep -v '^apb ' "$work/run.log"
[ $status -eq 0 ] && grep -q "^FOURSTATE PASS" "$work/run.log" || fail "$level, log in $work/run.log"
