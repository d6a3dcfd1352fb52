// TLB control: set lookups with way compare, CONFIG way writes and the invalidation sweep.
module ncc_tlb
  import ncc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LOOKUP
  input  logic        lookup_valid,
  input  logic [33:0] lookup_page,        // virtual line address [39:6], before the increment
  input  logic        lookup_increment,   // look up the page after lookup_page
  input  logic [3:0]  lookup_id,
  input  logic        lookup_kill,        // drop the lookup issued now if it targets the executing command
  output logic        lookup_ready,       // no sweep or way write in progress
  output logic        result_valid,
  output logic [3:0]  result_id,
  output logic        result_hit,
  output logic        result_writable,
  output logic [33:0] result_ppn,

  // CONFIG
  input  logic        config_start,
  input  logic        config_flush,       // 1: invalidate every set, 0: write one way
  input  logic [5:0]  config_set,
  input  logic [1:0]  config_way,
  input  logic [63:0] config_entry,
  output logic        config_done,
  output logic        swept               // the sweep after reset has finished
);

  typedef enum logic [1:0] {
    TLB_IDLE,
    TLB_SWEEP,
    TLB_READ,
    TLB_WRITE
  } tlb_state_t;

  tlb_state_t   state;
  logic [5:0]   sweep_set;
  logic [5:0]   lookup_set;
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [255:0] ram_write_data;
  logic [255:0] ram_read_data;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= TLB_SWEEP;
      sweep_set   <= '0;
      swept       <= 1'b0;
      config_done <= 1'b0;
    end else begin
      config_done <= 1'b0;
      case (state)
        TLB_IDLE: begin
          if (config_start && config_flush) begin
            state <= TLB_SWEEP;
          end else if (config_start) begin
            state <= TLB_READ;
          end
        end
        TLB_SWEEP: begin
          sweep_set <= sweep_set + 6'd1;
          if (sweep_set == 6'd63) begin
            state       <= TLB_IDLE;
            swept       <= 1'b1;
            config_done <= swept;
          end
        end
        TLB_READ: begin
          state <= TLB_WRITE;
        end
        default: begin
          state       <= TLB_IDLE;
          config_done <= 1'b1;
        end
      endcase
    end
  end

  assign lookup_ready = (state == TLB_IDLE);

  assign lookup_set = lookup_page[5:0] + 6'(lookup_increment);

  // MACRO PORT
  // A way write merges the new entry into the set read in the cycle before, since the macro has no write mask.
  // Each way is chosen by a compare on a fixed slice. Yosys wrote a variable part-select here out as a select
  // at a negative offset, which Verilator takes as offset zero, so entries for ways 1 to 3 were lost.
  always_comb begin
    ram_enable     = 1'b0;
    ram_write      = 1'b0;
    ram_address    = lookup_set;
    ram_write_data = '0;
    case (state)
      TLB_IDLE: begin
        ram_enable = lookup_valid;
      end
      TLB_SWEEP: begin
        ram_enable  = 1'b1;
        ram_write   = 1'b1;
        ram_address = sweep_set;
      end
      TLB_READ: begin
        ram_enable  = 1'b1;
        ram_address = config_set;
      end
      default: begin
        ram_enable     = 1'b1;
        ram_write      = 1'b1;
        ram_address    = config_set;
        for (int w = 0; w < TLB_WAYS; w++) begin
          ram_write_data[64*w +: 64] = (config_way == 2'(w)) ? config_entry : ram_read_data[64*w +: 64];
        end
      end
    endcase
  end

  ncc_tlb_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // COMPARE STAGE
  // The tag takes its carry from the set increment here, beside the SRAM read, and not in the request cycle.
  logic        compare_valid;
  logic [27:0] compare_base;
  logic        compare_carry;
  logic [27:0] compare_tag;
  logic        tag_gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= lookup_valid && lookup_ready && !lookup_kill;
    end
  end

  ncc_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (lookup_valid),
    .scan_en   (scan_en),
    .gated_clk (tag_gated_clk)
  );

  always_ff @(posedge tag_gated_clk) begin
    compare_base  <= lookup_page[33:6];
    compare_carry <= lookup_increment && (lookup_page[5:0] == 6'd63);
    result_id     <= lookup_id;
  end

  assign compare_tag = compare_base + 28'(compare_carry);

  // WAY SELECT
  // The lowest matching way wins.
  logic [3:0] way_match;

  always_comb begin
    for (int w = 0; w < TLB_WAYS; w++) begin
      way_match[w] = ram_read_data[64*w + TLB_VALID_BIT]
                     && (ram_read_data[64*w + TLB_TAG_LSB +: TLB_TAG_BITS] == compare_tag);
    end
  end

  always_comb begin
    result_writable = 1'b0;
    result_ppn      = '0;
    for (int w = TLB_WAYS - 1; w >= 0; w--) begin
      if (way_match[w]) begin
        result_writable = ram_read_data[64*w + TLB_WRITE_BIT];
        result_ppn      = ram_read_data[64*w + TLB_PPN_LSB +: PPN_BITS];
      end
    end
  end

  assign result_valid = compare_valid;
  assign result_hit   = |way_match;

endmodule
