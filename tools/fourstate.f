--timescale 1ns/1ps
--top olkhon_pre_x_tb
../tb/olkhon_pre_x_tb.sv
