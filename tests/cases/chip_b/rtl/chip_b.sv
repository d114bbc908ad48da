module chip_b #(
  parameter int DATA_W = 64,
  localparam int LANE_W = DATA_W + 16,
  localparam int NLINK = 6,
  localparam int NCRYPTO = 3
) (
  input  logic                    clk,
  input  logic                    ref_clk,
  input  logic                    clk_sel,
  input  logic                    rst_n,
  input  logic                    rst_half_n,
  input  logic [NLINK-1:0]        lane_rx_valid,
  input  logic [NLINK*LANE_W-1:0] lane_rx_data,
  output logic [NLINK-1:0]        lane_tx_valid,
  output logic [NLINK*LANE_W-1:0] lane_tx_data
);

  logic clk_sel_n, clk_main, clk_div_qn, clk_half, tie_hi;
  logic [NLINK-1:NCRYPTO] tie_lo;

  logic [NCRYPTO-1:0]        phase;
  logic [NCRYPTO-1:0]        enc_valid, enc_ready;
  logic [NCRYPTO*DATA_W-1:0] enc_data;
  logic [NCRYPTO-1:0]        cry_valid, cry_ready;
  logic [NCRYPTO*DATA_W-1:0] cry_data;
  logic [NLINK-1:0]          lnk_valid, lnk_ready;
  logic [NLINK*DATA_W-1:0]   lnk_data;
  logic [NLINK-1:0]          tx_valid, tx_ready;
  logic [NLINK*DATA_W-1:0]   tx_data;

  // clock root
  TIEHIx1_ASAP7_75t_R     u_clk_tie     (.H(tie_hi));
  INVx2_ASAP7_75t_R       u_clk_sel_inv (.A(clk_sel), .Y(clk_sel_n));
  AO22x2_ASAP7_75t_R      u_clk_mux     (.A1(clk), .A2(clk_sel_n), .B1(ref_clk), .B2(clk_sel), .Y(clk_main));
  DFFASRHQNx1_ASAP7_75t_R u_clk_div     (.CLK(clk_main), .D(clk_div_qn), .RESETN(tie_hi), .SETN(rst_half_n),
                                         .QN(clk_div_qn));
  BUFx4_ASAP7_75t_R       u_clk_half    (.A(clk_div_qn), .Y(clk_half));

  // The views carry the full widths already, so synthesis (which defines
  // SYNTHESIS) must not pass a parameter to a hardened partition.
`ifdef SYNTHESIS
  `define PARTITION_PARAMS
`else
  `define PARTITION_PARAMS #(.DATA_W(DATA_W))
