tb/sram_model/sky130_sram_1kbyte_1rw1r_32x256_8.sv
tests/reset_x/reset_x_tb.sv
