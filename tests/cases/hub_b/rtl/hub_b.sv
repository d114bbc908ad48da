// the hub of the second arrangement: six link ports and three crypto ports
module hub_b #(
  parameter int DATA_W    = 64,
  parameter int CHAN_W    = 8,
  parameter int OUT_DEPTH = 4,
  localparam int NLINK    = 6,
  localparam int NCRYPTO  = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      crypto_phase,
  input  logic [NCRYPTO-1:0]        cry_valid,
  input  logic [NCRYPTO*DATA_W-1:0] cry_data,
  output logic [NCRYPTO-1:0]        cry_ready,
  input  logic [NLINK-1:0]          lnk_valid,
  input  logic [NLINK*DATA_W-1:0]   lnk_data,
  output logic [NLINK-1:0]          lnk_ready,
  output logic [NLINK-1:0]          tx_valid,
  output logic [NLINK*DATA_W-1:0]   tx_data,
  input  logic [NLINK-1:0]          tx_ready
);

  hub #(
    .DATA_W    (DATA_W),
    .NLINK     (NLINK),
    .NCRYPTO   (NCRYPTO),
    .CHAN_W    (CHAN_W),
    .OUT_DEPTH (OUT_DEPTH)
  ) u_hub (.*);

endmodule
