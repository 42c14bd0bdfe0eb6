# Top synthesis for the early sign-off checks

yosys -import
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set files [exec tclsh flow/lib/rtl_files.tcl rtl fdlm]

# Read the RTL with the partition as a black box that keeps its ports
read_liberty -overwrite -setattr liberty_cell -lib $liberty
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty -overwrite -setattr liberty_cell -lib $kit/lib/${memory}_slow_1p08V_125C.lib
}
read_slang -D SYNTHESIS --keep-hierarchy --top fdlm --blackboxed-module fdlm_part {*}$files
hierarchy -check -top fdlm

# Map as the flow does, with the clock gates on scan_en
synth -flatten -top fdlm
chformal -remove
delete t:\$print
opt -purge
yosys rename -wire
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 4
yosys cd fdlm
foreach gate [tee -q -s result.string select -list t:sg13g2_slgcp_1] {
    connect -port [lindex [split $gate /] end] SCE scan_en
}
yosys cd
techmap -map $kit/cells_latch.v
dfflibmap -liberty $liberty
opt
setundef -zero
abc -D 7407 -liberty $liberty
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Drop the black box's parameters, which a netlist reader takes for an override
foreach parameter {LANES l} {
    setparam -unset $parameter t:fdlm_part
}
write_verilog -nohex -nodec $::env(EARLY_NETLIST)
