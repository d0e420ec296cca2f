// test_mode raised for 100 ns in mid-traffic, while clk and pclk run
module bench_test_mode_toggle;

  initial begin
    #50000;
    hsw_tb.test_mode = 1;
    #100;
    hsw_tb.test_mode = 0;
  end

endmodule

bind hsw_tb bench_test_mode_toggle u_test_mode_toggle ();