`endif

  // links with a crypto engine
  link_ctrl `PARTITION_PARAMS u_link0 (
    .clk(clk_main), .rst_n(rst_n),
    .lane_rx_valid(lane_rx_valid[0]), .lane_rx_data(lane_rx_data[0*LANE_W +: LANE_W]),
    .lane_tx_valid(lane_tx_valid[0]), .lane_tx_data(lane_tx_data[0*LANE_W +: LANE_W]),
    .crypto_phase(phase[0]),
    .cry_valid(enc_valid[0]), .cry_data(enc_data[0*DATA_W +: DATA_W]), .cry_ready(enc_ready[0]),
    .hub_valid(lnk_valid[0]), .hub_data(lnk_data[0*DATA_W +: DATA_W]), .hub_ready(lnk_ready[0]),
    .tx_valid(tx_valid[0]), .tx_data(tx_data[0*DATA_W +: DATA_W]), .tx_ready(tx_ready[0]));

  link_ctrl `PARTITION_PARAMS u_link1 (
    .clk(clk_main), .rst_n(rst_n),
    .lane_rx_valid(lane_rx_valid[1]), .lane_rx_data(lane_rx_data[1*LANE_W +: LANE_W]),
    .lane_tx_valid(lane_tx_valid[1]), .lane_tx_data(lane_tx_data[1*LANE_W +: LANE_W]),
    .crypto_phase(phase[1]),
    .cry_valid(enc_valid[1]), .cry_data(enc_data[1*DATA_W +: DATA_W]), .cry_ready(enc_ready[1]),
    .hub_valid(lnk_valid[1]), .hub_data(lnk_data[1*DATA_W +: DATA_W]), .hub_ready(lnk_ready[1]),
    .tx_valid(tx_valid[1]), .tx_data(tx_data[1*DATA_W +: DATA_W]), .tx_ready(tx_ready[1]));

  link_ctrl `PARTITION_PARAMS u_link2 (
    .clk(clk_main), .rst_n(rst_n),
    .lane_rx_valid(lane_rx_valid[2]), .lane_rx_data(lane_rx_data[2*LANE_W +: LANE_W]),
    .lane_tx_valid(lane_tx_valid[2]), .lane_tx_data(lane_tx_data[2*LANE_W +: LANE_W]),
    .crypto_phase(phase[2]),
    .cry_valid(enc_valid[2]), .cry_data(enc_data[2*DATA_W +: DATA_W]), .cry_ready(enc_ready[2]),
    .hub_valid(lnk_valid[2]), .hub_data(lnk_data[2*DATA_W +: DATA_W]), .hub_ready(lnk_ready[2]),
    .tx_valid(tx_valid[2]), .tx_data(tx_data[2*DATA_W +: DATA_W]), .tx_ready(tx_ready[2]));

  // links without a crypto engine
  // crypto_phase and cry_ready are held low, as an engine held in reset
  // leaves them, so the link never offers a word on its crypto port. A
  // constant phase gives no strobe, and a floating one would let an unknown
  // value into the link's control registers.
  TIELOx1_ASAP7_75t_R u_link3_tie (.L(tie_lo[3]));
  TIELOx1_ASAP7_75t_R u_link4_tie (.L(tie_lo[4]));
  TIELOx1_ASAP7_75t_R u_link5_tie (.L(tie_lo[5]));

  link_ctrl `PARTITION_PARAMS u_link3 (
    .clk(clk_main), .rst_n(rst_n),
    .lane_rx_valid(lane_rx_valid[3]), .lane_rx_data(lane_rx_data[3*LANE_W +: LANE_W]),
    .lane_tx_valid(lane_tx_valid[3]), .lane_tx_data(lane_tx_data[3*LANE_W +: LANE_W]),
    .crypto_phase(tie_lo[3]),
    .cry_valid(), .cry_data(), .cry_ready(tie_lo[3]),
    .hub_valid(lnk_valid[3]), .hub_data(lnk_data[3*DATA_W +: DATA_W]), .hub_ready(lnk_ready[3]),
    .tx_valid(tx_valid[3]), .tx_data(tx_data[3*DATA_W +: DATA_W]), .tx_ready(tx_ready[3]));

  link_ctrl `PARTITION_PARAMS u_link4 (
    .clk(clk_main), .rst_n(rst_n),
    .lane_rx_valid(lane_rx_valid[4]), .lane_rx_data(lane_rx_data[4*LANE_W +: LANE_W]),
    .lane_tx_valid(lane_tx_valid[4]), .lane_tx_data(lane_tx_data[4*LANE_W +: LANE_W]),
    .crypto_phase(tie_lo[4]),
    .cry_valid(), .cry_data(), .cry_ready(tie_lo[4]),
    .hub_valid(lnk_valid[4]), .hub_data(lnk_data[4*DATA_W +: DATA_W]), .hub_ready(lnk_ready[4]),
    .tx_valid(tx_valid[4]), .tx_data(tx_data[4*DATA_W +: DATA_W]), .tx_ready(tx_ready[4]));

  link_ctrl `PARTITION_PARAMS u_link5 (
    .clk(clk_main), .rst_n(rst_n),
    .lane_rx_valid(lane_rx_valid[5]), .lane_rx_data(lane_rx_data[5*LANE_W +: LANE_W]),
    .lane_tx_valid(lane_tx_valid[5]), .lane_tx_data(lane_tx_data[5*LANE_W +: LANE_W]),
    .crypto_phase(tie_lo[5]),
    .cry_valid(), .cry_data(), .cry_ready(tie_lo[5]),
    .hub_valid(lnk_valid[5]), .hub_data(lnk_data[5*DATA_W +: DATA_W]), .hub_ready(lnk_ready[5]),
    .tx_valid(tx_valid[5]), .tx_data(tx_data[5*DATA_W +: DATA_W]), .tx_ready(tx_ready[5]));

  // crypto engines
  crypto_engine `PARTITION_PARAMS u_crypto0 (
    .clk(clk_half), .rst_n(rst_half_n),
    .in_valid(enc_valid[0]), .in_data(enc_data[0*DATA_W +: DATA_W]), .in_ready(enc_ready[0]),
    .out_valid(cry_valid[0]), .out_data(cry_data[0*DATA_W +: DATA_W]), .out_ready(cry_ready[0]),
    .phase(phase[0]));

  crypto_engine `PARTITION_PARAMS u_crypto1 (
    .clk(clk_half), .rst_n(rst_half_n),
    .in_valid(enc_valid[1]), .in_data(enc_data[1*DATA_W +: DATA_W]), .in_ready(enc_ready[1]),
    .out_valid(cry_valid[1]), .out_data(cry_data[1*DATA_W +: DATA_W]), .out_ready(cry_ready[1]),
    .phase(phase[1]));

  crypto_engine `PARTITION_PARAMS u_crypto2 (
    .clk(clk_half), .rst_n(rst_half_n),
    .in_valid(enc_valid[2]), .in_data(enc_data[2*DATA_W +: DATA_W]), .in_ready(enc_ready[2]),
    .out_valid(cry_valid[2]), .out_data(cry_data[2*DATA_W +: DATA_W]), .out_ready(cry_ready[2]),
    .phase(phase[2]));

  // hub
  hub_b `PARTITION_PARAMS u_hub (
    .clk(clk_main), .rst_n(rst_n),
    .crypto_phase(phase[0]),
    .cry_valid(cry_valid), .cry_data(cry_data), .cry_ready(cry_ready),
    .lnk_valid(lnk_valid), .lnk_data(lnk_data), .lnk_ready(lnk_ready),
    .tx_valid(tx_valid), .tx_data(tx_data), .tx_ready(tx_ready));

`undef PARTITION_PARAMS

endmodule
