module ncc_tb_llc
  import ncc_bench_pkg::*;
(
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       checks_on,
  input  logic [3:0] arb_share_bound,    // largest arb_share set since the core reset
  output logic       llc_req,
  output logic       llc_fill,
  input  logic       llc_gnt
);

  // KNOBS
  llc_mode_t mode = LLC_OFF;
  int unsigned burst_left = 0;            // forced fill cycles still to go

  // COUNTERS
  int unsigned grants      = 0;
  int unsigned fill_cycles = 0;
  int unsigned settled     = 0;           // core edges since core_rst_n rose

  initial begin
    llc_req  = 1'b0;
    llc_fill = 1'b0;
  end

  // TRAFFIC
  int unsigned phase    = 0;
  int unsigned req_hold = 0;
  int unsigned gap      = 0;

  always @(posedge core_clk) begin
    logic next_req;
    logic next_fill;
    next_req  = 1'b0;
    next_fill = 1'b0;
    phase <= phase + 1;

    case (mode)
      LLC_LIGHT: next_req = chance(10);
      LLC_HEAVY: begin
        if (req_hold > 0) begin
          next_req = 1'b1;
          req_hold <= req_hold - 1;
        end else if (chance(40)) begin
          next_req = 1'b1;
          req_hold <= rand_range(0, 12);
        end
        next_fill = chance(4);
      end
      LLC_FILL_BURSTS: begin
        next_req = chance(20);
        if (gap == 0) begin
          gap <= rand_range(40, 160);
          burst_left <= rand_range(4, 30);
        end else begin
          gap <= gap - 1;
        end
      end
      LLC_STEADY_FILL: next_fill = (phase % 8) < 3;
      default: ;
    endcase

    if (burst_left > 0) begin
      next_fill = 1'b1;
      burst_left <= burst_left - 1;
    end

    llc_req  <= next_req;
    llc_fill <= next_fill;
  end

  // GRANT CHECKS
  // History of the pins as sampled at each edge, index 0 being this edge.
  logic [23:0] req_history  = '0;
  logic [23:0] fill_history = '0;
  logic [23:0] gnt_history  = '0;

  always @(posedge core_clk) begin
    logic [23:0] req_now;
    logic [23:0] fill_now;
    logic [23:0] gnt_now;
    int unsigned share;

    req_now  = {req_history[22:0], llc_req};
    fill_now = {fill_history[22:0], llc_fill};
    gnt_now  = {gnt_history[22:0], llc_gnt};
    req_history  <= req_now;
    fill_history <= fill_now;
    gnt_history  <= gnt_now;

    if (!core_rst_n) settled <= 0;
    else if (settled < 1000) settled <= settled + 1;

    if (llc_gnt) grants <= grants + 1;
    if (llc_fill) fill_cycles <= fill_cycles + 1;

    share = (arb_share_bound == 0) ? 1 : arb_share_bound;
    if (checks_on && core_rst_n && settled > 30) begin
      if (fill_now[2] && !gnt_now[0])
        fail("llc_gnt low two cycles after llc_fill was seen");
      if (gnt_now[0] && !req_now[2] && !fill_now[2])
        fail("llc_gnt high with neither llc_req nor llc_fill two cycles before");
      begin
        logic waited;
        logic served;
        waited = 1'b1;
        served = 1'b0;
        for (int i = 0; i <= share; i++) begin
          waited &= req_now[i + 2];
          served |= gnt_now[i];
        end
        if (waited && !served)
          fail($sformatf("llc_req high for %0d cycles with no llc_gnt (arb_share up to %0d)", share + 1, share));
      end
    end
  end

endmodule
