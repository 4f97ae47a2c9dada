set def $::env(PLACED_DEF)
set netlist $::env(PLACED_NETLIST)
set kit $::env(FLOW_HOME)/platforms/asap7

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_256x32} { read_lef $kit/lef/$macro.lef }
read_def $def

# Taps, fill and decap have no function and no Liberty view for the checker
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
