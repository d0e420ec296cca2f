// Bad input of the timed BIST run: read data bit 11 of port A of u_slice1's main buffer held at 1
module gate_timed_stuck_bit;
  initial force hsw_gate_tb.dut.u_slice1.\u_sram_main.u_ram .A_DOUT[11] = 1'b1;
endmodule
