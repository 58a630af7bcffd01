tb/sram_model/sky130_sram_1kbyte_1rw1r_32x256_8.sv
tests/scan_shift/scan_shift_tb.sv
