  always @(negedge main_clk) begin
    #1;
    if (crypto_clk !== {NCRYPTO{half_clk}} || link_clk !== {NLINK{main_clk}})
      error("the partitions of one clock domain do not share its clock");
  end

  int      reset_age_main = 0;
  int      reset_age_half = 0;
  realtime last_main_rise, last_half_rise, main_seen_period, half_seen_period;
  int      main_rises = 0;
  int      half_rises = 0;
  int      coincident_rises = 0;

  always @(posedge main_clk) begin
    if (main_rises > 0)
      main_seen_period = $realtime - last_main_rise;
    if (main_rises > 1 && main_seen_period != main_period)
      error($sformatf("main clock period %0t, expected %0d", main_seen_period, main_period));
    last_main_rise = $realtime;
    main_rises++;
  end

  always @(posedge half_clk) begin
    if ($realtime == last_main_rise)
      coincident_rises++;
    else if (settled)
      error("half-rate edge without a main edge");
    if (half_rises > 0 && rst_half_n && reset_age_half > 3) begin
      half_seen_period = $realtime - last_half_rise;
      if (half_seen_period != 2 * main_period)
        error($sformatf("half-rate period %0t, expected %0d", half_seen_period, 2 * main_period));
    end
    last_half_rise = $realtime;
    half_rises++;
  end

  // reset ages, counted in edges of the clock behind each port
  always @(posedge main_clk or negedge rst_n)
    if (!rst_n)
      reset_age_main <= 0;
    else if (reset_age_main < 1000)
      reset_age_main <= reset_age_main + 1;

  always @(posedge half_clk or negedge rst_half_n)
    if (!rst_half_n)
      reset_age_half <= 0;
    else if (reset_age_half < 1000)
      reset_age_half <= reset_age_half + 1;

  // ports closed in reset
  // the synchronizers release at the second edge after the reset input
  // rises, so ports stay shut up to and including that edge. cry_valid
  // falls only at the second edge after the assertion, so the engine may
  // still take the word offered then.
  int main_reset_edges = 0;

  always @(negedge rst_n)
    main_reset_edges = 0;

  always @(posedge main_clk) begin
    if (settled && reset_age_main < 2) begin
      if (hub_ready !== '0 || tx_ready !== '0 || dut.u_hub.cry_ready !== '0)
        error($sformatf("a main-clock port takes a word in reset: lnk_ready %b, tx_ready %b, cry_ready %b",
                        hub_ready, tx_ready, dut.u_hub.cry_ready));
      if ((rst_n || main_reset_edges >= 2) && cry_valid !== '0 ||
          hub_valid !== '0 || tx_valid !== '0 || lane_tx_valid !== '0)
        error($sformatf("a main-clock port offers a word in reset: cry_valid %b, hub_valid %b, tx_valid %b, lane %b",
                        cry_valid, hub_valid, tx_valid, lane_tx_valid));
    end else if (settled &&
                 (^{hub_ready, tx_ready, cry_valid, hub_valid, tx_valid, lane_tx_valid, dut.u_hub.cry_ready}) === 1'bx)
      error("unknown value on a main-clock control output");
    if (!rst_n)
      main_reset_edges++;
  end

  // crypto ports in reset
  // The half-rate clock is stopped while rst_half_n is low, so in_ready
  // falls at once and out_valid, out_data and phase hold, unknown after
  // power-up. phase is low from the first half-rate edge after the release
  // until it toggles at the third, and out_valid from the second.
  logic [NCRYPTO-1:0]        held_phase, held_out_valid;
  logic [NCRYPTO*DATA_W-1:0] held_out_data;

  always @(negedge rst_half_n) begin
    held_phase = phase;
    held_out_valid = out_valid;
    held_out_data = out_data;
  end

  always @(posedge main_clk)
    if (settled && !rst_half_n) begin
      if (in_ready !== '0)
        error($sformatf("a crypto engine takes a word in reset: in_ready %b", in_ready));
      if (phase !== held_phase || out_valid !== held_out_valid || out_data !== held_out_data)
        error($sformatf("a crypto output moved while the half-rate clock is stopped: phase %b, out_valid %b",
                        phase, out_valid));
    end

  always @(posedge half_clk)
    if (settled && (reset_age_half < 2 && in_ready !== '0 || (reset_age_half == 1 || reset_age_half == 2) && phase !== '0 ||
                    reset_age_half == 2 && out_valid !== '0))
      error($sformatf("a crypto port is open at half-rate edge %0d after the release: in_ready %b, out_valid %b, phase %b",
                      reset_age_half + 1, in_ready, out_valid, phase));
    else if (settled && reset_age_half >= 2 && (^{in_ready, out_valid, phase}) === 1'bx)
      error("unknown value on a crypto control output");
