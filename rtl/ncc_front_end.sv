// Front end: the mesh command and response ports, both clock-crossing queues and the resets.
module ncc_front_end (
  input  logic         mesh_clk,
  input  logic         mesh_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_flit,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [63:0]  rsp_data,
  output logic         rsp_fault,

  output logic         core_reset_n,

  output logic         command_valid,
  input  logic         command_ready,
  output logic [127:0] command_flit0,
  output logic [127:0] command_flit1,

  input  logic         response_valid,
  output logic         response_ready,
  input  logic [63:0]  response_data,
  input  logic         response_fault
);

  logic             mesh_reset_n;
  logic             mesh_port_n;
  logic             mesh_stop;
  logic             mesh_flush;
  logic             mesh_run;
  logic             core_clear;

  logic [5:0]       cmd_write_pointer;
  logic [5:0]       cmd_read_pointer;
  logic             ram_write;
  logic [4:0]       ram_write_address;
  logic [128:0]     ram_write_data;
  logic             ram_read;
  logic [4:0]       ram_read_address;
  logic [128:0]     ram_read_data;
  logic             command_done;

  logic [3:0]       rsp_write_pointer;
  logic [3:0]       rsp_read_pointer;
  logic [7:0][64:0] rsp_entries;

  // RESETS
  ncc_reset_ctrl u_reset_ctrl (
    .mesh_clk     (mesh_clk),
    .mesh_rst_n   (mesh_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .mesh_reset_n (mesh_reset_n),
    .mesh_port_n  (mesh_port_n),
    .mesh_stop    (mesh_stop),
    .mesh_flush   (mesh_flush),
    .mesh_run     (mesh_run),
    .core_reset_n (core_reset_n),
    .core_clear   (core_clear)
  );

  // COMMAND QUEUE
  ncc_cmd_write u_cmd_write (
    .mesh_clk          (mesh_clk),
    .mesh_reset_n      (mesh_reset_n),
    .mesh_port_n       (mesh_port_n),
    .mesh_stop         (mesh_stop),
    .mesh_flush        (mesh_flush),
    .mesh_run          (mesh_run),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_flit          (cmd_flit),
    .read_pointer      (cmd_read_pointer),
    .write_pointer     (cmd_write_pointer),
    .ram_write         (ram_write),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data)
  );

  ncc_cmd_ram u_cmd_ram (
    .write_clk     (mesh_clk),
    .write         (ram_write),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_clk      (core_clk),
    .read          (ram_read),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data)
  );

  ncc_cmd_read u_cmd_read (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .core_clear       (core_clear),
    .scan_en          (scan_en),
    .write_pointer    (cmd_write_pointer),
    .read_pointer     (cmd_read_pointer),
    .ram_read         (ram_read),
    .ram_read_address (ram_read_address),
    .ram_read_data    (ram_read_data),
    .command_valid    (command_valid),
    .command_ready    (command_ready),
    .command_flit0    (command_flit0),
    .command_flit1    (command_flit1),
    .command_done     (command_done)
  );

  // RESPONSE QUEUE
  ncc_rsp_write u_rsp_write (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .core_clear     (core_clear),
    .scan_en        (scan_en),
    .command_done   (command_done),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_data  (response_data),
    .response_fault (response_fault),
    .read_pointer   (rsp_read_pointer),
    .write_pointer  (rsp_write_pointer),
    .entries        (rsp_entries)
  );

  ncc_rsp_read u_rsp_read (
    .mesh_clk      (mesh_clk),
    .mesh_port_n   (mesh_port_n),
    .mesh_stop     (mesh_stop),
    .mesh_flush    (mesh_flush),
    .mesh_run      (mesh_run),
    .scan_en       (scan_en),
    .entries       (rsp_entries),
    .write_pointer (rsp_write_pointer),
    .read_pointer  (rsp_read_pointer),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .rsp_fault     (rsp_fault)
  );

endmodule
