// Pending records and the allocation of pending ids.
// A record is read in the B cycle before the slot that needs it and written in the A cycle after
// the slot that changed it, so the write of one slot lands after the read of the next. The write
// is held in a register and forwarded into that read when the ids match. Ids are handed out from
// the live and claimed masks; a generation read from a record that was never written counts as 0.
module llme_pending
  import llme_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Read, started in a B cycle, data in the next cycle
  input  logic read_valid,
  input  logic [PENDING_ID_W-1:0] read_id,
  output pending_record_t read_record,
  output logic read_used,

  // Write, stored in the cycle after it is given
  input  logic write_valid,
  input  logic [PENDING_ID_W-1:0] write_id,
  input  pending_record_t write_record,

  // Allocation
  input  logic claim,
  output logic free_valid,
  output logic [PENDING_ID_W-1:0] free_id,
  input  logic release_valid,
  input  logic [PENDING_ID_W-1:0] release_id,
  input  logic open_valid,
  input  logic [PENDING_ID_W-1:0] open_id,
  input  logic close_valid,
  input  logic [PENDING_ID_W-1:0] close_id,
  output logic [NUM_PENDING-1:0] live
);

  // Id masks
  logic [NUM_PENDING-1:0] claimed;
  logic [NUM_PENDING-1:0] used;

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
      claimed <= '0;
      used <= '0;
    end else begin
      if (claim) begin
        claimed[free_id] <= 1'b1;
      end
      if (release_valid) begin
        claimed[release_id] <= 1'b0;
      end
      if (open_valid) begin
        claimed[open_id] <= 1'b0;
        live[open_id] <= 1'b1;
        used[open_id] <= 1'b1;
      end
      if (close_valid) begin
        live[close_id] <= 1'b0;
      end
    end
  end

  // Next free id
  logic [NUM_PENDING-1:0] free_mask;
  logic free_found;
  logic [PENDING_ID_W-1:0] free_index;

  assign free_mask = ~(live | claimed);

  llme_find_first #(
    .WIDTH(NUM_PENDING)
  ) u_free_id (
    .bits(free_mask),
    .start('0),
    .found(free_found),
    .index(free_index)
  );

  // A claim takes the registered id, so the id claimed in one slot is already out of the mask
  // when the next slot claims.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      free_id <= '0;
    end else begin
      free_valid <= free_found & ~claim;
      free_id <= free_index;
    end
  end

  // Held write
  logic held_valid;
  logic [PENDING_ID_W-1:0] held_id;
  pending_record_t held_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= write_valid;
    end
  end

  logic held_clk;

  llme_clock_gate u_held_gate (
    .clk(clk),
    .enable(write_valid),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_id <= write_id;
    held_record <= write_record;
  end

  // Memory port
  logic memory_enable;
  logic [PENDING_ID_W-1:0] memory_address;
  logic [63:0] read_low;
  logic [63:0] read_high;

  assign memory_enable = read_valid | held_valid;
  assign memory_address = held_valid ? held_id : read_id;

  llme_sram_256x64 u_pending_mem_lo (
    .clk(clk),
    .ce(memory_enable),
    .we(held_valid),
    .addr(memory_address),
    .wdata(held_record[63:0]),
    .rdata(read_low)
  );

  llme_sram_256x64 u_pending_mem_hi (
    .clk(clk),
    .ce(memory_enable),
    .we(held_valid),
    .addr(memory_address),
    .wdata(held_record[127:64]),
    .rdata(read_high)
  );

  // Forwarding
  logic [PENDING_ID_W-1:0] read_id_q;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_id_q <= read_id;
      read_used <= used[read_id];
    end
  end

  assign read_record = (held_valid && (held_id == read_id_q)) ? held_record
                                                              : pending_record_t'({read_high, read_low});

  // One access per cycle
  read_and_write_apart: assert property (@(posedge clk) disable iff (rst) !(read_valid && held_valid));

endmodule
