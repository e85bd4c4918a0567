nand2 chain delay at @VOLTS@ V, slow corner
*==============================================================================
* droop_delay.sp : cell delay against supply at the slow corner
*==============================================================================

.lib cornerMOSlv.lib mos_ss
.include sg13g2_stdcell.spice

.temp 125
.param supply = @VOLTS@

Vdd vdd 0 DC {supply}
Vin n0 0 PULSE(0 {supply} 1n 50p 50p 10n 40n)

* Twenty stages, each driving the next and three more NAND2 inputs
.subckt stage in out vdd
X1 out in vdd vdd 0 sg13g2_nand2_1
X2 load1 out vdd vdd 0 sg13g2_nand2_1
X3 load2 out vdd vdd 0 sg13g2_nand2_1
X4 load3 out vdd vdd 0 sg13g2_nand2_1
.ends

X01 n0 n1 vdd stage
X02 n1 n2 vdd stage
X03 n2 n3 vdd stage
X04 n3 n4 vdd stage
X05 n4 n5 vdd stage
X06 n5 n6 vdd stage
X07 n6 n7 vdd stage
X08 n7 n8 vdd stage
X09 n8 n9 vdd stage
X10 n9 n10 vdd stage
X11 n10 n11 vdd stage
X12 n11 n12 vdd stage
X13 n12 n13 vdd stage
X14 n13 n14 vdd stage
X15 n14 n15 vdd stage
X16 n15 n16 vdd stage
X17 n16 n17 vdd stage
X18 n17 n18 vdd stage
X19 n18 n19 vdd stage
X20 n19 n20 vdd stage

.control
tran 5p 25n
meas tran rise trig v(n0) val=@HALF@ rise=1 targ v(n20) val=@HALF@ rise=1
meas tran fall trig v(n0) val=@HALF@ fall=1 targ v(n20) val=@HALF@ fall=1
echo "result rise_s $&rise"
echo "result fall_s $&fall"
quit
.endc

.end
