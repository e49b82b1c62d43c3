#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh  Proves a ZSW netlist equal to the RTL with eqcheck
# ----------------------------------------------------------------------
# tools/eqcheck/run.sh NETLIST OUT_DIR STAGES_DIR [scan], from the
# repository root. With scan, scan_en is held low and scan_out is taken off
# both designs. RTL_LIST names another file list than rtl/zsw.f, such as
# a patched copy's. Exits with eqcheck's code, so only 0 passes.

set -euo pipefail

netlist=$1
out_dir=$2
stages=$3
kind=${4:-plain}
file_list=${RTL_LIST:-rtl/zsw.f}
here=$(cd "$(dirname "$0")" && pwd)

kit=$PDK_ROOT/sky130A/libs.ref
slow_lib=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

for input in "$netlist" "$file_list" "$stages"; do
    if [ ! -e "$input" ]; then
        echo "eqcheck run: $input is missing" >&2
        exit 5
    fi
done

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with every input copied one level below.
mkdir -p "$out_dir"
work=$(cd "$out_dir" && pwd -P)
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir -p "$work/in"

# ----------------------------------------------------------------------
# Reference and netlist
# ----------------------------------------------------------------------

sources=$(grep -v -e '^[[:space:]]*$' -e '^[[:space:]]*#' -e '^[[:space:]]*//' "$file_list")
remove=()
if [ "$kind" = scan ]; then
    remove=(--remove-port scan_out)
fi
gatesyn ref --top zsw --lib "$slow_lib" --lib "$sram_lib" "${remove[@]}" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 4; }

if [ "$kind" = scan ]; then
    tclsh "$here/drop_port.tcl" scan_out "$netlist" "$work/in/net.v"
else
    cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"

# ----------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------

# An x, undriven net or full_case of the RTL may then take any value.
golden_x=free
registers="registers: paired"
if grep -qE '^(x|undriven|full_case|parallel_case)[[:space:]]' "$work/in/ref.findings"; then
    golden_x=dont_care
    registers="mode: replace"
fi
constants=""
if [ "$kind" = scan ]; then
    constants="constants: {scan_en: 0}"
fi
sed -e "s|@SLOW_LIB@|$slow_lib|" -e "s|@SRAM_LIB@|$sram_lib|" \
    -e "s|@REGISTERS@|$registers|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@CONSTANTS@|$constants|" \
    "$here/zsw.yaml.in" > "$work/job.yaml"

# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out
exit $status
