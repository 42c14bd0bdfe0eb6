// Ports of the abstract in handoff_corridor.lef
module block (data_in);
 input data_in;
endmodule
