#!/usr/bin/env bash
# ==============================================================================
# decap_capacitance.sh : capacitance of the kit's decap cells
# ==============================================================================
set -euo pipefail

pdk_root=${PDK_ROOT:-/opt/pdk}
kit=$pdk_root/ihp-sg13g2
cdl=$kit/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
models=$kit/libs.tech/ngspice/models
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The netlist's transistors are written as M devices, while the kit's models
# are subcircuits, so each device line becomes an instance line.
cells="sg13g2_decap_8 sg13g2_decap_4"
{
    echo "* decap capacitance at 1.2 V, typical models"
    echo ".lib $models/cornerMOSlv.lib mos_tt"
    for cell in $cells; do
        awk -v cell="$cell" '
            toupper($1) == ".SUBCKT" && $2 == cell { keep = 1 }
            keep && /^M/ { sub(/^M/, "X"); sub(/ m=1 /, " "); }
            keep { print }
            keep && toupper($1) == ".ENDS" { keep = 0 }
        ' "$cdl"
    done
    for cell in $cells; do
        echo "V_$cell supply_$cell 0 dc 1.2 ac 1"
        echo "X_$cell supply_$cell 0 $cell"
    done
    echo ".control"
    echo "ac lin 1 1e6 1e6"
    for cell in $cells; do
        echo "print -imag(i(V_$cell))/(2*pi*1e6)"
    done
    echo ".endc"
    echo ".end"
} > "$work/decap.sp"

cp "$kit/libs.tech/ngspice/.spiceinit" "$work/"
cd "$work"
output=$(PDK=ihp-sg13g2 PDK_ROOT=$pdk_root ngspice -b decap.sp 2>&1)
values=$(echo "$output" | sed -n 's/^-imag(i(v_sg13g2_decap_[0-9]*)).* = *\([0-9.eE+-]*\)$/\1/p')
if [ "$(echo "$values" | wc -w)" -ne "$(echo $cells | wc -w)" ]; then
    echo "$output" | tail -n 20
    echo "decap_capacitance: no value for every cell" >&2
    exit 1
fi
set -- $values
for cell in $cells; do
    printf "%-16s %8.4f pF\n" "$cell" "$(awk -v c="$1" 'BEGIN { print c * 1e12 }')"
    shift
done
