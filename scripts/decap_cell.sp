decap cell @CELL@ at @CORNER@
*==============================================================================
* decap_cell.sp : decap cell capacitance and leakage deck
*==============================================================================

.lib cornerMOSlv.lib @MODELS@
.include sg13g2_stdcell.spice

.temp @TEMP@

X1 vdd 0 @CELL@
V1 vdd 0 DC @VOLTS@ AC 1

.control
ac lin 1 1e6 1e6
let cap = -imag(i(v1)) / (2 * pi * 1e6)
echo "result cap_f $&cap"

op
let leak = -i(v1)
echo "result leak_a $&leak"
quit
.endc

.end
