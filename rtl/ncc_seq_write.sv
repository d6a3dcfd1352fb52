// Write side: result drains, the write-data queue, destination addresses and the MAP response.
module ncc_seq_write
  import ncc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // MAP ISSUES
  input  logic         map_issue,
  input  logic         map_issue_first,
  input  logic [6:0]   issue_index,

  // EXECUTING MAP
  input  logic [63:0]  x_mask,
  input  logic [2:0]   x_slot,
  input  logic [12:0]  x_lines,
  input  logic         x_generated,
  input  logic         x_fault,
  input  logic [7:0]   x_cause,

  // DESTINATION PAGES
  input  logic         page_push,
  input  logic [39:0]  page_address,       // physical address of the first line written in the page
  output logic         page_space,

  // DRAINS
  output logic         drain_now,
  output logic [6:0]   drain_index,
  input  logic [511:0] drain_data,         // the four lanes' partition registers
  output logic         map_free,

  // WRITE REQUEST
  output logic         write_request,
  output logic [39:0]  write_address,
  output logic [511:0] write_data,
  output logic [63:0]  write_mask,
  output logic         write_last,
  input  logic         write_grant,
  output logic         map_writes_done,

  // RESPONSE
  input  logic         last_accepted,      // the last write of the MAP was accepted at the port
  output logic         response_write,
  output logic [2:0]   response_slot,
  output logic         response_fault,
  output logic [7:0]   response_cause,
  output logic [12:0]  response_index
);

  localparam int CREDITS      = 3;
  localparam int READY_DELAY  = LANE_RESULT_LATENCY - 1;
  localparam int ARRIVE_DELAY = LANE_DRAIN_LATENCY + 2;

  // RESULTS READY TO DRAIN
  // A MAP line may be drained LANE_RESULT_LATENCY cycles after its issue.
  logic [READY_DELAY-1:0]  ready_pipe;
  logic [ARRIVE_DELAY-1:0] arrive_pipe;
  logic [7:0]              drainable;
  logic [1:0]              credits_used;
  logic                    credit_free;
  logic [6:0]              first_index;
  logic [12:0]             drained;

  assign credit_free = (credits_used != 2'(CREDITS)) || write_grant;
  assign drain_now   = (drainable != 8'd0) && credit_free;
  assign drain_index = first_index + drained[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_pipe   <= '0;
      arrive_pipe  <= '0;
      drainable    <= '0;
      credits_used <= '0;
      drained      <= '0;
    end else begin
      ready_pipe   <= {ready_pipe[READY_DELAY-2:0], map_issue};
      arrive_pipe  <= {arrive_pipe[ARRIVE_DELAY-2:0], drain_now};
      drainable    <= drainable + 8'(ready_pipe[READY_DELAY-1]) - 8'(drain_now);
      credits_used <= credits_used + 2'(drain_now) - 2'(write_grant);
      if (map_writes_done) begin
        drained <= '0;
      end else if (drain_now) begin
        drained <= drained + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (map_issue_first) begin
      first_index <= issue_index;
    end
  end

  // WRITE-DATA QUEUE
  // Drained lines wait here while the port is busy; an arriving line bypasses an empty queue.
  logic          arrive;
  logic [1:0]    queue_count;
  logic [1:0]    queue_write;
  logic [1:0]    queue_read;
  logic          queue_push;
  logic [511:0]  queue_data [CREDITS];
  logic [511:0]  queue_head;
  logic [CREDITS-1:0] entry_clk;

  assign arrive     = arrive_pipe[ARRIVE_DELAY-1];
  assign map_free   = arrive;
  assign queue_push = arrive && !(write_grant && (queue_count == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(write_grant && (queue_count != 2'd0));
      if (queue_push) begin
        queue_write <= (queue_write == 2'(CREDITS - 1)) ? 2'd0 : queue_write + 2'd1;
      end
      if (write_grant && (queue_count != 2'd0)) begin
        queue_read <= (queue_read == 2'(CREDITS - 1)) ? 2'd0 : queue_read + 2'd1;
      end
    end
  end

  for (genvar e = 0; e < CREDITS; e++) begin : g_entry
    ncc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (queue_push && (queue_write == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [511:0] entry_data;

    always_ff @(posedge entry_clk[e]) begin
      entry_data <= drain_data;
    end

    assign queue_data[e] = entry_data;
  end

  // DESTINATION PAGES
  logic [39:0] page_entry [4];
  logic [2:0]  page_head;
  logic [2:0]  page_tail;
  logic [5:0]  page_written;
  logic [39:0] page_current;
  logic [5:0]  line_offset;
  logic        page_pop;
  logic [12:0] written;
  logic        last;

  assign page_current  = page_entry[page_head[1:0]];
  assign line_offset   = page_current[5:0] + page_written;
  assign page_space    = (page_tail - page_head) != 3'd4;
  assign last          = x_generated && (written + 13'd1 == x_lines);
  assign page_pop      = write_grant && ((line_offset == 6'd63) || last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_head    <= '0;
      page_tail    <= '0;
      page_written <= '0;
      written      <= '0;
    end else begin
      if (page_push) begin
        page_tail <= page_tail + 3'd1;
      end
      if (page_pop) begin
        page_head    <= page_head + 3'd1;
        page_written <= '0;
      end else if (write_grant) begin
        page_written <= page_written + 6'd1;
      end
      if (write_grant && last) begin
        written <= '0;
      end else if (write_grant) begin
        written <= written + 13'd1;
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_page
    logic page_clk;

    ncc_clock_gate u_page_gate (
      .clk       (clk),
      .enable    (page_push && (page_tail[1:0] == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (page_clk)
    );

    logic [39:0] entry_address;

    always_ff @(posedge page_clk) begin
      entry_address <= page_address;
    end

    assign page_entry[e] = entry_address;
  end

  // WRITE REQUEST
  assign write_request   = arrive || (queue_count != 2'd0);
  always_comb begin
    case (queue_read)
      2'd0:    queue_head = queue_data[0];
      2'd1:    queue_head = queue_data[1];
      default: queue_head = queue_data[2];
    endcase
  end

  assign write_data      = (queue_count != 2'd0) ? queue_head : drain_data;
  assign write_address   = {page_current[39:6], line_offset};
  assign write_mask      = x_mask;
  assign write_last      = last;
  assign map_writes_done = write_grant && last;

  // MAP RESPONSE
  // Kept from the last write until the port accepts it, by which time X may hold the next command.
  logic [2:0]  held_slot;
  logic        held_fault;
  logic [7:0]  held_cause;
  logic [12:0] held_index;
  logic        held_clk;

  ncc_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (map_writes_done),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_slot  <= x_slot;
    held_fault <= x_fault;
    held_cause <= x_cause;
    held_index <= x_lines;
  end

  assign response_write = last_accepted;
  assign response_slot  = held_slot;
  assign response_fault = held_fault;
  assign response_cause = held_cause;
  assign response_index = held_index;

endmodule
