// Stands in for the assembler's final netlist but holds no wave_assembler
module wave_assembler_missing;
endmodule
