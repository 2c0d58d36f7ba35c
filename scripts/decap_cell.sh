#!/bin/bash
# small-signal capacitance of the kit's decap cells at 1.2 V and 1.08 V, typical models
set -e -o pipefail
: "${PDK_ROOT:?PDK_ROOT is not set}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
for cell in sg13g2_decap_8 sg13g2_decap_4; do
  cat > "$work/$cell.sp" <<DECK
decap cell capacitance, $cell
.lib $PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/models/cornerMOSlv.lib mos_tt
.include $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
V1 vdd 0 DC 1.2 AC 1
X1 vdd 0 $cell
.control
pre_osdi $PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/osdi/psp103.osdi
ac dec 1 1e7 1e7
let c = -imag(i(V1))/(2*3.14159265*frequency)
print c
alter V1 dc=1.08
ac dec 1 1e7 1e7
let c = -imag(i(V1))/(2*3.14159265*frequency)
print c
.endc
.end
DECK
  echo "$cell"
  ngspice -b "$work/$cell.sp" 2>&1 | grep -E '^c = ' || { echo "decap_cell: no capacitance for $cell"; exit 1; }
done
