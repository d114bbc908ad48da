module hub #(
  parameter int DATA_W    = 64,
  parameter int NLINK     = 4,
  parameter int NCRYPTO   = 4,
  parameter int CHAN_W    = 8,
  parameter int IN_DEPTH  = 2,
  parameter int OUT_DEPTH = 4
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

  localparam int NSRC     = NCRYPTO + NLINK;
  localparam int LINK_W   = NLINK > 1 ? $clog2(NLINK) : 1;
  localparam int PAYLOAD  = DATA_W - 1 - CHAN_W;
  localparam int CHANNELS = 1 << CHAN_W;

  if (CHAN_W > 8 || PAYLOAD < 1 + LINK_W + CHAN_W || CHAN_W + LINK_W > 32) begin : bad_params
    $error("hub: DATA_W %0d is too narrow for CHAN_W %0d", DATA_W, CHAN_W);
  end

  // reset synchronizer
  logic [1:0] reset_sync;
  logic       run;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      reset_sync <= '0;
    else
      reset_sync <= {reset_sync[0], 1'b1};

  assign run = reset_sync[1];

  // crypto phase
  // a toggle is seen in the cycle that starts at a coincident edge, so update
  // marks the edge after it and coincident the next coincident edge. a toggle
  // seen in a coincident cycle can only come from a phase register being
  // reset, and it is ignored so that cry_ready never changes at such an edge
  logic phase_seen;
  logic coincident;
  logic update;

  always_ff @(posedge clk)
    phase_seen <= crypto_phase;

  assign update = (crypto_phase ^ phase_seen) && !coincident;

  always_ff @(posedge clk or negedge run)
    if (!run)
      coincident <= 1'b0;
    else
      coincident <= update;

  // arbitration
  logic [NSRC-1:0]   request;
  logic [NSRC-1:0]   grant;
  logic [NSRC-1:0]   masked;
  logic [NSRC-1:0]   pick;
  logic [NSRC-1:0]   above;
  logic [DATA_W-1:0] source_word [NSRC];
  logic [DATA_W-1:0] granted_word;
  logic              granted_route;
  logic              advance;

  // crypto slots
  logic [NCRYPTO-1:0] slot_valid;
  logic [NCRYPTO-1:0] capture;

  for (genvar i = 0; i < NCRYPTO; i++) begin : crypto_slot
    logic [DATA_W-1:0] slot_data;

`ifdef HUB_FAULT_EARLY_CAPTURE
    assign capture[i] = update && cry_valid[i] && cry_ready[i];
`else
    assign capture[i] = coincident && cry_valid[i] && cry_ready[i];
`endif

    // ready drops at an expected update edge that sees no toggle, so a
    // stopped phase never leaves it high across a coincident edge
    always_ff @(posedge clk or negedge run)
      if (!run) begin
        slot_valid[i] <= 1'b0;
        cry_ready[i]  <= 1'b0;
      end else begin
        if (capture[i])
          slot_valid[i] <= 1'b1;
        else if (grant[i])
          slot_valid[i] <= 1'b0;

        if (update)
          cry_ready[i] <= !slot_valid[i] || grant[i];
        else if (!coincident)
          cry_ready[i] <= 1'b0;
      end

    always_ff @(posedge clk)
      if (capture[i])
        slot_data <= cry_data[i*DATA_W +: DATA_W];

    assign request[i]     = slot_valid[i];
    assign source_word[i] = slot_data;
  end

  // link inputs
  logic [NLINK-1:0] link_route;

  for (genvar l = 0; l < NLINK; l++) begin : link_input
    logic              head_valid;
    logic [DATA_W-1:0] head_data;

    hub_fifo #(.WIDTH(DATA_W), .DEPTH(IN_DEPTH)) queue (
      .clk       (clk),
      .run       (run),
      .push      (lnk_valid[l] && lnk_ready[l]),
      .push_data (lnk_data[l*DATA_W +: DATA_W]),
      .pop       (grant[NCRYPTO+l]),
      .head_valid(head_valid),
      .head_data (head_data),
      .ready     (lnk_ready[l])
    );

    assign request[NCRYPTO+l]     = head_valid;
    assign source_word[NCRYPTO+l] = head_data;
    assign link_route[l]          = head_data[DATA_W-1];
  end

  // round robin from the source after the last grant
  assign masked = request & above;
  assign pick   = |masked ? masked & (~masked + 1'b1) : request & (~request + 1'b1);
  assign grant  = advance ? pick : '0;

  always_ff @(posedge clk or negedge run)
    if (!run)
      above <= '1;
    else if (|grant)
      above <= ~(grant | (grant - 1'b1));

  always_comb begin
    granted_word = '0;
    for (int s = 0; s < NSRC; s++)
      granted_word |= {DATA_W{pick[s]}} & source_word[s];
  end

  assign granted_route = |(pick[NSRC-1:NCRYPTO] & link_route);

  // lookup stage
  logic              lookup_valid;
  logic              lookup_route;
  logic [DATA_W-1:0] lookup_word;
  logic [CHAN_W-1:0] lookup_channel;
  logic [LINK_W-1:0] lookup_link;
  logic [CHAN_W-1:0] lookup_out_channel;
  logic              lookup_enable;
  logic [31:0]       table_entry;
  logic [31:0]       table_out;
  logic [CHANNELS-1:0] route_set;

  always_ff @(posedge clk or negedge run)
    if (!run)
      lookup_valid <= 1'b0;
    else if (advance)
      lookup_valid <= |pick;

  always_ff @(posedge clk)
    if (advance) begin
      lookup_word  <= granted_word;
      lookup_route <= granted_route;
    end

  assign lookup_channel     = lookup_word[DATA_W-2 -: CHAN_W];
  assign lookup_enable      = lookup_word[0];
  assign lookup_link        = lookup_word[LINK_W:1];
  assign lookup_out_channel = lookup_word[LINK_W+CHAN_W:LINK_W+1];
  assign table_entry        = 32'({lookup_link, lookup_out_channel});

  fakeram7_256x32 route_table (
    .clk    (clk),
    .ce_in  (advance && lookup_valid),
    .we_in  (lookup_route),
    .addr_in(8'(lookup_channel)),
    .wd_in  (table_entry),
    .rd_out (table_out)
  );

  // a route to a link that does not exist clears the entry
  always_ff @(posedge clk or negedge run)
    if (!run)
      route_set <= '0;
    else if (advance && lookup_valid && lookup_route)
      route_set[lookup_channel] <= lookup_enable && 32'(lookup_link) < NLINK;

  // read stage
  logic              read_valid;
  logic              read_set;
  logic [DATA_W-1:0] read_word;
  logic [LINK_W-1:0] read_default;

  always_ff @(posedge clk or negedge run)
    if (!run)
      read_valid <= 1'b0;
    else if (advance)
      read_valid <= lookup_valid && !lookup_route;

  always_ff @(posedge clk)
    if (advance) begin
      read_set     <= route_set[lookup_channel];
      read_word    <= lookup_word;
      read_default <= LINK_W'(32'(lookup_channel) % NLINK);
    end

  // delivery stage
  logic              deliver_valid;
  logic [LINK_W-1:0] deliver_link;
  logic [DATA_W-1:0] deliver_word;
  logic [NLINK-1:0]  out_ready;

  always_ff @(posedge clk or negedge run)
    if (!run)
      deliver_valid <= 1'b0;
    else if (advance)
      deliver_valid <= read_valid;

  always_ff @(posedge clk)
    if (advance) begin
      deliver_link <= read_set ? table_out[CHAN_W +: LINK_W] : read_default;
      deliver_word <= {1'b0,
                       read_set ? table_out[CHAN_W-1:0] : read_word[DATA_W-2 -: CHAN_W],
                       read_word[PAYLOAD-1:0]};
    end

  // the whole pipeline holds while the queue of the delivered word is full
  assign advance = !deliver_valid || out_ready[deliver_link];

  // transmit queues
  logic [NLINK-1:0] deliver_select;

  assign deliver_select = NLINK'(1) << deliver_link;

  for (genvar k = 0; k < NLINK; k++) begin : link_output
    hub_fifo #(.WIDTH(DATA_W), .DEPTH(OUT_DEPTH)) queue (
      .clk       (clk),
      .run       (run),
      .push      (advance && deliver_valid && deliver_select[k]),
      .push_data (deliver_word),
      .pop       (tx_valid[k] && tx_ready[k]),
      .head_valid(tx_valid[k]),
      .head_data (tx_data[k*DATA_W +: DATA_W]),
      .ready     (out_ready[k])
    );
  end

endmodule
