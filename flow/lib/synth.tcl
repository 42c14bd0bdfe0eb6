# Synthesis with inferred clock gates

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep each instance of the listed modules whole and apart until mapping
# Flattening first would let equal registers of different instances merge, such as the reset distribution stages
# that each serve one partition. The front end names each instance's module after the module and the instance.
foreach module [env_var_or_empty SYNTH_KEEP_MODULES] {
    setattr -mod -set keep_hierarchy 1 "$module*"
    setattr -set keep 1 "t:$module*"
}

# Elaborate and flatten, with Booth multipliers
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -booth -run :fine -extra-map $adder_map
synth -top $::env(DESIGN_NAME) -run fine: -extra-map $adder_map
chformal -remove
delete t:\$print
opt -purge

# Name each register after the wire it drives, so that the layout and the constraints keep the RTL's names
yosys rename -wire

# Gate the clocks of enabled registers
# Every inferred gate is the kit's scan clock gate, the cell inside fdlm_clkgate, so that scan shift opens it.
set gate_cell sg13g2_slgcp_1
set gates_before [tee -q -s result.string select -list t:$gate_cell]
clockgate -pos $gate_cell GATE:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)

# Tie the scan enable of each inferred gate to scan_en
yosys cd $::env(DESIGN_NAME)
set inferred 0
foreach gate [tee -q -s result.string select -list t:$gate_cell] {
    if {[lsearch -exact $gates_before $gate] < 0} {
        connect -port [lindex [split $gate /] end] SCE scan_en
        incr inferred
    }
}
yosys cd
puts "Clock gates inferred and joined to scan_en: $inferred"

# Map latches and registers
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# Map the logic, then flatten the kept modules
setundef -zero
abc {*}$abc_args
foreach module [env_var_or_empty SYNTH_KEEP_MODULES] {
    setattr -mod -unset keep_hierarchy "$module*"
}
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(RESULTS_DIR)/1_2_yosys.v $::env(RESULTS_DIR)/1_synth.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
