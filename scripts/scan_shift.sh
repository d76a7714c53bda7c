#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "SCAN FAIL $*" >&2
    exit 1
}

# arguments
usage="usage: $0 NETLIST CHAINS [--tile-netlist FILE] [--simulator icarus|verilator]"
netlist="${1:-}"
chains="${2:-}"
[ -n "$netlist" ] && [ -n "$chains" ] || fail "$usage"
shift 2
tile_netlist=""
simulator=icarus
while [ $# -gt 0 ]; do
    case "$1" in
        --tile-netlist) tile_netlist="${2:?$usage}"; shift 2 ;;
        --simulator) simulator="${2:?$usage}"; shift 2 ;;
        *) fail "$usage" ;;
    esac
done
[[ "$chains" =~ ^[1-9][0-9]*$ ]] || fail "chain count '$chains' is not a positive number"
[ -r "$netlist" ] || fail "cannot read netlist $netlist"
case "$simulator" in
    icarus) command -v iverilog >/dev/null || fail "iverilog not found" ;;
    verilator) command -v verilator >/dev/null || fail "verilator not found" ;;
    *) fail "$usage" ;;
esac
command -v python3 >/dev/null || fail "python3 not found"
: "${FLOW_HOME:?FLOW_HOME is not set}"

# level
if grep -q '^\s*module\s\+enc_lane\b' "$netlist"; then
    top=enc_lane
    if [ -z "$tile_netlist" ]; then
        tile_netlist=build/enc_tile/views/enc_tile.v
        [ ! -r build/enc_tile/results/6_final.v ] || tile_netlist=build/enc_tile/results/6_final.v
    fi
    [ -r "$tile_netlist" ] || fail "cannot read tile netlist $tile_netlist"
elif grep -q '^\s*module\s\+enc_tile\b' "$netlist"; then
    top=enc_tile
    [ -z "$tile_netlist" ] || fail "--tile-netlist goes with a lane netlist"
else
    fail "$netlist defines neither enc_tile nor enc_lane"
fi

build="${CHECKS_BUILD:-build/checks}/scan"
work="$build/$top"
cells="$build/cells"
mkdir -p "$work" "$cells"

# chains from the netlist
echo "scan $top, $chains chains:" $netlist $tile_netlist
status=0
python3 tests/scan/trace_chains.py "$netlist" $tile_netlist --top "$top" --chains "$chains" \
    --header "$work/scan_chains.svh" > "$work/trace.log" 2>&1 || status=$?
cat "$work/trace.log"
[ $status -eq 0 ] || fail "$top, not simulated, trace log in $work/trace.log"

defines=""
[ "$top" = enc_tile ] || defines="-DLANE"

# icarus cell models
# the flip-flop outputs get a 10 ps delay, so that no flop can see the new value
# of the flop before it at the same edge, whatever the depth of either clock
# tree. only RVT models exist, so the other flavours are renamed copies
if [ "$simulator" = icarus ]; then
    models="$FLOW_HOME/platforms/asap7/verilog/stdcell"
    for source in "$models"/asap7sc7p5t_*.v "$models"/empty.v; do
        name=$(basename "$source" .v)
        for flavour in L R SL; do
            sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
                -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.01 (\2,/' \
                "$source" > "$cells/${name}_$flavour.v.$$"
            mv -f "$cells/${name}_$flavour.v.$$" "$cells/${name}_$flavour.v"
        done
    done

    iverilog -g2012 $defines -I "$work" -s tb_scan_shift -o "$work/tb_scan_shift.vvp" \
        tests/scan/tb_scan_shift.sv "$netlist" $tile_netlist "$cells"/*.v \
        > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "$top does not compile"; }

    status=0
    vvp -n "$work/tb_scan_shift.vvp" > "$work/run.log" 2>&1 || status=$?
    grep -v 'ifnone\|^VCD\|^\S*: warning' "$work/run.log" || true
fi

# verilator cell models
# verilator reads no UDPs, so two-state models are written from the liberty
# functions. the flops update with nonblocking assignments after every clock
# tree has settled, so they need no output delay
if [ "$simulator" = verilator ]; then
    libraries="$FLOW_HOME/platforms/asap7/lib/NLDM"
    python3 tests/scan/cell_models.py "$libraries"/asap7sc7p5t_*_{L,R,SL}VT_TT_*.lib* \
        --output "$build/verilator_cells.v" > "$work/models.log" 2>&1 \
        || { cat "$work/models.log"; fail "cell models not written, log in $work/models.log"; }

    rm -rf "$work/verilator"
    verilator --binary -j "${SCAN_THREADS:-6}" --top-module tb_scan_shift $defines -I"$work" \
        --timescale 1ns/10ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
        -Mdir "$work/verilator" -o tb_scan_shift \
        tests/scan/tb_scan_shift.sv "$netlist" $tile_netlist "$build/verilator_cells.v" \
        > "$work/compile.log" 2>&1 || { tail -40 "$work/compile.log"; fail "$top does not compile"; }

    # a two-state model has no X, so every flop starts from a random value instead
    status=0
    "$work/verilator/tb_scan_shift" +verilator+rand+reset+2 +verilator+seed+1 \
        > "$work/run.log" 2>&1 || status=$?
    grep -v '^- ' "$work/run.log" || true
fi

[ $status -eq 0 ] && grep -q "^SCAN PASS" "$work/run.log" || fail "$top, log in $work/run.log"
