module ems_tracker_command
  import ems_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic                       clk,
  input  logic                       reset,

  // pending commands, at most one per entry
  input  logic [TRACKER_ENTRIES-1:0] command_request,
  input  logic [TRACKER_ENTRIES-1:0] command_write,
  input  logic [LADDR_W-1:0]         entry_line [TRACKER_ENTRIES],
  output logic                       command_taken,
  output logic [ENTRY_W-1:0]         command_entry,
  output logic                       command_idle,

  // acceptance, one cycle after the handshake
  output logic                       accepted_valid,
  output logic                       accepted_write,
  output logic [ENTRY_W-1:0]         accepted_entry,

  output logic                       scmd_valid,
  input  logic                       scmd_ready,
  output logic                       scmd_write,
  output logic [LADDR_W-1:0]         scmd_addr,
  output logic [ENTRY_W-1:0]         scmd_id
);

  localparam int INDEX_W = $clog2(TRACKER_ENTRIES);

  // round-robin pick
  logic [TRACKER_ENTRIES-1:0] rotate_mask;
  logic [TRACKER_ENTRIES-1:0] request_above;
  logic                       pick_valid;
  logic [ENTRY_W-1:0]         pick;

  assign request_above = command_request & rotate_mask;

  logic               above_found;
  logic [ENTRY_W-1:0] above_pick;
  logic [ENTRY_W-1:0] any_pick;

  ems_tracker_first #(
    .WIDTH   (TRACKER_ENTRIES),
    .INDEX_W (ENTRY_W)
  ) u_above (
    .request (request_above),
    .found   (above_found),
    .index   (above_pick)
  );

  ems_tracker_first #(
    .WIDTH   (TRACKER_ENTRIES),
    .INDEX_W (ENTRY_W)
  ) u_any (
    .request (command_request),
    .found   (pick_valid),
    .index   (any_pick)
  );

  assign pick = above_found ? above_pick : any_pick;

  // port register, loaded when empty or taken
  logic load;

  assign load = ~scmd_valid | scmd_ready;
  assign command_taken = load & pick_valid;
  assign command_entry = pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      scmd_valid <= 1'b0;
      rotate_mask <= '1;
    end else if (load) begin
      scmd_valid <= pick_valid;
      if (pick_valid) begin
        for (int entry = 0; entry < TRACKER_ENTRIES; entry++)
          rotate_mask[entry] <= entry > int'(pick);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      scmd_write <= command_write[pick[INDEX_W-1:0]];
      scmd_addr <= entry_line[pick[INDEX_W-1:0]];
      scmd_id <= pick;
    end
  end

  // The acceptance is seen through a toggle loaded with the port register,
  // so that scmd_ready reaches no flop other than through that enable.
  logic accept_toggle;
  logic accept_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_toggle <= 1'b0;
      accept_seen <= 1'b0;
    end else begin
      if (load)
        accept_toggle <= accept_toggle ^ scmd_valid;
      accept_seen <= accept_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (load & scmd_valid) begin
      accepted_write <= scmd_write;
      accepted_entry <= scmd_id;
    end
  end

  assign accepted_valid = accept_toggle ^ accept_seen;

  always_ff @(posedge clk) begin
    if (reset)
      command_idle <= 1'b1;
    else
      command_idle <= ~scmd_valid & ~pick_valid;
  end

endmodule
