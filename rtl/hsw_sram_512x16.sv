// Elastic buffer: 512 x 16 two-port SRAM, port A writes, port B reads
module hsw_sram_512x16 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [8:0]  a_addr,
  input  logic [15:0] a_din,
  output logic [15:0] a_dout,
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  output logic [15:0] b_dout,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [8:0]  bist_addr,
  input  logic [15:0] bist_din
);

  // Scan test holds every port idle, from test_mode's rise to its fall. In shift and capture the
  // enables would follow scan data and read and write the array at random.
  logic a_men_gated;
  logic b_men_gated;
  logic bist_a_men_gated;
  logic bist_b_men_gated;

  assign a_men_gated = a_men & ~test_mode;
  assign b_men_gated = b_men & ~test_mode;
  assign bist_a_men_gated = bist_a_men & ~test_mode;
  assign bist_b_men_gated = bist_b_men & ~test_mode;

  RM_IHPSG13_2P_512x16_c2_bm_bist u_ram (
    .A_CLK      (clk),
    .A_MEN      (a_men_gated),
    .A_WEN      (a_wen),
    .A_REN      (1'b0),
    .A_ADDR     (a_addr),
    .A_DIN      (a_din),
    .A_DLY      (1'b1),
    .A_DOUT     (a_dout),
    .A_BM       ({16{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_a_men_gated),
    .A_BIST_WEN (bist_a_wen),
    .A_BIST_REN (bist_a_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_din),
    .A_BIST_BM  ({16{1'b1}}),
    .B_CLK      (clk),
    .B_MEN      (b_men_gated),
    .B_WEN      (1'b0),
    .B_REN      (b_ren),
    .B_ADDR     (b_addr),
    .B_DIN      (16'h0000),
    .B_DLY      (1'b1),
    .B_DOUT     (b_dout),
    .B_BM       ({16{1'b1}}),
    .B_BIST_CLK (clk),
    .B_BIST_EN  (bist_en),
    .B_BIST_MEN (bist_b_men_gated),
    .B_BIST_WEN (bist_b_wen),
    .B_BIST_REN (bist_b_ren),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN (bist_din),
    .B_BIST_BM  ({16{1'b1}})
  );

  // Datasheet rule on BIST_EN, which the macro's timing model leaves untimed: no access at the
  // last edge with the old value and the first edge with the new one, and no functional access in
  // BIST mode. We write them as plain Boolean properties, which read_slang takes too. They are
  // never disabled by the core reset, since the rule also holds across it: the enables are reset
  // asynchronously, and BIST_EN's register has no reset and falls at a later clock edge.
  logic any_men;

  assign any_men = a_men_gated | b_men_gated | bist_a_men_gated | bist_b_men_gated;

  // The rule is checked from the first edge at which the macro is idle with BIST_EN low, as after
  // every reset. Before it, a simulation that starts from random values drives the pins from
  // registers that no reset edge has reached yet. The flag drives nothing but the properties.
  logic rule_armed;

  initial rule_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!bist_en && !any_men) begin
      rule_armed <= 1'b1;
    end
  end

  bist_en_quiet_before: assert property (@(posedge clk) !rule_armed || (bist_en == $past(bist_en)) || !$past(any_men));
  bist_en_quiet_after: assert property (@(posedge clk) !rule_armed || (bist_en == $past(bist_en)) || !any_men);
  bist_functional_off: assert property (@(posedge clk) !rule_armed || !(bist_en && (a_men_gated || b_men_gated)));

endmodule
